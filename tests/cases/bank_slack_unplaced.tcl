# Unplaced IS2 register of the least-slack bank on run ms

# Unplace the start of the worst address path of bank 0, port 1
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set inst ""
foreach name {{u_select.g_port[1].tags_q[3]$_DFFE_PP_} {u_select.g_port\[1\].tags_q\[3\]$_DFFE_PP_}} {
    if {[$block findInst $name] ne "NULL"} {
        set inst [$block findInst $name]
    }
}
if {$inst eq ""} {
    puts "case: the register is not in the database"
    exit 1
}
$inst setPlacementStatus UNPLACED
puts "case: [$inst getName] is now [$inst getPlacementStatus]"

# Write the copy
write_db $::env(CASE_OUT)

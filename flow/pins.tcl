# Pin regions by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the x extent of each payload group and of the shelf tag banks
set group_left {}
set group_right {}
set shelf_left ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    if {[regexp {^u_payload\.g_port\\?\[(\d)\\?\]} [$inst getName] -> port]} {
        if {![dict exists $group_left $port] || $left < [dict get $group_left $port]} {
            dict set group_left $port $left
        }
        if {![dict exists $group_right $port] || $right > [dict get $group_right $port]} {
            dict set group_right $port $right
        }
    } elseif {[string match "u_shelf*" [$inst getName]]} {
        if {$shelf_left eq "" || $left < $shelf_left} {
            set shelf_left $left
        }
    }
}

# Rename bus on the north edge, west of the shelf tag banks
# Every bus leaves its bits free within its region. With one ordered group a bus, the
# placed design of run h6 had 1.6% more wire and 13.5 ps less setup slack before repair.
set die_left [expr {double([[$block getDieArea] xMin]) / $dbu}]
set_io_pin_constraint -region top:$die_left-$shelf_left \
    -pin_names [get_ports {disp_valid[*] disp_uop[*] disp_ready}]

# Each issue port on the south edge under its own payload group
foreach port {0 1 2 3} {
    set first [expr {76 * $port}]
    set last [expr {$first + 75}]
    set ports [get_ports "iss_valid\[$port\]"]
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend ports [get_ports "iss_uop\[$bit\]"]
    }
    set_io_pin_constraint -region bottom:[dict get $group_left $port]-[dict get $group_right $port] -pin_names $ports
}

# Load hits on the south edge, where the groups of ports 1 and 2 meet
set middle [expr {([dict get $group_right 1] + [dict get $group_left 2]) / 2}]
set_io_pin_constraint -region bottom:[expr {$middle - 3}]-[expr {$middle + 3}] \
    -pin_names [get_ports {lhit_valid[*] lhit_tag[*]}]

# Flush and commit on the west edge
set_io_pin_constraint -region left:* -pin_names [get_ports {flush_valid commit_valid commit_rob_id[*]}]

# Clock, reset and scan enable on the east edge
# The scan inputs and outputs are constrained at pin placement (flow/scan_pins.tcl),
# each at the height of its chain's band of flops, which is known only then.
set_io_pin_constraint -region right:* -pin_names [get_ports {clk rst_n scan_en}]

# Before detailed routing

# Take the tree's non-default rules off the clock nets
# The tree gives its root nets double spacing. Where many gates stand together, as the
# queue entries' gates do beside the age matrix, their roots left the router's last
# markers, and run d1's route without the rules left 352 markers after round 3 against
# 1,433 with them, each round in under half the time (runs/r15_gate_split.rst).
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr count
    }
}
utl::info FLW 988 "Took the non-default rule off $count clock nets."

# Post-route clock delay for the failing registers that have room to be clocked later
#
# A register whose setup fails at SS while the paths that it launches have slack to
# spare gets one clock buffer of its own in front of its clock pin, so that it captures
# later. The buffer is ECO_SKEW_BUFFER; a register qualifies only if the paths that it
# launches keep ECO_SKEW_SETUP_ROOM ps at SS and its data and scan inputs keep
# ECO_SKEW_HOLD_ROOM ps of hold at FF and at SS before the buffer. The new buffers are
# legalized alone, every other cell locked, and the touched nets are routed globally;
# flow/eco_route.tcl then routes them in detail from 5_2_eco_grt.odb, and flow/eco.tcl
# swaps threshold voltages on the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
if {![file exists $spef]} {
    utl::error FLW 993 "The parasitics $spef are missing."
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
puts [format "ECO skew before: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -min -corner fast]]

# Worst slack of the paths from or to a pin, or a large number where nothing is timed
proc pin_slack {direction pin side corner} {
    set worst 1e6
    foreach path [find_timing_paths -$direction $pin -path_delay $side -corner $corner \
            -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# The failing registers at SS and the room around each
set setup_room $::env(ECO_SKEW_SETUP_ROOM)
set hold_room [dict create fast $::env(ECO_SKEW_HOLD_ROOM_FF) slow $::env(ECO_SKEW_HOLD_ROOM_SS)]
set chosen {}
set refused 0
# Take the endpoints and slacks first: a later path search frees the paths of this one
set failing {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
        lappend failing [get_full_name [get_cells -of_objects $end]] [get_property $path slack]
    }
}
foreach {name slack} $failing {
    set cell [get_cells $name]
    if {[llength [get_pins -quiet $name/CLK]] == 0 || [lsearch -exact $chosen $name] >= 0} {
        continue
    }
    set launch [pin_slack from $cell max slow]
    set hold [dict create fast 1e6 slow 1e6]
    foreach input [get_pins -quiet [list $name/D $name/SI]] {
        foreach corner {slow fast} {
            dict set hold $corner [expr {min([dict get $hold $corner], [pin_slack to $input min $corner])}]
        }
    }
    set line [format "%s: setup %.1f ps, launched paths %.1f ps, hold %.1f ps at SS and %.1f ps at FF" \
        $name $slack $launch [dict get $hold slow] [dict get $hold fast]]
    if {$launch >= $setup_room && [dict get $hold fast] >= [dict get $hold_room fast] &&
            [dict get $hold slow] >= [dict get $hold_room slow]} {
        lappend chosen $name
        puts "ECO skew: clock later for $line"
    } else {
        incr refused
        puts "ECO skew: left as it is, $line"
    }
}
utl::info FLW 994 "ECO skew: [llength $chosen] failing registers get a clock buffer, $refused have no room."

# Detach every wire until the new nets are routed globally, as in flow/eco_repair.tcl
set wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        lappend wires [$net getName] $wire
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set old_nets [dict create]
foreach net [$block getNets] {
    dict set old_nets [$net getName] 1
}

# One buffer in front of each chosen register's clock pin
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set count 0
set touched [dict create]
foreach name $chosen {
    set pin [get_pins $name/CLK]
    set leaf [get_full_name [get_nets -of_objects $pin]]
    dict set touched $leaf 1
    insert_buffer -buffer_cell $::env(ECO_SKEW_BUFFER) -load_pins $pin \
        -buffer_name eco_skew_$count -net_name eco_skew_net_$count
    incr count
}

# Legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net [$block getNets] {
    if {![dict exists $old_nets [$net getName]]} {
        dict set touched [$net getName] 1
    }
}
set resistance_aware {}
if {$::env(ENABLE_RESISTANCE_AWARE)} {
    set resistance_aware -resistance_aware
}
global_route -end_incremental -verbose {*}$resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_skew.rpt

# Destroy the touched nets' wires, attach every other wire again
set destroyed 0
foreach {name wire} $wires {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $wire attach $net
    }
    if {$net eq "NULL" || [dict exists $touched $name]} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getGuides]] == 0} {
        utl::error FLW 995 "$name has no routing guides after the skew buffers."
    }
}
utl::info FLW 996 "ECO skew: $count clock buffers placed, [dict size $touched] nets touched, $destroyed wires destroyed."

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_grt.odb

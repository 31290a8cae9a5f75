# Post-route ECO on the routed database, before fill cells
#
# Reads the routed parasitics at both corners and repairs setup by
# threshold-voltage swaps only. An ASAP7 cell and its LVT, RVT and SLVT twins share
# the footprint and the pin shapes, so a swap changes no placement and no wire: the
# routed database stays as it is, the final stages stream the GDS again, and sign-off
# extracts afresh. The stage checks that no cell was added, removed, moved or resized.
# Reads and writes 5_2_route.odb; the flow's fill, final report and GDS stages follow
# (make eco, then make final).
#
# The swaps go round by round: every LVT cell on the worst ECO_SWAP_PATHS paths of each
# failing endpoint at SS, flops included, takes its SLVT twin, until a round finds none
# or ECO_SWAP_ROUNDS have run. repair_timing's own swap sequence left most LVT cells on
# the failing paths as they were and never swaps a flop: on run x2's final database,
# where it had run, these rounds took setup at SS from -34.7 to -9.6 ps and the failing
# endpoints from 395 to 43 with 1,163 swaps (runs/r17_vt_rounds.rst). A swap that leaves
# a hold path under ECO_SWAP_HOLD_MARGIN at either corner is taken back.
#
# Repairs that insert buffers or resize cells (hold, slew, capacitance) need new wires:
# they follow in a session of their own (flow/eco_repair.tcl, then flow/eco_route.tcl).
# The same swap session runs once more on the ECO's own route, from the parasitics that
# flow/eco_route.tcl extracted (ECO_SPEF).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
if {![file exists $spef]} {
    utl::error FLW 990 "The parasitics $spef are missing."
}
puts "ECO: parasitics from $spef"

# Annotate both corners from the SPEF of flow/eco_extract.tcl (the kit has one set of
# extraction rules)
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

proc eco_report {label} {
    puts [format "ECO %s: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF, %d slew, %d capacitance violations" \
        $label [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    report_tns
}
eco_report "before"

# Footprint, location and master of every instance before the repair
set before [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
        [$inst getLocation] [$inst getOrient]]
}

# Detach every wire from its net during the swaps. The global router follows every swap
# through the database's callbacks, so it is opened for incremental routing (without it
# the first swap stops the tool), and it then destroys the wire of every net on a swapped
# cell to route it again: 2,964 nets in run h8. A swap needs no new wire.
set wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        lappend wires $net $wire
    }
}

# Instances on the worst paths of the failing setup endpoints at SS, launch and capture
# flops included. Clock gates are left out: they belong to the clock tree.
proc failing_path_instances {count} {
    set found [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
            -endpoint_path_count $count -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![string match ICG* [[$inst getMaster] getName]]} {
                dict set found [$inst getName] $inst
            }
        }
    }
    return [dict values $found]
}

# The SLVT twin of an LVT master, or nothing
proc slvt_twin {master} {
    if {![regexp {^(.*_ASAP7_75t)_L$} [$master getName] -> stem]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${stem}_SL]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

# Worst hold slack of the two corners
proc worst_hold {} {
    return [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
}

# Threshold-voltage swaps on the failing paths, no other move
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set hold_margin $::env(ECO_SWAP_HOLD_MARGIN)
set hold_floor [expr {min([worst_hold], $hold_margin)}]
set taken 0
for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
    set swaps {}
    foreach inst [failing_path_instances $::env(ECO_SWAP_PATHS)] {
        set twin [slvt_twin [$inst getMaster]]
        if {$twin ne "" && ![$inst isDoNotTouch]} {
            lappend swaps $inst [$inst getMaster]
            $inst swapMaster $twin
        }
    }
    if {[llength $swaps] == 0} {
        break
    }
    # Take back the round's swaps on hold paths that fell under the margin (or under the
    # hold slack that the round started from, where that was lower already)
    set back 0
    if {[worst_hold] < $hold_floor} {
        # Gather the instances first: a swap or a later search frees the paths
        set swapped [dict create {*}$swaps]
        set on_hold_paths {}
        foreach corner {slow fast} {
            foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max $hold_floor] {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {![get_property $pin is_port]} {
                        lappend on_hold_paths [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                    }
                }
            }
        }
        foreach inst $on_hold_paths {
            if {[dict exists $swapped $inst]} {
                $inst swapMaster [dict get $swapped $inst]
                dict unset swapped $inst
                incr back
            }
        }
        set swaps $swapped
    }
    incr taken [expr {[llength $swaps] / 2}]
    utl::info FLW 991 [format "ECO swap round %d: %d cells to SLVT, %d taken back for hold; setup %.1f ps at SS, %d failing endpoints; hold %.1f ps" \
        $round [expr {[llength $swaps] / 2}] $back [sta::worst_slack -max -corner slow] \
        [llength [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]] \
        [worst_hold]]
    if {[llength $swaps] == 0} {
        break
    }
}
utl::info FLW 992 "ECO swap rounds: $taken cells to SLVT in [expr {min($round, $::env(ECO_SWAP_ROUNDS))}] rounds."
global_route -end_incremental

# Attach the wires again, and check that every routed net has its own
foreach {net wire} $wires {
    $wire attach $net
}
foreach {net wire} $wires {
    if {[$net getWire] ne $wire} {
        utl::error FLW 985 "[$net getName] lost its wire in the ECO."
    }
}

# Every instance keeps its footprint, location and orientation
set swapped 0
set count 0
foreach inst [$block getInsts] {
    incr count
    set name [$inst getName]
    if {![dict exists $before $name]} {
        utl::error FLW 981 "ECO added $name."
    }
    set master [$inst getMaster]
    lassign [dict get $before $name] old_master width height location orient
    if {[$master getWidth] != $width || [$master getHeight] != $height ||
        [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        utl::error FLW 982 "ECO moved or resized $name ($old_master to [$master getName])."
    }
    if {[$master getName] ne $old_master} {
        incr swapped
    }
}
if {$count != [dict size $before]} {
    utl::error FLW 983 "ECO removed [expr {[dict size $before] - $count}] instances."
}
utl::info FLW 984 "ECO swapped the threshold voltage of $swapped cells, and moved or resized none."
eco_report "after"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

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
# Repairs that insert buffers or resize cells (hold, slew, capacitance) need new wires:
# they follow in a session of their own (flow/eco_repair.tcl, then flow/eco_route.tcl),
# which make eco runs only with ECO_REPAIR=1, since their detailed route has not yet
# been seen to finish (runs/r10_eco.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef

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

# Threshold-voltage swaps on the failing paths, no other move
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 0 \
    -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal \
    -skip_last_gasp -verbose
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

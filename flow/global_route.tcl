# Before global route

# Padding on the select's port multiplexers, for the legalization after repair
source $::env(FLOW_DIR)/select_padding.tcl

# Layer adjustments, set per layer from the global route of run q1 (padding in detailed
# placement only). With the platform's flat 0.25 the lower layers took most of the
# wiring, and the detailed router's first rounds find most of their violations on M2 to
# M4 beside the cells' pins (runs vC and ms). M2 and M3 therefore keep more room free;
# M5 to M7 had room (28%, 46% and 9% of their resources used with these settings, and no
# overflow on any layer). The tighter settings of run ms (0.45, 0.35, 0.30) overflowed
# on the unpadded placement of run pX (697 after 15 rounds).
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# The flow's repair at global route (SKIP_INCREMENTAL_REPAIR = 0) calls repair_timing_helper
# once for setup and hold together. The wrapper runs setup repair, bounded to
# SETUP_REPAIR_ITERATIONS moves as after the tree (flow/post_cts.tcl), and then hold repair,
# with the delay cells free for it alone (flow/hold_cells.tcl).
# The hook is sourced inside a procedure, so the wrapper is defined in the global namespace.
if {[info commands ::flow_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
        if {[lsearch -exact $args -setup] < 0 && [lsearch -exact $args -hold] < 0} {
            ::flow_repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS) {*}$args
            source $::env(FLOW_DIR)/hold_cells.tcl
            free_hold_cells
            ::flow_repair_timing_helper -hold {*}$args
            bar_hold_cells
        } else {
            ::flow_repair_timing_helper {*}$args
        }
    }
}

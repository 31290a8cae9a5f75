# Placement changes ahead of the clock tree

# Pad the select's port multiplexers, as in every legalization (flow/select_padding.tcl)
source $::env(FLOW_DIR)/select_padding.tcl

# Move the clock gates below the region gates up to the clock (flow/clock_flatten.tcl),
# where CLOCK_GATE_FLATTEN is set, and place the new AND gates
if {[info exists ::env(CLOCK_GATE_FLATTEN)] && $::env(CLOCK_GATE_FLATTEN)} {
    source $::env(FLOW_DIR)/clock_flatten.tcl
    flatten_clock_gates AND2x2_ASAP7_75t_SL
    detailed_placement
}

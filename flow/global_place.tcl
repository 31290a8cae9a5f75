# After global placement

# Split each register group's clock gate whose sinks spread wider than
# CLOCK_GATE_SPLIT_UM, and move each gate to the centre of its sinks
source $::env(FLOW_DIR)/clock_gates.tcl
centre_register_gates $::env(CLOCK_GATE_SPLIT_UM)

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl
stitch_scan_chains

# Repair setup on the placed netlist, scan wiring included
# Global placement alone leaves the wakeup-select loop short of the period, so its
# paths are sized, swapped to SLVT and buffered here, before the clock tree is built.
estimate_parasitics -placement
repair_timing_helper -setup
estimate_parasitics -placement

# Connect the supplies of the new cells
global_connect

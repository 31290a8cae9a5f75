# After global placement

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Repair setup on the placed netlist, scan wiring included
# Global placement leaves the wakeup-select loop about 260 ps short. Sizing,
# Vt swaps and buffering now give the clock tree a netlist close to timing.
estimate_parasitics -placement
repair_timing_helper -setup
estimate_parasitics -placement

# Connect the supplies of the new cells
global_connect

# Timing repair after the clock tree

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Free scan_en, so that repair also fixes hold on the scan paths that shift mode uses.
# Sign-off holds it at 0 in func and at 1 in shift, and times its setup in shift.
unset_case_analysis [get_ports scan_en]

# scan_en is static in functional use, so its setup at the functional period is no real path
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Buffer scan_en, which was a constant until now and drives every scan flop and clock gate
repair_design_helper
detailed_placement
estimate_parasitics -placement

# Tree figures before repair
report_clock_skew -setup
report_clock_min_period

# Repair hold at both corners, and legalize.
# Setup repair waits for the RTL: after the tree the clock gates' enables arrive up to
# 230 ps late, since a gate's clock pin is 400 ps ahead of the registers below it, and
# setup repair made 60 ps in 40 minutes without converging. Hold repair is capped at
# 3% of the instances in buffers: past about 2,900 buffers it added a buffer a round
# without changing the total hold slack, on scan paths between registers of different
# gated branches, whose clocks are up to 75 ps apart at the fast corner.
# Reaching the cap stops repair_timing with RSZ-0060, which is expected here.
if {[catch {repair_timing_helper -hold -max_buffer_percent 3} message]} {
    puts "Hold repair stopped: $message"
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

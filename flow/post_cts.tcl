# Timing repair after the clock tree

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Free scan_en, so that repair also fixes hold on the scan paths that shift mode uses.
# Sign-off holds it at 0 in func and at 1 in shift, and times its setup in shift.
unset_case_analysis [get_ports scan_en]

# Stitch the scan chains again, now by the tree's leaf clusters (flow/scan_stitch.tcl).
# On run c1's tree, 1,304 of the 3,931 scan hops joined flops on different leaves and
# took 644 of the 718 hold cells on scan inputs; stitched again on the same tree, 653
# hops did (runs/r15_gate_split.rst). SCAN_RESTITCH = 0 keeps the first stitch.
if {![info exists ::env(SCAN_RESTITCH)] || $::env(SCAN_RESTITCH)} {
    source $::env(FLOW_DIR)/scan_stitch.tcl
    restitch_scan_chains scan_leaf
}

# scan_en is static in functional use, so its setup at the functional period is no real path
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Buffer scan_en, which was a constant until now and drives every scan flop and clock gate
repair_design_helper
detailed_placement
estimate_parasitics -placement

# Delay the gated branches that the tree left early against the free flops
# (flow/clock_balance.tcl). On run d1's tree this took the worst setup slack before
# repair from -107.5 to -70.3 ps and the total from -81.7 to -43.1 ns, with 77 buffers
# (runs/r15_gate_split.rst). CLOCK_BALANCE_MAX_BUFFERS = 0 leaves the tree as built.
if {$::env(CLOCK_BALANCE_MAX_BUFFERS) > 0} {
    source $::env(FLOW_DIR)/clock_balance.tcl
    balance_gated_branches $::env(CLOCK_BALANCE_BUFFER) $::env(CLOCK_BALANCE_MAX_BUFFERS)
    detailed_placement
    estimate_parasitics -placement
}

# Tree figures before repair
report_clock_skew -setup
report_clock_min_period

# Repair setup on the worst tenth of the failing endpoints (TNS_END_PERCENT), then hold
# at both corners, and legalize. Until commit c446487 and the write-gate change after it,
# the clock gates' enables arrived up to 230 ps late after the tree, since a gate's clock
# pin is about 400 ps ahead of the registers below it, and setup repair did not converge;
# now every gate's enable comes from registers through a few gates.
# Hold repair is capped at 3% of the instances in buffers: past about 2,900 buffers it
# added a buffer a round without changing the total hold slack, on scan paths between
# registers of different gated branches. The chains are now stitched by clock branch
# (flow/scan_stitch.tcl), which leaves far fewer such paths.
# Hold repair may use the delay cells HB1xp67 to HB4xp67, which the flow frees around it
# alone (flow/hold_cells.tcl).
# Reaching the cap stops repair_timing with RSZ-0060; the message is printed and the
# stage goes on, and the hold slack that remains is reported below.
# Setup repair gets -max_iterations SETUP_REPAIR_ITERATIONS, which did not bound it in
# runs e1 and s1 (flow/config.mk): on the tree of run q1 it took about 11 s a move and had
# brought the worst slack from -74 to -66 ps after 110 moves (20 minutes), since most of
# what is left is clock-tree skew and derate, not logic; in run s1 it took 23 minutes
# from -83 to -44.1 ps (runs/r08_clock_gates.rst). POST_CTS_SETUP_REPAIR = 0 leaves it out.
if {![info exists ::env(POST_CTS_SETUP_REPAIR)] || $::env(POST_CTS_SETUP_REPAIR)} {
    repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
    estimate_parasitics -placement
}
source $::env(FLOW_DIR)/hold_cells.tcl
free_hold_cells
if {[catch {repair_timing_helper -hold -max_buffer_percent 3} message]} {
    puts "Hold repair stopped: $message"
}
bar_hold_cells
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

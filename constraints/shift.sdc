# Outcrop-SCH scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Rename bus
set_input_delay {*}$outside -max 4000 [get_ports {disp_valid[*] disp_uop[*]}]
set_input_delay {*}$outside -min 0 [get_ports {disp_valid[*] disp_uop[*]}]
set_output_delay {*}$outside -max 4000 [get_ports disp_ready]
set_output_delay {*}$outside -min 0 [get_ports disp_ready]

# Load hits, flush and commit
set_input_delay {*}$outside -max 5000 [get_ports {lhit_valid[*] lhit_tag[*] flush_valid commit_valid commit_rob_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lhit_valid[*] lhit_tag[*] flush_valid commit_valid commit_rob_id[*]}]

# Issue ports
set_output_delay {*}$outside -max 4000 [get_ports {iss_valid[*] iss_uop[*]}]
set_output_delay {*}$outside -min 0 [get_ports {iss_valid[*] iss_uop[*]}]

# Scan ports
# scan_en has no case analysis in this mode, so that it is timed to the SE pin of every
# scan flop and clock gate. Held at 1, it would stop OpenSTA's clock at every clock gate
# and leave only the free flops timed. The D inputs are then checked too, as in func.
set_input_delay {*}$outside -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous at the port, so its paths to the synchronizer and to the
# gates on disp_ready and iss_valid are bounded to one functional period, not timed against clk.
set_max_delay 1066.7 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer, not a hold check, protects the release of rst_n.
set_false_path -hold -from [get_ports rst_n]

# Outcrop-SCH scheduler, flat block, ASAP7
kind = "block"
kit = "asap7"

# planned size: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

# M1 to M7 signal, M8 and M9 power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed macro power for static drop
[power]
macro_mw.fakeregfile_32x46 = 1.5

# functional clock, 937.5 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

# scan shift, 100 MHz on the same port
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# rename bus, abutting
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# load-hit tags, flush and commit, across the execution cluster
[[timing.port]]
name = ["lhit_*", "flush_*", "commit_*"]
modes = ["func"]
input_ns = [0.0, 0.530]

# issue ports
[[timing.port]]
name = ["iss_*"]
modes = ["func"]
output_ns = [0.0, 0.430]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained issue rate of the workload run
[[goal]]
figure = "bench_sustained_issue_rate"
min = 3.6

# outline fixed at RTL freeze: core 176.364 x 110.160 um at 48%, 1.6:1, die with a 2.16 um margin
[[goal]]
figure = "die_area_um2"
min = 20684.0
max = 20685.5

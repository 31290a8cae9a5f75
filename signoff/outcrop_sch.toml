include = "signoff/outcrop_sch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/outcrop_sch/base/1_2_yosys.v"
odb = "build/flow/results/asap7/outcrop_sch/base/6_final.odb"
gds = "build/flow/results/asap7/outcrop_sch/base/6_final.gds"

# functional mode, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift at 100 MHz, scan enable held high
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode, from the chip's test controller across the cluster
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.430]

# shift mode: each interface keeps its functional share of the period
[[timing.port]]
name = ["disp_*", "iss_*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["lhit_*", "flush_*", "commit_*", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

# project's own model: the kit's does not parse and ORs writes
[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]

# activity for power: the sustained run
[power]
workload = "test=sustained"
mode = "func"
# feed points, one a bump on the nearest M9 strap (doc/plan.rst, Power grid);
# written by scripts/power_sources.tcl from the final database
sources.VDD = [["M9", 30.760, 25.000], ["M9", 70.760, 25.000], ["M9", 130.760, 25.000], ["M9", 170.760, 25.000], ["M9", 30.760, 75.000], ["M9", 70.760, 75.000], ["M9", 130.760, 75.000], ["M9", 170.760, 75.000]]
sources.VSS = [["M9", 47.160, 50.000], ["M9", 107.160, 50.000], ["M9", 147.160, 50.000], ["M9", 47.160, 100.000], ["M9", 107.160, 100.000], ["M9", 147.160, 100.000]]

# scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# rst_n is asynchronous at the port: it clears the two-flop synchronizer directly and
# gates disp_ready and iss_valid, which fall with it
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset of the block, released through u_reset_sync"

# shift mode takes the same reset structure; no chain passes the synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "asynchronous reset of the block, released through u_reset_sync; scan_en does not bypass it"

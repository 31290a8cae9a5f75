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

# scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

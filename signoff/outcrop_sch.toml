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

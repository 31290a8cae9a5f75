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

# scan shift at 100 MHz, scan enable free and timed from its port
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
# feed points under each bump's pad on the M9 straps of its rail (doc/plan.rst, Power grid);
# written by scripts/power_sources.tcl from the floorplan database, whose straps the final one keeps
sources.VDD = [
    ["M9", 30.160, 15.980],
    ["M9", 30.160, 17.940],
    ["M9", 30.160, 19.900],
    ["M9", 30.160, 21.860],
    ["M9", 30.160, 23.820],
    ["M9", 30.160, 25.780],
    ["M9", 30.160, 27.740],
    ["M9", 30.160, 29.700],
    ["M9", 30.160, 31.660],
    ["M9", 30.160, 33.620],
    ["M9", 24.160, 15.980],
    ["M9", 24.160, 17.940],
    ["M9", 24.160, 19.900],
    ["M9", 24.160, 21.860],
    ["M9", 24.160, 23.820],
    ["M9", 24.160, 25.780],
    ["M9", 24.160, 27.740],
    ["M9", 24.160, 29.700],
    ["M9", 24.160, 31.660],
    ["M9", 24.160, 33.620],
    ["M9", 18.160, 15.980],
    ["M9", 18.160, 17.940],
    ["M9", 18.160, 19.900],
    ["M9", 18.160, 21.860],
    ["M9", 18.160, 23.820],
    ["M9", 18.160, 25.780],
    ["M9", 18.160, 27.740],
    ["M9", 18.160, 29.700],
    ["M9", 18.160, 31.660],
    ["M9", 18.160, 33.620],
    ["M9", 78.160, 15.980],
    ["M9", 78.160, 17.940],
    ["M9", 78.160, 19.900],
    ["M9", 78.160, 21.860],
    ["M9", 78.160, 23.820],
    ["M9", 78.160, 25.780],
    ["M9", 78.160, 27.740],
    ["M9", 78.160, 29.700],
    ["M9", 78.160, 31.660],
    ["M9", 78.160, 33.620],
    ["M9", 72.160, 15.980],
    ["M9", 72.160, 17.940],
    ["M9", 72.160, 19.900],
    ["M9", 72.160, 21.860],
    ["M9", 72.160, 23.820],
    ["M9", 72.160, 25.780],
    ["M9", 72.160, 27.740],
    ["M9", 72.160, 29.700],
    ["M9", 72.160, 31.660],
    ["M9", 72.160, 33.620],
    ["M9", 66.160, 15.980],
    ["M9", 66.160, 17.940],
    ["M9", 66.160, 19.900],
    ["M9", 66.160, 21.860],
    ["M9", 66.160, 23.820],
    ["M9", 66.160, 25.780],
    ["M9", 66.160, 27.740],
    ["M9", 66.160, 29.700],
    ["M9", 66.160, 31.660],
    ["M9", 66.160, 33.620],
    ["M9", 132.160, 15.980],
    ["M9", 132.160, 17.940],
    ["M9", 132.160, 19.900],
    ["M9", 132.160, 21.860],
    ["M9", 132.160, 23.820],
    ["M9", 132.160, 25.780],
    ["M9", 132.160, 27.740],
    ["M9", 132.160, 29.700],
    ["M9", 132.160, 31.660],
    ["M9", 132.160, 33.620],
    ["M9", 126.160, 15.980],
    ["M9", 126.160, 17.940],
    ["M9", 126.160, 19.900],
    ["M9", 126.160, 21.860],
    ["M9", 126.160, 23.820],
    ["M9", 126.160, 25.780],
    ["M9", 126.160, 27.740],
    ["M9", 126.160, 29.700],
    ["M9", 126.160, 31.660],
    ["M9", 126.160, 33.620],
    ["M9", 120.160, 15.980],
    ["M9", 120.160, 17.940],
    ["M9", 120.160, 19.900],
    ["M9", 120.160, 21.860],
    ["M9", 120.160, 23.820],
    ["M9", 120.160, 25.780],
    ["M9", 120.160, 27.740],
    ["M9", 120.160, 29.700],
    ["M9", 120.160, 31.660],
    ["M9", 120.160, 33.620],
    ["M9", 174.160, 15.980],
    ["M9", 174.160, 17.940],
    ["M9", 174.160, 19.900],
    ["M9", 174.160, 21.860],
    ["M9", 174.160, 23.820],
    ["M9", 174.160, 25.780],
    ["M9", 174.160, 27.740],
    ["M9", 174.160, 29.700],
    ["M9", 174.160, 31.660],
    ["M9", 174.160, 33.620],
    ["M9", 168.160, 15.980],
    ["M9", 168.160, 17.940],
    ["M9", 168.160, 19.900],
    ["M9", 168.160, 21.860],
    ["M9", 168.160, 23.820],
    ["M9", 168.160, 25.780],
    ["M9", 168.160, 27.740],
    ["M9", 168.160, 29.700],
    ["M9", 168.160, 31.660],
    ["M9", 168.160, 33.620],
    ["M9", 30.160, 65.980],
    ["M9", 30.160, 67.940],
    ["M9", 30.160, 69.900],
    ["M9", 30.160, 71.860],
    ["M9", 30.160, 73.820],
    ["M9", 30.160, 75.780],
    ["M9", 30.160, 77.740],
    ["M9", 30.160, 79.700],
    ["M9", 30.160, 81.660],
    ["M9", 30.160, 83.620],
    ["M9", 24.160, 65.980],
    ["M9", 24.160, 67.940],
    ["M9", 24.160, 69.900],
    ["M9", 24.160, 71.860],
    ["M9", 24.160, 73.820],
    ["M9", 24.160, 75.780],
    ["M9", 24.160, 77.740],
    ["M9", 24.160, 79.700],
    ["M9", 24.160, 81.660],
    ["M9", 24.160, 83.620],
    ["M9", 18.160, 65.980],
    ["M9", 18.160, 67.940],
    ["M9", 18.160, 69.900],
    ["M9", 18.160, 71.860],
    ["M9", 18.160, 73.820],
    ["M9", 18.160, 75.780],
    ["M9", 18.160, 77.740],
    ["M9", 18.160, 79.700],
    ["M9", 18.160, 81.660],
    ["M9", 18.160, 83.620],
    ["M9", 78.160, 65.980],
    ["M9", 78.160, 67.940],
    ["M9", 78.160, 69.900],
    ["M9", 78.160, 71.860],
    ["M9", 78.160, 73.820],
    ["M9", 78.160, 75.780],
    ["M9", 78.160, 77.740],
    ["M9", 78.160, 79.700],
    ["M9", 78.160, 81.660],
    ["M9", 78.160, 83.620],
    ["M9", 72.160, 65.980],
    ["M9", 72.160, 67.940],
    ["M9", 72.160, 69.900],
    ["M9", 72.160, 71.860],
    ["M9", 72.160, 73.820],
    ["M9", 72.160, 75.780],
    ["M9", 72.160, 77.740],
    ["M9", 72.160, 79.700],
    ["M9", 72.160, 81.660],
    ["M9", 72.160, 83.620],
    ["M9", 66.160, 65.980],
    ["M9", 66.160, 67.940],
    ["M9", 66.160, 69.900],
    ["M9", 66.160, 71.860],
    ["M9", 66.160, 73.820],
    ["M9", 66.160, 75.780],
    ["M9", 66.160, 77.740],
    ["M9", 66.160, 79.700],
    ["M9", 66.160, 81.660],
    ["M9", 66.160, 83.620],
    ["M9", 132.160, 65.980],
    ["M9", 132.160, 67.940],
    ["M9", 132.160, 69.900],
    ["M9", 132.160, 71.860],
    ["M9", 132.160, 73.820],
    ["M9", 132.160, 75.780],
    ["M9", 132.160, 77.740],
    ["M9", 132.160, 79.700],
    ["M9", 132.160, 81.660],
    ["M9", 132.160, 83.620],
    ["M9", 126.160, 65.980],
    ["M9", 126.160, 67.940],
    ["M9", 126.160, 69.900],
    ["M9", 126.160, 71.860],
    ["M9", 126.160, 73.820],
    ["M9", 126.160, 75.780],
    ["M9", 126.160, 77.740],
    ["M9", 126.160, 79.700],
    ["M9", 126.160, 81.660],
    ["M9", 126.160, 83.620],
    ["M9", 120.160, 65.980],
    ["M9", 120.160, 67.940],
    ["M9", 120.160, 69.900],
    ["M9", 120.160, 71.860],
    ["M9", 120.160, 73.820],
    ["M9", 120.160, 75.780],
    ["M9", 120.160, 77.740],
    ["M9", 120.160, 79.700],
    ["M9", 120.160, 81.660],
    ["M9", 120.160, 83.620],
    ["M9", 174.160, 65.980],
    ["M9", 174.160, 67.940],
    ["M9", 174.160, 69.900],
    ["M9", 174.160, 71.860],
    ["M9", 174.160, 73.820],
    ["M9", 174.160, 75.780],
    ["M9", 174.160, 77.740],
    ["M9", 174.160, 79.700],
    ["M9", 174.160, 81.660],
    ["M9", 174.160, 83.620],
    ["M9", 168.160, 65.980],
    ["M9", 168.160, 67.940],
    ["M9", 168.160, 69.900],
    ["M9", 168.160, 71.860],
    ["M9", 168.160, 73.820],
    ["M9", 168.160, 75.780],
    ["M9", 168.160, 77.740],
    ["M9", 168.160, 79.700],
    ["M9", 168.160, 81.660],
    ["M9", 168.160, 83.620],
]
sources.VSS = [
    ["M9", 57.160, 40.980],
    ["M9", 57.160, 42.940],
    ["M9", 57.160, 44.900],
    ["M9", 57.160, 46.860],
    ["M9", 57.160, 48.820],
    ["M9", 57.160, 50.780],
    ["M9", 57.160, 52.740],
    ["M9", 57.160, 54.700],
    ["M9", 57.160, 56.660],
    ["M9", 57.160, 58.620],
    ["M9", 51.160, 40.980],
    ["M9", 51.160, 42.940],
    ["M9", 51.160, 44.900],
    ["M9", 51.160, 46.860],
    ["M9", 51.160, 48.820],
    ["M9", 51.160, 50.780],
    ["M9", 51.160, 52.740],
    ["M9", 51.160, 54.700],
    ["M9", 51.160, 56.660],
    ["M9", 51.160, 58.620],
    ["M9", 45.160, 40.980],
    ["M9", 45.160, 42.940],
    ["M9", 45.160, 44.900],
    ["M9", 45.160, 46.860],
    ["M9", 45.160, 48.820],
    ["M9", 45.160, 50.780],
    ["M9", 45.160, 52.740],
    ["M9", 45.160, 54.700],
    ["M9", 45.160, 56.660],
    ["M9", 45.160, 58.620],
    ["M9", 105.160, 40.980],
    ["M9", 105.160, 42.940],
    ["M9", 105.160, 44.900],
    ["M9", 105.160, 46.860],
    ["M9", 105.160, 48.820],
    ["M9", 105.160, 50.780],
    ["M9", 105.160, 52.740],
    ["M9", 105.160, 54.700],
    ["M9", 105.160, 56.660],
    ["M9", 105.160, 58.620],
    ["M9", 99.160, 40.980],
    ["M9", 99.160, 42.940],
    ["M9", 99.160, 44.900],
    ["M9", 99.160, 46.860],
    ["M9", 99.160, 48.820],
    ["M9", 99.160, 50.780],
    ["M9", 99.160, 52.740],
    ["M9", 99.160, 54.700],
    ["M9", 99.160, 56.660],
    ["M9", 99.160, 58.620],
    ["M9", 93.160, 40.980],
    ["M9", 93.160, 42.940],
    ["M9", 93.160, 44.900],
    ["M9", 93.160, 46.860],
    ["M9", 93.160, 48.820],
    ["M9", 93.160, 50.780],
    ["M9", 93.160, 52.740],
    ["M9", 93.160, 54.700],
    ["M9", 93.160, 56.660],
    ["M9", 93.160, 58.620],
    ["M9", 153.160, 40.980],
    ["M9", 153.160, 42.940],
    ["M9", 153.160, 44.900],
    ["M9", 153.160, 46.860],
    ["M9", 153.160, 48.820],
    ["M9", 153.160, 50.780],
    ["M9", 153.160, 52.740],
    ["M9", 153.160, 54.700],
    ["M9", 153.160, 56.660],
    ["M9", 153.160, 58.620],
    ["M9", 147.160, 40.980],
    ["M9", 147.160, 42.940],
    ["M9", 147.160, 44.900],
    ["M9", 147.160, 46.860],
    ["M9", 147.160, 48.820],
    ["M9", 147.160, 50.780],
    ["M9", 147.160, 52.740],
    ["M9", 147.160, 54.700],
    ["M9", 147.160, 56.660],
    ["M9", 147.160, 58.620],
    ["M9", 141.160, 40.980],
    ["M9", 141.160, 42.940],
    ["M9", 141.160, 44.900],
    ["M9", 141.160, 46.860],
    ["M9", 141.160, 48.820],
    ["M9", 141.160, 50.780],
    ["M9", 141.160, 52.740],
    ["M9", 141.160, 54.700],
    ["M9", 141.160, 56.660],
    ["M9", 141.160, 58.620],
    ["M9", 57.160, 90.980],
    ["M9", 57.160, 92.940],
    ["M9", 57.160, 94.900],
    ["M9", 57.160, 96.860],
    ["M9", 57.160, 98.820],
    ["M9", 57.160, 100.780],
    ["M9", 57.160, 102.740],
    ["M9", 57.160, 104.700],
    ["M9", 57.160, 106.660],
    ["M9", 57.160, 108.620],
    ["M9", 51.160, 90.980],
    ["M9", 51.160, 92.940],
    ["M9", 51.160, 94.900],
    ["M9", 51.160, 96.860],
    ["M9", 51.160, 98.820],
    ["M9", 51.160, 100.780],
    ["M9", 51.160, 102.740],
    ["M9", 51.160, 104.700],
    ["M9", 51.160, 106.660],
    ["M9", 51.160, 108.620],
    ["M9", 45.160, 90.980],
    ["M9", 45.160, 92.940],
    ["M9", 45.160, 94.900],
    ["M9", 45.160, 96.860],
    ["M9", 45.160, 98.820],
    ["M9", 45.160, 100.780],
    ["M9", 45.160, 102.740],
    ["M9", 45.160, 104.700],
    ["M9", 45.160, 106.660],
    ["M9", 45.160, 108.620],
    ["M9", 105.160, 90.980],
    ["M9", 105.160, 92.940],
    ["M9", 105.160, 94.900],
    ["M9", 105.160, 96.860],
    ["M9", 105.160, 98.820],
    ["M9", 105.160, 100.780],
    ["M9", 105.160, 102.740],
    ["M9", 105.160, 104.700],
    ["M9", 105.160, 106.660],
    ["M9", 105.160, 108.620],
    ["M9", 99.160, 90.980],
    ["M9", 99.160, 92.940],
    ["M9", 99.160, 94.900],
    ["M9", 99.160, 96.860],
    ["M9", 99.160, 98.820],
    ["M9", 99.160, 100.780],
    ["M9", 99.160, 102.740],
    ["M9", 99.160, 104.700],
    ["M9", 99.160, 106.660],
    ["M9", 99.160, 108.620],
    ["M9", 93.160, 90.980],
    ["M9", 93.160, 92.940],
    ["M9", 93.160, 94.900],
    ["M9", 93.160, 96.860],
    ["M9", 93.160, 98.820],
    ["M9", 93.160, 100.780],
    ["M9", 93.160, 102.740],
    ["M9", 93.160, 104.700],
    ["M9", 93.160, 106.660],
    ["M9", 93.160, 108.620],
    ["M9", 153.160, 90.980],
    ["M9", 153.160, 92.940],
    ["M9", 153.160, 94.900],
    ["M9", 153.160, 96.860],
    ["M9", 153.160, 98.820],
    ["M9", 153.160, 100.780],
    ["M9", 153.160, 102.740],
    ["M9", 153.160, 104.700],
    ["M9", 153.160, 106.660],
    ["M9", 153.160, 108.620],
    ["M9", 147.160, 90.980],
    ["M9", 147.160, 92.940],
    ["M9", 147.160, 94.900],
    ["M9", 147.160, 96.860],
    ["M9", 147.160, 98.820],
    ["M9", 147.160, 100.780],
    ["M9", 147.160, 102.740],
    ["M9", 147.160, 104.700],
    ["M9", 147.160, 106.660],
    ["M9", 147.160, 108.620],
    ["M9", 141.160, 90.980],
    ["M9", 141.160, 92.940],
    ["M9", 141.160, 94.900],
    ["M9", 141.160, 96.860],
    ["M9", 141.160, 98.820],
    ["M9", 141.160, 100.780],
    ["M9", 141.160, 102.740],
    ["M9", 141.160, 104.700],
    ["M9", 141.160, 106.660],
    ["M9", 141.160, 108.620],
]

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

# the reset cases' broken copies (Outcrop-SCH plan, Verification, Reset tests): each must
# fail the bench's reset run
[[fault]]
patch = "tests/cases/reset_inputs_bad.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/cases/reset_inputs_late_bad.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/cases/reset_bus_held_bad.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/cases/reset_bus_late_bad.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/cases/reset_disp_ready_bad.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/cases/reset_iss_valid_bad.patch"
fails = "bench:run/test=reset"

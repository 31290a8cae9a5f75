# Clock-gated and SLVT shares of a mapped netlist

import re
import sys

GATED_MIN = 90.0
SLVT_MAX = 32.0

path = sys.argv[1]
print(f"netlist_shares: reading {path}")
with open(path) as handle:
    text = handle.read()

# collect cell instances and their pin connections
cells = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M)
if not cells:
    print("netlist_shares: no cell instance found")
    sys.exit(1)
gate_outputs = set()
buffer_inputs = {}
flops = []
standard_cells = 0
slvt_cells = 0
for master, name, body in cells:
    if "_ASAP7_75t_" not in master:
        continue
    standard_cells += 1
    if master.endswith("_SL"):
        slvt_cells += 1
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body.replace("\n", " ")))
    if master.startswith("ICG"):
        gate_outputs.add(pins.get("GCLK"))
    elif master.startswith("BUF"):
        buffer_inputs[pins.get("Y")] = pins.get("A")
    elif re.match(r"(DFF|SDF|DHL|DLL)", master):
        flops.append(pins.get("CLK"))
if not flops:
    print("netlist_shares: no flip-flop found")
    sys.exit(1)

# Follow each flop's clock back through the tree's buffers to the gate or the root
def behind_gate(net):
    seen = set()
    while net not in gate_outputs and net in buffer_inputs and net not in seen:
        seen.add(net)
        net = buffer_inputs[net]
    return net in gate_outputs


# report both shares against their limits
gated = sum(1 for clock in flops if behind_gate(clock))
gated_share = 100.0 * gated / len(flops)
slvt_share = 100.0 * slvt_cells / standard_cells
failures = 0
print(f"flops behind a clock gate   {gated} of {len(flops)} = {gated_share:.1f}%   at least {GATED_MIN:.0f}%   "
      + ("PASS" if gated_share >= GATED_MIN else "FAIL"))
failures += gated_share < GATED_MIN
print(f"SLVT cells                  {slvt_cells} of {standard_cells} = {slvt_share:.1f}%   at most {SLVT_MAX:.0f}%   "
      + ("PASS" if slvt_share <= SLVT_MAX else "FAIL"))
failures += slvt_share > SLVT_MAX
sys.exit(1 if failures else 0)

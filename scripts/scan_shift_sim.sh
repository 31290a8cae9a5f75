#!/bin/sh
# Scan shift simulation of the final netlist
set -eu

# Run from the project root. NETLIST may point at another netlist, SCAN_SIM_DIR at another folder.
netlist=${NETLIST:-build/flow/results/asap7/outcrop_sch/base/6_final.v}
out=${SCAN_SIM_DIR:-build/scan_sim}
mode=${1:-check}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "scan_shift_sim: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Break two chain links in a copy of the netlist, which the check must then fail
if [ "$mode" = bad ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  bad=$out/bad
  rm -rf "$bad"
  mkdir -p "$bad"
  echo "scan_shift_sim: breaking two chain links of $netlist with tests/cases/scan_shift_bad.sed"
  sed -f tests/cases/scan_shift_bad.sed "$netlist" >"$bad/broken.v"
  changed=$(diff "$netlist" "$bad/broken.v" | grep -c '^>' || true)
  if [ "$changed" -ne 2 ]; then
    echo "scan_shift_sim: tests/cases/scan_shift_bad.sed changes $changed lines of the netlist instead of 2"
    exit 1
  fi
  if NETLIST="$bad/broken.v" SCAN_SIM_DIR="$bad" sh "$0" check; then
    echo "scan_shift_sim: the check passed a netlist with broken chains"
    exit 1
  fi
  echo "scan_shift_sim: the check fails on the broken netlist, as it should"
  exit 0
fi
if [ "$mode" != check ]; then
  echo "usage: $0 [check|bad]"
  exit 2
fi

mkdir -p "$out"
rm -f "$out/chains.txt" "$out/sim.log" "$out/sim.status"
[ -f "$netlist" ] || fail "no netlist $netlist"
echo "scan_shift_sim: netlist $netlist"

# Trace each chain from scan_in[i] through scan flops, buffers and inverters to scan_out[i]
echo "scan_shift_sim: tracing the chains"
trace_status=0
python3 - "$netlist" "$out/chains.txt" <<'EOF' || trace_status=$?
import collections
import re
import sys

netlist_path, chains_path = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()
errors = 0


def report(message):
    global errors
    errors += 1
    print("scan_shift_sim: " + message)


def plain(name):
    name = name.strip()
    if name.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", name[1:]):
        return name[1:]
    return name


# Join the nets of assign statements
alias = {}


def find(net):
    while alias.get(net, net) != net:
        net = alias[net]
    return net


for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    alias[find(plain(left))] = find(plain(right))

# Collect the cells and the pins on each net
cells = {}
loads = collections.defaultdict(list)
for master, name, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", text, re.M | re.S):
    if master == "module":
        continue
    pins = {pin: find(plain(net)) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        loads[net].append((name, pin))
flops = [name for name, (master, pins) in cells.items() if master.startswith("SDFH")]
scan_outs = {find("scan_out[%d]" % chain): chain for chain in range(8)}


# Find the scan inputs and scan outputs that a net reaches through buffers and inverters
def next_stops(start):
    stops = []
    pending = [(start, 0)]
    visited = set()
    while pending:
        net, inverters = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in scan_outs:
            stops.append((None, scan_outs[net], inverters))
        for name, pin in loads[net]:
            master, pins = cells[name]
            if master.startswith("SDFH") and pin == "SI":
                stops.append((name, None, inverters))
            elif pin == "A" and "Y" in pins and re.match(r"(BUF|HB|INV|CKINV)", master):
                is_inverter = bool(re.match(r"(INV|CKINV)", master))
                pending.append((pins["Y"], inverters + is_inverter))
    return stops


# Follow each chain one flop at a time
# SDFH has only QN, so the parity counts every flop as well as every inverter.
chain_of = {}
with open(chains_path, "w") as chains:
    for chain in range(8):
        net = find("scan_in[%d]" % chain)
        inverters = 0
        length = 0
        where = "scan_in[%d]" % chain
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                report("chain %d: %s reaches %d scan inputs or outputs instead of one" % (chain, where, len(stops)))
                break
            flop, port, through = stops[0]
            inverters += through
            if flop is None:
                if port != chain:
                    report("chain %d: %s reaches scan_out[%d]" % (chain, where, port))
                elif length == 0:
                    report("chain %d: scan_in[%d] reaches scan_out[%d] through no flop" % (chain, chain, chain))
                else:
                    chains.write("%d %d %d\n" % (chain, length, (length + inverters) % 2))
                    plural = "" if inverters == 1 else "s"
                    print("scan_shift_sim: chain %d traced, %d flops and %d inverter%s" % (chain, length, inverters, plural))
                break
            if flop in chain_of:
                report("chain %d: %s leads back into chain %d at %s" % (chain, where, chain_of[flop], flop))
                break
            chain_of[flop] = chain
            length += 1
            where = flop
            net = cells[flop][1].get("QN")
            if net is None:
                report("chain %d: %s has no QN connection" % (chain, flop))
                break

# Check that every scan flop is on a chain
missing = [flop for flop in flops if flop not in chain_of]
print("scan_shift_sim: %d of %d scan flops on the chains" % (len(chain_of), len(flops)))
if not flops:
    report("the netlist has no scan flops")
if missing:
    report("%d scan flops on no chain, the first %s" % (len(missing), missing[0]))
sys.exit(1 if errors else 0)
EOF

# Build the cell models from the flow's Liberty files, LVT and SLVT at SS
# read_liberty leaves out the clock gate, which has no function, so the project's
# own ICG models (ICGx1 and the macro gates' ICGx4) are added below.
lib_dir=$flow_home/platforms/asap7/lib/NLDM
libraries=""
for vt in LVT SLVT; do
  for family in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    [ -f "$lib_dir/asap7sc7p5t_$family" ] || fail "no Liberty file $lib_dir/asap7sc7p5t_$family"
    libraries="$libraries read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$family;"
  done
done
echo "scan_shift_sim: building cell models"
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "$libraries write_verilog -noattr $out/cells.v" || fail "yosys could not build the cell models"

# Compile the netlist with the models, the clock gate and the macro
# At C++ -O0 Verilator builds the netlist in about three minutes and runs the shift in
# seconds. Icarus took over six minutes for the shift of the placed netlist.
echo "scan_shift_sim: compiling with Verilator"
rm -rf "$out/verilator"
timeout 3600 verilator --binary -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module scan_shift_tb -Mdir "$out/verilator" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  tb/scan_shift_tb.v "$netlist" "$out/cells.v" tb/cells/ICGx1_ASAP7_75t_L.v tb/cells/ICGx4_ASAP7_75t_L.v model/fakeregfile_32x46.sv \
  >"$out/compile.log" 2>&1 || {
  grep -m 20 '%Error' "$out/compile.log" || tail -n 20 "$out/compile.log"
  fail "the netlist does not compile"
}

# Shift through every chain at its traced length and parity
# Every flop starts random rather than zero, so that a flop that is never clocked shows.
[ -f "$out/chains.txt" ] || fail "the chain trace wrote no result"
span=0
plusargs=""
while read -r chain length invert; do
  plusargs="$plusargs +length$chain=$length +invert$chain=$invert"
  if [ "$length" -gt "$span" ]; then
    span=$length
  fi
done <"$out/chains.txt"
[ "$span" -gt 0 ] || fail "no chain was traced"
echo "scan_shift_sim: simulating"
{
  timeout 600 "$out/verilator/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 +span=$span $plusargs 2>&1
  echo $? >"$out/sim.status"
} | tee "$out/sim.log"
sim_status=$(cat "$out/sim.status")
[ "$sim_status" -eq 0 ] || fail "the simulation ended with status $sim_status"
grep -q "^scan_shift_tb: PASS" "$out/sim.log" || fail "a chain does not shift"
[ "$trace_status" -eq 0 ] || fail "a chain could not be traced"
echo "SCAN SHIFT PASS"

#!/bin/sh
# Four-state reset simulation of the RTL in Icarus
# Assertions are removed first: Icarus fails them on unknown operands, and
# the Verilator bench checks them.
set -eu

# run from the project root; RTL_DIR may point at a modified copy of rtl/
root=$(pwd)
rtl_dir=${RTL_DIR:-rtl}
out=build/reset_sim
mkdir -p "$out"

# elaborate the SystemVerilog RTL into plain Verilog for Icarus
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl_dir/#g")
echo "reset_sim: elaborating $(echo $files | wc -w) RTL files from $rtl_dir"
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "read_verilog -lib tb/cells/ICGx1_ASAP7_75t_L.v; read_slang $files model/fakeregfile_32x46.sv --top outcrop_sch; hierarchy -top outcrop_sch; proc; chformal -remove; opt_clean; write_verilog -noattr $out/outcrop_sch_rtl.v"

# simulate with every register unknown at the start
echo "reset_sim: simulating"
iverilog -g2012 -o "$out/reset_x" -s reset_x_tb tb/reset_x_tb.v "$out/outcrop_sch_rtl.v" tb/cells/ICGx1_ASAP7_75t_L.v
vvp -n "$out/reset_x" | tee "$out/reset_x.log"
grep -q "^RESET SIM PASS" "$out/reset_x.log"

#!/bin/sh
# Idle and full-load power from gate-level runs
set -eu

# Print the verdict on any stop, so that a run that cannot finish fails.
verdict=""
trap '[ -n "$verdict" ] || echo "IDLE POWER FAIL"' EXIT
fail() {
  echo "idle_power: $1"
  exit 1
}

# Check the inputs, each of which may point at another build
results=build/flow/results/asap7/outcrop_sch/base
netlist=${POWER_NETLIST:-$results/6_final.v}
odb=${POWER_ODB:-$results/6_final.odb}
out=${POWER_OUT:-build/idle_power}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for file in "$netlist" "$odb" tb/outcrop_sch_tb.sv tb/cells/ICGx1_ASAP7_75t_L.v model/fakeregfile_32x46.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$out"
mkdir -p "$out"
echo "idle_power: netlist $netlist"
echo "idle_power: database $odb"

# Model the cells from the typical Liberty
# The clock gate has no Liberty function, so it is skipped here and taken from tb/cells.
libraries=$(ls "$nldm"/asap7sc7p5t_*_RVT_TT_nldm_2*.lib* "$nldm"/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* "$nldm"/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)
reads=""
for library in $libraries; do
  reads="$reads read_liberty -ignore_miss_func $library;"
done
echo "idle_power: cell models from $(echo $libraries | wc -w) Liberty files"
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/functions.v" || fail "yosys could not model the cells"

# Wrap each model, so that a dump two levels deep holds the cell pins and not the model's inner nets
awk '
/^module / {
  header = $0
  name = $2
  sub(/\(.*/, "", name)
  sub(/^module [A-Za-z0-9_]+/, "module " name "_function")
  declarations = ""
  connections = ""
}
/^  (input|output) / {
  declarations = declarations $0 "\n"
  port = $2
  sub(/;$/, "", port)
  connections = connections (connections == "" ? "" : ", ") "." port "(" port ")"
}
{ print }
/^endmodule/ {
  print header
  printf "%s", declarations
  print "  " name "_function u_function (" connections ");"
  print "endmodule"
}' "$out/functions.v" >"$out/cells.v"

# Write the dump module
# It dumps the dut while the case file marks the measuring window (1 sustained, 2 idle),
# starting and stopping an eighth of a period after the clock edges.
cat >"$out/power_dump.sv" <<'EOF'
`timescale 1ns/1ps
module power_dump;

  outcrop_sch_tb bench ();

  integer window;
  string file;
  real start_ns;

  initial begin
    if (!$value$plusargs("dump_window=%d", window) || !$value$plusargs("dump_file=%s", file))
      $fatal(1, "power_dump: +dump_window and +dump_file are needed");
    wait (bench.phase == window);
    #(bench.period_ns / 8.0);
    start_ns = $realtime;
    $dumpfile(file);
    $dumpvars(2, bench.dut);
    wait (bench.phase != window);
    #(bench.period_ns / 8.0);
    $dumpoff;
    $display("power_dump: window %0d dumped from %.3f to %.3f ns", window, start_ns, $realtime);
  end

endmodule
EOF

# Build the gate-level bench
# The dump module goes first, so that its timescale also holds for the bench.
echo "idle_power: compiling the netlist with the testbench"
iverilog -g2012 -o "$out/power_sim" -s power_dump "$out/power_dump.sv" tb/outcrop_sch_tb.sv "$netlist" \
  "$out/cells.v" tb/cells/ICGx1_ASAP7_75t_L.v model/fakeregfile_32x46.sv >"$out/iverilog.log" 2>&1 ||
  { tail -n 20 "$out/iverilog.log"; fail "the netlist does not compile"; }

# Run idle and sustained with their dumps
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
for run in idle sustained; do
  window=$([ "$run" = sustained ] && echo 1 || echo 2)
  log="$out/$run.log"
  echo "idle_power: running +test=$run on the netlist"
  vvp -n "$out/power_sim" +test="$run" +period_ns="$period" +dump_window="$window" +dump_file="$out/$run.vcd" >"$log" 2>&1 ||
    { tail -n 20 "$log"; fail "the $run run stopped"; }
  grep "^FIGURE\|^power_dump" "$log" | sed "s/^/idle_power: $run: /"
  if grep -q "BENCH FAIL\|MISMATCH" "$log" || [ "$(grep -v '^tb/\|\$finish' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    tail -n 20 "$log"
    fail "the $run run does not pass on the netlist"
  fi

  # Check the dump against the bench's own window
  start=$(awk '$1 == "FIGURE" && $2 == "'"$run"'_start_ns" {print $3}' "$log")
  end=$(awk '$1 == "FIGURE" && $2 == "'"$run"'_end_ns" {print $3}' "$log")
  dumped=$(awk '$1 == "power_dump:" {print $6, $8}' "$log")
  [ -n "$start" ] && [ -n "$end" ] && [ -n "$dumped" ] || fail "the $run run gives no measuring window"
  echo "$start $end $dumped $period" | awk '{
    if ($3 - $1 - $5 / 8 > 0.1 || $1 + $5 / 8 - $3 > 0.1 || $4 - $2 - 9 * $5 / 8 > 0.1 || $2 + 9 * $5 / 8 - $4 > 0.1)
      exit 1
    printf "idle_power: %s: %d cycles dumped\n", "'"$run"'", ($4 - $3) / $5 + 0.5
  }' || fail "the $run dump does not cover the bench's window $start to $end ns"

  # Cut the dump at its end, where Icarus writes every signal unknown
  sed -i '/^\$dumpoff/,$d' "$out/$run.vcd"
done

# Measure both runs at the typical corner
echo "idle_power: power in OpenROAD"
POWER_ODB="$odb" POWER_OUT="$out" openroad -no_init -no_splash -exit -threads 2 scripts/idle_power.tcl 2>&1 | tee "$out/power.log"
verdict=$(grep "^IDLE POWER \(PASS\|FAIL\)" "$out/power.log" || true)
[ "$verdict" = "IDLE POWER PASS" ]

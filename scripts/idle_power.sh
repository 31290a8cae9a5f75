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
for file in "$netlist" "$odb" tb/outcrop_sch_tb.sv tb/cells/ICGx1_ASAP7_75t_L.v tb/cells/ICGx4_ASAP7_75t_L.v model/fakeregfile_32x46.sv; do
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
  "$out/cells.v" tb/cells/ICGx1_ASAP7_75t_L.v tb/cells/ICGx4_ASAP7_75t_L.v model/fakeregfile_32x46.sv >"$out/iverilog.log" 2>&1 ||
  { tail -n 20 "$out/iverilog.log"; fail "the netlist does not compile"; }

# Run idle, sustained and shelf with their dumps
# The sustained run places its shelf micro-ops straight into the head window, so the
# shelf banks are never read. The full run's shelf-only window (marked 3 in its case
# file) drains a backlog of about 120 micro-ops from the banks, and is measured too.
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
for run in idle sustained shelf; do
  case $run in
    idle) test=idle window=2 ;;
    sustained) test=sustained window=1 ;;
    shelf) test=full window=3 ;;
  esac
  log="$out/$run.log"
  echo "idle_power: running +test=$test on the netlist for the $run window"
  vvp -n "$out/power_sim" +test="$test" +period_ns="$period" +dump_window="$window" +dump_file="$out/$run.vcd" >"$log" 2>&1 ||
    { tail -n 20 "$log"; fail "the $run run stopped"; }
  grep "^FIGURE\|^power_dump" "$log" | sed "s/^/idle_power: $run: /"
  if grep -q "BENCH FAIL\|MISMATCH" "$log" || [ "$(grep -v '^tb/\|\$finish' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    tail -n 20 "$log"
    fail "the $run run does not pass on the netlist"
  fi

  # Check the dump against the bench's own window
  # The bench gives no start and end for the shelf window, so its dump is held to the
  # number of cycles that the case file marks.
  dumped=$(awk '$1 == "power_dump:" {print $6, $8}' "$log")
  [ -n "$dumped" ] || fail "the $run run gives no dump window"
  if [ "$run" = shelf ]; then
    marked=$(awk 'NR > 2 && $NF == '"$window"'' "tests/cases/$test.vec" | wc -l)
    grep -q "^FIGURE shelf_issue_rate" "$log" || fail "the $run run gives no shelf_issue_rate"
    echo "$dumped $period $marked" | awk '{
      cycles = ($2 - $1) / $3
      if ($4 == 0 || cycles - $4 > 0.1 || $4 - cycles > 0.1)
        exit 1
      printf "idle_power: %s: %d cycles dumped\n", "'"$run"'", cycles + 0.5
    }' || fail "the $run dump ($dumped ns) does not cover the $marked cycles marked in tests/cases/$test.vec"
  else
    start=$(awk '$1 == "FIGURE" && $2 == "'"$run"'_start_ns" {print $3}' "$log")
    end=$(awk '$1 == "FIGURE" && $2 == "'"$run"'_end_ns" {print $3}' "$log")
    [ -n "$start" ] && [ -n "$end" ] || fail "the $run run gives no measuring window"
    echo "$start $end $dumped $period" | awk '{
      if ($3 - $1 - $5 / 8 > 0.1 || $1 + $5 / 8 - $3 > 0.1 || $4 - $2 - 9 * $5 / 8 > 0.1 || $2 + 9 * $5 / 8 - $4 > 0.1)
        exit 1
      printf "idle_power: %s: %d cycles dumped\n", "'"$run"'", ($4 - $3) / $5 + 0.5
    }' || fail "the $run dump does not cover the bench's window $start to $end ns"
  fi

  # Cut the dump at its end, where Icarus writes every signal unknown
  sed -i '/^\$dumpoff/,$d' "$out/$run.vcd"

  # Shift the dump to start at time zero
  # read_vcd gives static probabilities above one to a dump that does not start at zero.
  # Run d2n's shelf window, 3,696 ns in and 32 ns long, gave -8.8e7 W of leakage.
  awk '
    $1 == "$timescale" {
      print >part
      getline
      unit = $1
    }
    $1 == "$enddefinitions" { body = 1 }
    body && /^#[0-9]+$/ {
      if (start == "")
        start = substr($0, 2)
      printf "#%.0f\n", substr($0, 2) - start >part
      next
    }
    { print >part }
    END {
      if (start == "" || unit == "")
        exit 1
      printf "idle_power: %s: dump moved from %s to 0 (time scale %s)\n", run, start, unit
    }' run="$run" part="$out/$run.vcd.part" "$out/$run.vcd" || fail "the $run dump has no time scale or no time stamp"
  mv "$out/$run.vcd.part" "$out/$run.vcd"

  # Count the rising edges of the shelf banks' read clocks in the dump
  awk '
    $1 == "$scope" { scope[++depth] = $3 }
    $1 == "$upscope" { depth-- }
    $1 == "$var" && $5 == "rclk" && scope[depth] ~ /^\\?u_shelf\.g_bank\[[0-9]\]\.u_ram\.u_macro$/ { clock[$4] = 1; banks++ }
    $1 == "$enddefinitions" { body = 1; next }
    body && /^1/ && (substr($0, 2) in clock) { edges++ }
    END {
      if (banks != 4)
        exit 1
      printf "idle_power: %s: %d rising edges on the four shelf banks\047 read clocks\n", run, edges
    }' run="$run" "$out/$run.vcd" || fail "the $run dump does not hold the read clocks of four shelf banks"
done

# Measure the three runs at the typical corner
# The session's verdict line is held back and printed at the end, after the late-dump case.
echo "idle_power: power in OpenROAD"
POWER_ODB="$odb" POWER_OUT="$out" openroad -no_init -no_splash -exit -threads 2 scripts/idle_power.tcl 2>&1 |
  tee "$out/power.log" | grep --line-buffered -v "^IDLE POWER "
measured=$(grep "^IDLE POWER \(PASS\|FAIL\)" "$out/power.log" || true)
[ -n "$measured" ] || fail "the power session gives no verdict"

# Measure again with the shelf dump opened late, which must fail on its first time stamp
# tests/cases/idle_power_late_dump.sed puts back the fault that the shift to time zero
# removes. On run rc1's netlist it also gave negative figures, on run h1's the figures of
# the dump at time zero. The session reads the parasitics that the first one wrote.
if [ "$measured" = "IDLE POWER PASS" ]; then
  late=$out/late_dump
  mkdir -p "$late"
  ln -sf ../idle.vcd "$late/idle.vcd"
  ln -sf ../sustained.vcd "$late/sustained.vcd"
  sed -f tests/cases/idle_power_late_dump.sed "$out/shelf.vcd" >"$late/shelf.vcd"
  first=$(awk '$1 == "$enddefinitions" { body = 1 } body && /^#/ { print; exit }' "$late/shelf.vcd")
  [ "$first" = "#900000000" ] || fail "tests/cases/idle_power_late_dump.sed moves the shelf dump to $first instead of #900000000"
  echo "idle_power: measuring again with the shelf dump moved to $first by tests/cases/idle_power_late_dump.sed"
  POWER_ODB="$odb" POWER_OUT="$late" POWER_SPEF="$out/outcrop_sch.spef" \
    openroad -no_init -no_splash -exit -threads 2 scripts/idle_power.tcl >"$late/power.log" 2>&1 || true
  grep "^idle_power: shelf: .* is negative$" "$late/power.log" | sed "s/^idle_power: /idle_power: late dump: /"
  if grep -q "^IDLE POWER PASS" "$late/power.log" || ! grep -q "^IDLE POWER FAIL" "$late/power.log"; then
    tail -n 20 "$late/power.log"
    fail "the check does not fail on the late shelf dump"
  fi
  if ! grep -q "^idle_power: shelf: the dump starts at '#900000000', not at time zero$" "$late/power.log"; then
    tail -n 20 "$late/power.log"
    fail "the check fails on the late shelf dump, but not on its first time stamp"
  fi
  echo "idle_power: the check fails on the late shelf dump, as it should"
fi

verdict=$measured
echo "$verdict"
[ "$verdict" = "IDLE POWER PASS" ]

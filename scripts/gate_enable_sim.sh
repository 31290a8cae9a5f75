#!/bin/sh
# Clock-gate enable check of the RTL
set -eu

out=${GATE_OUT:-build/gate_enables}
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
runs=$(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
rm -rf "$out"
mkdir -p "$out"

# Build the check on one copy of the RTL and run every bench run on it.
# tb/gate_enable_tb.sv reads the gate enables by hierarchical path, which the sign-off
# testbench may not do, so the check runs apart from sign-off.
check() {
  name=$1
  rtl_dir=$2
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl_dir/#g")
  echo "gate_enable_sim: $name: building from $rtl_dir"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module gate_enable_tb -Mdir "$out/$name/obj" \
    $files model/fakeregfile_32x46.sv tb/cells/ICGx1_ASAP7_75t_L.v tb/outcrop_sch_tb.sv tb/gate_enable_tb.sv \
    >"$out/$name/build.log" 2>&1 || { tail -n 20 "$out/$name/build.log"; return 2; }
  failed=0
  caught=0
  echo "$runs" >"$out/$name/runs.txt"
  while read -r plusargs; do
    run=$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')
    log="$out/$name/$run.log"
    timeout 300 "$out/$name/obj/Vgate_enable_tb" $plusargs +period_ns="$period" >"$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && grep -q "^GATE ENABLES PASS" "$log" && ! grep -q "BENCH FAIL\|GATE ENABLES FAIL" "$log"; then
      echo "gate_enable_sim: $name: $run passes ($(grep '^gate_enables: .* idle cycles' "$log" | sed 's/^gate_enables: //'))"
    else
      echo "gate_enable_sim: $name: $run fails"
      grep "gate enable:" "$log" | head -n 3 | sed "s/^/gate_enable_sim: $name: $run: /"
      grep -q "gate enable:" "$log" || tail -n 3 "$log" | sed "s/^/gate_enable_sim: $name: $run: /"
      grep -q "gate enable:" "$log" && caught=1
      failed=1
    fi
  done <"$out/$name/runs.txt"

  # Return 1 when a gate enable failed a run, 3 when runs failed for other reasons only
  [ "$failed" -eq 0 ] && return 0
  [ "$caught" -eq 1 ] && return 1
  return 3
}

# Check the design
mkdir -p "$out/design"
if check design rtl; then
  echo "gate_enable_sim: the design passes every run"
else
  echo "gate_enable_sim: the design fails"
  echo "GATE ENABLE SIM FAIL"
  exit 1
fi

# Check that each broken copy fails at least one run
for case_file in tests/cases/gate_*_bad.sed; do
  name=$(basename "$case_file" .sed)
  target=$(sed -n 's/^# file: //p' "$case_file")
  [ -n "$target" ] && [ -f "rtl/$target" ] || { echo "gate_enable_sim: $case_file names no RTL file"; echo "GATE ENABLE SIM FAIL"; exit 1; }
  mkdir -p "$out/$name"
  cp -r rtl "$out/$name/rtl"
  sed -i -f "$case_file" "$out/$name/rtl/$target"
  if cmp -s "rtl/$target" "$out/$name/rtl/$target"; then
    echo "gate_enable_sim: $case_file no longer changes $target"
    echo "GATE ENABLE SIM FAIL"
    exit 1
  fi
  status=0
  check "$name" "$out/$name/rtl" || status=$?
  if [ "$status" -eq 0 ]; then
    echo "gate_enable_sim: $name passes every run, but must fail"
    echo "GATE ENABLE SIM FAIL"
    exit 1
  elif [ "$status" -eq 2 ]; then
    echo "gate_enable_sim: $name does not build"
    echo "GATE ENABLE SIM FAIL"
    exit 1
  elif [ "$status" -ne 1 ]; then
    echo "gate_enable_sim: $name fails, but no run names a gate enable"
    echo "GATE ENABLE SIM FAIL"
    exit 1
  fi
  echo "gate_enable_sim: $name fails, as it should"
done
echo "GATE ENABLE SIM PASS"

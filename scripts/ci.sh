#!/bin/sh
# Checks at every landing
set -eu

out=build/ci
results=build/flow/results/asap7/outcrop_sch/base
mkdir -p "$out"

# start the function checks beside the flow
echo "ci: signoff --only lock,design,bench,mutants,coverage,faults started in the background"
signoff run signoff/outcrop_sch.toml --only lock,design,bench,mutants,coverage,faults -j 4 --out build/signoff/ci-function >"$out/function.log" 2>&1 &
function_pid=$!

# check the committed cases are the model's
echo "ci: regenerating the case files from the reference model"
rm -rf "$out/cases"
python3 model/gen_cases.py --directory "$out/cases" >"$out/gen_cases.log"
for file in tests/cases/*.vec; do
  cmp -s "$file" "$out/cases/$(basename "$file")" || { echo "ci: $file differs from the model's output"; exit 1; }
done
echo "ci: case files match the model"

# four-state reset simulation, which must also fail on a broken copy
scripts/reset_sim.sh
rm -rf "$out/reset_bad"
mkdir -p "$out/reset_bad"
cp -r rtl "$out/reset_bad/rtl"
sed -i -f tests/cases/reset_sim_bad.sed "$out/reset_bad/rtl/sch_dispatch.sv"
if cmp -s rtl/sch_dispatch.sv "$out/reset_bad/rtl/sch_dispatch.sv"; then
  echo "ci: tests/cases/reset_sim_bad.sed no longer changes sch_dispatch.sv"
  exit 1
fi
if RTL_DIR="$out/reset_bad/rtl" scripts/reset_sim.sh >"$out/reset_bad.log" 2>&1; then
  echo "ci: the reset simulation passed a copy without the D0 occupancy reset"
  exit 1
fi
echo "ci: the reset simulation fails on the broken copy, as it should"

# clock-gate enables against the plan's gate table, which must also fail on the broken
# copies in tests/cases/gate_*_bad.sed; beside the flow
echo "ci: gate enable check started in the background"
scripts/gate_enable_sim.sh >"$out/gate_enable.log" 2>&1 &
gate_pid=$!

# flow through global placement, with its stage checks and the floorplan check
make place

# constraints and taps on the placed database
signoff run signoff/outcrop_sch.toml --early "$results/3_3_place_gp.odb" --out build/signoff/ci-early

# collect the gate enable check
echo "ci: waiting for the gate enable check"
if wait "$gate_pid"; then
  tail -n 5 "$out/gate_enable.log"
else
  tail -n 40 "$out/gate_enable.log"
  echo "ci: gate enable check failed"
  exit 1
fi

# collect the function checks
echo "ci: waiting for the function checks"
if wait "$function_pid"; then
  tail -n 20 "$out/function.log"
else
  tail -n 40 "$out/function.log"
  echo "ci: function checks failed"
  exit 1
fi
echo "ci: all checks passed"

#!/bin/sh
# usage: tests/unit/run_pix.sh [unit...]
# BUILD_DIR, CASES and CELL_MODELS (models of the cells behind the wrappers) override the defaults

set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit_pix}
cases=${CASES:-tests/cases/unit_pix}
cells=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
units=${*:-intra_pred satd fwd_xform inv_xform recon}
passed=0
failed=0

mkdir -p "$build"

# vectors against the model
if python3 tests/unit/gen_pix.py --out "$build/cases" && diff -r -q "$build/cases" tests/cases/unit_pix; then
  echo "vectors: current"
else
  echo "vectors: tests/cases/unit_pix differs from tests/unit/gen_pix.py"
  failed=$((failed + 1))
fi

for unit in $units; do
  bench=pix_${unit}_tb
  sources="tests/unit/$bench.sv rtl/$unit.sv rtl/clock_gate.sv $cells"

  # lint
  # warnings inside the kit's cell models are not ours
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD --top-module "$unit" rtl/"$unit".sv rtl/clock_gate.sv $cells \
      > "$build/$unit.lint.log" 2>&1
  if ! grep -v "Exiting due to" "$build/$unit.lint.log" | grep -q "%Error\|%Warning-[A-Z]*: rtl/"; then
    passed=$((passed + 1))
  else
    echo "$unit: lint warnings, see $build/$unit.lint.log"
    failed=$((failed + 1))
  fi

  # four-state
  tools/sim.sh --top "$bench" "+cases=$cases" $sources > "$build/$unit.sim.log" 2>&1
  status=$?
  result=$(grep "^$unit: .* passed, .* failed" "$build/$unit.sim.log")
  echo "four-state $result"
  if [ $status -eq 0 ] && echo "$result" | grep -q " 0 failed"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi

  # two-state
  rm -rf "$build/$unit.vl"
  tools/verilate.sh --binary --timing -j 4 -Wno-fatal --top-module "$bench" --Mdir "$build/$unit.vl" $sources \
    > "$build/$unit.verilate.log" 2>&1 &&
    "$build/$unit.vl/V$bench" "+cases=$cases" > "$build/$unit.run.log" 2>&1
  status=$?
  result=$(grep "^$unit: .* passed, .* failed" "$build/$unit.run.log" 2>/dev/null)
  echo "two-state  $result"
  if [ $status -eq 0 ] && echo "$result" | grep -q " 0 failed"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/sh
# usage: tests/unit/run_ctrl.sh
# BUILD_DIR and CASES override the defaults

set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit_ctrl}
cases=${CASES:-tests/cases/unit_ctrl}
bench=ctrl_mode_mapper_tb
sources="tests/unit/$bench.sv rtl/mode_mapper.sv"
passed=0
failed=0

mkdir -p "$build"

# vectors against the model
if python3 tests/unit/gen_ctrl.py --out "$build/cases" && diff -r -q "$build/cases" tests/cases/unit_ctrl; then
  echo "vectors: current"
else
  echo "vectors: tests/cases/unit_ctrl differs from tests/unit/gen_ctrl.py"
  failed=$((failed + 1))
fi

# lint
if verilator --lint-only -Wall -Wno-DECLFILENAME --top-module mode_mapper rtl/mode_mapper.sv > "$build/lint.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "mode_mapper: lint warnings, see $build/lint.log"
  failed=$((failed + 1))
fi

# four-state
tools/sim.sh --top "$bench" "+cases=$cases" $sources > "$build/sim.log" 2>&1
status=$?
result=$(grep "^mode_mapper: .* passed, .* failed" "$build/sim.log")
echo "four-state $result"
if [ $status -eq 0 ] && echo "$result" | grep -q " 0 failed"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# two-state
rm -rf "$build/vl"
tools/verilate.sh --binary --timing -j 4 -Wno-fatal --top-module "$bench" --Mdir "$build/vl" $sources \
  > "$build/verilate.log" 2>&1 &&
  "$build/vl/V$bench" "+cases=$cases" > "$build/run.log" 2>&1
status=$?
result=$(grep "^mode_mapper: .* passed, .* failed" "$build/run.log" 2>/dev/null)
echo "two-state  $result"
if [ $status -eq 0 ] && echo "$result" | grep -q " 0 failed"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

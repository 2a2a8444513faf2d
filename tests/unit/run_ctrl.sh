#!/bin/sh
# usage: tests/unit/run_ctrl.sh
# BUILD_DIR, CASES, CELL_MODELS and DESIGN (a design file, design.json by
# default) override the defaults. LANES, when given, is the requantizer width
# that every top-level run must show.

set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit_ctrl}
cases=${CASES:-tests/cases/unit_ctrl}
bench=ctrl_mode_mapper_tb
sources="tests/unit/$bench.sv rtl/mode_mapper.sv tests/unit/ctrl_mode_mapper_index.sv"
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

# index range checks, bound into every run of the top-level testbench
cells=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
macros="sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_64x256.v sim/fakeregfile_128x64.v"
checks="tests/unit/ctrl_mb_ctrl_index.sv tests/unit/ctrl_edge_store_index.sv tests/unit/ctrl_mode_mapper_index.sv"
design_file=${DESIGN:-design.json}
lanes=${LANES:-}
design=$(python3 -c "import json; print(' '.join(json.load(open('$design_file'))['files']))")
period=$(python3 -c "import json; print(json.load(open('$design_file'))['clocks'][0]['period_ns'])")
runs=$(python3 -c "import json; print('\n'.join(json.load(open('$design_file'))['bench']['plusargs']))")
defines=$(python3 -c "
import json
design = json.load(open('$design_file'))
words = (design.get('defines') or []) + (design['bench'].get('defines') or [])
print(' '.join('+define+' + word for word in words))")
if [ -z "$design" ] || [ -z "$period" ] || [ -z "$runs" ]; then
  echo "index checks: cannot read $design_file"
  exit 1
fi
echo "index checks: $design_file${defines:+ with $defines}"

# the width is taken from the elaborated mb_ctrl, so that a define that never
# reaches the design cannot leave the runs at the default width unseen
top_passed() {
  [ "$1" -eq 0 ] && grep -q "^BENCH PASS" "$2" && ! grep -q "BENCH FAIL" "$2" &&
    [ "$(grep -c "^index checks: " "$2")" -eq 3 ] &&
    { [ -z "$lanes" ] || grep -q "^index checks: mb_ctrl .* at $lanes lanes," "$2"; }
}

rm -rf "$build/top_vl"
tools/verilate.sh --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module imr_tb --Mdir "$build/top_vl" \
  $defines -v "$cells" $macros $design tb/imr_tb.sv $checks > "$build/top_verilate.log" 2>&1
built=$?

while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d + | tr ' ' ,)

  tools/sim.sh --timescale 1ns/1ps --top imr_tb $defines -v "$cells" -nospecify $macros $design tb/imr_tb.sv $checks \
    $plusargs "+period_ns=$period" > "$build/top_$name.sim.log" 2>&1
  if top_passed $? "$build/top_$name.sim.log"; then
    echo "four-state index checks, $name: pass"
    passed=$((passed + 1))
  else
    echo "four-state index checks, $name: FAIL, see $build/top_$name.sim.log"
    failed=$((failed + 1))
  fi

  status=1
  if [ $built -eq 0 ]; then
    "$build/top_vl/Vimr_tb" $plusargs "+period_ns=$period" > "$build/top_$name.run.log" 2>&1
    status=$?
  fi
  if top_passed $status "$build/top_$name.run.log"; then
    echo "two-state  index checks, $name: pass"
    passed=$((passed + 1))
  else
    echo "two-state  index checks, $name: FAIL, see $build/top_$name.run.log"
    failed=$((failed + 1))
  fi
done <<EOF
$runs
EOF

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/sh
# usage: tests/unit/run_hold.sh
# HOLD_WORK and RTL_DIR override the defaults
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${HOLD_WORK:-$root/build/unit_hold}
rtl=${RTL_DIR:-$root/rtl}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
top=periph_hold_tb
files="$root/tests/unit/$top.sv $rtl/src_ingest.sv $rtl/clock_gate.sv $rtl/sram_sp.sv $root/sim/fakeram_256x128.v"
failed=0
mkdir -p "$work"
cd "$work" || exit 1

# four-state
if "$root/tools/sim.sh" $files -v "$cells" -nospecify --top $top > "$top.log" 2>&1 &&
    grep -q "^BENCH PASS" "$top.log"; then
  echo "$top: pass"
else
  echo "$top: FAIL (see $work/$top.log)"
  failed=1
fi

# two-state
rm -rf obj
if "$root/tools/verilate.sh" --binary --timing -Wno-fatal --top-module $top --Mdir obj $files -v "$cells" \
    > "$top.build.log" 2>&1 && ./obj/V$top > "$top.two_state.log" 2>&1 &&
    grep -q "^BENCH PASS" "$top.two_state.log"; then
  echo "$top (two-state): pass"
else
  echo "$top (two-state): FAIL (see $work/$top.two_state.log)"
  failed=1
fi
exit $failed

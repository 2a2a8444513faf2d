#!/bin/sh
# unit benches of the periphery: four-state simulator, then a two-state build of each
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PERIPH_WORK:-$root/build/periph}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$root/rtl
sim=$root/sim
mkdir -p "$work"
cd "$work"

files_wrap="$rtl/reset_sync.sv $rtl/clock_gate.sv $rtl/sync_2ff.sv $rtl/sram_sp.sv $rtl/sram_tp.sv
  $sim/fakeram_256x128.v $sim/fakeram_256x64.v $sim/fakeram7_64x256.v $sim/fakeregfile_128x64.v"
files_ingest="$rtl/src_ingest.sv $rtl/clock_gate.sv $rtl/sram_sp.sv $sim/fakeram_256x128.v"
files_cfg="$rtl/ahb_regs.sv $rtl/cfg_cdc.sv $rtl/clock_gate.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv"
files_lvl="$rtl/lvl_out.sv $rtl/clock_gate.sv $rtl/sram_sp.sv $sim/fakeram7_64x256.v"
files_rec="$rtl/rec_out.sv $rtl/clock_gate.sv $rtl/sram_tp.sv $sim/fakeregfile_128x64.v"

failed=0
for bench in wrap ingest cfg lvl rec; do
  eval files=\$files_$bench
  top=periph_${bench}_tb
  if "$root/tools/sim.sh" "$root/tests/unit/$top.sv" $files -v "$cells" -nospecify --top $top \
      > "$top.log" 2>&1 && grep -q "^BENCH PASS" "$top.log"; then
    echo "$top: pass"
  else
    echo "$top: FAIL (see $work/$top.log)"
    failed=1
  fi
  if "$root/tools/verilate.sh" --binary --timing -Wno-fatal --top-module $top --Mdir "obj_$bench" \
      "$root/tests/unit/$top.sv" $files -v "$cells" > "$top.build.log" 2>&1 \
      && "./obj_$bench/V$top" > "$top.two_state.log" 2>&1 && grep -q "^BENCH PASS" "$top.two_state.log"; then
    echo "$top (two-state): pass"
  else
    echo "$top (two-state): FAIL (see $work/$top.two_state.log)"
    failed=1
  fi
done
exit $failed

#!/bin/sh
# unit benches of the periphery: four-state simulator, then a two-state build of each
# PERIPH_WORK, RTL_DIR, PERIPH_BENCHES and PERIPH_SEED override the defaults
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PERIPH_WORK:-$root/build/periph}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=${RTL_DIR:-$root/rtl}
sim=$root/sim
unit=$root/tests/unit
seed=${PERIPH_SEED:-1}
mkdir -p "$work"
cd "$work"

files_wrap="$rtl/reset_sync.sv $rtl/clock_gate.sv $rtl/sync_2ff.sv $rtl/sram_sp.sv $rtl/sram_tp.sv
  $sim/fakeram_256x128.v $sim/fakeram_256x64.v $sim/fakeram7_64x256.v $sim/fakeregfile_128x64.v"
files_ingest="$rtl/src_ingest.sv $rtl/clock_gate.sv $rtl/sram_sp.sv $sim/fakeram_256x128.v"
files_cfg="$rtl/ahb_regs.sv $rtl/cfg_cdc.sv $rtl/clock_gate.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv"
files_lvl="$rtl/lvl_out.sv $rtl/clock_gate.sv $rtl/sram_sp.sv $sim/fakeram7_64x256.v"
files_rec="$rtl/rec_out.sv $rtl/clock_gate.sv $rtl/sram_tp.sv $sim/fakeregfile_128x64.v"

# the status crossing, with a synchronizer model that takes each changed bit at once or one edge late
files_cross="$rtl/ahb_regs.sv $rtl/cfg_cdc.sv $rtl/clock_gate.sv $unit/sync_2ff_late.sv $rtl/reset_sync.sv"
args_cross="+seed=$seed"

failed=0
for bench in ${PERIPH_BENCHES:-wrap ingest cfg lvl rec cross}; do
  eval files=\$files_$bench
  eval args=\${args_$bench:-}
  top=periph_${bench}_tb
  if "$root/tools/sim.sh" "$unit/$top.sv" $files -v "$cells" -nospecify --top $top $args \
      > "$top.log" 2>&1 && grep -q "^BENCH PASS" "$top.log"; then
    echo "$top: pass"
  else
    echo "$top: FAIL (see $work/$top.log)"
    failed=1
  fi
  if "$root/tools/verilate.sh" --binary --timing -j 4 -Wno-fatal --top-module $top --Mdir "obj_$bench" \
      "$unit/$top.sv" $files -v "$cells" > "$top.build.log" 2>&1 \
      && "./obj_$bench/V$top" $args > "$top.two_state.log" 2>&1 && grep -q "^BENCH PASS" "$top.two_state.log"; then
    echo "$top (two-state): pass"
  else
    echo "$top (two-state): FAIL (see $work/$top.two_state.log)"
    failed=1
  fi
done
exit $failed

#!/bin/sh
# unit testbenches of the memories, wrappers, block buffer and mapper into demapper
set -e
cd "$(dirname "$0")/../.."
out=build/buf/unit
mkdir -p $out
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
options="--binary --timing --assert -j 4 --output-split 0 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTH -Wno-UNUSED"
status=0

verilator $options --Mdir $out/wrappers --top-module wrappers_tb \
  tests/unit/wrappers_tb.sv rtl/sram_256x34.sv rtl/sram_256x128.sv rtl/rf_128x64.sv rtl/clk_gate.sv \
  rtl/sync_2ff.sv rtl/rst_sync.sv rtl/async_fifo.sv tb/macros/*.v $kit_cells > $out/wrappers.build.log 2>&1
$out/wrappers/Vwrappers_tb > $out/wrappers.log 2>&1 || true
grep -q "^BENCH PASS" $out/wrappers.log && echo "wrappers: pass" || { echo "wrappers: FAIL"; status=1; }

for run in "0 64 1" "1 64 2" "0 72 3" "1 72 4" "0 24 5" "1 24 6"; do
  set -- $run
  name=blk_buffer_w$1_n$2
  verilator $options --Mdir $out/$name --top-module blk_buffer_tb -GWRITES_WIN=$1 -GN_CHANNELS=$2 \
    rtl/fgm_pkg.sv tests/unit/blk_buffer_tb.sv rtl/blk_buffer.sv rtl/blk_bank.sv rtl/blk_pair_fifo.sv \
    rtl/cli_in.sv rtl/sram_256x34.sv rtl/clk_gate.sv tb/macros/fakeram7_256x34.v $kit_cells > $out/$name.build.log 2>&1
  $out/$name/Vblk_buffer_tb +seed=$3 > $out/$name.log 2>&1 || true
  grep -q "^BENCH PASS" $out/$name.log && echo "$name: pass" || { echo "$name: FAIL"; status=1; }
done

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir $out/map_dmp --top-module map_dmp_tb \
  -f tests/unit/map_dmp.f > $out/map_dmp.build.log 2>&1
for run in "random 1" "startup 2 +startup=1" "saturate 3 +saturate=1"; do
  set -- $run
  name=map_dmp_$1
  $out/map_dmp/Vmap_dmp_tb +seed=$2 $3 > $out/$name.log 2>&1 || true
  grep -q "^1 passed" $out/$name.log && echo "$name: pass" || { echo "$name: FAIL"; status=1; }
done

exit $status

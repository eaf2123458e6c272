#!/bin/sh
# unit testbenches: every one is built and run, and any that fails fails the script
cd "$(dirname "$0")/../.."
root=$(pwd)
out=${UNIT_OUT:-build/unit}
mkdir -p $out
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
options="--binary --timing --assert -j 4 --output-split 0 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTH -Wno-UNUSED"
lint_off="-Wno-lint -Wno-style"
passed=0
failed=0

# judge one run by its exit code and its own pass line
judge() {
  name=$1
  pattern=$2
  status=$3
  if [ "$status" -eq 0 ] && grep -q "$pattern" $out/$name.log; then
    echo "$name: pass"
    passed=$((passed + 1))
  else
    echo "$name: FAIL (see $out/$name.log)"
    failed=$((failed + 1))
  fi
}

# build a bench; a failed build fails every run of it
build() {
  name=$1
  shift
  if verilator $options --Mdir $out/$name "$@" > $out/$name.build.log 2>&1; then
    return 0
  fi
  echo "$name: FAIL to build (see $out/$name.build.log)"
  return 1
}

# memories, wrappers and FIFO
if build wrappers --top-module wrappers_tb tests/unit/wrappers_tb.sv rtl/sram_256x34.sv rtl/sram_256x128.sv \
    rtl/rf_128x64.sv rtl/clk_gate.sv rtl/sync_2ff.sv rtl/rst_sync.sv rtl/async_fifo.sv tb/macros/*.v $kit_cells; then
  $out/wrappers/Vwrappers_tb > $out/wrappers.log 2>&1
  judge wrappers "^BENCH PASS" $?
else
  failed=$((failed + 1))
fi

# block buffer, both directions at three channel counts
for run in "0 64 1" "1 64 2" "0 72 3" "1 72 4" "0 24 5" "1 24 6"; do
  set -- $run
  name=blk_buffer_w$1_n$2
  if build $name --top-module blk_buffer_tb -GWRITES_WIN=$1 -GN_CHANNELS=$2 \
      rtl/fgm_pkg.sv tests/unit/blk_buffer_tb.sv rtl/blk_buffer.sv rtl/blk_bank.sv rtl/blk_pair_fifo.sv \
      rtl/cli_in.sv rtl/sram_256x34.sv rtl/clk_gate.sv tb/macros/fakeram7_256x34.v $kit_cells; then
    $out/$name/Vblk_buffer_tb +seed=$3 > $out/$name.log 2>&1
    judge $name "^BENCH PASS" $?
  else
    failed=$((failed + 1))
  fi
done

# mapper into demapper
if build map_dmp $lint_off --top-module map_dmp_tb -f tests/unit/map_dmp.f; then
  for run in "random 1" "startup 2 +startup=1" "saturate 3 +saturate=1"; do
    set -- $run
    name=map_dmp_$1
    $out/map_dmp/Vmap_dmp_tb +seed=$2 $3 > $out/$name.log 2>&1
    judge $name "^1 passed, 0 failed" $?
  done
else
  failed=$((failed + 1))
fi

# whole block at the transmit pins, at both ends of the channel range
for channels in 24 72; do
  if build tx_stream_n$channels $lint_off --top-module tx_stream_tb -GN_CHANNELS=$channels -f tests/unit/tx_stream.f; then
    for run in short silent stop bare_counts rate; do
      name=tx_stream_n${channels}_$run
      $out/tx_stream_n$channels/Vtx_stream_tb +case=$run > $out/$name.log 2>&1
      judge $name "^PASS tx_stream $run" $?
    done
  else
    failed=$((failed + 1))
  fi
done

# ring slave, and at the two ends of the accepted channel range
for channels in 64 24 72; do
  name=ring_slave
  if [ $channels -ne 64 ]; then
    name=ring_slave_n$channels
  fi
  if build $name $lint_off --top-module ring_slave_tb -GN_CHANNELS=$channels -f tests/unit/ring_slave.f; then
    $out/$name/Vring_slave_tb > $out/$name.log 2>&1
    judge $name "^PASS ring_slave_tb" $?
  else
    failed=$((failed + 1))
  fi
done

# line loopback
if build line_loopback $lint_off --top-module line_loopback_tb -f tests/unit/line_loopback.f; then
  $out/line_loopback/Vline_loopback_tb > $out/line_loopback.log 2>&1
  judge line_loopback "^PASS line_loopback" $?
else
  failed=$((failed + 1))
fi

# calendar pages
if build cal_pages $lint_off --top-module cal_pages_tb -f tests/unit/cal_pages.f; then
  $out/cal_pages/Vcal_pages_tb +seed=1 > $out/cal_pages.log 2>&1
  judge cal_pages "^1 passed, 0 failed" $?
else
  failed=$((failed + 1))
fi

# lists of the transmit calendar pages
for channels in 72 24; do
  name=cal_list_n$channels
  if build $name $lint_off --top-module cal_list_tb -GN=$channels -f tests/unit/cal_list.f; then
    $out/$name/Vcal_list_tb > $out/$name.log 2>&1
    judge $name "^PASS cal_list" $?
  else
    failed=$((failed + 1))
  fi
done

# modulator array
if build sdm_array $lint_off --top-module sdm_array_tb -f tests/unit/sdm_array.f; then
  $out/sdm_array/Vsdm_array_tb +seed=1 > $out/sdm_array.log 2>&1
  judge sdm_array "^1 passed, 0 failed" $?
else
  failed=$((failed + 1))
fi

# receive demapper; its file list is relative to tests/unit
if (cd tests/unit && verilator $options $lint_off --Mdir $root/$out/dmp_rx --top-module dmp_rx_tb -f dmp_rx.f) \
    > $out/dmp_rx.build.log 2>&1; then
  $out/dmp_rx/Vdmp_rx_tb > $out/dmp_rx.log 2>&1
  judge dmp_rx "^PASS$" $?
else
  echo "dmp_rx: FAIL to build (see $out/dmp_rx.build.log)"
  failed=$((failed + 1))
fi

# receive path, framer positions to client_out
for channels in 24 72; do
  bench=rx_path_n$channels
  if build $bench $lint_off --top-module rx_path_tb -GN_CHANNELS=$channels -f tests/unit/rx_path.f; then
    for test in outage burst zero lock_page announce announce_equal shrink; do
      $out/$bench/Vrx_path_tb +test=$test > $out/${bench}_$test.log 2>&1
      judge ${bench}_$test "^PASS$" $?
    done
  else
    failed=$((failed + 1))
  fi
done

echo "unit: $passed of $((passed + failed)) passed"
[ $failed -eq 0 ]

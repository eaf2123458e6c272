${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/fgm_pkg.sv
rtl/async_fifo.sv
rtl/blk_bank.sv
rtl/blk_buffer.sv
rtl/blk_pair_fifo.sv
rtl/cal_pages.sv
rtl/cli_in.sv
rtl/cli_out.sv
rtl/clk_gate.sv
rtl/dmp_core.sv
rtl/dmp_nco.sv
rtl/dmp_update.sv
rtl/fgm.sv
rtl/lrx_deskew.sv
rtl/lrx_framer.sv
rtl/lrx_lane.sv
rtl/ltx_framer.sv
rtl/ltx_lane.sv
rtl/map_core.sv
rtl/map_count.sv
rtl/rf_128x64.sv
rtl/ring_bus.sv
rtl/ring_protocol.sv
rtl/ring_regs.sv
rtl/ring_slave.sv
rtl/rr_arbiter.sv
rtl/rst_sync.sv
rtl/sdm_array.sv
rtl/sram_256x128.sv
rtl/sram_256x34.sv
rtl/sync_2ff.sv
tb/macros/fakeram7_256x34.v
tb/macros/fakeram_256x128.v
tb/macros/fakeregfile_128x64.v
tests/unit/tx_stream_tb.sv

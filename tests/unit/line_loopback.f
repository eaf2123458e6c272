${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/fgm_pkg.sv
rtl/sync_2ff.sv
rtl/rst_sync.sv
rtl/async_fifo.sv
rtl/clk_gate.sv
rtl/lrx_lane.sv
rtl/lrx_deskew.sv
rtl/lrx_framer.sv
rtl/ltx_framer.sv
rtl/ltx_lane.sv
tests/unit/line_loopback_tb.sv

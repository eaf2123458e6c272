${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/fgm_pkg.sv
tb/macros/fakeram_256x128.v
tb/macros/fakeram7_256x34.v
tb/macros/fakeregfile_128x64.v
rtl/clk_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x34.sv
rtl/rf_128x64.sv
rtl/sdm_array.sv
rtl/cal_pages.sv
rtl/dmp_core.sv
rtl/blk_pair_fifo.sv
rtl/blk_bank.sv
rtl/blk_buffer.sv
rtl/rr_arbiter.sv
rtl/dmp_update.sv
rtl/dmp_nco.sv
rtl/cli_out.sv
tests/unit/rx_path_tb.sv

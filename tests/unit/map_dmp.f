${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/fgm_pkg.sv
tb/macros/fakeram_256x128.v
tb/macros/fakeregfile_128x64.v
rtl/clk_gate.sv
rtl/sram_256x128.sv
rtl/rf_128x64.sv
rtl/sdm_array.sv
rtl/cal_pages.sv
rtl/map_count.sv
rtl/map_core.sv
rtl/dmp_core.sv
tests/unit/map_dmp_tb.sv

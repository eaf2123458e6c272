${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/fgm_pkg.sv
tb/macros/fakeram_256x128.v
rtl/clk_gate.sv
rtl/sram_256x128.sv
rtl/cal_pages.sv
tests/unit/cal_list_tb.sv

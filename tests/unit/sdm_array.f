${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/fgm_pkg.sv
rtl/clk_gate.sv
rtl/sdm_array.sv
tests/unit/sdm_array_tb.sv

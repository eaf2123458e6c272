../../rtl/fgm_pkg.sv
../../rtl/rf_128x64.sv
../../tb/macros/fakeregfile_128x64.v
../../rtl/clk_gate.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
../../rtl/rr_arbiter.sv
../../rtl/dmp_update.sv
../../rtl/dmp_nco.sv
../../rtl/cli_out.sv
dmp_rx_tb.sv

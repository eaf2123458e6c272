rtl/fgm_pkg.sv
tb/macros/fakeram_256x128.v
rtl/sram_256x128.sv
rtl/cal_pages.sv
tests/unit/cal_pages_tb.sv

rtl/fgm_pkg.sv
rtl/sync_2ff.sv
rtl/rst_sync.sv
rtl/ring_regs.sv
rtl/ring_protocol.sv
rtl/ring_bus.sv
rtl/ring_slave.sv
tests/unit/ring_slave_tb.sv

[options]
mode prove
depth 3

[engines]
smtbmc z3

[script]
read_slang fgm_pkg.sv rx_read_grant_models.sv blk_buffer.sv blk_bank.sv blk_pair_fifo.sv dmp_nco.sv rr_arbiter.sv rx_read_grant.sv --top rx_read_grant
prep -top rx_read_grant
memory_map
opt -fast

[files]
rtl/fgm_pkg.sv
rtl/blk_buffer.sv
rtl/blk_bank.sv
rtl/blk_pair_fifo.sv
rtl/dmp_nco.sv
rtl/rr_arbiter.sv
rx_read_grant_models.sv
rx_read_grant.sv

include = ["signoff/fgm.limits.toml", "build/eco/frozen.toml"]
design = "build/eco/design.json"
patience = 4

# the netlist synthesized from the patched sources, whose changed cones the ECO took into the frozen layout
[files]
synth = "build/eco/1_synth.v"
def = "build/eco/5_final.def"
gds = "build/eco/5_final.gds"

# the signed-off layout of release 1.1; the ECO writes the cells that it removed and the flops that it added
# into the except list of build/eco/frozen.toml, with its own counts of cells and nets as the figures' bounds
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bus.ack_toggle", "u_ring.u_protocol.req_toggle", "u_rx_lane*.u_fifo.rd_gray", "u_rx_lane*.u_fifo.wr_gray", "u_tx_lane*.u_fifo.rd_gray", "u_tx_lane*.u_fifo.wr_gray"]
reason = "Gray pointers of the lane FIFOs and the toggles of the ring handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each clock that the reset reaches"

[[crossing]]
scheme = "qualified"
from = ["u_tx_lane*.u_fifo.words", "u_rx_lane*.u_fifo.words"]
reason = "FIFO words are written before the write pointer moves and read only where the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bus.ack_err", "u_ring.u_bus.ack_rdata"]
reason = "response fields are held from the acknowledge toggle until the next request, and taken when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_protocol.req_write", "u_ring.u_protocol.req_wdata", "u_ring.u_protocol.req_addr"]
reason = "request fields are held from the request toggle until its acknowledge, and taken when the synchronized toggle changes"

[[crossing]]
scheme = "static"
from = ["u_ring.u_regs.n_sub", "u_ring.u_regs.mf_log2", "u_ring.u_regs.group_rows", "u_ring.u_regs.fg_slot_mask", "u_ring.u_regs.am_spacing"]
reason = "format registers are written only in core reset, at least 64 core cycles before its release, and the core copies them in every cycle of its reset"

[power]
mode = "func"
workload = "test=workload,cases=cases +ring_own_clock"

# the frozen cells keep their sizes and places
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# planted faults, each caught by an own check of the ECO layout on the copied build; those that rebuild the
# frozen floorplan or placement, or run a unit bench on the frozen sources, are the frozen configuration's
[[fault]]
patch = "tests/faults/tx_setup_multicycle.patch"
needs = ["build/eco/4_route.spef", "build/flow/lanes_ss.txt", "build/flow/lanes_ff.txt"]
command = "make eco-clocks"
says = "FAIL tx lane"

[[fault]]
patch = "tests/faults/clear_address_reset.patch"
build = "make -C eco synth"
command = "make eco-xcheck"
says = "xcheck: FAIL"

[[fault]]
patch = "tests/faults/eco_chain_skipped.patch"
# a copied build over 3 GB holds a large file only if it is named here: the clean run reads the patched DEF,
# and the rebuilt patch stage the frozen layout and netlists and the patched netlist
needs = ["build/eco/3_patch.def", "build/eco/1_synth.v", "build/eco/2_cones.tcl", "build/flow/1_synth.v",
  "build/flow/6_final.v", "build/flow/6_final.odb"]
build = "make -C eco patch"
command = "make -C flow check-scan BUILD=../build/eco CHECK_DEF=../build/eco/3_patch.def"
says = "scan flops are in no chain"

include = "signoff/fgm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
workload = "test=workload +ring_own_clock"

# planted faults, each caught by an own check on the copied build; the floorplan check goes through its gate,
# which holds the findings that signoff/pending lists open and fails on any other
[[fault]]
patch = "tests/faults/tx_setup_multicycle.patch"
command = "make -C flow check-clocks"
says = "FAIL tx lane"

[[fault]]
patch = "tests/faults/reversed_rx_lanes.patch"
needs = ["build/flow/1_synth.v", "build/flow/2_floorplan.def"]
build = "make -C flow floorplan"
command = "make floorplan-gate CHECK_DEF=build/flow/2_floorplan.def"
says = "is outside quadrant"

[[fault]]
patch = "tests/faults/state_macro_turned.patch"
needs = ["build/flow/1_synth.v", "build/flow/2_floorplan.def"]
build = "make -C flow floorplan"
command = "make floorplan-gate CHECK_DEF=build/flow/2_floorplan.def"
says = "faces its pins to"

[[fault]]
patch = "tests/faults/slvt_scan_twins.patch"
needs = ["build/flow/1_synth.v", "build/flow/2_floorplan.def"]
build = "make -C flow floorplan"
command = "tclsh scripts/check_slvt.tcl build/flow/2_floorplan.def"
says = "FAIL SLVT share"

[[fault]]
patch = "tests/faults/scan_chain_gap.patch"
needs = ["build/flow/1_synth.v", "build/flow/2_floorplan.def", "build/flow/3_place.def"]
build = "make -C flow place"
command = "make floorplan-gate CHECK_DEF=build/flow/3_place.def"
says = "scan flops are in no chain"

[[fault]]
patch = "tests/faults/clear_address_reset.patch"
build = "make -C flow synth"
command = "make xcheck"
says = "xcheck: FAIL"

[[fault]]
patch = "tests/faults/fifo_gray_lag.patch"
command = "mkdir -p build/faults && verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTH -Wno-UNUSED --Mdir build/faults/wrappers --top-module wrappers_tb tests/unit/wrappers_tb.sv rtl/sram_256x34.sv rtl/sram_256x128.sv rtl/rf_128x64.sv rtl/clk_gate.sv rtl/sync_2ff.sv rtl/rst_sync.sv rtl/async_fifo.sv tb/macros/*.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > build/faults/wrappers.build.log && build/faults/wrappers/Vwrappers_tb"
says = "fifo stalled"

# fine-grain sub-slot mapper, the specification's limits
kind = "block"
kit = "asap7"

# planned size 80,000 cells at 64 channels; ceiling at twice the estimate
cells = 160000

[limits]
ir_drop_pct = 3

[timing]
# crossings and asynchronous inputs: at most one core period
max_delay_ns = 0.678

# functional clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.0204]

[[timing.clock]]
name = "rx_lane*_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "tx_line_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "tx_lane*_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# client ports: the neighbor abuts, 270 ps outside each way
[[timing.port]]
name = "client_*"
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# receive lanes: valid 480 ps either side of the forwarded edge at the pins
[[timing.port]]
name = "rx_lane*_data"
modes = ["func"]
input_ns = [0.48, 0.80]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# transmit lanes: each data pin within 90 ps of the midpoint between forwarded rising edges
[[timing.port]]
name = "tx_lane*_data"
modes = ["func"]
output_ns = [0.09, -0.09]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# scan shift: tester timing, 2 ns each way at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained full group, lower direction, per 1000 core cycles
# line positions accepted by the far-end model or the scoreboard (ideal 1059.3)
[[goal]]
figure = "bench_group_blocks_per_kcycle"
min = 1058

# client blocks delivered intact at the workload's configuration (ideal 419.3)
[[goal]]
figure = "bench_client_blocks_per_kcycle"
min = 418

# outline at RTL freeze: the frozen netlist at the 63% starting utilization
# gives a die of 167.886 x 300.780 um
[[goal]]
figure = "die_area_um2"
max = 50500

# 1.8:1, long side on the west edge
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.78
max = 1.82

[power]
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

[routing]
top_layer = "M7"

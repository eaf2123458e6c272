# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

set lanes {0 1 2 3}

# core clock
create_clock -name core_clk -period 677.9 [get_ports core_clk]
set_clock_uncertainty -setup 20.4 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# receive lane clocks, forwarded by the line neighbor
foreach lane $lanes {
  create_clock -name rx_lane${lane}_clk -period 1280 [get_ports rx_lane${lane}_clk]
  set_clock_uncertainty -setup 38.4 [get_clocks rx_lane${lane}_clk]
  set_clock_uncertainty -hold 8 [get_clocks rx_lane${lane}_clk]
}

# transmit line clock and the forwarded lane clocks
create_clock -name tx_line_clk -period 1280 [get_ports tx_line_clk]
set_clock_uncertainty -setup 38.4 [get_clocks tx_line_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_line_clk]
foreach lane $lanes {
  create_generated_clock -name tx_lane${lane}_clk -source [get_ports tx_line_clk] -divide_by 1 -invert \
    [get_ports tx_lane${lane}_clk]
  set_clock_uncertainty -setup 38.4 [get_clocks tx_lane${lane}_clk]
  set_clock_uncertainty -hold 8 [get_clocks tx_lane${lane}_clk]
}

# ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: every scan flop takes its data input
set_case_analysis 0 [get_ports scan_en]
# functional mode: the reset synchronizers keep their asynchronous clear
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation, with more on the macros, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram7_256x34 fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 10 [get_ports ring_out*]

# client ports, against the mean arrival of the core clock at its registers
set client_inputs [get_ports {client_in_data* client_in_chan* client_in_valid*}]
set client_outputs [get_ports {client_in_ready client_out_*}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 270 $client_inputs
set_input_delay {*}$core_outside -min 0 $client_inputs
set_output_delay {*}$core_outside -max 270 $client_outputs
set_output_delay {*}$core_outside -min 0 $client_outputs

# receive lanes, valid from 480 ps before to 480 ps after each forwarded edge at the pins
foreach lane $lanes {
  set lane_data [get_ports rx_lane${lane}_data*]
  set_input_delay -clock rx_lane${lane}_clk -max 800 $lane_data
  set_input_delay -clock rx_lane${lane}_clk -min 480 $lane_data
}

# transmit lanes, each data pin within 90 ps of the forwarded clock's falling edge at its pin
foreach lane $lanes {
  set lane_data [get_ports tx_lane${lane}_data*]
  set_output_delay -clock tx_lane${lane}_clk -clock_fall -max -90 $lane_data
  set_output_delay -clock tx_lane${lane}_clk -clock_fall -min 90 $lane_data
  # data and forwarded clock leave on the same line edge: setup and hold both against that edge
  set_multicycle_path 0 -setup -from [get_clocks tx_line_clk] -to [get_clocks tx_lane${lane}_clk]
  # hold against the same edge as setup
  set_multicycle_path -1 -hold -from [get_clocks tx_line_clk] -to [get_clocks tx_lane${lane}_clk]
}

# the forwarded clock pins are endpoints too: each within one line period of its source edge
set forwarded [get_ports {tx_lane0_clk tx_lane1_clk tx_lane2_clk tx_lane3_clk}]
set_output_delay -clock tx_line_clk -max 0 $forwarded
set_output_delay -clock tx_line_clk -min 0 $forwarded

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2500 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 2500 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# scan ports carry nothing in this mode and have no budget here
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
# test ports in the functional mode: bounded to one core period like the asynchronous inputs
set_max_delay 677.9 -ignore_clock_latency -from $scan_inputs
# test ports in the functional mode: no hold check against any clock
set_false_path -hold -from $scan_inputs
# test ports in the functional mode: bounded to one core period from the last flop of each chain
set_max_delay 677.9 -ignore_clock_latency -to $scan_outputs
# test ports in the functional mode: no hold check from any clock
set_false_path -hold -to $scan_outputs

# reset ports, asynchronous: bounded below, after the crossings
set resets [get_ports {core_rst_n rx_rst_n tx_rst_n ring_rst_n}]
set_input_delay -clock core_clk -max 0 $resets
set_input_delay -clock core_clk -min 0 $resets

source [file join [file dirname [info script]] crossings.sdc]

# reset ports, asserted asynchronously and released through a synchronizer in each clock,
# so they are bounded to one core period without latency
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# asynchronous inputs: no hold check against any clock
set_false_path -hold -from $resets


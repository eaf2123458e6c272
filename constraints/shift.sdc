# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] scan_chains.tcl]

set lanes {0 1 2 3}
set shift_period 10000

# every clock runs at the tester's shift rate
set port_clocks [list core_clk ring_clk tx_line_clk]
foreach lane $lanes {
  lappend port_clocks rx_lane${lane}_clk
}
foreach clock $port_clocks {
  create_clock -name $clock -period $shift_period [get_ports $clock]
}
foreach lane $lanes {
  create_generated_clock -name tx_lane${lane}_clk -source [get_ports tx_line_clk] -divide_by 1 -invert \
    [get_ports tx_lane${lane}_clk]
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: reset synchronizers bypassed, so the tester owns every flop
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation, with more on the macros, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram7_256x34 fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port drive and tester load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# tester timing, 2 ns each way against the mean arrival of the clock that the port meets
proc tester_ports {clock inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max 2000 [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 2000 [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

# functional ports
tester_ports core_clk {client_in_data* client_in_chan* client_in_valid*} {client_in_ready client_out_*}
tester_ports ring_clk {ring_in*} {ring_out*}
tester_ports tx_line_clk {} {tx_lane0_data* tx_lane1_data* tx_lane2_data* tx_lane3_data* tx_lane*_clk}
tester_ports core_clk {core_rst_n rx_rst_n tx_rst_n ring_rst_n} {}
foreach lane $lanes {
  tester_ports rx_lane${lane}_clk [list rx_lane${lane}_data*] {}
}

# scan ports
foreach chain [lsort -unique $scan_chain_clocks] {
  set ins {}
  set outs {}
  set index 0
  foreach clock $scan_chain_clocks {
    if {$clock eq $chain} {
      lappend ins "scan_in\[$index\]"
      lappend outs "scan_out\[$index\]"
    }
    incr index
  }
  tester_ports $chain $ins $outs
}

source [file join [file dirname [info script]] crossings.sdc]


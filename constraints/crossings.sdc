# asynchronous clock pairs, each bounded to one core period from launch to capture
set crossing_bound 677.9

set crossing_pairs {}
foreach lane {0 1 2 3} {
  lappend crossing_pairs [list rx_lane${lane}_clk core_clk] [list core_clk rx_lane${lane}_clk]
}
lappend crossing_pairs {core_clk tx_line_clk} {tx_line_clk core_clk}
lappend crossing_pairs {core_clk ring_clk} {ring_clk core_clk}

foreach pair $crossing_pairs {
  lassign $pair launch capture
  # gray pointers, fifo words and the ring handshake cross here: bounded without latency, no hold check
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # hold between unrelated clocks has no meaning; the bound above still holds the path
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# the clock of each scan chain, by index of scan_in and scan_out
set scan_chain_clocks {
  core_clk core_clk core_clk core_clk core_clk
  core_clk core_clk core_clk core_clk core_clk
  rx_lane0_clk rx_lane1_clk rx_lane2_clk rx_lane3_clk
  tx_line_clk ring_clk
}

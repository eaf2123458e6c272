`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  // 0011 repeated, with an 8-bit marker that no shift of it matches
  localparam int MARKER_AT = 16;
  localparam logic [7:0] MARKER = 8'b1011_1000;
  localparam int TAIL = 40;

  function automatic int longest();
    int most = 0;
    foreach (CHAIN_SHIFTS[chain]) begin
      most = CHAIN_SHIFTS[chain] > most ? CHAIN_SHIFTS[chain] : most;
    end
    return most;
  endfunction

  localparam int CYCLES = longest() + MARKER_AT + 8 + TAIL;

  function automatic logic pattern(int cycle);
    if (cycle >= MARKER_AT && cycle < MARKER_AT + 8) begin
      return MARKER[7 - (cycle - MARKER_AT)];
    end
    return 1'((cycle / 2) % 2);
  endfunction

  // every clock at 10 ns and in phase: rising at 5 ns into each cycle
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;

  // functional inputs change at random while the chains shift: with scan_en at 1 they must reach no state
  logic [32:0] rx_lane_data [4];
  logic [65:0] client_in_data [2];
  logic [6:0] client_in_chan [2];
  logic [1:0] client_in_valid;
  logic [7:0] ring_in;

  task automatic scramble_inputs();
    foreach (rx_lane_data[lane]) begin
      rx_lane_data[lane] = {$urandom, $urandom};
    end
    foreach (client_in_data[port]) begin
      client_in_data[port] = {$urandom, $urandom, $urandom};
      client_in_chan[port] = 7'($urandom);
    end
    client_in_valid = 2'($urandom);
    ring_in = 8'($urandom);
  endtask
  logic [CHAINS-1:0] scan_out;
  logic [3:0] tx_lane_clk;
  logic [32:0] tx_lane_data [4];
  logic client_in_ready;
  logic [65:0] client_out_data0;
  logic [65:0] client_out_data1;
  logic [6:0] client_out_chan0;
  logic [6:0] client_out_chan1;
  logic [1:0] client_out_valid;
  logic [7:0] ring_out;

  fgm dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .rx_rst_n(1'b1),
    .tx_rst_n(1'b1),
    .rx_lane0_clk(clk),
    .rx_lane0_data(rx_lane_data[0]),
    .rx_lane1_clk(clk),
    .rx_lane1_data(rx_lane_data[1]),
    .rx_lane2_clk(clk),
    .rx_lane2_data(rx_lane_data[2]),
    .rx_lane3_clk(clk),
    .rx_lane3_data(rx_lane_data[3]),
    .tx_line_clk(clk),
    .tx_lane0_clk(tx_lane_clk[0]),
    .tx_lane0_data(tx_lane_data[0]),
    .tx_lane1_clk(tx_lane_clk[1]),
    .tx_lane1_data(tx_lane_data[1]),
    .tx_lane2_clk(tx_lane_clk[2]),
    .tx_lane2_data(tx_lane_data[2]),
    .tx_lane3_clk(tx_lane_clk[3]),
    .tx_lane3_data(tx_lane_data[3]),
    .client_in_data0(client_in_data[0]),
    .client_in_data1(client_in_data[1]),
    .client_in_chan0(client_in_chan[0]),
    .client_in_chan1(client_in_chan[1]),
    .client_in_valid(client_in_valid),
    .client_in_ready(client_in_ready),
    .client_out_data0(client_out_data0),
    .client_out_data1(client_out_data1),
    .client_out_chan0(client_out_chan0),
    .client_out_chan1(client_out_chan1),
    .client_out_valid(client_out_valid),
    .ring_clk(clk),
    .ring_rst_n(1'b1),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int checked [CHAINS];
  int wrong [CHAINS];
  int marker_seen [CHAINS];
  int polarity [CHAINS];

  initial begin
    int failed;

    failed = 0;
    foreach (polarity[chain]) begin
      polarity[chain] = CHAIN_INVERTS[chain];
      marker_seen[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(cycle);
      end
      scramble_inputs();
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;
        sent = cycle - CHAIN_SHIFTS[chain];
        if (sent < 0) begin
          continue;
        end

        // a chain that the trace could not follow may come out either way, but consistently
        if (polarity[chain] < 0 && !$isunknown(scan_out[chain])) begin
          polarity[chain] = int'(scan_out[chain] ^ pattern(sent));
        end
        expected = pattern(sent) ^ polarity[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= 3) begin
            $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                     chain, cycle, scan_out[chain], expected, sent);
          end
        end
        if (sent == MARKER_AT + 7 && wrong[chain] == 0) begin
          marker_seen[chain] = cycle - 7;
        end
      end
      #6;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d: %0d shifts, %s, %0d bits checked, %0d wrong, marker out at cycle %0d",
               chain, CHAIN_SHIFTS[chain], polarity[chain] ? "inverted" : "true", checked[chain], wrong[chain],
               marker_seen[chain]);
      if (wrong[chain] != 0 || checked[chain] < MARKER_AT + 8 + TAIL || CHAIN_INVERTS[chain] < 0) begin
        failed++;
      end
    end

    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains, %0d cycles", CHAINS, CYCLES);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains lose or invert bits", failed, CHAINS);
    end
    $finish;
  end

endmodule

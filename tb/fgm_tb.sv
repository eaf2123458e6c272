`timescale 1ns/1ps

`include "fgm_tb_pkg.sv"

module fgm_tb;
  import fgm_pkg::*;
  import fgm_tb_pkg::*;

  // clocks
  real core_period_ns = 0.6779;
  real line_period_ns = 1.28;
  real ring_period_ns = 5.0;
  longint cycle = 0;
  logic core_clk = 1'b0;
  logic tx_line_clk = 1'b0;
  logic ring_clk = 1'b0;

  // resets and test inputs
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // line
  logic [3:0] tx_lane_clk;
  logic [32:0] tx_lane_data [4];
  logic [3:0] rx_lane_clk;
  logic [32:0] rx_lane_data [4];

  // client ports
  logic [65:0] client_in_data0 = '0;
  logic [65:0] client_in_data1 = '0;
  logic [6:0] client_in_chan0 = '0;
  logic [6:0] client_in_chan1 = '0;
  logic [1:0] client_in_valid = '0;
  logic client_in_ready;
  logic [65:0] client_out_data0;
  logic [65:0] client_out_data1;
  logic [6:0] client_out_chan0;
  logic [6:0] client_out_chan1;
  logic [1:0] client_out_valid;

  // ring
  logic [7:0] ring_in = 8'h00;
  logic [7:0] ring_out;

  fgm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n),
    .tx_rst_n(tx_rst_n),
    .rx_lane0_clk(rx_lane_clk[0]),
    .rx_lane0_data(rx_lane_data[0]),
    .rx_lane1_clk(rx_lane_clk[1]),
    .rx_lane1_data(rx_lane_data[1]),
    .rx_lane2_clk(rx_lane_clk[2]),
    .rx_lane2_data(rx_lane_data[2]),
    .rx_lane3_clk(rx_lane_clk[3]),
    .rx_lane3_data(rx_lane_data[3]),
    .tx_line_clk(tx_line_clk),
    .tx_lane0_clk(tx_lane_clk[0]),
    .tx_lane0_data(tx_lane_data[0]),
    .tx_lane1_clk(tx_lane_clk[1]),
    .tx_lane1_data(tx_lane_data[1]),
    .tx_lane2_clk(tx_lane_clk[2]),
    .tx_lane2_data(tx_lane_data[2]),
    .tx_lane3_clk(tx_lane_clk[3]),
    .tx_lane3_data(tx_lane_data[3]),
    .client_in_data0(client_in_data0),
    .client_in_data1(client_in_data1),
    .client_in_chan0(client_in_chan0),
    .client_in_chan1(client_in_chan1),
    .client_in_valid(client_in_valid),
    .client_in_ready(client_in_ready),
    .client_out_data0(client_out_data0),
    .client_out_data1(client_out_data1),
    .client_out_chan0(client_out_chan0),
    .client_out_chan1(client_out_chan1),
    .client_out_valid(client_out_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "";
  bit setup_done = 1'b0;

  // with ring_follows_core set, ring_clk rises on every falling core edge. its edges cost no time steps of their
  // own and a register access is short. a run whose subject is not the ring sets it before the first ring edge,
  // and the others set it only while they load pages
  bit ring_follows_core = 1'b0;

  initial begin : core_clock
    real edge_at;
    wait (setup_done);
    edge_at = 0.05;
    forever begin
      #(edge_at - $realtime);
      core_clk = ~core_clk;
      if (ring_follows_core) begin
        ring_clk = ~core_clk;
      end
      edge_at += core_period_ns / 2.0;
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    now_cycle = cycle;
  end

  real line_offset_ns = 0.2;
  real ring_offset_ns = 0.3;

  initial begin : line_clock
    real edge_at;
    wait (setup_done);
    edge_at = line_offset_ns;
    forever begin
      #(edge_at - $realtime);
      tx_line_clk = ~tx_line_clk;
      edge_at += line_period_ns / 2.0;
    end
  end

  // the own ring clock stops while ring_follows_core is set and restarts half a period after it clears
  initial begin : ring_clock
    real edge_at;
    wait (setup_done);
    edge_at = ring_offset_ns;
    forever begin
      #(edge_at - $realtime);
      if (ring_follows_core) begin
        wait (!ring_follows_core);
        edge_at = $realtime + ring_period_ns / 2.0;
      end else begin
        ring_clk = ~ring_clk;
        edge_at += ring_period_ns / 2.0;
      end
    end
  end

  bench_model m = new();
  output_hold hold = new();

  // loopback: receive lane j is transmit lane lane_source[j], m.delay_words[j] words late
  int lane_source [4] = '{0, 1, 2, 3};
  logic lanes_down = 1'b0;

  assign rx_lane_clk[0] = tx_lane_clk[lane_source[0]] & ~lanes_down;
  assign rx_lane_clk[1] = tx_lane_clk[lane_source[1]] & ~lanes_down;
  assign rx_lane_clk[2] = tx_lane_clk[lane_source[2]] & ~lanes_down;
  assign rx_lane_clk[3] = tx_lane_clk[lane_source[3]] & ~lanes_down;

  always @(negedge rx_lane_clk[0]) rx_lane_data[0] <= m.looped_word(0);
  always @(negedge rx_lane_clk[1]) rx_lane_data[1] <= m.looped_word(1);
  always @(negedge rx_lane_clk[2]) rx_lane_data[2] <= m.looped_word(2);
  always @(negedge rx_lane_clk[3]) rx_lane_data[3] <= m.looped_word(3);

  // the far end counts the line's words from the power-up reset on. From a random start a lane
  // clock can show a rising edge before the reset has acted (at time zero as well), which sends
  // no word, and counting it would put that lane one word ahead of the others for the whole run.
  // The specification's resets table gives core_rst_n a minimum length of 50 ns, by which it has
  // acted on every clock; the power-up holds it from time zero for at least that long
  bit line_words_counted = 1'b0;

  initial begin : line_words_start
    #50;
    if (core_rst_n) begin
      fail("the power-up reset ended before its minimum length of 50 ns");
    end
    line_words_counted = 1'b1;
  end

  always @(posedge tx_lane_clk[0]) if (line_words_counted) m.lane_word(0, tx_lane_data[0]);
  always @(posedge tx_lane_clk[1]) if (line_words_counted) m.lane_word(1, tx_lane_data[1]);
  always @(posedge tx_lane_clk[2]) if (line_words_counted) m.lane_word(2, tx_lane_data[2]);
  always @(posedge tx_lane_clk[3]) if (line_words_counted) m.lane_word(3, tx_lane_data[3]);

  // the transmit constraints time each lane's data against the forwarded clock's falling edge
  // (multicycle 0 and -1), which holds only if the data changes at that edge and never at the rising one
  realtime tx_data_changed [4];
  for (genvar lane = 0; lane < 4; lane++) begin : g_tx_edge
    always @(tx_lane_data[lane]) tx_data_changed[lane] = $realtime;
    always @(posedge tx_lane_clk[lane]) begin
      if (tx_rst_n && $realtime - tx_data_changed[lane] < line_period_ns / 4.0) begin
        fail($sformatf("transmit lane %0d data changed %0.3f ns before the forwarded rising edge",
                       lane, $realtime - tx_data_changed[lane]));
      end
    end
  end

  // rising core_clk edges since core_rst_n fell; an edge in the same time step as the fall is not counted,
  // whichever of the two the simulator takes first
  realtime core_fell_at = 0.0;

  always @(negedge core_rst_n) begin
    core_fell_at = $realtime;
    m.core_reset_edges = 0;
    m.core_ready_edge = CORE_RESET_EDGE;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && $realtime > core_fell_at) begin
      m.core_reset_edges++;
    end
  end

  // client ports, driven and watched on the falling edge
  always @(negedge core_clk) begin
    m.client_cycle(client_in_ready, !core_rst_n);
    client_in_valid = m.drive_valid;
    client_in_chan0 = m.drive_chan0;
    client_in_data0 = m.drive_data0;
    client_in_chan1 = m.drive_chan1;
    client_in_data1 = m.drive_data1;
    m.output_cycle(!core_rst_n, client_out_valid, client_out_chan0, client_out_data0, client_out_chan1,
                   client_out_data1);
    hold.output_cycle(!core_rst_n, client_out_valid, client_out_chan0, client_out_data0, client_out_chan1,
                      client_out_data1);
  end

  `include "ring_master.sv"
  `include "runs.sv"

  // watchdog
  real watchdog_ns = 200000.0;

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed));
    m.core_period_ns = core_period_ns;
    line_offset_ns = 0.2 + $urandom_range(1279) / 1000.0;
    ring_offset_ns = 0.3 + $urandom_range(4999) / 1000.0;
    setup_done = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("run %s seed %0d core period %0.4f ns", test_name, seed, core_period_ns);
    run_test(test_name);
    finish_run();
  end

endmodule

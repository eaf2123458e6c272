`timescale 1ns/1ps

module xcheck_tb;

  // minimum reset lengths and the clear that follows a core reset
  localparam real CORE_RESET_NS = 50.0;
  localparam real LANE_RESET_NS = 20.0;
  localparam real RING_RESET_NS = 50.0;
  localparam int CLEAR_CYCLES = 240;

  localparam real CORE_HALF = 0.339;
  localparam real LINE_HALF = 0.640;
  localparam real RING_HALF = 2.500;

  logic core_clk = 1'b0;
  logic [3:0] rx_lane_clk = 4'b0000;
  logic tx_line_clk = 1'b0;
  logic ring_clk = 1'b0;

  logic core_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic [3:0] tx_lane_clk;
  logic [32:0] tx_lane_data [4];
  logic client_in_ready;
  logic [65:0] client_out_data0;
  logic [65:0] client_out_data1;
  logic [6:0] client_out_chan0;
  logic [6:0] client_out_chan1;
  logic [1:0] client_out_valid;
  logic [7:0] ring_out;
  logic [15:0] scan_out;

  fgm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n),
    .tx_rst_n(tx_rst_n),
    .rx_lane0_clk(rx_lane_clk[0]),
    .rx_lane0_data(33'd0),
    .rx_lane1_clk(rx_lane_clk[1]),
    .rx_lane1_data(33'd0),
    .rx_lane2_clk(rx_lane_clk[2]),
    .rx_lane2_data(33'd0),
    .rx_lane3_clk(rx_lane_clk[3]),
    .rx_lane3_data(33'd0),
    .tx_line_clk(tx_line_clk),
    .tx_lane0_clk(tx_lane_clk[0]),
    .tx_lane0_data(tx_lane_data[0]),
    .tx_lane1_clk(tx_lane_clk[1]),
    .tx_lane1_data(tx_lane_data[1]),
    .tx_lane2_clk(tx_lane_clk[2]),
    .tx_lane2_data(tx_lane_data[2]),
    .tx_lane3_clk(tx_lane_clk[3]),
    .tx_lane3_data(tx_lane_data[3]),
    .client_in_data0(66'd0),
    .client_in_data1(66'd0),
    .client_in_chan0(7'd0),
    .client_in_chan1(7'd0),
    .client_in_valid(2'b00),
    .client_in_ready(client_in_ready),
    .client_out_data0(client_out_data0),
    .client_out_data1(client_out_data1),
    .client_out_chan0(client_out_chan0),
    .client_out_chan1(client_out_chan1),
    .client_out_valid(client_out_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(8'h00),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // clocks, each from its own phase
  initial begin
    #0.101;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(0.213 + 0.151 * lane);
      forever #(LINE_HALF + 0.003 * lane) rx_lane_clk[lane] = ~rx_lane_clk[lane];
    end
  end

  initial begin
    #0.377;
    forever #(LINE_HALF) tx_line_clk = ~tx_line_clk;
  end

  initial begin
    #1.093;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // which outputs are held to known values
  logic check_core = 1'b0;
  logic check_ring = 1'b0;
  logic check_line = 1'b0;
  logic check_data = 1'b0;
  int unknown = 0;
  int samples = 0;

  function automatic void sample(string name, logic enabled, logic [65:0] value);
    if (!enabled) begin
      return;
    end
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("xcheck: %0.3f ns %s = %h is unknown", $realtime, name, value);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    sample("client_in_ready", check_core, 66'(client_in_ready));
    sample("client_out_valid", check_core, 66'(client_out_valid));
    sample("client_out_chan0", check_core && client_out_valid[0] === 1'b1, 66'(client_out_chan0));
    sample("client_out_chan1", check_core && client_out_valid[1] === 1'b1, 66'(client_out_chan1));
  end

  always @(negedge ring_clk) begin
    sample("ring_out", check_ring, 66'(ring_out));
  end

  // the forwarded clocks are looked at a quarter period after each line edge,
  // the lane words where the far end takes them
  always @(tx_line_clk) begin
    #(LINE_HALF / 2);
    sample("tx_lane_clk", check_line, 66'(tx_lane_clk));
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_tx_data
    always @(posedge tx_lane_clk[lane]) begin
      sample($sformatf("tx_lane%0d_data", lane), check_data, 66'(tx_lane_data[lane]));
    end
  end

  `include "reset_registers.svh"

  // the state register files and the calendar pages, which the core clears
  // after its reset; a page uses 240 of its 256 words
  localparam int STATE_WORDS = 128;
  localparam int PAGE_WORDS = 240;

  function automatic int unknown_words();
    int count = 0;
    for (int address = 0; address < STATE_WORDS; address++) begin
      count += $isunknown(dut.\u_map.u_count.u_state.u_macro .mem[address]);
      count += $isunknown(dut.\u_dmp_update.u_state.u_macro .mem[address]);
    end
    for (int address = 0; address < PAGE_WORDS; address++) begin
      count += $isunknown(dut.\u_map.u_cal.g_page[0].u_ram.u_macro .mem[address]);
      count += $isunknown(dut.\u_map.u_cal.g_page[1].u_ram.u_macro .mem[address]);
      count += $isunknown(dut.\u_dmp.u_cal.g_page[0].u_ram.u_macro .mem[address]);
      count += $isunknown(dut.\u_dmp.u_cal.g_page[1].u_ram.u_macro .mem[address]);
    end
    return count;
  endfunction

  function automatic void require_known(string what, int count);
    if (count != 0) begin
      unknown += count;
      $display("xcheck: %0.3f ns %0d unknown %s", $realtime, count, what);
    end
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // every reset at its minimum length, first together from power-up, then each alone
  task automatic reset_pulse(ref logic reset_n, input real length);
    reset_n = 1'b0;
    #(length);
    reset_n = 1'b1;
  endtask

  initial begin
    int power_up_registers;
    int power_up_words;

    // the run must start from x, or it shows nothing
    #10;
    power_up_registers = unknown_registers(0);
    power_up_words = unknown_words();
    $display("xcheck: at power-up %0d of %0d reset registers and %0d memory words are unknown",
             power_up_registers, RESET_REGISTERS, power_up_words);
    $display("xcheck: at power-up client_in_ready %b, client_out_valid %b, ring_out %h, tx_lane_clk %b, tx_lane0_data %h",
             client_in_ready, client_out_valid, ring_out, tx_lane_clk, tx_lane_data[0]);
    if (power_up_registers == 0 || power_up_words == 0 || !$isunknown(client_in_ready)) begin
      $error("xcheck: FAIL, the netlist does not start from x");
      $finish;
    end

    fork
      reset_pulse(core_rst_n, CORE_RESET_NS);
      reset_pulse(rx_rst_n, LANE_RESET_NS);
      reset_pulse(tx_rst_n, LANE_RESET_NS);
      reset_pulse(ring_rst_n, RING_RESET_NS);
    join
    check_core = 1'b1;
    check_ring = 1'b1;
    check_line = 1'b1;
    require_known("reset registers at the end of the resets", unknown_registers(20));
    wait_core(CLEAR_CYCLES + 60);
    require_known("state and calendar words after the clear", unknown_words());
    check_data = 1'b1;
    wait_core(3000);

    $display("xcheck: after the resets together, %0d output samples, %0d unknown values", samples, unknown);

    reset_pulse(core_rst_n, CORE_RESET_NS);
    wait_core(CLEAR_CYCLES + 60);
    reset_pulse(rx_rst_n, LANE_RESET_NS);
    wait_core(500);
    reset_pulse(tx_rst_n, LANE_RESET_NS);
    wait_core(500);
    reset_pulse(ring_rst_n, RING_RESET_NS);
    wait_core(500);
    require_known("reset registers at the end", unknown_registers(20));
    require_known("state and calendar words at the end", unknown_words());

    if (unknown == 0) begin
      $display("xcheck: PASS, %0d output samples, %0d reset registers and the cleared memories known", samples,
               RESET_REGISTERS);
    end else begin
      $error("xcheck: FAIL, %0d unknown values among the output samples, reset registers and cleared memories", unknown);
    end
    $finish;
  end

endmodule

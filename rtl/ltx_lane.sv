module ltx_lane (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        wr_en,
  input  logic [65:0] wr_block,
  output logic        wr_room,
  input  logic        line_clk,
  input  logic        line_rst,
  output logic        lane_ready,
  input  logic        lanes_ready,
  output logic [32:0] lane_data,
  output logic        lane_clk
);

  import fgm_pkg::BLOCK_IDLE;

  // crossing from the core clock
  logic       wr_full;
  logic [3:0] wr_level;
  logic       rd_pop;
  logic [65:0] rd_block;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       rd_empty_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] rd_level;

  async_fifo #(.WIDTH(66), .DEPTH_LOG2(3)) u_fifo (
    .wr_clk(core_clk),
    .wr_rst(core_rst),
    .wr_en(wr_en),
    .wr_data(wr_block),
    .wr_full(wr_full),
    .wr_level(wr_level),
    .rd_clk(line_clk),
    .rd_rst(line_rst),
    .rd_en(rd_pop),
    .rd_data(rd_block),
    .rd_empty(rd_empty_unused),
    .rd_level(rd_level)
  );

  // the framer registers its write, so room is judged one cycle ahead: a block
  // written now and one more next cycle must both fit
  logic [4:0] level_ahead;

  assign level_ahead = {1'b0, wr_level} + {4'd0, wr_en & ~wr_full};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wr_room <= 1'b0;
    end else begin
      wr_room <= (level_ahead <= 5'd6);
    end
  end

  // 66 to 33 gearbox, four lanes in step
  // the ready flag is taken in the second half of a block, where no pop can lower the level,
  // so the pop needs only the top's AND of four flops
  logic        started;
  logic        second_half;
  logic        take;
  logic        ready_next;
  logic [32:0] high_word;
  logic [32:0] launch;

  assign take = lanes_ready;
  assign rd_pop = take;
  assign ready_next = started ? (rd_level != 4'd0) : (rd_level >= 4'd4);

  always_ff @(posedge line_clk) begin
    if (line_rst) begin
      started <= 1'b0;
      second_half <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      second_half <= ~second_half;
      lane_ready <= second_half & ready_next;
      if (take) begin
        started <= 1'b1;
      end
    end
  end

  // a round in which any lane is short sends an idle block on all four
  always_ff @(posedge line_clk) begin
    if (!second_half) begin
      high_word <= take ? rd_block[65:33] : BLOCK_IDLE[65:33];
    end
  end

  // launch flops at the pins
  always_ff @(posedge line_clk) begin
    if (second_half) begin
      launch <= high_word;
    end else if (take) begin
      launch <= rd_block[32:0];
    end else begin
      launch <= BLOCK_IDLE[32:0];
    end
  end

  assign lane_data = launch;

  // forwarded clock: a clock gate on the launch flops' leaf, then an inverter to the
  // pin, so that the clock path has cells of its own to be sized against the launch
  // flop's clock to output; both must stay as built
  (* keep *) logic gated_clk;

  clk_gate u_fwd_gate (
    .clk(line_clk),
    .en(~line_rst),
    .test_en(1'b0),
    .gclk(gated_clk)
  );

  assign lane_clk = ~gated_clk;

endmodule

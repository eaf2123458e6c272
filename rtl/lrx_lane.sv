module lrx_lane (
  input  logic        lane_clk,
  input  logic        lane_rst,
  input  logic [32:0] lane_data,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rd_en,
  output logic [32:0] rd_data,
  output logic        rd_empty
);

  // capture flops at the pins
  logic [32:0] capture;

  always_ff @(posedge lane_clk) begin
    capture <= lane_data;
  end

  // crossing to the core clock
  logic       fifo_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       wr_full_unused;
  logic [3:0] wr_level_unused;
  logic [3:0] rd_level_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  // every lane word is written, and a word that meets a full buffer is lost
  async_fifo #(.WIDTH(33), .DEPTH_LOG2(3)) u_fifo (
    .wr_clk(lane_clk),
    .wr_rst(lane_rst),
    .wr_en(~lane_rst),
    .wr_data(capture),
    .wr_full(wr_full_unused),
    .wr_level(wr_level_unused),
    .rd_clk(core_clk),
    .rd_rst(core_rst),
    .rd_en(rd_en),
    .rd_data(rd_data),
    .rd_empty(fifo_empty),
    .rd_level(rd_level_unused)
  );

  assign rd_empty = fifo_empty | core_rst;

endmodule

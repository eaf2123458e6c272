module async_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_level,
  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_BITS = DEPTH_LOG2 + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    from_gray = result;
  endfunction

  logic [WIDTH-1:0] words [DEPTH];

  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] rd_gray_at_wr;
  logic [PTR_BITS-1:0] rd_bin_at_wr;
  logic                wr_push;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] wr_gray_at_rd;
  logic [PTR_BITS-1:0] wr_bin_at_rd;
  logic                rd_pop;

  // write side
  sync_2ff #(.WIDTH(PTR_BITS)) u_rd_ptr_sync (
    .clk(wr_clk),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  assign rd_bin_at_wr = from_gray(rd_gray_at_wr);
  assign wr_level = wr_bin - rd_bin_at_wr;
  assign wr_full = wr_level[DEPTH_LOG2];
  assign wr_push = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + PTR_BITS'(1);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      words[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // read side
  sync_2ff #(.WIDTH(PTR_BITS)) u_wr_ptr_sync (
    .clk(rd_clk),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  assign wr_bin_at_rd = from_gray(wr_gray_at_rd);
  assign rd_level = wr_bin_at_rd - rd_bin;
  assign rd_empty = (rd_level == '0);
  assign rd_pop = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin + PTR_BITS'(1);
  assign rd_data = words[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

endmodule

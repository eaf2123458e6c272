module blk_pair_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [1:0]                 push,
  input  logic [WIDTH-1:0]           push_data0,
  input  logic [WIDTH-1:0]           push_data1,
  input  logic [1:0]                 pop_count,
  output logic [WIDTH-1:0]           head0,
  output logic [WIDTH-1:0]           head1,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // Consecutive places alternate between two halves, so that each half takes at
  // most one write and gives one read a cycle.
  localparam int HALF = DEPTH / 2;
  localparam int INDEX_BITS = $clog2(HALF);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  function automatic logic [INDEX_BITS-1:0] step(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(HALF - 1)) begin
      step = '0;
    end else begin
      step = index + INDEX_BITS'(1);
    end
  endfunction

  logic [WIDTH-1:0]      words [2][HALF];
  logic [INDEX_BITS-1:0] wr_index [2];
  logic [INDEX_BITS-1:0] rd_index [2];
  logic                  wr_half;
  logic                  rd_half;
  logic [1:0]            push_count;
  logic [WIDTH-1:0]      first_data;
  logic [1:0]            half_write;
  logic [WIDTH-1:0]      half_data [2];
  logic [1:0]            half_read;

  // an unpaired push of data1 takes the first free place
  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};
  assign first_data = push[0] ? push_data0 : push_data1;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (wr_half == 1'(h)) begin
        half_write[h] = push_count != 2'd0;
        half_data[h] = first_data;
      end else begin
        half_write[h] = push_count == 2'd2;
        half_data[h] = push_data1;
      end
      if (rd_half == 1'(h)) begin
        half_read[h] = pop_count != 2'd0;
      end else begin
        half_read[h] = pop_count == 2'd2;
      end
    end
  end

  assign head0 = words[rd_half][rd_index[rd_half]];
  assign head1 = words[~rd_half][rd_index[~rd_half]];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (half_write[h]) begin
        words[h][wr_index[h]] <= half_data[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_half <= 1'b0;
      rd_half <= 1'b0;
      wr_index[0] <= '0;
      wr_index[1] <= '0;
      rd_index[0] <= '0;
      rd_index[1] <= '0;
      count <= '0;
    end else begin
      wr_half <= wr_half ^ push_count[0];
      rd_half <= rd_half ^ pop_count[0];
      for (int h = 0; h < 2; h++) begin
        if (half_write[h]) begin
          wr_index[h] <= step(wr_index[h]);
        end
        if (half_read[h]) begin
          rd_index[h] <= step(rd_index[h]);
        end
      end
      count <= count + COUNT_BITS'(push_count) - COUNT_BITS'(pop_count);
    end
  end

  // assertions wait for the first reset, because a random start can show a clock edge before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    32'(count) + 32'(push_count) <= 32'(DEPTH) + 32'(pop_count));
  a_no_underflow: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    32'(pop_count) <= 32'(count));

endmodule

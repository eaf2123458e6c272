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

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] ptr, input logic [1:0] step);
    logic [PTR_BITS:0] sum;
    sum = {1'b0, ptr} + (PTR_BITS + 1)'(step);
    if (sum >= (PTR_BITS + 1)'(DEPTH)) begin
      sum = sum - (PTR_BITS + 1)'(DEPTH);
    end
    advance = sum[PTR_BITS-1:0];
  endfunction

  logic [WIDTH-1:0]    words [DEPTH];
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS-1:0] wr_ptr_next;
  logic [PTR_BITS-1:0] rd_ptr_next;
  logic [1:0]          push_count;
  logic                write_first;
  logic                write_second;
  logic [WIDTH-1:0]    first_data;

  // an unpaired push of data1 takes the first free place
  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};
  assign write_first = |push;
  assign write_second = &push;
  assign first_data = push[0] ? push_data0 : push_data1;
  assign wr_ptr_next = advance(wr_ptr, 2'd1);
  assign rd_ptr_next = advance(rd_ptr, 2'd1);

  assign head0 = words[rd_ptr];
  assign head1 = words[rd_ptr_next];

  always_ff @(posedge clk) begin
    if (write_first) begin
      words[wr_ptr] <= first_data;
    end
    if (write_second) begin
      words[wr_ptr_next] <= push_data1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      wr_ptr <= advance(wr_ptr, push_count);
      rd_ptr <= advance(rd_ptr, pop_count);
      count <= count + COUNT_BITS'(push_count) - COUNT_BITS'(pop_count);
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (rst)
    32'(count) + 32'(push_count) <= 32'(DEPTH) + 32'(pop_count));
  a_no_underflow: assert property (@(posedge clk) disable iff (rst)
    32'(pop_count) <= 32'(count));

endmodule

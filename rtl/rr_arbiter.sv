module rr_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  // requests at or above the pointer come first, then the rest from the bottom
  logic [WIDTH-1:0]   mask;
  logic [2*WIDTH-1:0] doubled;
  logic [2*WIDTH-1:0] prefix;
  logic [2*WIDTH-1:0] first;
  logic [WIDTH-1:0]   pick;
  logic [WIDTH-1:0]   mask_next;
  logic               upper_any;
  logic               pick_any;

  always_comb begin
    doubled = {request, request & mask};
    prefix = doubled;
    for (int step = 1; step < 2 * WIDTH; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    first = doubled & ~{prefix[2*WIDTH-2:0], 1'b0};
    upper_any = prefix[WIDTH-1];
    pick_any = prefix[2*WIDTH-1];
    pick = first[WIDTH-1:0] | first[2*WIDTH-1:WIDTH];
    if (upper_any) begin
      mask_next = prefix[WIDTH-1:0] & ~first[WIDTH-1:0];
    end else begin
      mask_next = prefix[2*WIDTH-1:WIDTH] & ~first[2*WIDTH-1:WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask <= '1;
      grant <= '0;
      any <= 1'b0;
    end else begin
      if (pick_any) begin
        mask <= mask_next;
      end
      grant <= pick;
      any <= pick_any;
    end
  end

endmodule

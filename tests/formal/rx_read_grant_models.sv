// the gate passes the clock in every cycle, so the gated registers may load any value at any edge
module clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);
  assign gclk = clk;
endmodule

// the read data is free
(* blackbox *)
module sram_256x34 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);
endmodule

module cli_out (
  input  logic        clk,
  input  logic        rst,

  input  logic [1:0]  out_valid,
  input  logic [6:0]  out_chan0,
  input  logic [6:0]  out_chan1,
  input  logic [65:0] out_data0,
  input  logic [65:0] out_data1,

  output logic [65:0] client_out_data0,
  output logic [65:0] client_out_data1,
  output logic [6:0]  client_out_chan0,
  output logic [6:0]  client_out_chan1,
  output logic [1:0]  client_out_valid
);

  // pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      client_out_valid <= 2'b00;
    end else begin
      client_out_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    client_out_data0 <= out_data0;
    client_out_data1 <= out_data1;
    client_out_chan0 <= out_chan0;
    client_out_chan1 <= out_chan1;
  end

endmodule

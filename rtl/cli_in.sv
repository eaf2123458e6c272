module cli_in #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int N_CHANNELS = 64
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [65:0] client_in_data0,
  input  logic [65:0] client_in_data1,
  input  logic [6:0]  client_in_chan0,
  input  logic [6:0]  client_in_chan1,
  input  logic [1:0]  client_in_valid,
  output logic        client_in_ready,
  input  logic        buf_ready,
  input  logic        init_done,
  output logic [1:0]  wr_valid,
  output logic [6:0]  wr_chan0,
  output logic [6:0]  wr_chan1,
  output logic [65:0] wr_data0,
  output logic [65:0] wr_data1
);

  // channels outside the buffer pass through, the buffer drops them
  always_ff @(posedge clk) begin
    if (rst) begin
      client_in_ready <= 1'b0;
      wr_valid <= '0;
    end else begin
      client_in_ready <= buf_ready & init_done;
      wr_valid <= client_in_valid & {2{client_in_ready}};
    end
  end

  always_ff @(posedge clk) begin
    wr_chan0 <= client_in_chan0;
    wr_chan1 <= client_in_chan1;
    wr_data0 <= client_in_data0;
    wr_data1 <= client_in_data1;
  end

endmodule

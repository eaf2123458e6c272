module rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst
);

  // scan mode holds the asynchronous clear off so that the tester owns every flop
  logic clear_n;
  logic [1:0] sync_n;
  logic [1:0] hold;

  assign clear_n = arst_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_n <= 2'b00;
    end else begin
      sync_n <= {sync_n[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    hold <= {hold[0], ~sync_n[1]};
  end

  assign rst = hold[1];

endmodule

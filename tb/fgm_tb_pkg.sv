package fgm_tb_pkg;
  import fgm_pkg::*;

  localparam int CHANNELS = 72;
  localparam int HIST = 1024;
  localparam int SEQ_WINDOW = 4096;
  localparam int EXPECT_DEPTH = 512;
  localparam int SPANS = 512;
  localparam int UNKNOWN = -1;
  localparam int TX_LATENCY = 300;
  localparam int GRACE = 2;
  localparam int SETTLE_MARGIN = 4;
  localparam int COUNT_MULTIFRAMES = 200;

  // the core acts on core_rst_n at the third rising core_clk edge after its fall: the synchronizer clears at
  // the fall and its two plain flops pass the reset on at the first two edges
  localparam int CORE_RESET_EDGE = 3;

  // failures
  longint now_cycle = 0;
  int n_channels = 24;
  int errors = 0;
  int notes = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 100) begin
      $display("ERROR %0t ns cycle %0d: %s", $realtime, now_cycle, what);
    end
  endfunction

  function automatic void note(string what);
    notes++;
    $display("NOTE  %0t ns cycle %0d: %s", $realtime, now_cycle, what);
  endfunction

  function automatic void verdict(string what);
    errors++;
    $display("ERROR %0t ns cycle %0d: %s", $realtime, now_cycle, what);
  endfunction

  // run-level checks are always printed
  function automatic void check(bit ok, string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0t ns cycle %0d: %s", $realtime, now_cycle, what);
    end
  endfunction

  function automatic int fgm_q();
    return 4 * (256 / n_channels);
  endfunction

`include "blocks.sv"
`include "bench_model.sv"
`include "output_hold.sv"

endpackage

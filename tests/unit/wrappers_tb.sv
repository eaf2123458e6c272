`timescale 1ns/1ps
module wrappers_tb;

  logic clk = 1'b0;
  logic slow_clk = 1'b0;
  int errors = 0;

  always #1 clk = ~clk;
  always #1.7 slow_clk = ~slow_clk;

  // single-port macro
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [33:0] ram_wdata;
  logic [33:0] ram_rdata;

  sram_256x34 u_ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // wide macro
  logic         page_ce;
  logic         page_we;
  logic [7:0]   page_addr;
  logic [127:0] page_wdata;
  logic [127:0] page_rdata;

  sram_256x128 u_page (
    .clk(clk),
    .ce(page_ce),
    .we(page_we),
    .addr(page_addr),
    .wdata(page_wdata),
    .rdata(page_rdata)
  );

  // register file
  logic        rf_ren;
  logic [6:0]  rf_raddr;
  logic [63:0] rf_rdata;
  logic        rf_wen;
  logic [6:0]  rf_waddr;
  logic [63:0] rf_wdata;

  rf_128x64 u_rf (
    .clk(clk),
    .ren(rf_ren),
    .raddr(rf_raddr),
    .rdata(rf_rdata),
    .wen(rf_wen),
    .waddr(rf_waddr),
    .wdata(rf_wdata)
  );

  // clock gate
  logic gate_en;
  logic gate_test;
  logic gclk;
  int   gated_edges = 0;

  clk_gate u_gate (
    .clk(clk),
    .en(gate_en),
    .test_en(gate_test),
    .gclk(gclk)
  );

  always @(posedge gclk) begin
    gated_edges <= gated_edges + 1;
  end

  // reset synchronizer
  logic arst_n;
  logic scan_mode;
  logic rst;

  rst_sync u_rst (
    .clk(clk),
    .arst_n(arst_n),
    .scan_mode(scan_mode),
    .rst(rst)
  );

  // crossing fifo, fast writer and slow reader
  logic        fifo_wr_en;
  logic [32:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic [3:0]  fifo_wr_level;
  logic        fifo_rd_en;
  logic [32:0] fifo_rd_data;
  logic        fifo_rd_empty;
  logic [3:0]  fifo_rd_level;
  logic        slow_rst;

  rst_sync u_slow_rst (
    .clk(slow_clk),
    .arst_n(arst_n),
    .scan_mode(scan_mode),
    .rst(slow_rst)
  );

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(3)) u_fifo (
    .wr_clk(clk),
    .wr_rst(rst),
    .wr_en(fifo_wr_en),
    .wr_data(fifo_wr_data),
    .wr_full(fifo_wr_full),
    .wr_level(fifo_wr_level),
    .rd_clk(slow_clk),
    .rd_rst(slow_rst),
    .rd_en(fifo_rd_en),
    .rd_data(fifo_rd_data),
    .rd_empty(fifo_rd_empty),
    .rd_level(fifo_rd_level)
  );

  int pushed = 0;
  int popped = 0;
  int push_goal = 0;

  always @(posedge clk) begin
    if (!rst && fifo_wr_en && !fifo_wr_full) begin
      pushed <= pushed + 1;
    end
    if (!rst && fifo_wr_level > 4'd8) begin
      errors++;
      $error("fifo write level %0d", fifo_wr_level);
    end
  end

  assign fifo_wr_en = !rst && (pushed < push_goal) && ($urandom_range(3) != 0);
  assign fifo_wr_data = 33'(pushed * 7 + 3);

  always @(posedge slow_clk) begin
    if (!slow_rst && fifo_rd_en && !fifo_rd_empty) begin
      if (fifo_rd_data !== 33'(popped * 7 + 3)) begin
        errors++;
        $error("fifo word %0d read %h", popped, fifo_rd_data);
      end
      popped <= popped + 1;
    end
  end

  logic slow_pick;
  always @(posedge slow_clk) begin
    slow_pick <= ($urandom_range(4) != 0);
  end
  assign fifo_rd_en = slow_pick;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  initial begin
    int rise_cycles;
    int edges_before;
    ram_ce = 0;
    ram_we = 0;
    ram_addr = 0;
    ram_wdata = 0;
    page_ce = 0;
    page_we = 0;
    page_addr = 0;
    page_wdata = 0;
    rf_ren = 0;
    rf_raddr = 0;
    rf_wen = 0;
    rf_waddr = 0;
    rf_wdata = 0;
    gate_en = 0;
    gate_test = 0;
    scan_mode = 0;
    arst_n = 0;
    slow_pick = 0;

    // reset releases four edges after the port
    repeat (6) @(posedge clk);
    check(rst === 1'b1, "rst not asserted during reset");
    @(negedge clk);
    arst_n = 1;
    rise_cycles = 0;
    while (rst !== 1'b0) begin
      @(posedge clk);
      #0.1;
      rise_cycles++;
    end
    check(rise_cycles == 4, $sformatf("rst released after %0d edges", rise_cycles));

    // asynchronous assertion, synchronous at the output
    @(negedge clk);
    arst_n = 0;
    #0.2;
    check(rst === 1'b0, "rst asserted without a clock edge");
    repeat (3) @(posedge clk);
    #0.1;
    check(rst === 1'b1, "rst not asserted three edges after the port");
    @(negedge clk);
    arst_n = 1;
    repeat (8) @(posedge clk);

    // overwrite, then read and hold
    @(negedge clk);
    ram_ce = 1;
    ram_we = 1;
    ram_addr = 8'd5;
    ram_wdata = 34'h3_ffff_ffff;
    @(negedge clk);
    ram_wdata = 34'h1_2345_6789;
    @(negedge clk);
    ram_addr = 8'd6;
    ram_wdata = 34'h2_aaaa_5555;
    @(negedge clk);
    ram_we = 0;
    ram_addr = 8'd5;
    @(negedge clk);
    check(ram_rdata === 34'h1_2345_6789, $sformatf("ram read %h", ram_rdata));
    ram_ce = 0;
    ram_addr = 8'd6;
    repeat (3) @(negedge clk);
    check(ram_rdata === 34'h1_2345_6789, "ram read not held");
    ram_ce = 1;
    @(negedge clk);
    check(ram_rdata === 34'h2_aaaa_5555, $sformatf("ram read %h", ram_rdata));
    ram_ce = 0;

    @(negedge clk);
    page_ce = 1;
    page_we = 1;
    page_addr = 8'd239;
    page_wdata = {4{32'hdead_beef}};
    @(negedge clk);
    page_wdata = {4{32'h0000_1111}};
    @(negedge clk);
    page_we = 0;
    @(negedge clk);
    page_ce = 0;
    check(page_rdata === {4{32'h0000_1111}}, $sformatf("page read %h", page_rdata));

    // register file: write then read, and old word on a collision
    @(negedge clk);
    rf_wen = 1;
    rf_waddr = 7'd9;
    rf_wdata = 64'h0123_4567_89ab_cdef;
    @(negedge clk);
    rf_waddr = 7'd9;
    rf_wdata = 64'hffff_0000_ffff_0000;
    rf_ren = 1;
    rf_raddr = 7'd9;
    @(negedge clk);
    rf_wen = 0;
    check(rf_rdata === 64'h0123_4567_89ab_cdef, $sformatf("rf collision read %h", rf_rdata));
    @(negedge clk);
    rf_ren = 0;
    check(rf_rdata === 64'hffff_0000_ffff_0000, $sformatf("rf read %h", rf_rdata));
    @(negedge clk);
    check(rf_rdata === 64'hffff_0000_ffff_0000, "rf read not held");

    // clock gate: off, on, test enable
    @(negedge clk);
    edges_before = gated_edges;
    repeat (4) @(negedge clk);
    check(gated_edges == edges_before, "gated clock ran while disabled");
    gate_en = 1;
    repeat (4) @(negedge clk);
    check(gated_edges == edges_before + 4, $sformatf("gated clock gave %0d edges", gated_edges - edges_before));
    gate_en = 0;
    gate_test = 1;
    edges_before = gated_edges;
    repeat (3) @(negedge clk);
    check(gated_edges == edges_before + 3, "test enable did not open the gate");
    gate_test = 0;

    // fifo traffic across the two clocks
    push_goal = 400;
    fork
      begin
        while (popped < push_goal) begin
          @(posedge slow_clk);
        end
      end
      begin
        repeat (4000) @(posedge clk);
        errors++;
        $error("fifo stalled at %0d of %0d", popped, push_goal);
      end
    join_any
    disable fork;
    repeat (10) @(posedge slow_clk);
    check(fifo_rd_empty === 1'b1, "fifo not empty at the end");
    check(fifo_wr_level == 4'd0, "write level not zero at the end");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

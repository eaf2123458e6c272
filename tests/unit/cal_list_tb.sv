// channel lists of the transmit calendar pages against a model of the pages
module cal_list_tb #(
  parameter int N = 72
);
  import fgm_pkg::*;

  localparam int SB = SUBSLOT_COUNT_BITS;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [8:0]  n_sub = 9'd8;
  logic [2:0]  mf_log2 = 3'd1;
  logic [3:0]  fg_count = 4'd8;
  logic        switch_page = 1'b0;
  logic [7:0]  look_entry0;
  logic [7:0]  look_entry1;
  logic [1:0]  look_miss;
  logic        probe_ready;
  logic        ready;
  logic        active_page;
  logic [N*SB-1:0] count_page0;
  logic [N*SB-1:0] count_page1;
  logic [N-1:0] listed_page0;
  logic [N-1:0] listed_page1;
  logic        listed_ready;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        write_refused;

  cal_pages #(.N_CHANNELS(N), .DIRECTION(0)) u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .cfg_n_sub(n_sub),
    .cfg_mf_log2(mf_log2),
    .cfg_fg_count(fg_count),
    .frame_start(1'b0),
    .frame_number(5'd0),
    .switch_page(switch_page),
    .page_next(1'b0),
    .protect(1'b0),
    .look_valid(2'b00),
    .look_fg0(3'd0),
    .look_fg1(3'd0),
    .look_frame0(5'd0),
    .look_frame1(5'd0),
    .look_row0(9'd0),
    .look_row1(9'd0),
    .look_entry0(look_entry0),
    .look_entry1(look_entry1),
    .look_miss(look_miss),
    .probe_frame(5'd0),
    .probe_row(9'd0),
    .probe_ready(probe_ready),
    .ready(ready),
    .active_page(active_page),
    .count_page0(count_page0),
    .count_page1(count_page1),
    .listed_page0(listed_page0),
    .listed_page1(listed_page1),
    .listed_ready(listed_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .write_refused(write_refused)
  );

  // model of both pages by physical page
  logic [7:0] page_model [2][240][16];
  int         active_model = 0;
  int         errors = 0;
  int         checks = 0;
  int         restarts = 0;
  int         longest_scan = 0;
  int         scan_bound = 0;
  int         cycle = 0;

  always @(negedge clk) cycle++;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  task automatic access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata, output bit err);
    int waited;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    waited = 0;
    while (!reg_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("access %h never answered", addr));
        break;
      end
    end
    rdata = reg_rdata;
    err = reg_err;
  endtask

  // a write of the standby page: word, part and four entries, most of them valid channels
  task automatic write_standby(int word, int part);
    logic [31:0] value;
    logic [31:0] rdata;
    bit err;
    for (int j = 0; j < 4; j++) begin
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 60) value[8*j +: 8] = 8'(128 + $urandom_range(0, N - 1));
      else if (pick < 70) value[8*j +: 8] = 8'(128 + $urandom_range(N, 127));
      else if (pick < 80) value[8*j +: 8] = 8'($urandom_range(0, 127));
      else value[8*j +: 8] = 8'd0;
    end
    access(1'b1, ADDR_CALENDAR | 16'(word << 2) | 16'(part), value, rdata, err);
    if (err) fail($sformatf("write of standby word %0d refused", word));
    for (int j = 0; j < 4; j++) page_model[1 - active_model][word][4*part + j] = value[8*j +: 8];
  endtask

  function automatic logic [N-1:0] expected_list(int page);
    logic [N-1:0] list;
    list = '0;
    for (int f = 0; f < int'(fg_count); f++) begin
      for (int sub = 0; sub < int'(n_sub); sub++) begin
        logic [7:0] e;
        e = page_model[page][30 * f + sub / 16][sub % 16];
        if (e[7] && int'(e[6:0]) < N) list[e[6:0]] = 1'b1;
      end
    end
    return list;
  endfunction

  // the scan ends within its bound, and then both lists match the model
  task automatic check_lists(string what);
    int waited;
    logic [N-1:0] want [2];
    @(negedge clk);
    waited = 0;
    while (!listed_ready && waited <= scan_bound) begin
      @(negedge clk);
      waited++;
    end
    if (waited > longest_scan) longest_scan = waited;
    if (!listed_ready) fail($sformatf("%s: scan still running %0d cycles after the write", what, waited));
    want[0] = expected_list(0);
    want[1] = expected_list(1);
    if (listed_page0 != want[0]) fail($sformatf("%s: page A lists %h, model %h", what, listed_page0, want[0]));
    if (listed_page1 != want[1]) fail($sformatf("%s: page B lists %h, model %h", what, listed_page1, want[1]));
    checks++;
  endtask

  // a switch while no access is open; the new active page's list must not move
  task automatic switch_pages();
    @(negedge clk);
    switch_page = 1'b1;
    @(negedge clk);
    switch_page = 1'b0;
    active_model = 1 - active_model;
    if (active_page != 1'(active_model)) fail("active page does not follow the switch");
  endtask

  // formats: N_SUB and FG slots in use
  int formats [5][2] = '{'{1, 8}, '{8, 8}, '{17, 3}, '{480, 8}, '{33, 1}};

  initial begin
    logic [31:0] rdata;
    bit err;
    for (int k = 0; k < 5; k++) begin
      n_sub = 9'(formats[k][0]);
      fg_count = 4'(formats[k][1]);
      scan_bound = formats[k][0] * formats[k][1] + 8;
      rst = 1'b1;
      repeat (4) @(negedge clk);
      rst = 1'b0;
      for (int p = 0; p < 2; p++) for (int w = 0; w < 240; w++) for (int e = 0; e < 16; e++) page_model[p][w][e] = 8'd0;
      active_model = 0;
      while (!ready) @(negedge clk);
      check_lists("after reset");

      // single writes, each waited for, with reads of both pages while the scan runs
      for (int i = 0; i < 24; i++) begin
        int slot;
        slot = $urandom_range(0, int'(fg_count) - 1);
        write_standby(30 * slot + $urandom_range(0, (int'(n_sub) - 1) / 16), $urandom_range(0, 3));
        if (i % 3 == 0) access(1'b0, ADDR_CALENDAR | 16'h0400 | 16'($urandom_range(0, 239) << 2), 32'h0, rdata, err);
        if (i % 3 == 1) access(1'b0, ADDR_CALENDAR | 16'($urandom_range(0, 239) << 2), 32'h0, rdata, err);
        check_lists($sformatf("N_SUB %0d write %0d", n_sub, i));
        if (i % 8 == 7) begin
          switch_pages();
          check_lists($sformatf("N_SUB %0d switch after write %0d", n_sub, i));
        end
      end

      // writes that meet a running scan, including words beyond N_SUB and FG slots not in use
      for (int i = 0; i < 6; i++) begin
        for (int j = 0; j < 5; j++) begin
          if (j > 0 && !listed_ready) restarts++;
          write_standby($urandom_range(0, 239), $urandom_range(0, 3));
        end
        check_lists($sformatf("N_SUB %0d burst %0d", n_sub, i));
        switch_pages();
        check_lists($sformatf("N_SUB %0d switch after burst %0d", n_sub, i));
      end
    end

    $display("cal_list at %0d channels: %0d list checks over 5 formats, %0d writes issued while a scan ran, longest scan %0d cycles; %0d errors",
             N, checks, restarts, longest_scan, errors);
    if (errors == 0 && checks > 0) $display("PASS cal_list");
    else $display("FAIL cal_list");
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL cal_list: time-out");
    $finish;
  end

endmodule

// calendar pages: lookups at two positions a cycle against a model of the pages,
// ring reads and writes in the gaps, page switches and a jump in the stream
module cal_pages_tb;

  localparam int N = 64;
  localparam int SB = 12;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [8:0]  n_sub;
  logic [2:0]  mf_log2;
  logic        frame_start;
  logic [4:0]  frame_number;
  logic        switch_page;
  logic        page_next;
  logic        protect;
  logic [1:0]  look_valid;
  logic [2:0]  look_fg [2];
  logic [4:0]  look_frame [2];
  logic [8:0]  look_row [2];
  logic [7:0]  look_entry0;
  logic [7:0]  look_entry1;
  logic [1:0]  look_miss;
  logic        probe_ready;
  logic        ready;
  logic        active_page;
  logic [N*SB-1:0] count_page0;
  logic [N*SB-1:0] count_page1;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        write_refused;

  cal_pages #(.N_CHANNELS(N), .DIRECTION(1)) u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .cfg_n_sub(n_sub),
    .cfg_mf_log2(mf_log2),
    .cfg_fg_count(4'd0),
    .frame_start(frame_start),
    .frame_number(frame_number),
    .switch_page(switch_page),
    .page_next(page_next),
    .protect(protect),
    .look_valid(look_valid),
    .look_fg0(look_fg[0]),
    .look_fg1(look_fg[1]),
    .look_frame0(look_frame[0]),
    .look_frame1(look_frame[1]),
    .look_row0(look_row[0]),
    .look_row1(look_row[1]),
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
    .listed_page0(),
    .listed_page1(),
    .listed_ready(),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .write_refused(write_refused)
  );

  // model of both pages and the page state
  logic [7:0] page_model [2][240][16];
  int         count_model [2][N];
  int         active_model = 0;
  bit         announce = 0;
  bit         pending = 0;
  int         errors = 0;
  int         lookups = 0;
  int         nonzero = 0;
  int         accesses = 0;
  int         refusals = 0;
  int         misses_allowed_until = 0;
  int         cycle = 0;
  int         longest_access = 0;

  // expected entries, one cycle after the lookup
  bit         check_valid [2];
  logic [7:0] check_entry [2];

  always @(negedge clk) begin
    cycle++;
  end

  // what the block sees at the edge that takes a request
  bit request_protect;
  int request_active;
  bit in_access = 0;

  always @(posedge clk) begin
    if (reg_req) begin
      request_protect = protect;
      request_active = switch_page ? 1 - active_model : active_model;
    end
  end

  // ring side: random accesses, one at a time
  task automatic access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata, output bit err);
    int waited;
    @(negedge clk);
    in_access = 1;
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
        $display("ERROR access %h never answered", addr);
        errors++;
        break;
      end
    end
    if (waited > longest_access) longest_access = waited;
    rdata = reg_rdata;
    err = reg_err;
    accesses++;
  endtask

  bit ring_running = 1;

  bit preload_done = 0;

  initial begin : ring
    logic [31:0] rdata;
    bit err;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    @(negedge clk);
    while (rst || !ready) @(negedge clk);
    // fill the standby page, which the first switch makes active
    for (int w = 0; w < 240; w++) begin
      for (int part = 0; part < 4; part++) begin
        logic [31:0] value;
        value = $urandom;
        access(1'b1, 16'h2800 | 16'(w << 2) | 16'(part), value, rdata, err);
        for (int j = 0; j < 4; j++) page_model[1][w][4*part + j] = value[8*j +: 8];
        in_access = 0;
      end
    end
    preload_done = 1;
    while (ring_running) begin
      int kind;
      int sel;
      int word;
      int part;
      int chan;
      logic [31:0] value;
      logic [15:0] addr;
      bit expect_err;
      logic [31:0] expect_data;
      int phys;
      kind = $urandom_range(0, 99);
      sel = $urandom_range(0, 3) == 0 ? 1 : 0;
      word = $urandom_range(0, 99) < 3 ? $urandom_range(240, 255) : $urandom_range(0, 239);
      part = $urandom_range(0, 3);
      chan = $urandom_range(0, 99) < 3 ? $urandom_range(N, 127) : $urandom_range(0, N - 1);
      value = $urandom;
      if (kind < 45) begin
        addr = 16'h2000 | 16'h0800 | 16'(sel << 10) | 16'(word << 2) | 16'(part);
        access(1'b1, addr, value, rdata, err);
        phys = sel != 0 ? request_active : 1 - request_active;
        expect_err = word >= 240 || sel != 0 || request_protect;
        if (err != expect_err) begin
          $display("ERROR cycle %0d calendar write %h: refused %0d, model %0d", cycle, addr, err, expect_err);
          errors++;
        end
        if (!expect_err) begin
          for (int j = 0; j < 4; j++) page_model[phys][word][4*part + j] = value[8*j +: 8];
        end else begin
          refusals++;
        end
      end else if (kind < 75) begin
        addr = 16'h2000 | 16'h0800 | 16'(sel << 10) | 16'(word << 2) | 16'(part);
        access(1'b0, addr, 0, rdata, err);
        phys = sel != 0 ? request_active : 1 - request_active;
        expect_err = word >= 240;
        expect_data = '0;
        if (!expect_err) begin
          for (int j = 0; j < 4; j++) expect_data[8*j +: 8] = page_model[phys][word][4*part + j];
        end
        if (err != expect_err || (!expect_err && rdata != expect_data)) begin
          $display("ERROR cycle %0d calendar read %h: %h refused %0d, model %h refused %0d", cycle, addr, rdata, err, expect_data, expect_err);
          errors++;
        end
      end else if (kind < 88) begin
        addr = 16'h3000 | 16'h0100 | 16'(sel << 7) | 16'(chan);
        access(1'b1, addr, value, rdata, err);
        phys = sel != 0 ? request_active : 1 - request_active;
        expect_err = chan >= N || sel != 0 || request_protect;
        if (err != expect_err) begin
          $display("ERROR cycle %0d count write %h: refused %0d, model %0d", cycle, addr, err, expect_err);
          errors++;
        end
        if (!expect_err) count_model[phys][chan] = int'(value[11:0]);
      end else begin
        addr = 16'h3000 | 16'h0100 | 16'(sel << 7) | 16'(chan);
        access(1'b0, addr, 0, rdata, err);
        phys = sel != 0 ? request_active : 1 - request_active;
        expect_err = chan >= N;
        if (err != expect_err || (!expect_err && int'(rdata) != count_model[phys][chan])) begin
          $display("ERROR cycle %0d count read %h: %h, model %0d", cycle, addr, rdata, count_model[phys][chan]);
          errors++;
        end
      end
      in_access = 0;
      repeat ($urandom_range(0, 6)) @(negedge clk);
    end
  end

  // addresses of other targets get no answer
  always @(posedge clk) begin
    if (reg_ack && !(reg_addr[15:12] == 4'h2 || reg_addr[15:8] == 8'h31)) begin
      $display("ERROR answer to a foreign address %h", reg_addr);
      errors++;
    end
  end

  // the count outputs follow the model
  always @(negedge clk) begin
    if (!rst && !in_access) begin
      for (int c = 0; c < N; c++) begin
        if (int'(count_page0[c*SB +: SB]) != count_model[0][c] || int'(count_page1[c*SB +: SB]) != count_model[1][c]) begin
          $display("ERROR cycle %0d counts of channel %0d", cycle, c);
          errors++;
          break;
        end
      end
    end
  end

  bit         expect_valid [2];
  logic [7:0] expect_entry [2];

  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      expect_valid[k] <= check_valid[k];
      expect_entry[k] <= check_entry[k];
    end
  end

  // lookup results
  always @(negedge clk) begin
    if (!rst) begin
      for (int k = 0; k < 2; k++) begin
        logic [7:0] got;
        got = k == 0 ? look_entry0 : look_entry1;
        if (expect_valid[k]) begin
          lookups++;
          if (expect_entry[k] != 8'h00) nonzero++;
          if (look_miss[k] || got != expect_entry[k]) begin
            if (cycle >= misses_allowed_until) begin
              $display("ERROR cycle %0d lane %0d: entry %h miss %0d, model %h", cycle, k, got, look_miss[k], expect_entry[k]);
              errors++;
            end
          end
        end
      end
    end
  end

  // position stream: up to two positions a cycle, rows of 20 slots
  int seed_value;
  int fg_index_of [20];
  bit fg_slot [20];
  int fg_count;

  task automatic stream(int multiframes, int jump_at);
    int frames;
    int frame;
    int row;
    int slot;
    bit next_valid [2];
    frames = 1 << mf_log2;
    frame = 0;
    row = 0;
    slot = 0;
    for (int m = 0; m < multiframes; m++) begin
      // a switch request some time in the multiframe, announced from the next one
      int request_frame;
      int request_row;
      bit started;
      request_frame = $urandom_range(0, frames - 1);
      request_row = $urandom_range(0, n_sub);
      started = 0;
      while (!started || !(frame == 0 && row == 0 && slot == 0)) begin
        int count;
        started = 1;
        count = $urandom_range(0, 3) == 0 ? 1 : 2;
        if ($urandom_range(0, 9) == 0) count = 0;
        @(negedge clk);
        look_valid = '0;
        frame_start = 1'b0;
        switch_page = 1'b0;
        check_valid[0] = 0;
        check_valid[1] = 0;
        for (int k = 0; k < count; k++) begin
          // the first position of a frame tells the cache where the stream is
          if (row == 0 && slot == 0) begin
            frame_start = 1'b1;
            frame_number = 5'(frame);
            if (frame == 0 && announce) begin
              switch_page = 1'b1;
              active_model = 1 - active_model;
              announce = 0;
              pending = 0;
            end else if (frame == 0 && pending) begin
              announce = 1;
            end
            page_next = announce ? 1'(1 - active_model) : 1'(active_model);
          end
          if (fg_slot[slot] && row != 0) begin
            int sub;
            sub = row - 1;
            look_valid[k] = 1'b1;
            look_fg[k] = 3'(fg_index_of[slot]);
            look_frame[k] = 5'(frame);
            look_row[k] = 9'(row);
            check_valid[k] = 1;
            check_entry[k] = page_model[active_model][30 * fg_index_of[slot] + sub / 16][sub % 16];
          end
          if (frame == request_frame && row == request_row && !pending && $urandom_range(0, 1) == 1) pending = 1;
          protect = pending;
          slot++;
          if (slot == 20) begin
            slot = 0;
            row++;
            if (row > n_sub) begin
              row = 0;
              frame++;
              if (frame == frames) frame = 0;
            end
          end
          if (frame == 0 && row == 0 && slot == 0) break;
        end
        // a jump makes the stream skip ahead, as after a loss of lock
        if (m == jump_at && frame == frames - 1 && row == 1) begin
          frame = 0;
          row = 0;
          slot = 0;
          misses_allowed_until = cycle + 60;
          break;
        end
      end
    end
    @(negedge clk);
    look_valid = '0;
    frame_start = 1'b0;
    switch_page = 1'b0;
    check_valid[0] = 0;
    check_valid[1] = 0;
  endtask

  initial begin
    int sub_choices [10] = '{1, 2, 15, 16, 17, 31, 33, 100, 250, 480};
    int multiframes;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    void'($urandom(seed_value));
    n_sub = 9'(sub_choices[$urandom_range(0, 9)]);
    if ($value$plusargs("n_sub=%d", multiframes)) n_sub = 9'(multiframes);
    mf_log2 = 3'($urandom_range(1, 3));
    multiframes = n_sub > 100 ? 4 : 12;
    fg_count = 0;
    for (int s = 0; s < 20; s++) begin
      fg_slot[s] = 0;
      fg_index_of[s] = 0;
    end
    // up to eight FG slots, the first and last slot of a row often among them
    for (int s = 0; s < 20 && fg_count < 8; s++) begin
      if (s == 0 || s == 19 || $urandom_range(0, 2) == 0) begin
        fg_slot[s] = 1;
        fg_index_of[s] = fg_count;
        fg_count++;
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < 240; w++) begin
        for (int e = 0; e < 16; e++) page_model[p][w][e] = 8'h00;
      end
      for (int c = 0; c < N; c++) count_model[p][c] = 0;
    end
    frame_start = 1'b0;
    frame_number = '0;
    switch_page = 1'b0;
    page_next = 1'b0;
    protect = 1'b0;
    look_valid = '0;
    for (int k = 0; k < 2; k++) begin
      look_fg[k] = '0;
      look_frame[k] = '0;
      look_row[k] = '0;
      check_valid[k] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (!ready) @(negedge clk);
    // let the ring load some of the standby page, then switch to it
    while (!preload_done) @(negedge clk);
    pending = 1;
    protect = 1'b1;
    stream(multiframes, multiframes / 2);
    ring_running = 0;
    repeat (300) @(negedge clk);
    if (active_page != 1'(active_model)) begin
      $display("ERROR active page %0d, model %0d", active_page, active_model);
      errors++;
    end
    $display("cal_pages: seed %0d, N_SUB %0d, MF_FRAMES %0d, %0d FG slots, %0d lookups (%0d non-zero), %0d ring accesses (%0d refused, longest wait %0d cycles), %0d errors",
             seed_value, n_sub, 1 << mf_log2, fg_count, lookups, nonzero, accesses, refusals, longest_access, errors);
    if (errors == 0 && nonzero > lookups / 4) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule

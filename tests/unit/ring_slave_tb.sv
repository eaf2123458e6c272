module ring_slave_tb #(
  parameter int N_CHANNELS = 64
);

  localparam int RING_PERIOD = 5000;
  localparam int CORE_PERIOD = 678;
  localparam int TIMEOUT_CYCLES = 1024;

  // frames are kept as 64 bits, byte 0 in [63:56]
  typedef logic [63:0] frame_t;

  int errors = 0;
  int checks = 0;
  int reset_length = 50000;
  int target_latency_max = 12;

  // plain flops of a reset synchronizer, each one ring edge
  localparam int RESET_SYNC_FLOPS = 2;

  // clocks and reset ports
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  int   core_phase;

  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  initial begin
    core_phase = $urandom_range(CORE_PERIOD - 1);
    #(core_phase);
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  // reset synchronizers as the top builds them
  logic [4:0] synced;
  logic [1:0] core_late = '0;
  logic [2:0] ring_late = '0;
  logic [4:0] synced_late;
  logic [4:0] late_assert = '0;
  logic [4:0] late_release = '0;
  logic [4:0] resets;
  logic link_rst_n;

  assign link_rst_n = core_rst_n & ring_rst_n;

  rst_sync u_rst_core (.clk(core_clk), .arst_n(core_rst_n), .scan_mode(1'b0), .rst(synced[0]));
  rst_sync u_rst_core_ring (.clk(core_clk), .arst_n(link_rst_n), .scan_mode(1'b0), .rst(synced[1]));
  rst_sync u_rst_ring (.clk(ring_clk), .arst_n(ring_rst_n), .scan_mode(1'b0), .rst(synced[2]));
  rst_sync u_rst_ring_link (.clk(ring_clk), .arst_n(link_rst_n), .scan_mode(1'b0), .rst(synced[3]));
  rst_sync u_rst_ring_core (.clk(ring_clk), .arst_n(core_rst_n), .scan_mode(1'b0), .rst(synced[4]));

  // a synchronizer whose first stage resolves late moves the assertion or the
  // release of its reset by one cycle, chosen for each reset on its own
  always @(posedge core_clk) begin
    core_late <= synced[1:0];
  end

  always @(posedge ring_clk) begin
    ring_late <= synced[4:2];
  end

  assign synced_late = {ring_late, core_late};

  for (genvar i = 0; i < 5; i++) begin : g_late
    assign resets[i] = late_assert[i] && late_release[i] ? synced_late[i] : late_assert[i] ? synced[i] && synced_late[i] : late_release[i] ? synced[i] || synced_late[i] : synced[i];
  end

  logic core_rst;
  logic core_link_rst;
  logic ring_rst;
  logic ring_link_rst;
  logic ring_core_rst;

  assign core_rst = resets[0];
  assign core_link_rst = resets[1];
  assign ring_rst = resets[2];
  assign ring_link_rst = resets[3];
  assign ring_core_rst = resets[4];

  // device under test
  logic [7:0]  ring_in = 8'h00;
  logic [7:0]  ring_out;
  logic [19:0] cfg_fg_slot_mask;
  logic [8:0]  cfg_n_sub;
  logic [2:0]  cfg_mf_log2;
  logic [9:0]  cfg_group_rows;
  logic [14:0] cfg_am_spacing;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack = 1'b0;
  logic [31:0] reg_rdata = 32'd0;
  logic        reg_err = 1'b0;
  logic [15:0] rx_status = 16'h0000;

  ring_slave #(.N_CHANNELS(N_CHANNELS)) dut (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_link_rst(ring_link_rst),
    .ring_core_rst(ring_core_rst),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_link_rst(core_link_rst),
    .cfg_fg_slot_mask(cfg_fg_slot_mask),
    .cfg_n_sub(cfg_n_sub),
    .cfg_mf_log2(cfg_mf_log2),
    .cfg_group_rows(cfg_group_rows),
    .cfg_am_spacing(cfg_am_spacing),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .rx_status(rx_status)
  );

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // ring cycle count, taken at every rising edge
  longint ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // receiver on ring_out: whole frames and stray bytes, stamped with the
  // cycle at which their first byte was sampled
  frame_t rx_frame [$];
  longint rx_stamp [$];
  logic [7:0] stray_byte [$];
  int     rx_index = 0;
  frame_t rx_shift;
  longint rx_first;

  always @(posedge ring_clk) begin
    if (rx_index != 0) begin
      rx_shift = {rx_shift[55:0], ring_out};
      rx_index++;
      if (rx_index == 8) begin
        rx_frame.push_back(rx_shift);
        rx_stamp.push_back(rx_first);
        rx_index = 0;
      end
    end else if (ring_out[7:1] == 7'b1000000 || ring_out[7:2] == 6'b110000) begin
      rx_shift = {56'd0, ring_out};
      rx_first = ring_cycle;
      rx_index = 1;
    end else if (ring_out != 8'h00) begin
      stray_byte.push_back(ring_out);
    end
  end

  logic ring_rst_seen = 1'b0;

  always @(posedge ring_clk) begin
    ring_rst_seen <= ring_rst;
    if (ring_rst && ring_rst_seen && ring_out != 8'h00) begin
      check(1'b0, "ring_out is not idle in ring reset");
    end
  end

  // ring master, which changes ring_in 1 ps after the edge because the
  // simulator can otherwise let the slave see the new byte at that same edge
  longint tx_stamp;

  task automatic send_frame(input frame_t frame);
    for (int i = 0; i < 8; i++) begin
      @(posedge ring_clk);
      if (i == 0) begin
        tx_stamp = ring_cycle;
      end
      ring_in <= #1 frame[63-8*i -: 8];
    end
    @(posedge ring_clk);
    ring_in <= #1 8'h00;
  endtask

  // two frames with a gap of idle bytes between them
  task automatic send_two(input frame_t first, input int gap, input frame_t second);
    for (int i = 0; i < 16 + gap; i++) begin
      @(posedge ring_clk);
      if (i == 0) begin
        tx_stamp = ring_cycle;
      end
      if (i < 8) begin
        ring_in <= #1 first[63-8*i -: 8];
      end else if (i < 8 + gap) begin
        ring_in <= #1 8'h00;
      end else begin
        ring_in <= #1 second[63-8*(i-8-gap) -: 8];
      end
    end
    @(posedge ring_clk);
    ring_in <= #1 8'h00;
  endtask

  function automatic frame_t request(input bit write, input logic [7:0] hop, input logic [15:0] addr, input logic [31:0] data);
    request = {7'b1000000, write, hop, addr, data};
  endfunction

  function automatic frame_t response(input bit write, input bit refused, input logic [15:0] addr, input logic [31:0] data);
    response = {6'b110000, refused, write, 8'h00, addr, data};
  endfunction

  task automatic clear_receiver();
    rx_frame.delete();
    rx_stamp.delete();
    stray_byte.delete();
  endtask

  // one access with hop count 0, and the response frame if one came
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data, input int wait_cycles, output bit got, output frame_t frame, output longint latency);
    int seen;
    seen = rx_frame.size();
    send_frame(request(write, 8'h00, addr, data));
    got = 1'b0;
    frame = '0;
    latency = 0;
    for (int i = 0; i < wait_cycles && !got; i++) begin
      @(posedge ring_clk);
      if (rx_frame.size() > seen) begin
        got = 1'b1;
        frame = rx_frame[seen];
        latency = rx_stamp[seen] - tx_stamp;
      end
    end
  endtask

  task automatic expect_access(input bit write, input logic [15:0] addr, input logic [31:0] data, input bit refused, input logic [31:0] rdata, input string what);
    bit got;
    frame_t frame;
    longint latency;
    access(write, addr, data, 600, got, frame, latency);
    check(got, {what, ": no response"});
    if (got) begin
      check(frame == response(write, refused, addr, write ? data : rdata), $sformatf("%s: response %016x", what, frame));
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] rdata, input string what);
    expect_access(1'b0, addr, 32'd0, 1'b0, rdata, what);
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input bit refused, input string what);
    expect_access(1'b1, addr, data, refused, 32'd0, what);
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // register targets on the core clock: a word store that answers after a
  // random delay, never answers 0x40c0 to 0x40ff and refuses writes to 0x1001
  logic [31:0] store [65536];
  logic        target_busy = 1'b0;
  logic        target_silent = 1'b0;
  int          target_wait = 0;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  longint      core_cycle = 0;
  longint      request_cycle;
  int          bus_requests = 0;
  int          bus_writes = 0;
  logic        log_write [$];
  logic [15:0] log_addr [$];
  logic [31:0] log_data [$];

  function automatic bit silent_address(input logic [15:0] addr);
    silent_address = addr >= 16'h40c0 && addr <= 16'h40ff;
  endfunction

  // 0x2f00 to 0x2fff answer after 150 to 400 core cycles
  function automatic int target_latency(input logic [15:0] addr);
    if (addr[15:8] == 8'h2f) begin
      target_latency = $urandom_range(400, 150);
    end else begin
      target_latency = $urandom_range(target_latency_max);
    end
  endfunction

  logic core_link_rst_seen = 1'b0;

  always @(posedge core_clk) begin
    core_link_rst_seen <= core_link_rst;
    if (reg_req && core_link_rst_seen) begin
      check(1'b0, "reg_req after the link reset was seen");
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    reg_ack <= 1'b0;
    reg_rdata <= 32'd0;
    reg_err <= 1'b0;
    if (core_rst) begin
      target_busy <= 1'b0;
      if (reg_req) begin
        check(1'b0, "reg_req in core reset");
      end
    end else if (reg_req) begin
      if (target_busy && !target_silent) begin
        check(1'b0, "reg_req while an access is outstanding");
      end
      if (target_busy && target_silent) begin
        check(core_cycle - request_cycle >= TIMEOUT_CYCLES, "reg_req before the time-out of a silent access");
      end
      target_busy <= 1'b1;
      target_silent <= silent_address(reg_addr);
      target_wait <= target_latency(reg_addr);
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
      request_cycle <= core_cycle;
      bus_requests <= bus_requests + 1;
      log_write.push_back(reg_write);
      log_addr.push_back(reg_addr);
      log_data.push_back(reg_wdata);
    end else if (target_busy) begin
      if (!target_silent || core_cycle - request_cycle < TIMEOUT_CYCLES) begin
        check(reg_write == held_write && reg_addr == held_addr && reg_wdata == held_wdata, "register bus changed before its answer");
      end
      if (!target_silent) begin
        if (target_wait == 0) begin
          target_busy <= 1'b0;
          reg_ack <= 1'b1;
          if (held_write && held_addr == 16'h1001) begin
            reg_err <= 1'b1;
          end else if (held_write) begin
            store[held_addr] <= held_wdata;
            bus_writes <= bus_writes + 1;
          end else begin
            reg_rdata <= store[held_addr];
          end
        end else begin
          target_wait <= target_wait - 1;
        end
      end
    end
  end

  initial begin
    for (int i = 0; i < 65536; i++) begin
      store[i] = {16'(i), 16'(~i)};
    end
  end

  // reset tasks
  task automatic wait_ring_live();
    while (ring_rst || ring_link_rst) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic hold_core_reset();
    core_rst_n = 1'b0;
    while (!ring_core_rst || !ring_link_rst || !core_rst) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    while (ring_core_rst || ring_link_rst || core_rst || core_link_rst) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic pulse_ring_reset();
    ring_rst_n = 1'b0;
    #(reset_length);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    wait_ring_live();
  endtask

  // ring-side registers
  localparam logic [31:0] ID_VALUE = {24'h46474d, 8'(N_CHANNELS)};
  localparam logic [31:0] FRAME_DEFAULT = {13'd0, 3'd5, 7'd0, 9'd480};
  localparam logic [31:0] GROUP_DEFAULT = {1'b0, 15'd16384, 6'd0, 10'd1023};

  task automatic test_ring_registers();
    $display("ring-side registers");
    expect_read(fgm_pkg::ADDR_ID, ID_VALUE, "ID");
    expect_read(fgm_pkg::ADDR_STATUS, 32'h0, "STATUS with the core running");
    expect_read(fgm_pkg::ADDR_FG_SLOTS, 32'h000ff, "FG_SLOTS default");
    expect_read(fgm_pkg::ADDR_FG_FRAME, FRAME_DEFAULT, "FG_FRAME default");
    expect_read(fgm_pkg::ADDR_GROUP, GROUP_DEFAULT, "GROUP default");
    expect_write(fgm_pkg::ADDR_ID, 32'h1234_5678, 1'b1, "ID write");
    expect_write(fgm_pkg::ADDR_STATUS, 32'hffff_ffff, 1'b1, "STATUS write");
    expect_access(1'b0, 16'h0005, 32'd0, 1'b1, 32'd0, "read of 0x0005");
    expect_access(1'b1, 16'h00ff, 32'h55, 1'b1, 32'd0, "write of 0x00ff");

    // format writes refused while the core runs
    expect_write(fgm_pkg::ADDR_FG_SLOTS, 32'h00f0f, 1'b1, "FG_SLOTS write with the core running");
    expect_write(fgm_pkg::ADDR_FG_FRAME, {13'd0, 3'd2, 7'd0, 9'd100}, 1'b1, "FG_FRAME write with the core running");
    expect_write(fgm_pkg::ADDR_GROUP, {1'b0, 15'd100, 6'd0, 10'd10}, 1'b1, "GROUP write with the core running");
    expect_read(fgm_pkg::ADDR_FG_SLOTS, 32'h000ff, "FG_SLOTS after a refused write");
    expect_read(fgm_pkg::ADDR_FG_FRAME, FRAME_DEFAULT, "FG_FRAME after a refused write");
    expect_read(fgm_pkg::ADDR_GROUP, GROUP_DEFAULT, "GROUP after a refused write");

    // writes in core reset, with the range checks
    hold_core_reset();
    expect_read(fgm_pkg::ADDR_STATUS, 32'h1, "STATUS in core reset");
    expect_write(fgm_pkg::ADDR_FG_SLOTS, 32'h00f0f, 1'b0, "FG_SLOTS eight bits");
    expect_read(fgm_pkg::ADDR_FG_SLOTS, 32'h00f0f, "FG_SLOTS readback");
    expect_write(fgm_pkg::ADDR_FG_SLOTS, 32'h01f0f, 1'b1, "FG_SLOTS nine bits");
    expect_write(fgm_pkg::ADDR_FG_SLOTS, 32'hfffff, 1'b1, "FG_SLOTS twenty bits");
    expect_read(fgm_pkg::ADDR_FG_SLOTS, 32'h00f0f, "FG_SLOTS after refused writes");
    expect_write(fgm_pkg::ADDR_FG_SLOTS, 32'hfff0_0000, 1'b0, "FG_SLOTS upper bits ignored");
    expect_read(fgm_pkg::ADDR_FG_SLOTS, 32'h0, "FG_SLOTS zero");
    expect_write(fgm_pkg::ADDR_FG_SLOTS, 32'hff000, 1'b0, "FG_SLOTS top eight");
    expect_read(fgm_pkg::ADDR_FG_SLOTS, 32'hff000, "FG_SLOTS top eight readback");
    expect_write(fgm_pkg::ADDR_FG_SLOTS, 32'h0f0f0, 1'b0, "FG_SLOTS final");

    expect_write(fgm_pkg::ADDR_FG_FRAME, {13'd0, 3'd5, 7'd0, 9'd0}, 1'b1, "N_SUB 0");
    expect_write(fgm_pkg::ADDR_FG_FRAME, {13'd0, 3'd5, 7'd0, 9'd481}, 1'b1, "N_SUB 481");
    expect_write(fgm_pkg::ADDR_FG_FRAME, {13'd0, 3'd0, 7'd0, 9'd480}, 1'b1, "MF_FRAMES log2 0");
    expect_write(fgm_pkg::ADDR_FG_FRAME, {13'd0, 3'd6, 7'd0, 9'd480}, 1'b1, "MF_FRAMES log2 6");
    expect_write(fgm_pkg::ADDR_FG_FRAME, {13'd0, 3'd7, 7'd0, 9'd1}, 1'b1, "MF_FRAMES log2 7");
    expect_read(fgm_pkg::ADDR_FG_FRAME, FRAME_DEFAULT, "FG_FRAME after refused writes");
    expect_write(fgm_pkg::ADDR_FG_FRAME, {13'h1fff, 3'd1, 7'h7f, 9'd1}, 1'b0, "FG_FRAME lowest");
    expect_read(fgm_pkg::ADDR_FG_FRAME, {13'd0, 3'd1, 7'd0, 9'd1}, "FG_FRAME lowest readback");
    expect_write(fgm_pkg::ADDR_FG_FRAME, {13'd0, 3'd5, 7'd0, 9'd480}, 1'b0, "FG_FRAME highest");
    expect_write(fgm_pkg::ADDR_FG_FRAME, {13'd0, 3'd3, 7'd0, 9'd100}, 1'b0, "FG_FRAME final");

    expect_write(fgm_pkg::ADDR_GROUP, {1'b0, 15'd16, 6'd0, 10'd0}, 1'b1, "GROUP_ROWS 0");
    expect_write(fgm_pkg::ADDR_GROUP, {1'b0, 15'd15, 6'd0, 10'd1}, 1'b1, "AM_SPACING 15");
    expect_write(fgm_pkg::ADDR_GROUP, {1'b0, 15'd16385, 6'd0, 10'd1}, 1'b1, "AM_SPACING 16385");
    expect_write(fgm_pkg::ADDR_GROUP, {1'b0, 15'd32767, 6'd0, 10'd1}, 1'b1, "AM_SPACING 32767");
    expect_read(fgm_pkg::ADDR_GROUP, GROUP_DEFAULT, "GROUP after refused writes");
    expect_write(fgm_pkg::ADDR_GROUP, {1'b1, 15'd16, 6'h3f, 10'd1}, 1'b0, "GROUP lowest");
    expect_read(fgm_pkg::ADDR_GROUP, {1'b0, 15'd16, 6'd0, 10'd1}, "GROUP lowest readback");
    expect_write(fgm_pkg::ADDR_GROUP, {1'b0, 15'd16384, 6'd0, 10'd1023}, 1'b0, "GROUP highest");
    expect_write(fgm_pkg::ADDR_GROUP, {1'b0, 15'd200, 6'd0, 10'd17}, 1'b0, "GROUP final");

    // a core access while the core is in reset is refused without a bus access
    begin
      int earlier;
      bit got;
      frame_t frame;
      longint latency;
      earlier = bus_requests;
      access(1'b1, 16'h2003, 32'h1111_2222, 200, got, frame, latency);
      check(got && frame == response(1'b1, 1'b1, 16'h2003, 32'h1111_2222), $sformatf("core write in core reset: %0d, %016x", got, frame));
      access(1'b0, 16'h1002, 32'd0, 200, got, frame, latency);
      check(got && frame == response(1'b0, 1'b1, 16'h1002, 32'd0), $sformatf("RX_STATUS read in core reset: %0d, %016x", got, frame));
      check(bus_requests == earlier, "register bus used in core reset");
      check(store[16'h2003] != 32'h1111_2222, "core write done in core reset");
    end

    // the core takes the format at the end of its reset and holds it
    release_core_reset();
    check(cfg_fg_slot_mask == 20'h0f0f0, "cfg_fg_slot_mask");
    check(cfg_n_sub == 9'd100, "cfg_n_sub");
    check(cfg_mf_log2 == 3'd3, "cfg_mf_log2");
    check(cfg_group_rows == 10'd17, "cfg_group_rows");
    check(cfg_am_spacing == 15'd200, "cfg_am_spacing");
    expect_read(fgm_pkg::ADDR_STATUS, 32'h0, "STATUS after core reset");
    expect_write(fgm_pkg::ADDR_GROUP, {1'b0, 15'd300, 6'd0, 10'd30}, 1'b1, "GROUP write after core reset");
    expect_read(fgm_pkg::ADDR_GROUP, {1'b0, 15'd200, 6'd0, 10'd17}, "GROUP kept");

    // a ring reset alone restores the defaults on the ring side only
    pulse_ring_reset();
    expect_read(fgm_pkg::ADDR_FG_SLOTS, 32'h000ff, "FG_SLOTS after ring reset");
    expect_read(fgm_pkg::ADDR_FG_FRAME, FRAME_DEFAULT, "FG_FRAME after ring reset");
    expect_read(fgm_pkg::ADDR_GROUP, GROUP_DEFAULT, "GROUP after ring reset");
    check(cfg_fg_slot_mask == 20'h0f0f0 && cfg_n_sub == 9'd100 && cfg_group_rows == 10'd17, "core format kept over a ring reset");

    // and the next core reset takes them
    hold_core_reset();
    release_core_reset();
    check(cfg_fg_slot_mask == 20'h000ff && cfg_n_sub == 9'd480 && cfg_mf_log2 == 3'd5, "core format after the next core reset");
    check(cfg_group_rows == 10'd1023 && cfg_am_spacing == 15'd16384, "core group format after the next core reset");
    check(stray_byte.size() == 0, "stray bytes on ring_out");
  endtask

  // forwarding
  task automatic expect_forward(input frame_t sent, input frame_t seen, input string what);
    int earlier;
    int requests;
    earlier = rx_frame.size();
    requests = bus_requests;
    send_frame(sent);
    ring_idle(6);
    check(rx_frame.size() == earlier + 1, {what, ": frame count"});
    if (rx_frame.size() == earlier + 1) begin
      check(rx_frame[earlier] == seen, $sformatf("%s: forwarded %016x", what, rx_frame[earlier]));
      check(rx_stamp[earlier] - tx_stamp == 3, $sformatf("%s: delay %0d", what, rx_stamp[earlier] - tx_stamp));
    end
    check(bus_requests == requests, {what, ": taken"});
  endtask

  task automatic test_forwarding();
    int earlier;
    $display("forwarding");
    clear_receiver();
    expect_forward(request(1'b1, 8'h03, 16'h2000, 32'hdead_beef), request(1'b1, 8'h02, 16'h2000, 32'hdead_beef), "hop 3");
    expect_forward(request(1'b0, 8'h01, 16'h0000, 32'h0), request(1'b0, 8'h00, 16'h0000, 32'h0), "hop 1");
    expect_forward(request(1'b0, 8'hff, 16'h1002, 32'h0), request(1'b0, 8'hfe, 16'h1002, 32'h0), "hop 255");
    expect_forward(request(1'b1, 8'h02, 16'h8000, 32'h8100_8000), request(1'b1, 8'h01, 16'h8000, 32'h8100_8000), "request bytes that look like requests");
    expect_forward(response(1'b1, 1'b0, 16'h2000, 32'h8000_0000), response(1'b1, 1'b0, 16'h2000, 32'h8000_0000), "response");
    expect_forward(response(1'b0, 1'b1, 16'h0000, 32'h0), response(1'b0, 1'b1, 16'h0000, 32'h0), "refused response with hop 0");
    expect_forward({8'hc3, 8'h07, 16'h1234, 32'h8000_c000}, {8'hc3, 8'h07, 16'h1234, 32'h8000_c000}, "response with a hop count");
    check(stray_byte.size() == 0, "stray bytes while forwarding frames");

    // bytes outside a frame pass as they are
    @(posedge ring_clk);
    ring_in <= #1 8'h55;
    @(posedge ring_clk);
    ring_in <= #1 8'hc4;
    @(posedge ring_clk);
    ring_in <= #1 8'h7f;
    @(posedge ring_clk);
    ring_in <= #1 8'h82;
    @(posedge ring_clk);
    ring_in <= #1 8'h00;
    ring_idle(6);
    check(stray_byte.size() == 4, $sformatf("stray byte count %0d", stray_byte.size()));
    if (stray_byte.size() == 4) begin
      check(stray_byte[0] == 8'h55 && stray_byte[1] == 8'hc4 && stray_byte[2] == 8'h7f && stray_byte[3] == 8'h82, "stray bytes changed");
    end

    // a taken request leaves only idle behind it
    clear_receiver();
    earlier = rx_frame.size();
    send_frame(request(1'b0, 8'h00, fgm_pkg::ADDR_ID, 32'hffff_ffff));
    ring_idle(12);
    check(rx_frame.size() == 1 && stray_byte.size() == 0, "taken request left bytes on the ring");
    if (rx_frame.size() == 1) begin
      check(rx_frame[0] == response(1'b0, 1'b0, fgm_pkg::ADDR_ID, ID_VALUE), "ID response");
      check(rx_stamp[0] - tx_stamp == 12, $sformatf("ring-side read latency %0d", rx_stamp[0] - tx_stamp));
    end
    clear_receiver();
  endtask

  // core accesses, and unmapped addresses with the write flag in bit 16
  logic [16:0] unmapped_list [10] = '{17'h00100, 17'h10fff, 17'h01006, 17'h11fff, 17'h03200, 17'h13fff, 17'h04100, 17'h18000, 17'h0ffff, 17'h01010};

  task automatic test_core_access();
    int requests;
    bit got;
    frame_t frame;
    longint latency;
    $display("core accesses");
    expect_write(16'h2010, 32'h1234_5678, 1'b0, "calendar write");
    check(store[16'h2010] == 32'h1234_5678, "calendar word stored");
    expect_read(16'h2010, 32'h1234_5678, "calendar read");
    expect_read(16'h1000, store[16'h1000], "TX_PAGE read");
    expect_write(16'h1005, 32'h0000_0005, 1'b0, "RX_BUFFER write");
    expect_read(16'h2fff, store[16'h2fff], "last calendar word");
    expect_read(16'h3000, store[16'h3000], "first sub-slot count");
    expect_write(16'h31ff, 32'h0000_0abc, 1'b0, "last sub-slot count");
    expect_read(16'h31ff, 32'h0000_0abc, "last sub-slot count readback");
    expect_read(16'h4000, store[16'h4000], "first queue counter");
    expect_write(16'h1001, 32'h1, 1'b1, "write refused by its target");

    // the core half answers RX_STATUS itself
    requests = bus_requests;
    rx_status = 16'h07a5;
    expect_read(16'h1002, 32'h0000_07a5, "RX_STATUS");
    expect_write(16'h1002, 32'h0000_ffff, 1'b1, "RX_STATUS write");
    rx_status = 16'h0000;
    check(bus_requests == requests, "RX_STATUS used the register bus");

    // unmapped addresses are refused without a bus access
    foreach (unmapped_list[i]) begin
      access(unmapped_list[i][16], unmapped_list[i][15:0], 32'h0bad_0bad, 600, got, frame, latency);
      check(got && frame == response(unmapped_list[i][16], 1'b1, unmapped_list[i][15:0], unmapped_list[i][16] ? 32'h0bad_0bad : 32'h0), $sformatf("unmapped %04x", unmapped_list[i][15:0]));
      check(latency < 24, $sformatf("unmapped %04x latency %0d", unmapped_list[i][15:0], latency));
    end
    check(bus_requests == requests, "unmapped address used the register bus");
  endtask

  // time-out
  task automatic test_timeout();
    bit got;
    frame_t frame;
    longint start;
    longint latency;
    $display("time-out");
    start = core_cycle;
    access(1'b0, 16'h40c4, 32'd0, 400, got, frame, latency);
    check(got && frame == response(1'b0, 1'b1, 16'h40c4, 32'd0), "silent read refused");
    check(core_cycle - start > TIMEOUT_CYCLES, $sformatf("time-out after %0d core cycles", core_cycle - start));
    check(latency * RING_PERIOD < (TIMEOUT_CYCLES + 100) * CORE_PERIOD + 40 * RING_PERIOD, $sformatf("time-out response after %0d ring cycles", latency));
    access(1'b1, 16'h40ff, 32'h77, 400, got, frame, latency);
    check(got && frame == response(1'b1, 1'b1, 16'h40ff, 32'h77), "silent write refused");
    expect_write(16'h2020, 32'hcafe_f00d, 1'b0, "write after the time-outs");
    expect_read(16'h2020, 32'hcafe_f00d, "read after the time-outs");
  endtask

  // dropped bytes
  task automatic test_drop();
    frame_t first;
    $display("dropped bytes");
    clear_receiver();
    expect_read(fgm_pkg::ADDR_STATUS, 32'h0, "STATUS before drops");

    // a frame that arrives while the response is sent is dropped whole
    clear_receiver();
    send_two(request(1'b0, 8'h00, fgm_pkg::ADDR_ID, 32'h0), 4, request(1'b1, 8'h04, 16'h2000, 32'h8081_0000));
    ring_idle(12);
    check(rx_frame.size() == 1 && stray_byte.size() == 0, $sformatf("frames %0d and stray bytes %0d around a drop", rx_frame.size(), stray_byte.size()));
    expect_read(fgm_pkg::ADDR_STATUS, 32'h2, "STATUS after a drop in the response");
    expect_read(fgm_pkg::ADDR_STATUS, 32'h0, "STATUS cleared on read");

    // a frame that is passing delays the response instead
    clear_receiver();
    send_two(request(1'b0, 8'h00, fgm_pkg::ADDR_ID, 32'h0), 0, request(1'b1, 8'h04, 16'h2000, 32'h1234_5678));
    ring_idle(20);
    check(rx_frame.size() == 2 && stray_byte.size() == 0, "passing frame and response");
    if (rx_frame.size() == 2) begin
      first = rx_frame[0];
      check(first == request(1'b1, 8'h03, 16'h2000, 32'h1234_5678), "passing frame first");
      check(rx_frame[1] == response(1'b0, 1'b0, fgm_pkg::ADDR_ID, ID_VALUE), "response after the passing frame");
    end
    expect_read(fgm_pkg::ADDR_STATUS, 32'h0, "STATUS after a passing frame");

    // a second request for this slave while one is open is dropped
    clear_receiver();
    send_two(request(1'b0, 8'h00, 16'h2010, 32'h0), 1, request(1'b1, 8'h00, 16'h2010, 32'h5555_5555));
    ring_idle(40);
    check(rx_frame.size() == 1 && stray_byte.size() == 0, "second request dropped");
    if (rx_frame.size() == 1) begin
      check(rx_frame[0] == response(1'b0, 1'b0, 16'h2010, 32'h1234_5678), "first request answered");
    end
    check(store[16'h2010] == 32'h1234_5678, "dropped write not done");
    expect_read(fgm_pkg::ADDR_STATUS, 32'h2, "STATUS after a second request");
    expect_read(fgm_pkg::ADDR_STATUS, 32'h0, "STATUS cleared again");

    // stray bytes during the response
    clear_receiver();
    fork
      send_frame(request(1'b0, 8'h00, fgm_pkg::ADDR_ID, 32'h0));
      begin
        ring_idle(14);
        ring_in <= #1 8'h33;
        @(posedge ring_clk);
        ring_in <= #1 8'h00;
      end
    join
    ring_idle(12);
    check(rx_frame.size() == 1 && stray_byte.size() == 0, "stray byte in the response");
    expect_read(fgm_pkg::ADDR_STATUS, 32'h2, "STATUS after a stray byte");
    expect_read(fgm_pkg::ADDR_STATUS, 32'h0, "STATUS cleared after a stray byte");
    clear_receiver();
  endtask

  // one access that meets a reset of the ring (0), the core (1) or both (2),
  // asserted in the given ring cycle of the access
  int episode = 0;
  int answered_whole = 0;
  int answered_cut = 0;
  int unanswered = 0;
  int writes_crossed = 0;
  int writes_done = 0;

  // a ring reset can cut a response short, leaving idle after its first bytes
  function automatic bit truncated(input frame_t seen, input frame_t full);
    frame_t mask;
    truncated = 1'b0;
    for (int keep = 1; keep < 8; keep++) begin
      mask = {64{1'b1}} << (64 - 8 * keep);
      if (seen == (full & mask)) begin
        truncated = 1'b1;
      end
    end
  endfunction

  task automatic reset_episode(input int side, input bit write, input int offset, input bit slow, input bit skew);
    logic [15:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          writes;
    int          first_log;
    int          entries;
    int          done;
    int          phase;
    longint      fell;
    int          last_edge;
    bit          got;
    frame_t      followup;
    frame_t      full;
    longint      latency;
    string       name;

    episode++;
    addr = slow ? 16'h2f00 + 16'(episode % 256) : 16'h2000 + 16'(episode % 3840);
    late_assert = skew ? 5'($urandom()) : 5'd0;
    late_release = skew ? 5'($urandom()) : 5'd0;
    old_value = store[addr];
    new_value = $urandom();
    phase = $urandom_range(RING_PERIOD - 1, 1);
    name = side == 0 ? "ring" : side == 1 ? "core" : "both";
    name = {name, $sformatf(" reset in cycle %0d of a ", offset)};
    name = {name, slow ? "slow " : "", write ? "write" : "read"};
    name = {name, $sformatf(", late %05b %05b", late_assert, late_release)};

    // a response may still start before the slave acts on the link reset or,
    // in a ring reset, on whichever of the ring and link resets comes first
    if (side == 1) begin
      last_edge = RESET_SYNC_FLOPS + int'(late_assert[3]);
    end else begin
      last_edge = RESET_SYNC_FLOPS + int'(late_assert[2] && late_assert[3]);
    end

    clear_receiver();
    ring_idle(2);
    writes = bus_writes;
    first_log = log_addr.size();

    fork
      begin
        @(posedge ring_clk);
        repeat (offset) @(posedge ring_clk);
        #(phase);
        fell = ring_cycle;
        if (side != 1) begin
          ring_rst_n = 1'b0;
        end
        if (side != 0) begin
          core_rst_n = 1'b0;
        end
        #(reset_length);
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
      end
      send_frame(request(write, 8'h00, addr, new_value));
    join

    // the first access starts in the first ring cycle after the reset ends,
    // unless a response is still arriving
    @(posedge ring_clk);
    while (ring_rst || ring_link_rst || core_rst || core_link_rst || rx_index != 0 || ring_out != 8'h00) begin
      @(posedge ring_clk);
    end
    check(rx_frame.size() <= 1, {name, ": more than one response"});
    if (rx_frame.size() == 1) begin
      full = response(write, 1'b0, addr, write ? new_value : old_value);
      check(rx_stamp[0] <= fell + last_edge, $sformatf("%s: response started at ring edge %0d after the fall, the last allowed is %0d", name, rx_stamp[0] - fell, last_edge));
    end
    access(1'b0, addr, 32'd0, 800, got, followup, latency);
    check(got, {name, ": no response to the first access after reset"});

    // bus log: at most the access itself, then the first access after reset
    entries = log_addr.size() - first_log;
    done = bus_writes - writes;
    check(entries == 1 || entries == 2, $sformatf("%s: %0d bus accesses", name, entries));
    if (entries >= 1) begin
      check(!log_write[log_addr.size() - 1] && log_addr[log_addr.size() - 1] == addr, {name, ": first access after reset on the bus"});
    end
    if (entries == 2) begin
      check(log_write[first_log] == write && log_addr[first_log] == addr, {name, ": bus access changed"});
      check(!write || log_data[first_log] == new_value, {name, ": bus write data changed"});
    end
    if (write) begin
      check(done <= entries - 1, {name, ": write done without crossing"});
      if (side == 0) begin
        check(done == entries - 1, {name, ": crossed write not done"});
      end
    end else begin
      check(done == 0, {name, ": write done for a read"});
    end
    check(store[addr] == (done == 1 ? new_value : old_value), {name, ": stored word"});
    check(followup == response(1'b0, 1'b0, addr, store[addr]), $sformatf("%s: first access after reset %016x", name, followup));

    // a response, if any, is right, or cut short by a ring reset
    if (rx_frame.size() >= 2) begin
      if (rx_frame[0] == full) begin
        answered_whole++;
        check(!write || done == 1, {name, ": write answered but not done"});
      end else begin
        answered_cut++;
        check(side != 1 && truncated(rx_frame[0], full), $sformatf("%s: response %016x", name, rx_frame[0]));
      end
    end else begin
      unanswered++;
    end
    if (write && entries == 2) begin
      writes_crossed++;
    end
    writes_done += done;
    check(stray_byte.size() == 0, {name, ": stray bytes"});

    // a second access works too
    expect_write(addr, ~new_value, 1'b0, {name, ": second write after reset"});
    expect_read(addr, ~new_value, {name, ": second read after reset"});
    late_assert = 5'd0;
    late_release = 5'd0;
  endtask

  // the first pass has no late synchronizer, later passes pick them at random
  task automatic test_reset_sweep(input int last_offset, input int passes);
    $display("resets in every ring cycle of an access, %0d ps long", reset_length);
    for (int pass = 0; pass < passes; pass++) begin
      for (int side = 0; side < 3; side++) begin
        for (int write = 0; write < 2; write++) begin
          for (int offset = 0; offset <= last_offset; offset++) begin
            reset_episode(side, write[0], offset, 1'b0, pass > 0);
            reset_episode(side, write[0], offset, 1'b1, pass > 0);
          end
        end
      end
    end
    $display("%0d answered, %0d cut short, %0d unanswered; %0d writes crossed, %0d done", answered_whole, answered_cut, unanswered, writes_crossed, writes_done);
  endtask

  // an access made around the end of a core reset is refused while the handshake is still in
  // reset, and answered otherwise
  logic launch_in_reset = 1'b0;

  always @(posedge ring_clk) begin
    if (dut.u_protocol.state == 3'd2 && !dut.u_protocol.local_address) begin
      launch_in_reset <= ring_link_rst;
    end
  end

  task automatic test_release_sweep();
    bit got;
    frame_t frame;
    longint latency;
    logic [15:0] addr;
    int answered;
    int refused;
    answered = 0;
    refused = 0;
    $display("accesses around the end of a core reset");
    for (int offset = 0; offset < 16; offset++) begin
      addr = 16'h2800 + 16'(offset);
      clear_receiver();
      core_rst_n = 1'b0;
      #(reset_length);
      fork
        begin
          repeat (offset) @(posedge ring_clk);
          core_rst_n = 1'b1;
        end
        access(1'b0, addr, 32'd0, 200, got, frame, latency);
      join
      check(got, $sformatf("release offset %0d: no response, handshake in reset %0d", offset, launch_in_reset));
      if (got && launch_in_reset) begin
        refused++;
        check(frame == response(1'b0, 1'b1, addr, 32'd0), $sformatf("release offset %0d: response %016x in reset", offset, frame));
      end else if (got) begin
        answered++;
        check(frame == response(1'b0, 1'b0, addr, store[addr]), $sformatf("release offset %0d: response %016x", offset, frame));
      end
      while (ring_link_rst || core_rst) begin
        @(posedge ring_clk);
      end
      expect_read(addr, store[addr], $sformatf("release offset %0d: next read", offset));
    end
    $display("release sweep: %0d of 16 answered, %0d refused in reset", answered, refused);
    check(answered > 0 && refused > 0, $sformatf("release sweep answered %0d and refused %0d of 16", answered, refused));
  endtask

  // A core access that arrives while the core is held in reset is refused within the bus
  // time-out; the ring cycles cover the request frame, the synchronizers and the response start.
  task automatic test_access_in_core_reset();
    bit got;
    frame_t frame;
    longint latency;
    longint bound;
    logic [31:0] old_value;
    $display("core accesses in core reset");
    bound = (longint'(TIMEOUT_CYCLES) * CORE_PERIOD + 40 * RING_PERIOD) / RING_PERIOD;
    old_value = store[16'h2010];
    clear_receiver();
    core_rst_n = 1'b0;
    #60000;
    access(1'b0, fgm_pkg::ADDR_RX_STATUS, 32'd0, 600, got, frame, latency);
    $display("RX_STATUS read in core reset: %s after %0d ring cycles (%0d core cycles), bound %0d ring cycles",
             got ? $sformatf("response %016x", frame) : "no response", latency, latency * RING_PERIOD / CORE_PERIOD, bound);
    check(got, "RX_STATUS read in core reset: no response in 600 ring cycles");
    if (got) begin
      check(frame == response(1'b0, 1'b1, fgm_pkg::ADDR_RX_STATUS, 32'd0), $sformatf("RX_STATUS read in core reset: response %016x", frame));
      check(latency <= bound, $sformatf("RX_STATUS read in core reset: response after %0d ring cycles", latency));
    end
    access(1'b1, 16'h2010, 32'h0bad_cafe, 600, got, frame, latency);
    $display("calendar write in core reset: %s after %0d ring cycles",
             got ? $sformatf("response %016x", frame) : "no response", latency);
    check(got, "calendar write in core reset: no response in 600 ring cycles");
    if (got) begin
      check(frame == response(1'b1, 1'b1, 16'h2010, 32'h0bad_cafe), $sformatf("calendar write in core reset: response %016x", frame));
      check(latency <= bound, $sformatf("calendar write in core reset: response after %0d ring cycles", latency));
    end
    check(stray_byte.size() == 0, "stray bytes in core reset");
    release_core_reset();
    check(store[16'h2010] == old_value, "calendar write in core reset was done");
    rx_status = 16'h07ff;
    expect_read(fgm_pkg::ADDR_RX_STATUS, 32'h0000_07ff, "RX_STATUS after core reset");
    rx_status = 16'h0000;
    expect_read(16'h2010, old_value, "calendar read after core reset");
    clear_receiver();
  endtask

  int last_offset = 36;
  int passes = 3;

  initial begin
    if ($value$plusargs("reset_length=%d", reset_length)) begin
      $display("reset length %0d ps", reset_length);
    end
    if ($test$plusargs("dump")) begin
      $dumpfile("ring_slave_tb.vcd");
      $dumpvars(0, ring_slave_tb);
    end
    if ($value$plusargs("last_offset=%d", last_offset)) begin
      $display("last reset offset %0d", last_offset);
    end
    if ($value$plusargs("passes=%d", passes)) begin
      $display("%0d passes of the reset sweep", passes);
    end

    // power-up reset of both sides
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(reset_length);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    @(posedge ring_clk);
    while (ring_rst || ring_link_rst || core_rst || core_link_rst) begin
      @(posedge ring_clk);
    end
    check(ring_out == 8'h00, "ring_out after reset");
    check(!reg_req, "reg_req after reset");
    check(!$isunknown({ring_out, reg_req, cfg_fg_slot_mask, cfg_n_sub, cfg_mf_log2, cfg_group_rows, cfg_am_spacing}), "unknown output after reset");
    check(!$isunknown({dut.u_protocol.state, dut.u_protocol.in_frame, dut.u_protocol.frame_index, dut.u_protocol.frame_mode, dut.req_toggle, dut.ack_toggle}), "unknown control state after reset");
    check(!$isunknown({dut.u_bus.active, dut.u_bus.decode, dut.u_bus.bus_busy, dut.u_bus.timer, dut.u_regs.dropped}), "unknown core control state after reset");
    clear_receiver();

    test_ring_registers();
    test_forwarding();
    test_core_access();
    test_timeout();
    test_drop();
    test_access_in_core_reset();
    test_reset_sweep(last_offset, passes);
    test_release_sweep();

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("PASS ring_slave_tb");
    end else begin
      $display("FAIL ring_slave_tb");
    end
    $finish;
  end

endmodule

`timescale 1ps/1ps

// receive path from the framer's positions to client_out, wired as in the top level
module rx_path_tb;
  import fgm_pkg::*;

  parameter int N_CHANNELS = 24;
  localparam int N = N_CHANNELS;
  localparam int Q = 4 * (256 / N);
  localparam int FILL_BITS = 11;
  localparam int PHASE_WINDOW = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #339 clk = ~clk;

  logic [19:0] cfg_fg_slot_mask;
  logic [8:0]  cfg_n_sub;
  logic [2:0]  cfg_mf_log2;

  logic        fg_lock;
  logic [1:0]  rxp_valid;
  logic [65:0] rxp_block0;
  logic [65:0] rxp_block1;
  logic [1:0]  rxp_fg;
  logic [2:0]  rxp_fg_index0;
  logic [2:0]  rxp_fg_index1;
  logic [8:0]  rxp_row0;
  logic [8:0]  rxp_row1;
  logic [4:0]  rxp_frame0;
  logic [4:0]  rxp_frame1;
  logic [1:0]  rxp_mf_start;
  logic        rxp_page_next;

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        dmp_reg_ack;
  logic [31:0] dmp_reg_rdata;
  logic        dmp_reg_err;
  logic        buffer_reg_ack;
  logic [31:0] buffer_reg_rdata;
  logic        buffer_reg_err;

  assign reg_ack = dmp_reg_ack | buffer_reg_ack;
  assign reg_rdata = dmp_reg_rdata | buffer_reg_rdata;
  assign reg_err = dmp_reg_err | buffer_reg_err;

  logic [1:0]  wr_valid;
  logic [6:0]  wr_chan0;
  logic [6:0]  wr_chan1;
  logic [65:0] wr_data0;
  logic [65:0] wr_data1;
  logic [1:0]  cnt_valid;
  logic [6:0]  cnt_chan0;
  logic [6:0]  cnt_chan1;
  logic [17:0] cnt_value0;
  logic [17:0] cnt_value1;
  logic        cnt_pending;
  logic        page_settled;
  logic [6:0]  limit_chan;
  logic        limit_next;
  logic [17:0] limit_value;
  logic        mf_start;
  logic        fg_lost;

  dmp_core #(.N_CHANNELS(N)) u_dmp (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .cfg_fg_slot_mask(cfg_fg_slot_mask), .cfg_n_sub(cfg_n_sub), .cfg_mf_log2(cfg_mf_log2),
    .fg_lock(fg_lock), .rxp_valid(rxp_valid), .rxp_block0(rxp_block0), .rxp_block1(rxp_block1),
    .rxp_fg(rxp_fg), .rxp_fg_index0(rxp_fg_index0), .rxp_fg_index1(rxp_fg_index1),
    .rxp_row0(rxp_row0), .rxp_row1(rxp_row1), .rxp_frame0(rxp_frame0), .rxp_frame1(rxp_frame1),
    .rxp_mf_start(rxp_mf_start), .rxp_page_next(rxp_page_next),
    .wr_valid(wr_valid), .wr_chan0(wr_chan0), .wr_chan1(wr_chan1), .wr_data0(wr_data0), .wr_data1(wr_data1),
    .cnt_valid(cnt_valid), .cnt_chan0(cnt_chan0), .cnt_chan1(cnt_chan1),
    .cnt_value0(cnt_value0), .cnt_value1(cnt_value1), .cnt_pending(cnt_pending),
    .page_settled(page_settled), .limit_chan(limit_chan), .limit_next(limit_next), .limit_value(limit_value),
    .mf_start(mf_start), .fg_lost(fg_lost),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(dmp_reg_ack), .reg_rdata(dmp_reg_rdata), .reg_err(dmp_reg_err)
  );

  logic [1:0]  rd_req;
  logic [6:0]  rd_chan0;
  logic [6:0]  rd_chan1;
  logic        rd_room;
  logic [1:0]  rsp_valid;
  logic [6:0]  rsp_chan0;
  logic [6:0]  rsp_chan1;
  logic [65:0] rsp_data0;
  logic [65:0] rsp_data1;
  logic [1:0]  rsp_error;
  logic [N*FILL_BITS-1:0] queue_fill;
  logic        wr_ready;
  logic [1:0]  drop_valid;
  logic [6:0]  drop_chan0;
  logic [6:0]  drop_chan1;
  logic [1:0]  empty_valid;
  logic [6:0]  empty_chan0;
  logic [6:0]  empty_chan1;

  blk_buffer #(.N_CHANNELS(N), .WRITES_WIN(1), .DIRECTION(1)) u_buffer (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .wr_valid(wr_valid), .wr_chan0(wr_chan0), .wr_chan1(wr_chan1), .wr_data0(wr_data0), .wr_data1(wr_data1),
    .wr_ready(wr_ready),
    .rd_req(rd_req), .rd_chan0(rd_chan0), .rd_chan1(rd_chan1), .rd_room(rd_room),
    .rsp_valid(rsp_valid), .rsp_chan0(rsp_chan0), .rsp_chan1(rsp_chan1),
    .rsp_data0(rsp_data0), .rsp_data1(rsp_data1), .rsp_error(rsp_error),
    .fill(queue_fill),
    .drop_valid(drop_valid), .drop_chan0(drop_chan0), .drop_chan1(drop_chan1),
    .empty_valid(empty_valid), .empty_chan0(empty_chan0), .empty_chan1(empty_chan1),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(buffer_reg_ack), .reg_rdata(buffer_reg_rdata), .reg_err(buffer_reg_err)
  );

  logic        freq_we;
  logic [6:0]  freq_chan;
  logic [31:0] freq_value;
  logic        freq_drain;
  logic        init_done;

  dmp_update #(.N_CHANNELS(N)) u_update (
    .clk(clk), .rst(rst),
    .cnt_valid(cnt_valid), .cnt_chan0(cnt_chan0), .cnt_chan1(cnt_chan1),
    .cnt_value0(cnt_value0), .cnt_value1(cnt_value1), .cnt_pending(cnt_pending),
    .mf_start(mf_start), .lock_lost(fg_lost), .queue_fill(queue_fill),
    .page_settled(page_settled), .limit_chan(limit_chan), .limit_next(limit_next), .limit_value(limit_value),
    .freq_we(freq_we), .freq_chan(freq_chan), .freq_value(freq_value), .freq_drain(freq_drain),
    .init_done(init_done)
  );

  logic [1:0]  out_valid;
  logic [6:0]  out_chan0;
  logic [6:0]  out_chan1;
  logic [65:0] out_data0;
  logic [65:0] out_data1;

  dmp_nco #(.N_CHANNELS(N)) u_nco (
    .clk(clk), .rst(rst), .scan_en(1'b0), .init_done(init_done),
    .freq_we(freq_we), .freq_chan(freq_chan), .freq_value(freq_value), .freq_drain(freq_drain),
    .mf_start(mf_start), .queue_fill(queue_fill),
    .rd_room(rd_room), .rd_req(rd_req), .rd_chan0(rd_chan0), .rd_chan1(rd_chan1),
    .rsp_valid(rsp_valid), .rsp_chan0(rsp_chan0), .rsp_chan1(rsp_chan1),
    .rsp_data0(rsp_data0), .rsp_data1(rsp_data1), .rsp_error(rsp_error),
    .out_valid(out_valid), .out_chan0(out_chan0), .out_chan1(out_chan1),
    .out_data0(out_data0), .out_data1(out_data1)
  );

  logic [65:0] client_out_data0;
  logic [65:0] client_out_data1;
  logic [6:0]  client_out_chan0;
  logic [6:0]  client_out_chan1;
  logic [1:0]  client_out_valid;

  cli_out u_out (
    .clk(clk), .rst(rst),
    .out_valid(out_valid), .out_chan0(out_chan0), .out_chan1(out_chan1),
    .out_data0(out_data0), .out_data1(out_data1),
    .client_out_data0(client_out_data0), .client_out_data1(client_out_data1),
    .client_out_chan0(client_out_chan0), .client_out_chan1(client_out_chan1),
    .client_out_valid(client_out_valid)
  );

  int cycle = 0;
  int errors = 0;
  string test_name;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string what);
    if (errors < 30) $display("ERROR cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // format
  int n_sub;
  int mf_frames;
  int group_rows;
  int am_spacing;
  bit fg_slot [20];
  int fg_index_of [20];
  int fg_used;

  // pages as both ends hold them: channel of each (FG slot, sub-slot), -1 for none, and the counts S
  int entry [2][8][480];
  int subslots [2][N];

  function automatic int limit_of(int page, int c);
    return mf_frames * subslots[page][c] - 1;
  endfunction

  task automatic set_format(int slots_mask, int sub, int frames, int rows, int spacing);
    n_sub = sub;
    mf_frames = frames;
    group_rows = rows;
    am_spacing = spacing;
    cfg_fg_slot_mask = 20'(slots_mask);
    cfg_n_sub = 9'(sub);
    cfg_mf_log2 = 3'($clog2(frames));
    fg_used = 0;
    for (int s = 0; s < 20; s++) begin
      fg_slot[s] = slots_mask[s];
      fg_index_of[s] = fg_used;
      if (fg_slot[s]) fg_used++;
    end
    for (int p = 0; p < 2; p++) begin
      for (int f = 0; f < 8; f++) begin
        for (int s = 0; s < 480; s++) entry[p][f][s] = -1;
      end
      for (int c = 0; c < N; c++) subslots[p][c] = 0;
    end
  endtask

  task automatic place(int page, int c, int fg, int sub);
    entry[page][fg][sub] = c;
    subslots[page][c]++;
  endtask

  // register access on the core side of the ring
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
    while (!reg_ack && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (!reg_ack) fail($sformatf("no answer to an access of %h", addr));
    rdata = reg_rdata;
    err = reg_err;
  endtask

  // the receive standby page: the words that hold sub-slots of the format, and every count
  task automatic load_standby(int page);
    logic [31:0] rdata;
    bit err;
    for (int f = 0; f < 8; f++) begin
      for (int w = 0; w < (n_sub + 15) / 16; w++) begin
        for (int k = 0; k < 4; k++) begin
          logic [31:0] value;
          for (int j = 0; j < 4; j++) begin
            int s;
            int e;
            s = 16 * w + 4 * k + j;
            e = s < 480 ? entry[page][f][s] : -1;
            value[8*j +: 8] = e < 0 ? 8'd0 : 8'(128 + e);
          end
          access(1'b1, 16'h2800 + 16'((30 * f + w) * 4 + k), value, rdata, err);
          if (err) fail("receive calendar write refused");
        end
      end
    end
    for (int c = 0; c < N; c++) begin
      access(1'b1, 16'h3100 + 16'(c), 32'(subslots[page][c]), rdata, err);
      if (err) fail("receive count write refused");
    end
  endtask

  function automatic logic [65:0] fg_block(int index, int frame, int page);
    logic [7:0] tag;
    logic [7:0] field;
    tag = 8'h20 + 8'(index);
    field = {1'(page), 2'b00, 5'(frame)};
    return {8'h69, 8'h96, 8'h3c, 8'hc3, crc8_16({tag, field}), field, tag, TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] channel_block(int c, int count);
    logic [17:0] value;
    value = 18'(count);
    return {8'h69, crc8_25({value, 7'(c)}), 6'd0, value[17:16], value[15:8], value[7:0], 1'b0, 7'(c), TAG_CHANNEL,
            TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] data_block(int c, int seq);
    return {25'd0, 7'(c), 32'(seq), SYNC_DATA};
  endfunction

  // far end: page in use, a page switch, and the counts each test carries
  int fe_mf = -1;
  int fe_frame = 0;
  int fe_row = 0;
  int fe_slot = 0;
  int fe_page = 0;
  int switch_mf = -1;
  int switch_page = 0;
  int odd_mf = -1;
  int fe_cm [N];
  int fe_carried [N];
  bit fe_had [N];
  bit fe_first [N];
  int fe_acc [N];
  int fe_seq [N];
  int fe_mf_cycle [int];

  // count schedule: value carried in multiframe m, before the limit to P - 1
  int burst_mf = -1;
  int zero_mf = -1;

  // two bits of one channel overhead flipped on the line
  int flip_channel = -1;
  int flip_mf = -1;
  logic [65:0] flip_mask = '0;

  function automatic int scheduled(int c, int m);
    case (test_name)
      "outage": return c == 0 ? 40 : 0;
      "burst": return (c == 0 && m == burst_mf) ? Q / 2 - 2 : 0;
      "zero": return (c == 0 && m != zero_mf) ? 3 : 0;
      "lock_page": return Q / 2 + c;
      "announce", "announce_equal": return (Q / 2 > 8 ? Q / 2 : 8) + c;
      "shrink": begin
        int limit;
        limit = limit_of(page_after(m), c);
        if (c == 0 && flip_mf >= 0 && m >= flip_mf) return 5;
        return c == 0 ? (9 * limit + 5) / 10 : (limit + 1) / 2;
      end
      default: return 0;
    endcase
  endfunction

  function automatic int page_after(int m);
    return m == switch_mf ? switch_page : fe_page;
  endfunction

  function automatic int announced_page(int m, int frame);
    if (m == odd_mf && frame < mf_frames - 1) return 1 - page_after(m);
    return page_after(m);
  endfunction

  typedef struct {
    logic [65:0] block;
    int slot;
    int row;
    int frame;
    bit mf_start;
    int page;
  } position_t;

  int prev_cm [N];

  function automatic position_t fe_next();
    position_t p;
    p.slot = fe_slot;
    p.row = fe_row;
    p.frame = fe_frame;
    p.mf_start = fe_frame == 0 && fe_row == 0 && fe_slot == 0;
    p.page = 0;
    if (p.mf_start) begin
      fe_mf++;
      fe_mf_cycle[fe_mf] = cycle;
      if (switch_mf >= 0 && fe_mf == switch_mf + 1) fe_page = switch_page;
      for (int c = 0; c < N; c++) begin
        prev_cm[c] = fe_cm[c];
        fe_cm[c] = fe_had[c] ? fe_carried[c] : 0;
        fe_had[c] = 1'b0;
        fe_first[c] = 1'b1;
        fe_acc[c] = 0;
      end
    end
    p.block = BLOCK_IDLE;
    if (fg_slot[fe_slot]) begin
      int fg;
      fg = fg_index_of[fe_slot];
      if (fe_row == 0) begin
        p.page = announced_page(fe_mf, fe_frame);
        p.block = fg_block(fg, fe_frame, p.page);
      end else begin
        int c;
        c = entry[fe_page][fg][fe_row - 1];
        if (c >= 0 && subslots[fe_page][c] != 0) begin
          if (fe_first[c]) begin
            int value;
            int limit;
            fe_first[c] = 1'b0;
            value = scheduled(c, fe_mf);
            limit = limit_of(page_after(fe_mf), c);
            if (limit < 0) limit = 0;
            if (value > limit) value = limit;
            fe_carried[c] = value;
            fe_had[c] = 1'b1;
            p.block = channel_block(c, value);
            if (c == flip_channel && fe_mf == flip_mf) p.block ^= flip_mask;
          end else begin
            fe_acc[c] += fe_cm[c];
            if (fe_acc[c] >= limit_of(fe_page, c)) begin
              fe_acc[c] -= limit_of(fe_page, c);
              p.block = data_block(c, fe_seq[c]);
              fe_seq[c]++;
            end
          end
        end
      end
    end
    fe_slot++;
    if (fe_slot == 20) begin
      fe_slot = 0;
      fe_row++;
      if (fe_row > n_sub) begin
        fe_row = 0;
        fe_frame = (fe_frame + 1) % mf_frames;
      end
    end
    return p;
  endfunction

  // line and framer: group blocks at 1.0593 a core cycle, markers and group overheads carry no position;
  // after the lanes start, block lock, two marker rounds and two group overheads come before positions,
  // then FG lock at frame 1 after an FG overhead of frame 0 with a good CRC
  localparam int LOCK_DELAY = 18;
  localparam int FG_HUNT = 0;
  localparam int FG_CANDIDATE = 1;
  localparam int FG_LOCKED = 2;
  localparam int FG_LOCKING = 3;

  bit line_up = 1'b0;
  int up_block = 0;
  int group_block = 0;
  int stream_block = 0;
  int rate_acc = 0;
  int sync_stage = 0;
  int fg_state = FG_HUNT;
  int down_at = -1;
  int locks = 0;
  int lock_cycle [$];

  always @(negedge clk) begin
    int n;
    int k;
    if (!rst) begin
      rxp_valid = 2'b00;
      rxp_mf_start = 2'b00;
      if (fg_state == FG_LOCKING) begin
        fg_lock = 1'b1;
        fg_state = FG_LOCKED;
        locks++;
        lock_cycle.push_back(cycle);
        lock_gained();
      end
      if (down_at >= 0 && cycle >= down_at) begin
        fg_lock = 1'b0;
        down_at = -1;
      end
      rate_acc += 10593;
      n = 0;
      k = 0;
      while (rate_acc >= 10000 && n < 2) begin
        bit marker;
        bit overhead;
        rate_acc -= 10000;
        n++;
        marker = (group_block % (4 * am_spacing)) < 4;
        overhead = 1'b0;
        if (!marker) begin
          overhead = (stream_block % (group_rows * 20 + 1)) == 0;
          stream_block++;
        end
        group_block++;
        if (!line_up) begin
          if (!marker && !overhead) void'(fe_next());
          continue;
        end
        // block lock, marker lock on two rounds, group lock on two overheads
        if (sync_stage == 0 && group_block - up_block >= 128) sync_stage = 1;
        if (sync_stage >= 1 && sync_stage < 3 && marker && (group_block - 1) % (4 * am_spacing) == 0) sync_stage++;
        if (sync_stage >= 3 && sync_stage < 5 && overhead) begin
          sync_stage++;
          continue;
        end
        if (marker || overhead) continue;
        begin
          position_t p;
          p = fe_next();
          if (sync_stage < 5) continue;
          present(k, p);
          k++;
        end
      end
    end
  end

  task automatic present(int k, position_t p);
    int fg;
    fg = fg_index_of[p.slot];
    rxp_valid[k] = 1'b1;
    rxp_fg[k] = fg_slot[p.slot];
    rxp_mf_start[k] = p.mf_start;
    if (k == 0) begin
      rxp_block0 = p.block;
      rxp_fg_index0 = 3'(fg);
      rxp_row0 = 9'(p.row);
      rxp_frame0 = 5'(p.frame);
    end else begin
      rxp_block1 = p.block;
      rxp_fg_index1 = 3'(fg);
      rxp_row1 = 9'(p.row);
      rxp_frame1 = 5'(p.frame);
    end
    // the framer's FG hunt on the overheads of FG slot 0, all of them good here
    if (fg_slot[p.slot] && fg == 0 && p.row == 0) begin
      if (fg_state == FG_HUNT && p.frame == 0) begin
        rxp_page_next = 1'(p.page);
        fg_state = FG_CANDIDATE;
      end else if (fg_state == FG_CANDIDATE) begin
        rxp_page_next = 1'(p.page);
        fg_state = p.frame == 1 % mf_frames ? FG_LOCKING : FG_HUNT;
      end else if (fg_state == FG_LOCKED) begin
        rxp_page_next = 1'(p.page);
      end
    end
    if (p.mf_start) line_mf_start();
  endtask

  task automatic lanes_start();
    line_up = 1'b1;
    up_block = group_block;
    sync_stage = 0;
    fg_state = FG_HUNT;
  endtask

  task automatic lanes_stop();
    line_up = 1'b0;
    down_at = cycle + LOCK_DELAY;
    fg_state = FG_HUNT;
  endtask

  // client_out: order per channel, one jump allowed after each lock
  int last_seq [N];
  int jumps [N];
  int departed [N];
  int departed_total [N];
  int skipped [N];
  int last_out_cycle [N];

  // idle blocks that a repeated count demaps as data are delivered, up to this many a channel
  int idle_allowed [N];
  int idle_out [N];

  always @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < 2; k++) begin
        if (client_out_valid[k]) begin
          int c;
          logic [65:0] b;
          c = k == 0 ? int'(client_out_chan0) : int'(client_out_chan1);
          b = k == 0 ? client_out_data0 : client_out_data1;
          departed[c]++;
          departed_total[c]++;
          last_out_cycle[c] = cycle;
          if (b == BLOCK_IDLE && idle_allowed[c] > 0) begin
            idle_allowed[c]--;
            idle_out[c]++;
          end else if (b[1:0] != SYNC_DATA || int'(b[40:34]) != c || b[65:41] != '0) begin
            fail($sformatf("channel %0d delivered %h, not one of its data blocks", c, b));
          end else begin
            int s;
            s = int'(b[33:2]);
            if (s != last_seq[c] + 1) begin
              if (s > last_seq[c] + 1 && (jumps[c] > 0 || last_seq[c] < 0)) begin
                if (last_seq[c] >= 0) jumps[c]--;
                if (last_seq[c] >= 0) skipped[c] += s - last_seq[c] - 1;
              end else begin
                skipped[c] += s > last_seq[c] ? s - last_seq[c] - 1 : 1;
                fail($sformatf("channel %0d delivered block %0d after %0d", c, s, last_seq[c]));
              end
            end
            last_seq[c] = s;
          end
        end
      end
    end
  end

  task automatic lock_gained();
    if (locks > 1) begin
      for (int c = 0; c < N; c++) jumps[c]++;
    end
  endtask

  // drops and empty reads of the receive queues
  int drops [N];
  int empties [N];

  always @(posedge clk) begin
    if (!rst) begin
      if (drop_valid[0]) drops[drop_chan0]++;
      if (drop_valid[1]) drops[drop_chan1]++;
      if (empty_valid[0]) empties[empty_chan0]++;
      if (empty_valid[1]) empties[empty_chan1]++;
    end
  end

  function automatic int total(int values [N]);
    int sum;
    sum = 0;
    for (int c = 0; c < N; c++) sum += values[c];
    return sum;
  endfunction

  // departure phase at each multiframe start of the line: departures less the counts in force,
  // restarted for a channel at the first start after it has departed again
  bit phase_watch = 1'b0;
  bit phase_waiting [N];
  bit phase_known [N];
  int phase [N];
  int phase_low [N];
  int phase_high [N];
  int line_mf = 0;
  int departed_mf [$][N];
  int cm_mf [$][N];
  int fill_mf [$][N];
  int line_mf_cycle [$];

  task automatic line_mf_start();
    line_mf++;
    line_mf_cycle.push_back(cycle);
    departed_mf.push_back(departed);
    cm_mf.push_back(prev_cm);
    begin
      int fills [N];
      for (int c = 0; c < N; c++) fills[c] = int'(queue_fill[c*FILL_BITS +: FILL_BITS]);
      fill_mf.push_back(fills);
    end
    if (phase_watch) begin
      for (int c = 0; c < N; c++) begin
        if (phase_waiting[c] && departed[c] != 0) begin
          phase_waiting[c] = 1'b0;
          phase_known[c] = 1'b1;
          phase[c] = 0;
          phase_low[c] = 0;
          phase_high[c] = 0;
        end else if (!phase_waiting[c]) begin
          if (phase_known[c]) begin
            phase[c] += departed[c] - prev_cm[c];
            if (phase[c] < phase_low[c]) phase_low[c] = phase[c];
            if (phase[c] > phase_high[c]) phase_high[c] = phase[c];
          end
          phase_known[c] = 1'b1;
        end
      end
    end
    for (int c = 0; c < N; c++) departed[c] = 0;
  endtask

  // the NCO's start gate closing on an empty queue with credits owed
  logic [N-1:0] output_wait;
  int waits [N];

  for (genvar c = 0; c < N; c++) begin : g_wait
    assign output_wait[c] = u_nco.g_chan[c].started & ~u_nco.g_chan[c].started_next;
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < N; c++) if (output_wait[c]) waits[c]++;
    end
  end

  task automatic phase_restart(bit waiting);
    for (int c = 0; c < N; c++) begin
      phase_waiting[c] = waiting;
      phase_known[c] = 1'b0;
      phase[c] = 0;
      phase_low[c] = 0;
      phase_high[c] = 0;
    end
    phase_watch = 1'b1;
  endtask

  task automatic check_phase(int c, string when, int window = PHASE_WINDOW);
    if (phase_waiting[c]) begin
      fail($sformatf("%s: channel %0d did not depart", when, c));
      return;
    end
    $display("%s: channel %0d departure phase %0d to %0d blocks", when, c, phase_low[c], phase_high[c]);
    if (phase_high[c] - phase_low[c] > window) begin
      fail($sformatf("%s: channel %0d departure phase spans %0d to %0d, window %0d", when, c, phase_low[c],
                     phase_high[c], window));
    end
  endtask

  task automatic wait_line_mf(int count);
    int target;
    target = line_mf + count;
    while (line_mf < target && cycle < watchdog_cycles) @(negedge clk);
  endtask

  task automatic wait_fe_mf(int m);
    while (fe_mf < m && cycle < watchdog_cycles) @(negedge clk);
  endtask

  int watchdog_cycles = 400000;

  // receive page state and counts over the ring
  task automatic read_rx_page(output int active, output int pending);
    logic [31:0] rdata;
    bit err;
    access(1'b0, ADDR_RX_PAGE, 0, rdata, err);
    active = int'(rdata[1]);
    pending = int'(rdata[0]);
  endtask

  task automatic read_rx_counts(output int corrected, output int uncorrectable);
    logic [31:0] rdata;
    bit err;
    access(1'b0, ADDR_RX_COUNTS, 0, rdata, err);
    corrected = int'(rdata[15:0]);
    uncorrectable = int'(rdata[31:16]);
  endtask

  // the far end announces a page for one multiframe and takes it in the next
  task automatic far_end_switch(int page);
    int active;
    int pending;
    switch_page = page;
    switch_mf = fe_mf + 1;
    wait_fe_mf(switch_mf + 2);
    read_rx_page(active, pending);
    if (active != page || pending != 0) fail($sformatf("RX_PAGE active %0d pending %0d after a switch to %0d", active,
                                                       pending, page));
  endtask

  task automatic start_up();
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (300) @(negedge clk);
  endtask

  task automatic wait_lock();
    while (!fg_lock && cycle < watchdog_cycles) @(negedge clk);
  endtask

  // short loss of lock: channel 0 on 32 sub-slots at a count of 40, lanes stopped for 60 multiframes
  task automatic run_outage();
    int stop_cycle;
    int resume_cycle;
    int lengths [$];
    int longest;
    int drops_before;
    set_format(20'hff, 8, 2, 14, 24);
    for (int f = 0; f < 4; f++) for (int s = 0; s < 8; s++) place(1, 0, f, s);
    start_up();
    load_standby(1);
    lanes_start();
    wait_lock();
    far_end_switch(1);
    wait_line_mf(12);
    phase_restart(1'b0);
    wait_line_mf(8);
    check_phase(0, "before the outage");
    drops_before = total(drops);
    $display("outage: settled with %0d blocks out, %0d drops, %0d empty reads", departed_total[0], drops_before,
             total(empties));

    phase_watch = 1'b0;
    stop_cycle = cycle;
    lanes_stop();
    repeat (60) begin
      int m;
      m = fe_mf;
      while (fe_mf == m) @(negedge clk);
    end
    lanes_start();
    resume_cycle = cycle;
    wait_lock();
    $display("outage: lanes stopped for %0d cycles, FG lock again %0d cycles after the stop", resume_cycle - stop_cycle,
             lock_cycle[$] - stop_cycle);
    phase_restart(1'b1);
    wait_line_mf(30);
    for (int i = 1; i < line_mf_cycle.size(); i++) lengths.push_back(line_mf_cycle[i] - line_mf_cycle[i - 1]);
    longest = 0;
    foreach (lengths[i]) if (lengths[i] > longest) longest = lengths[i];
    $display("outage: %0d cycles between the line multiframe starts around the outage", longest);
    for (int i = 0; i < departed_mf.size(); i++) begin
      if (i >= departed_mf.size() - 32) begin
        $display("outage: line multiframe %0d departures %0d count in force %0d", i, departed_mf[i][0], cm_mf[i][0]);
      end
    end
    check_phase(0, "after the outage");
    $display("outage: %0d drops and %0d empty reads after the relock, %0d blocks lost in the outage or dropped",
             total(drops) - drops_before, total(empties), skipped[0]);
    if (total(drops) != 0) fail($sformatf("%0d receive drops", total(drops)));
    if (total(empties) != 0) fail($sformatf("%0d empty reads", total(empties)));
  endtask

  // a burst of fewer than Q / 2 blocks on a channel whose count is otherwise 0; blocks that arrive in
  // multiframe m must leave within m + 2, to within one block at the draining rate
  localparam int TAIL_MF = 2;

  // a block leaves client_out about 12 cycles after its credit: the eligibility and request registers, the
  // buffer's 8 cycles, and the NCO's output and pin registers
  localparam int READ_LATENCY = 12;

  int rx_mf_cycle [$];

  always @(posedge clk) if (!rst && mf_start) rx_mf_cycle.push_back(cycle);

  function automatic int rx_start_after(int from);
    foreach (rx_mf_cycle[i]) if (rx_mf_cycle[i] >= from) return rx_mf_cycle[i];
    return -1;
  endfunction

  task automatic run_burst();
    int sent;
    int arrival_mf;
    int end_start;
    int length;
    int deadline;
    int out_at_deadline;
    set_format(20'hff, 8, 2, 14, 24);
    for (int s = 0; s < 8; s++) place(1, 0, 0, s);
    start_up();
    load_standby(1);
    lanes_start();
    wait_lock();
    far_end_switch(1);
    wait_line_mf(4);
    burst_mf = fe_mf + 1;
    arrival_mf = burst_mf + 1;
    wait_fe_mf(arrival_mf + 1);
    sent = fe_seq[0];
    $display("burst: count %0d carried in multiframe %0d (Q / 2 - 2 = %0d, P - 1 = %0d), %0d blocks on the line",
             sent, burst_mf, Q / 2 - 2, limit_of(1, 0), sent);
    if (sent == 0) fail("no burst on the line");
    wait_fe_mf(arrival_mf + TAIL_MF + 1);
    while (rx_start_after(fe_mf_cycle[arrival_mf + TAIL_MF + 1]) < 0 && cycle < watchdog_cycles) @(negedge clk);
    end_start = rx_start_after(fe_mf_cycle[arrival_mf + TAIL_MF + 1]);
    length = end_start - rx_start_after(fe_mf_cycle[arrival_mf + TAIL_MF]);
    deadline = end_start + (length + sent - 1) / (sent > 0 ? sent : 1) + READ_LATENCY;
    while (cycle <= deadline) @(negedge clk);
    out_at_deadline = departed_total[0];
    wait_fe_mf(arrival_mf + 40);
    $display("burst: %0d of %0d blocks out by cycle %0d, the receiver's start of multiframe %0d plus one block at %0d a multiframe and %0d cycles of read latency; %0d by 40 multiframes after",
             out_at_deadline, sent, deadline, arrival_mf + TAIL_MF + 1, sent, READ_LATENCY, departed_total[0]);
    if (last_out_cycle[0] >= 0) begin
      $display("burst: last block out at cycle %0d, %0d cycles after the receiver's start of multiframe %0d",
               last_out_cycle[0], last_out_cycle[0] - end_start, arrival_mf + TAIL_MF + 1);
    end
    if (out_at_deadline != sent) fail($sformatf("%0d of %0d blocks out within multiframe %0d, %0d after their arrival",
                                                out_at_deadline, sent, arrival_mf + TAIL_MF, TAIL_MF));
    if (total(drops) != 0 || total(empties) != 0) fail($sformatf("%0d drops and %0d empty reads", total(drops),
                                                                 total(empties)));
  endtask

  // a count of 0 for one multiframe between counts of 3
  task automatic run_zero();
    int zero_index;
    set_format(20'h3, 4, 2, 5, 32);
    for (int s = 0; s < 4; s++) place(1, 0, 0, s);
    start_up();
    load_standby(1);
    lanes_start();
    wait_lock();
    far_end_switch(1);
    wait_line_mf(12);
    phase_restart(1'b0);
    wait_line_mf(6);
    zero_mf = fe_mf + 1;
    wait_fe_mf(zero_mf + 14);
    check_phase(0, "count of 0 for one multiframe");
    zero_index = -1;
    for (int i = 0; i < departed_mf.size(); i++) begin
      if (cm_mf[i][0] == 0 && zero_index < 0 && line_mf_cycle[i] > fe_mf_cycle[zero_mf]) begin
        zero_index = i;
      end
    end
    for (int i = zero_index - 3; i < departed_mf.size(); i++) begin
      if (i >= 0) $display("zero: line multiframe %0d departures %0d count in force %0d", i, departed_mf[i][0],
                           cm_mf[i][0]);
    end
    if (zero_index < 0) begin
      fail("the multiframe of count 0 was not seen");
    end else begin
      if (departed_mf[zero_index][0] > 3) fail($sformatf("%0d blocks out in the multiframe of count 0",
                                                          departed_mf[zero_index][0]));
      for (int i = zero_index + 1; i < departed_mf.size(); i++) begin
        if (departed_mf[i][0] == 0) fail($sformatf("no block out in line multiframe %0d after the count of 0", i));
      end
    end
    if (total(drops) != 0 || total(empties) != 0) fail($sformatf("%0d drops and %0d empty reads", total(drops),
                                                                 total(empties)));
  endtask

  // first lock with the far end on page B from its start
  task automatic run_lock_page();
    int corrected;
    int uncorrectable;
    int active;
    int pending;
    set_format(20'hff, 8, 2, 14, 24);
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < 8; f++) begin
        place(1, c, f, c);
        place(1, c, f, c + 4);
      end
    end
    fe_page = 1;
    start_up();
    load_standby(1);
    lanes_start();
    wait_lock();
    wait_line_mf(10);
    read_rx_counts(corrected, uncorrectable);
    read_rx_page(active, pending);
    $display("lock_page: RX_PAGE active %0d, RX_COUNTS %0d corrected %0d uncorrectable", active, corrected,
             uncorrectable);
    for (int c = 0; c < 4; c++) begin
      $display("lock_page: channel %0d %0d blocks out, %0d skipped", c, departed_total[c], skipped[c]);
      if (departed_total[c] == 0) fail($sformatf("channel %0d delivered nothing", c));
    end
    if (active != 1) fail("page B not in use");
    if (uncorrectable != 0 || corrected != 0) fail($sformatf("RX_COUNTS %0d corrected %0d uncorrectable", corrected,
                                                             uncorrectable));
    if (total(drops) != 0 || total(empties) != 0) fail($sformatf("%0d drops and %0d empty reads", total(drops),
                                                                 total(empties)));
  endtask

  // an announcement of the standby page in frames 0 to 2 taken back in frame 3; the standby page gives each
  // channel one sub-slot, or as many as the page in use
  task automatic run_announce(bit equal);
    int corrected;
    int uncorrectable;
    int active;
    int pending;
    int skipped_before [N];
    set_format(20'hff, 8, 4, 13, 24);
    for (int c = 0; c < 3; c++) begin
      for (int f = 0; f < 4; f++) begin
        place(1, c, f, c);
        place(1, c, f, c + 4);
      end
      if (equal) begin
        for (int f = 0; f < 4; f++) begin
          place(0, c, f, 7 - c);
          place(0, c, f, 3 - c);
        end
      end else begin
        place(0, c, 0, 7 - c);
      end
    end
    start_up();
    load_standby(1);
    lanes_start();
    wait_lock();
    far_end_switch(1);
    phase_restart(1'b1);
    load_standby(0);
    wait_line_mf(6);
    read_rx_counts(corrected, uncorrectable);
    skipped_before = skipped;
    odd_mf = fe_mf + 1;
    wait_fe_mf(odd_mf + 6);
    for (int i = 0; i < departed_mf.size(); i++) begin
      if (line_mf_cycle[i] > fe_mf_cycle[odd_mf - 2]) begin
        $display("announce: line multiframe %0d departures %0d %0d %0d, counts in force %0d %0d %0d", i,
                 departed_mf[i][0], departed_mf[i][1], departed_mf[i][2], cm_mf[i][0], cm_mf[i][1], cm_mf[i][2]);
      end
    end
    for (int c = 0; c < 3; c++) check_phase(c, "announcement taken back");
    read_rx_counts(corrected, uncorrectable);
    read_rx_page(active, pending);
    $display("announce: page %0d announced in frames 0 to %0d of multiframe %0d, page %0d in frame %0d", 1 - fe_page,
             mf_frames - 2, odd_mf, fe_page, mf_frames - 1);
    $display("announce: RX_PAGE active %0d pending %0d, RX_COUNTS %0d corrected %0d uncorrectable", active, pending,
             corrected, uncorrectable);
    for (int c = 0; c < 3; c++) begin
      $display("announce: channel %0d count %0d (P - 1 %0d on page B, %0d on page A), %0d blocks out, %0d skipped",
               c, fe_carried[c], limit_of(1, c), limit_of(0, c), departed_total[c], skipped[c] - skipped_before[c]);
      if (departed_total[c] == 0) fail($sformatf("channel %0d delivered nothing", c));
    end
    if (active != 1 || pending != 0) fail("RX_PAGE does not keep page B");
    if (uncorrectable != 0 || corrected != 0) fail($sformatf("RX_COUNTS %0d corrected %0d uncorrectable", corrected,
                                                             uncorrectable));
    if (total(drops) != 0 || total(empties) != 0) fail($sformatf("%0d drops and %0d empty reads", total(drops),
                                                                 total(empties)));
  endtask

  // window of a channel of k FG slots, floor(3 + 1.23 k), for the larger k of its two pages
  function automatic int window_of(int c);
    int most;
    most = 0;
    for (int p = 0; p < 2; p++) begin
      int k;
      k = 0;
      for (int f = 0; f < 8; f++) begin
        bit used;
        used = 1'b0;
        for (int s = 0; s < n_sub; s++) if (entry[p][f][s] == c) used = 1'b1;
        if (used) k++;
      end
      if (k > most) most = k;
    end
    return (300 + 123 * most) / 100;
  endfunction

  // a switch that shrinks channel 0 from six FG slots to two sub-slots, while its last count on the old page
  // is lost to a double flip and repeated; the repeat must not reach the loop filter above the new P - 1
  task automatic run_shrink();
    int corrected;
    int uncorrectable;
    int corrected_before;
    int uncorrectable_before;
    int waits_before [N];
    int first_index;
    int wide;
    logic [24:0] message_flip;
    logic [7:0] syndrome;
    // at Q = 12 the queue takes the bursts of two FG slots at 0.9, not those of six
    wide = Q >= 40 ? 6 : 2;
    set_format(20'hff, 8, 4, 13, 24);
    for (int f = 0; f < 8; f++) begin
      for (int s = 0; s < 8; s++) place(1, f < wide ? 0 : 1, f, s);
    end
    for (int s = 0; s < 8; s++) place(0, (s == 0 || s == 4) ? 0 : 2, 0, s);
    for (int f = 1; f < 8; f++) begin
      for (int s = 0; s < 8; s++) place(0, 1, f, s);
    end

    // count bits 0 and 1: the syndrome is that of the double flip, of even weight and never a single bit's
    flip_mask = '0;
    flip_mask[26] = 1'b1;
    flip_mask[27] = 1'b1;
    message_flip = {flip_mask[43:26], flip_mask[24:18]};
    syndrome = crc8_25(message_flip);
    if ($countones(syndrome) % 2 != 0) fail($sformatf("flip syndrome %h is of odd weight", syndrome));

    start_up();
    load_standby(1);
    lanes_start();
    wait_lock();
    far_end_switch(1);
    wait_fe_mf(23);
    phase_restart(1'b0);
    wait_fe_mf(24);
    load_standby(0);
    wait_fe_mf(26);
    read_rx_counts(corrected_before, uncorrectable_before);
    waits_before = waits;
    flip_channel = 0;
    flip_mf = fe_mf + 1;
    idle_allowed[0] = limit_of(0, 0) - 5;
    far_end_switch(0);
    wait_fe_mf(switch_mf + 12);
    read_rx_counts(corrected, uncorrectable);

    first_index = -1;
    for (int i = 0; i < departed_mf.size(); i++) begin
      if (line_mf_cycle[i] > fe_mf_cycle[switch_mf - 3]) begin
        if (first_index < 0) first_index = i;
        $display("shrink: line multiframe %0d departures %0d %0d %0d, counts in force %0d %0d %0d, channel 0 queue %0d",
                 i, departed_mf[i][0], departed_mf[i][1], departed_mf[i][2], cm_mf[i][0], cm_mf[i][1], cm_mf[i][2],
                 fill_mf[i][0]);
      end
    end
    $display("shrink: page A announced in multiframe %0d, channel 0 count %0d carried there with syndrome %h, P - 1 %0d on page B and %0d on page A",
             switch_mf, scheduled(0, switch_mf), syndrome, limit_of(1, 0), limit_of(0, 0));
    $display("shrink: RX_COUNTS %0d corrected %0d uncorrectable over the switch", corrected - corrected_before,
             uncorrectable - uncorrectable_before);
    if (corrected != corrected_before || uncorrectable != uncorrectable_before + 1) begin
      fail($sformatf("RX_COUNTS %0d corrected %0d uncorrectable over the switch, not 0 and 1",
                     corrected - corrected_before, uncorrectable - uncorrectable_before));
    end
    for (int c = 0; c < 2; c++) check_phase(c, "switch that shrinks channel 0", window_of(c));
    for (int c = 0; c < 2; c++) $display("shrink: channel %0d window %0d blocks", c, window_of(c));
    for (int c = 0; c < 3; c++) begin
      $display("shrink: channel %0d %0d blocks out, %0d idle blocks of the repeated count, %0d skipped, %0d output waits with credits owed",
               c, departed_total[c], idle_out[c], skipped[c], waits[c] - waits_before[c]);
      if (departed_total[c] == 0) fail($sformatf("channel %0d delivered nothing", c));
      if (waits[c] != waits_before[c]) fail($sformatf("channel %0d output waited for Q / 2 %0d times with credits owed",
                                                      c, waits[c] - waits_before[c]));
    end
    if (total(drops) != 0 || total(empties) != 0) fail($sformatf("%0d drops and %0d empty reads", total(drops),
                                                                 total(empties)));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "outage";
    for (int c = 0; c < N; c++) begin
      fe_cm[c] = 0;
      fe_carried[c] = 0;
      fe_had[c] = 1'b0;
      fe_first[c] = 1'b1;
      fe_acc[c] = 0;
      fe_seq[c] = 0;
      prev_cm[c] = 0;
      last_seq[c] = -1;
      jumps[c] = 0;
      departed[c] = 0;
      departed_total[c] = 0;
      skipped[c] = 0;
      last_out_cycle[c] = -1;
      idle_allowed[c] = 0;
      idle_out[c] = 0;
      waits[c] = 0;
      drops[c] = 0;
      empties[c] = 0;
    end
    fg_lock = 1'b0;
    rxp_valid = 2'b00;
    rxp_mf_start = 2'b00;
    rxp_page_next = 1'b0;
    rxp_fg = 2'b00;
    rxp_block0 = '0;
    rxp_block1 = '0;
    rxp_fg_index0 = '0;
    rxp_fg_index1 = '0;
    rxp_row0 = '0;
    rxp_row1 = '0;
    rxp_frame0 = '0;
    rxp_frame1 = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    case (test_name)
      "outage": run_outage();
      "burst": run_burst();
      "zero": run_zero();
      "lock_page": run_lock_page();
      "announce": run_announce(1'b0);
      "announce_equal": run_announce(1'b1);
      "shrink": run_shrink();
      default: fail($sformatf("no test %s", test_name));
    endcase

    if (cycle >= watchdog_cycles) fail("watchdog");
    $display("rx_path %s at %0d channels: %0d cycles, %0d errors", test_name, N, cycle, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #400000000;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule

// mapper into demapper: every transmit position and every receive write and count
// against plain models of the modulator, the count rule, the calendar and the pages
module map_dmp_tb;
  import fgm_pkg::*;

  localparam int N = 64;
  localparam int Q = 4 * (256 / N);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [19:0] mask;
  logic [8:0]  n_sub;
  logic [2:0]  mf_log2;

  // transmit side
  logic        pos_room;
  logic [1:0]  pos_valid;
  logic [65:0] pos_block0;
  logic [65:0] pos_block1;
  logic        rd_room;
  logic [1:0]  rd_req;
  logic [6:0]  rd_chan0;
  logic [6:0]  rd_chan1;
  logic [1:0]  rsp_valid;
  logic [6:0]  rsp_chan0;
  logic [6:0]  rsp_chan1;
  logic [65:0] rsp_data0;
  logic [65:0] rsp_data1;
  logic [1:0]  rsp_error;
  logic [N*11-1:0] queue_fill;
  logic [1:0]  drop_valid;
  logic [6:0]  drop_chan0;
  logic [6:0]  drop_chan1;
  logic [1:0]  empty_valid;
  logic [6:0]  empty_chan0;
  logic [6:0]  empty_chan1;
  logic        init_done;
  logic        tx_req;
  logic        tx_write;
  logic [15:0] tx_addr;
  logic [31:0] tx_wdata;
  logic        tx_ack;
  logic [31:0] tx_rdata;
  logic        tx_err;

  map_core #(.N_CHANNELS(N)) u_map (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .cfg_fg_slot_mask(mask), .cfg_n_sub(n_sub), .cfg_mf_log2(mf_log2),
    .pos_room(pos_room), .pos_valid(pos_valid), .pos_block0(pos_block0), .pos_block1(pos_block1),
    .rd_room(rd_room), .rd_req(rd_req), .rd_chan0(rd_chan0), .rd_chan1(rd_chan1),
    .rsp_valid(rsp_valid), .rsp_chan0(rsp_chan0), .rsp_chan1(rsp_chan1),
    .rsp_data0(rsp_data0), .rsp_data1(rsp_data1), .rsp_error(rsp_error),
    .queue_fill(queue_fill), .drop_valid(drop_valid), .drop_chan0(drop_chan0), .drop_chan1(drop_chan1),
    .empty_valid(empty_valid), .empty_chan0(empty_chan0), .empty_chan1(empty_chan1),
    .init_done(init_done),
    .reg_req(tx_req), .reg_write(tx_write), .reg_addr(tx_addr), .reg_wdata(tx_wdata),
    .reg_ack(tx_ack), .reg_rdata(tx_rdata), .reg_err(tx_err)
  );

  // receive side
  logic        fg_lock;
  logic [1:0]  rxp_valid;
  logic [65:0] rxp_block [2];
  logic [1:0]  rxp_fg;
  logic [2:0]  rxp_fg_index [2];
  logic [8:0]  rxp_row [2];
  logic [4:0]  rxp_frame [2];
  logic [1:0]  rxp_mf_start;
  logic        rxp_page_next;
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
  logic        rx_mf_start;
  logic        rx_req;
  logic        rx_write;
  logic [15:0] rx_addr;
  logic [31:0] rx_wdata;
  logic        rx_ack;
  logic [31:0] rx_rdata;
  logic        rx_err;

  dmp_core #(.N_CHANNELS(N)) u_dmp (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .cfg_fg_slot_mask(mask), .cfg_n_sub(n_sub), .cfg_mf_log2(mf_log2),
    .fg_lock(fg_lock), .rxp_valid(rxp_valid), .rxp_block0(rxp_block[0]), .rxp_block1(rxp_block[1]),
    .rxp_fg(rxp_fg), .rxp_fg_index0(rxp_fg_index[0]), .rxp_fg_index1(rxp_fg_index[1]),
    .rxp_row0(rxp_row[0]), .rxp_row1(rxp_row[1]), .rxp_frame0(rxp_frame[0]), .rxp_frame1(rxp_frame[1]),
    .rxp_mf_start(rxp_mf_start), .rxp_page_next(rxp_page_next),
    .wr_valid(wr_valid), .wr_chan0(wr_chan0), .wr_chan1(wr_chan1), .wr_data0(wr_data0), .wr_data1(wr_data1),
    .cnt_valid(cnt_valid), .cnt_chan0(cnt_chan0), .cnt_chan1(cnt_chan1), .cnt_value0(cnt_value0), .cnt_value1(cnt_value1),
    .limit_chan(7'd0), .limit_next(1'b0),
    .mf_start(rx_mf_start),
    .reg_req(rx_req), .reg_write(rx_write), .reg_addr(rx_addr), .reg_wdata(rx_wdata),
    .reg_ack(rx_ack), .reg_rdata(rx_rdata), .reg_err(rx_err)
  );

  int errors = 0;
  int cycle = 0;
  int seed_value;

  always @(posedge clk) cycle++;

  task automatic fail(string what);
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // format
  bit fg [20];
  int fg_index_of [20];
  int frames;

  // calendar pages as written: entry (valid, channel) and the counts S
  int entry_model [2][8][480];
  int rx_entry_model [2][8][480];
  int s_model [2][N];

  function automatic int limit_of(int page, int c);
    if (c >= N || s_model[page][c] == 0) return 0;
    return (s_model[page][c] << mf_log2) - 1;
  endfunction

  // register access
  task automatic tx_access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata, output bit err);
    @(negedge clk);
    tx_req = 1'b1;
    tx_write = write;
    tx_addr = addr;
    tx_wdata = data;
    @(negedge clk);
    tx_req = 1'b0;
    while (!tx_ack) @(negedge clk);
    rdata = tx_rdata;
    err = tx_err;
  endtask

  task automatic rx_access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata, output bit err);
    @(negedge clk);
    rx_req = 1'b1;
    rx_write = write;
    rx_addr = addr;
    rx_wdata = data;
    @(negedge clk);
    rx_req = 1'b0;
    while (!rx_ack) @(negedge clk);
    rdata = rx_rdata;
    err = rx_err;
  endtask

  // a page: channels from a list, spread evenly over each FG slot, some entries left empty
  task automatic make_page(int page, int first_chan, int channels);
    for (int c = 0; c < N; c++) s_model[page][c] = 0;
    for (int f = 0; f < 8; f++) begin
      for (int s = 0; s < 480; s++) begin
        int c;
        entry_model[page][f][s] = 0;
        if (s >= n_sub) continue;
        if ((s + f) % 7 == 3) continue;
        c = (first_chan + (s + 3 * f) % channels) % N;
        entry_model[page][f][s] = 128 + c;
        if (fg_count_of(f)) s_model[page][c]++;
      end
    end
    // a channel with entries and no count carries idle
    s_model[page][first_chan] = 0;
    rx_entry_model[page] = entry_model[page];
  endtask

  function automatic bit fg_count_of(int f);
    int used;
    used = 0;
    for (int s = 0; s < 20; s++) if (fg[s]) used++;
    return f < used;
  endfunction

  // the receive page names another channel at the first position of a transmit channel,
  // where that other channel has its own first position too, so a good overhead carries the wrong channel
  task automatic name_other_channel(int page);
    bit seen [N];
    int fg_used;
    fg_used = 0;
    for (int s = 0; s < 20; s++) if (fg[s]) fg_used++;
    for (int c = 0; c < N; c++) seen[c] = 0;
    for (int r = 0; r < n_sub; r++) begin
      for (int f = 0; f < fg_used; f++) begin
        int e;
        int x;
        e = entry_model[page][f][r];
        x = e & 127;
        if (e < 128 || s_model[page][x] == 0 || seen[x]) continue;
        for (int y = 0; y < N; y++) begin
          if (y != x && !seen[y] && s_model[page][y] != 0) begin
            rx_entry_model[page][f][r] = 128 + y;
            return;
          end
        end
        seen[x] = 1;
      end
    end
  endtask

  task automatic load_page(bit receive, int page);
    logic [31:0] rdata;
    bit err;
    logic [15:0] base;
    base = receive ? 16'h2800 : 16'h2000;
    for (int f = 0; f < 8; f++) begin
      for (int w = 0; w < 30; w++) begin
        for (int k = 0; k < 4; k++) begin
          logic [31:0] value;
          for (int j = 0; j < 4; j++) value[8*j +: 8] = 8'(receive ? rx_entry_model[page][f][16 * w + 4 * k + j] : entry_model[page][f][16 * w + 4 * k + j]);
          if (receive) rx_access(1'b1, base | 16'((30 * f + w) << 2) | 16'(k), value, rdata, err);
          else tx_access(1'b1, base | 16'((30 * f + w) << 2) | 16'(k), value, rdata, err);
          if (err) fail("calendar write refused");
        end
      end
    end
    for (int c = 0; c < N; c++) begin
      if (receive) rx_access(1'b1, 16'h3100 | 16'(c), 32'(s_model[page][c]), rdata, err);
      else tx_access(1'b1, 16'h3000 | 16'(c), 32'(s_model[page][c]), rdata, err);
      if (err) fail("count write refused");
    end
  endtask

  // transmit buffer: every read returns the next block of its channel, now and then an error
  int read_seq [N];
  int order_chan [$];
  int order_seq [$];
  int pending_chan [$];
  int pending_due [$];
  bit pending_error [$];

  // start-up: a queue of Q blocks a channel, filled by full-rate clients and drained by the reads
  bit startup = 0;
  bit saturate = 0;
  bit hold_output = 0;
  bit client_on [N];
  bit client_seen [N];
  int model_fill [N];
  int client_mf = -1;
  int empty_reads = 0;
  int arrivals = 0;
  int model_drops = 0;
  int reach_mf [N];
  int saturated_chan = 10;

  task automatic client_step();
    int page;
    int lane;
    drop_valid = '0;
    if (!startup || !u_map.go) return;
    if (u_map.at_mf_start) begin
      for (int c = 0; c < N; c++) client_seen[c] = 0;
    end
    if (u_map.gen_row == 0) return;
    page = int'(u_map.page_after_switch);
    lane = 0;
    for (int k = 0; k < 2; k++) begin
      int slot;
      int e;
      int c;
      slot = 2 * int'(u_map.gen_pair) + k;
      if (slot >= 20 || !fg[slot] || !fg_count_of(fg_index_of[slot])) continue;
      e = entry_model[page][fg_index_of[slot]][u_map.gen_row - 1];
      c = e & 127;
      if (e < 128 || c >= N || s_model[page][c] == 0 || !client_on[c]) continue;
      // the first position carries the overhead, the other P - 1 each bring a block
      if (!client_seen[c]) begin
        client_seen[c] = 1;
        continue;
      end
      arrivals++;
      if (model_fill[c] < Q) begin
        model_fill[c]++;
      end else begin
        model_drops++;
        drop_valid[lane] = 1'b1;
        if (lane == 0) drop_chan0 = 7'(c);
        else drop_chan1 = 7'(c);
        lane++;
      end
    end
  endtask

  // random drops, now and then two of one channel in a cycle, and often beside the channel being decided
  task automatic random_drops();
    drop_valid = '0;
    if (hold_output) begin
      drop_valid = 2'b11;
      drop_chan0 = 7'(saturated_chan);
      drop_chan1 = 7'(saturated_chan);
      return;
    end
    if (u_map.u_count.sweeping && $urandom_range(0, 1) == 0) begin
      drop_valid = $urandom_range(0, 1) == 0 ? 2'b01 : 2'b11;
      drop_chan0 = 7'((int'(u_map.u_count.sweep_chan) + $urandom_range(0, 3)) % N);
      drop_chan1 = $urandom_range(0, 1) == 0 ? drop_chan0 : 7'((int'(u_map.u_count.sweep_chan) + $urandom_range(0, 3)) % N);
      return;
    end
    for (int k = 0; k < 2; k++) begin
      if ($urandom_range(0, 15) == 0) begin
        drop_valid[k] = 1'b1;
        if (k == 0) drop_chan0 = 7'($urandom_range(0, N - 1));
        else drop_chan1 = $urandom_range(0, 3) == 0 ? drop_chan0 : 7'($urandom_range(0, N - 1));
      end
    end
  endtask

  // random empty reads, often of the channel being decided
  task automatic random_empties();
    empty_valid = '0;
    if (hold_output) return;
    for (int k = 0; k < 2; k++) begin
      if ($urandom_range(0, 11) == 0) begin
        empty_valid[k] = 1'b1;
        if (u_map.u_count.sweeping && $urandom_range(0, 1) == 0) begin
          if (k == 0) empty_chan0 = 7'((int'(u_map.u_count.sweep_chan) + $urandom_range(0, 3)) % N);
          else empty_chan1 = 7'((int'(u_map.u_count.sweep_chan) + $urandom_range(0, 3)) % N);
        end else begin
          if (k == 0) empty_chan0 = 7'($urandom_range(0, N - 1));
          else empty_chan1 = $urandom_range(0, 3) == 0 ? empty_chan0 : 7'($urandom_range(0, N - 1));
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      empty_valid = '0;
      if (startup) client_step();
      else begin
        random_drops();
        random_empties();
      end
      for (int k = 0; k < 2; k++) begin
        if (rd_req[k]) begin
          int c;
          c = k == 0 ? int'(rd_chan0) : int'(rd_chan1);
          pending_chan.push_back(c);
          pending_due.push_back(cycle + $urandom_range(2, 6));
          if (!startup) begin
            pending_error.push_back($urandom_range(0, 49) == 0);
          end else if (model_fill[c] == 0) begin
            pending_error.push_back(1'b1);
            empty_reads++;
            empty_valid[k] = 1'b1;
            if (k == 0) empty_chan0 = 7'(c);
            else empty_chan1 = 7'(c);
          end else begin
            pending_error.push_back(1'b0);
            model_fill[c]--;
          end
        end
      end
      if (startup) begin
        for (int c = 0; c < N; c++) queue_fill[11*c +: 11] = 11'(model_fill[c]);
      end
      rsp_valid = '0;
      for (int k = 0; k < 2; k++) begin
        if (pending_chan.size() > 0 && pending_due[0] <= cycle) begin
          int c;
          bit error;
          logic [65:0] block;
          c = pending_chan.pop_front();
          void'(pending_due.pop_front());
          error = pending_error.pop_front();
          block = {24'(read_seq[c]), 8'(c), 32'h5a5a0000, SYNC_DATA};
          if (k == 0) begin
            rsp_data0 = block;
            rsp_chan0 = 7'(c);
            rsp_error[0] = error;
          end else begin
            rsp_data1 = block;
            rsp_chan1 = 7'(c);
            rsp_error[1] = error;
          end
          rsp_valid[k] = 1'b1;
          order_chan.push_back(c);
          order_seq.push_back(error ? -1 : read_seq[c]);
          if (!error) read_seq[c]++;
        end
      end
      // keep later responses behind a late one
      if (!rsp_valid[0]) rsp_valid = '0;
      rd_room = $urandom_range(0, 9) != 0;
    end
  end

  // fills changed where the generator is far from the decision row
  int fill_now [N];
  int generator_mf = -1;

  // Fill and drops as each decision reads them. A drop driven before edge e is counted
  // by a decision that reads its channel at edge e + 2 or later.
  localparam int DROP_LIMIT = 131071;
  int fill_at [$][N];
  int drops_at [$][N];
  bit visited_at [$][N];
  bit visited [N];
  bit generator_started = 0;
  int fill_read [N];
  int drops_read [N];
  int drops_next [N];
  int drops_open [N];
  bit saturation_seen = 0;
  int drops_decided = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (u_map.u_count.sweeping) begin
        int c;
        c = int'(u_map.u_count.sweep_chan);
        fill_read[c] = int'(queue_fill[11*c +: 11]);
        drops_read[c] = drops_open[c] > DROP_LIMIT ? DROP_LIMIT : drops_open[c] < -DROP_LIMIT ? -DROP_LIMIT : drops_open[c];
        if (drops_open[c] > DROP_LIMIT) saturation_seen = 1;
        drops_decided += drops_open[c];
        drops_open[c] = 0;
        visited[c] = 1;
      end
      // the sweep of a multiframe is done before the generator passes the next multiframe start
      if (u_map.go && u_map.at_mf_start) begin
        if (generator_started) begin
          fill_at.push_back(fill_read);
          drops_at.push_back(drops_read);
          visited_at.push_back(visited);
        end
        generator_started = 1;
        for (int c = 0; c < N; c++) visited[c] = 0;
      end
      for (int c = 0; c < N; c++) begin
        drops_open[c] += drops_next[c];
        drops_next[c] = 0;
      end
      if (drop_valid[0]) drops_next[drop_chan0]++;
      if (drop_valid[1]) drops_next[drop_chan1]++;
      if (empty_valid[0]) drops_next[empty_chan0]--;
      if (empty_valid[1]) drops_next[empty_chan1]--;
    end
  end

  always @(negedge clk) begin
    if (!rst && u_map.go && u_map.at_mf_start) generator_mf++;
    // clients start with the first multiframe on the loaded page
    if (!rst && startup && client_mf < 0 && u_map.switch_now) begin
      client_mf = generator_mf;
      for (int c = 0; c < N; c++) client_on[c] = s_model[1][c] != 0;
    end
    if (!rst && watch_decision && u_map.go && u_map.at_decision) begin
      announce_mf.push_back(generator_mf + 1);
      watch_decision = 0;
    end
    // a request takes effect at the edge after the one where it is driven
    if (watch_armed && tx_req) begin
      watch_decision = 1;
      watch_armed = 0;
    end
    if (!rst && !startup && u_map.go && u_map.gen_frame == 0 && u_map.gen_row == 1 && u_map.gen_pair == 0) begin
      for (int c = 0; c < N; c++) begin
        case ($urandom_range(0, 9))
          0, 1: fill_now[c] = $urandom_range(0, 60);
          2: fill_now[c] = $urandom_range(0, 2047);
          default: fill_now[c] = $urandom_range(Q * 3 / 8 - 3, Q * 3 / 8 + 6);
        endcase
        queue_fill[11*c +: 11] = 11'(fill_now[c]);
      end
    end
  end

  // line between the two cores
  typedef struct {
    logic [65:0] block;
    int slot;
    int row;
    int frame;
    bit mf_start;
  } position_t;

  position_t line [$];
  int tx_slot = 0;
  int tx_row = 0;
  int tx_frame = 0;

  // transmit model, run on the blocks as they leave
  int tx_mf = -1;
  int tx_page [$];
  int tx_announce;
  bit tx_first [N];
  int tx_acc [N];
  int tx_force [N];
  int tx_next [N];
  int force_history [$][N];
  int tx_checked = 0;
  bit watch_decision = 0;
  bit watch_armed = 0;
  int announce_mf [$];
  int switches_seen = 0;
  bit mf_announce_checked = 0;
  int tx_data = 0;
  int tx_overheads = 0;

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
    return {8'h69, crc8_25({value, 7'(c)}), 6'd0, value[17:16], value[15:8], value[7:0], 1'b0, 7'(c), TAG_CHANNEL, TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  int announce_at [int];

  // A channel's state after the sweep of multiframe j. A channel that the sweep does not visit
  // keeps the state of its last visit. A quiet decision (no count in force now or before, the
  // same fill, no drop or empty read) starts a drain, which holds while the fill does not rise
  // and nothing is dropped or found empty, and sends the fill less the reads still due.
  typedef struct {
    int fill;
    int in_force;
    int carry;
    int decided;
    bit drain;
    int count;
  } decision_t;

  function automatic decision_t decide(int c, int j);
    decision_t last;
    decision_t after;
    int f;
    int force_now;
    int balance;
    int sum;
    int limit;
    bit quiet;
    after = '{fill: 0, in_force: 0, carry: 0, decided: 0, drain: 0, count: 0};
    if (j < 0) return after;
    last = decide(c, j - 1);
    if (!visited_at[j][c]) return last;
    f = fill_at[j][c];
    force_now = force_history[j][c];
    balance = drops_at[j][c];
    limit = limit_of(announce_at[j + 1], c);
    quiet = force_now == 0 && last.in_force == 0 && f == last.fill && balance == 0;
    after.drain = quiet || (last.drain && f <= last.fill && balance == 0);
    if (after.drain) begin
      sum = f - force_now - last.decided;
    end else begin
      sum = force_now - ((force_now - last.in_force) >>> mf_log2) + f - last.fill + balance
            + ((f - Q * 3 / 8) >>> 2) + last.carry;
      if (sum > limit && limit > 0) after.carry = sum - limit > 4 ? 4 : sum - limit;
    end
    after.count = sum < 0 ? 0 : sum > limit ? limit : sum;
    after.decided = after.count > 2047 ? 2047 : after.count;
    after.fill = f;
    after.in_force = force_now;
    return after;
  endfunction

  // count carried in multiframe mf, decided in mf - 1
  function automatic int expected_count(int c, int mf);
    decision_t d;
    if (mf == 0) return 0;
    d = decide(c, mf - 1);
    return d.count;
  endfunction

  task automatic tx_position(logic [65:0] block);
    int page;
    position_t p;
    p.block = block;
    p.slot = tx_slot;
    p.row = tx_row;
    p.frame = tx_frame;
    p.mf_start = tx_slot == 0 && tx_row == 0 && tx_frame == 0;
    if (p.mf_start) begin
      int snapshot [N];
      tx_mf++;
      if (tx_mf > 0) tx_page.push_back(tx_announce);
      for (int c = 0; c < N; c++) begin
        tx_force[c] = tx_first[c] ? 0 : tx_next[c];
        tx_first[c] = 1;
        tx_acc[c] = 0;
        snapshot[c] = tx_force[c];
      end
      force_history.push_back(snapshot);
    end
    page = tx_page[tx_mf];
    if (!fg[tx_slot]) begin
      if (block != BLOCK_IDLE) fail($sformatf("slot %0d is not FG and carries %h", tx_slot, block));
    end else if (tx_row == 0) begin
      int announced;
      announced = int'(block[25]);
      if (tx_slot == first_fg_slot() && tx_frame == 0) begin
        tx_announce = announced;
        announce_at[tx_mf] = announced;
        // the first multiframe after the decision that took the request announces the switch
        if ((announced != page) != (announce_mf.size() > switches_seen && announce_mf[switches_seen] == tx_mf)) begin
          fail($sformatf("multiframe %0d announces page %0d on page %0d", tx_mf, announced, page));
        end
        if (announced != page) switches_seen++;
      end
      if (block != fg_block(fg_index_of[tx_slot], tx_frame, tx_announce)) fail($sformatf("FG overhead %h, expected %h", block, fg_block(fg_index_of[tx_slot], tx_frame, tx_announce)));
    end else begin
      int e;
      int c;
      e = entry_model[page][fg_index_of[tx_slot]][tx_row - 1];
      c = e & 127;
      if (e < 128 || c >= N || s_model[page][c] == 0) begin
        if (block != BLOCK_IDLE) fail($sformatf("empty entry carries %h", block));
      end else if (tx_first[c]) begin
        int count;
        tx_first[c] = 0;
        count = expected_count(c, tx_mf);
        tx_next[c] = count;
        tx_overheads++;
        // start-up figures come from the count as sent
        if (startup && client_on[c] && client_mf >= 0 && tx_mf > client_mf) begin
          int sent;
          sent = int'(block[43:26]);
          if (sent == limit_of(tx_announce, c) && reach_mf[c] < 0) reach_mf[c] = tx_mf;
          if (reach_mf[c] >= 0 && sent != limit_of(tx_announce, c)) fail($sformatf("channel %0d count %0d fell below P - 1 in multiframe %0d", c, sent, tx_mf));
        end
        if (block != channel_block(c, count)) fail($sformatf("mf %0d channel %0d overhead %h, expected count %0d", tx_mf, c, block, count));
      end else begin
        int limit;
        int cm;
        limit = limit_of(page, c);
        cm = tx_force[c] > limit ? limit : tx_force[c];
        tx_acc[c] += cm;
        if (tx_acc[c] >= limit) begin
          int rc;
          int rs;
          tx_acc[c] -= limit;
          tx_data++;
          if (order_chan.size() == 0) begin
            fail($sformatf("data position of channel %0d without a read", c));
          end else begin
            rc = order_chan.pop_front();
            rs = order_seq.pop_front();
            if (rc != c) fail($sformatf("read for channel %0d, data position of channel %0d", rc, c));
            if (rs < 0) begin
              if (block != BLOCK_ERROR) fail("error response not sent as an error block");
            end else if (block != {24'(rs), 8'(c), 32'h5a5a0000, SYNC_DATA}) begin
              fail($sformatf("channel %0d data %h, expected block %0d", c, block, rs));
            end
          end
        end else if (block != BLOCK_IDLE) begin
          fail($sformatf("channel %0d idle position carries %h", c, block));
        end
      end
    end
    tx_checked++;
    line.push_back(p);
    tx_slot++;
    if (tx_slot == 20) begin
      tx_slot = 0;
      tx_row++;
      if (tx_row > n_sub) begin
        tx_row = 0;
        tx_frame = (tx_frame + 1) % frames;
      end
    end
  endtask

  function automatic int first_fg_slot();
    for (int s = 0; s < 20; s++) if (fg[s]) return s;
    return 0;
  endfunction

  always @(negedge clk) begin
    if (!rst && pos_valid != 2'b00) begin
      if (pos_valid != 2'b11) fail("a single position");
      tx_position(pos_block0);
      tx_position(pos_block1);
    end
    pos_room = line.size() < 40 && !hold_output;
  end

  // receive model and feed
  bit rx_aligned = 0;
  int rx_active = 0;
  int rx_announced = 0;
  int rx_seen_page = 0;
  bit rx_first [N];
  int rx_acc [N];
  int rx_force [N];
  int rx_good [N];
  bit rx_good_seen [N];
  bit rx_decoding [N];
  int want_chan [$];
  logic [65:0] want_block [$];
  int want_count_chan [$];
  int want_count [$];
  int corrected = 0;
  int uncorrectable = 0;
  int rx_writes = 0;
  int rx_counts = 0;
  int lock_from_mf = 1;
  int lock_drop_mf = -1;
  int lock_again_mf = -1;
  int rx_mf = -1;
  int mf_pulses_expected = 0;
  bit stop_feed = 0;
  bit last_was_end = 0;

  task automatic rx_model(position_t p, logic [65:0] sent);
    if (p.mf_start && fg_lock) begin
      rx_aligned = 1;
      for (int c = 0; c < N; c++) begin
        rx_force[c] = rx_first[c] ? 0 : rx_good[c];
        rx_first[c] = 1;
        rx_acc[c] = 0;
        rx_decoding[c] = rx_good_seen[c];
      end
      rx_active = rx_announced;
      mf_pulses_expected++;
    end
    if (!fg_lock) return;
    if (p.row != 0) rx_announced = rx_seen_page;
    if (fg[p.slot] && p.row == 0 && fg_index_of[p.slot] == 0) rx_seen_page = int'(p.block[25]);
    if (!rx_aligned || !fg[p.slot] || p.row == 0) return;
    begin
      int e;
      int c;
      e = rx_entry_model[rx_active][fg_index_of[p.slot]][p.row - 1];
      c = e & 127;
      if (e < 128 || c >= N || s_model[rx_active][c] == 0) return;
      if (rx_first[c]) begin
        int taken;
        int limit;
        rx_first[c] = 0;
        case (overhead_check(p.block, c, taken))
          0: begin
            rx_good[c] = taken;
            rx_good_seen[c] = 1;
          end
          1: begin
            rx_good[c] = taken;
            rx_good_seen[c] = 1;
            corrected++;
          end
          default: begin
            taken = rx_good[c];
            uncorrectable++;
          end
        endcase
        // while a switch is announced, the larger limit of the two pages
        limit = limit_of(rx_announced, c);
        if (rx_announced != rx_active && limit_of(rx_active, c) > limit) limit = limit_of(rx_active, c);
        if (taken > limit) taken = limit;
        want_count_chan.push_back(c);
        want_count.push_back(taken);
      end else begin
        int limit;
        int cm;
        limit = limit_of(rx_active, c);
        cm = rx_force[c] > limit ? limit : rx_force[c];
        rx_acc[c] += cm;
        if (rx_acc[c] >= limit) begin
          rx_acc[c] -= limit;
          if (rx_decoding[c]) begin
            want_chan.push_back(c);
            want_block.push_back(p.block);
          end
        end
      end
    end
  endtask

  // plain decoder: 0 good, 1 corrected by the one codeword bit whose flip makes the CRC hold, 2 bad
  function automatic int overhead_check(logic [65:0] block, int c, output int count);
    logic [32:0] word;
    int fixes;
    logic [32:0] fixed;
    count = 0;
    if (block[17:0] != {TAG_CHANNEL, TYPE_ORDERED, SYNC_CONTROL}) return 2;
    word = {block[43:26], block[24:18], block[57:50]};
    if (crc8_25(word[32:8]) == word[7:0]) begin
      if (int'(word[14:8]) != c) return 2;
      count = int'(word[32:15]);
      return 0;
    end
    fixes = 0;
    fixed = word;
    for (int b = 0; b < 33; b++) begin
      logic [32:0] trial;
      trial = word;
      trial[b] = ~trial[b];
      if (crc8_25(trial[32:8]) == trial[7:0]) begin
        fixes++;
        fixed = trial;
      end
    end
    if (fixes != 1 || int'(fixed[14:8]) != c) return 2;
    count = int'(fixed[32:15]);
    return 1;
  endfunction

  // a bit error now and then in a channel overhead, one bit or two, inside the codeword
  function automatic logic [65:0] damage(logic [65:0] block);
    int where [33];
    int n;
    n = 0;
    for (int b = 18; b <= 24; b++) where[n++] = b;
    for (int b = 26; b <= 43; b++) where[n++] = b;
    for (int b = 50; b <= 57; b++) where[n++] = b;
    if (block[17:2] != {TAG_CHANNEL, TYPE_ORDERED}) return block;
    // while a switch is announced, double errors make counts repeat across the change of size
    if (rx_seen_page != rx_active && $urandom_range(0, 1) == 1) begin
      block[where[3]] ^= 1'b1;
      block[where[20]] ^= 1'b1;
      return block;
    end
    case ($urandom_range(0, 19))
      0: block[where[$urandom_range(0, 32)]] ^= 1'b1;
      1: begin
        int a;
        int b;
        a = $urandom_range(0, 32);
        b = (a + $urandom_range(1, 32)) % 33;
        block[where[a]] ^= 1'b1;
        block[where[b]] ^= 1'b1;
      end
      default: ;
    endcase
    return block;
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      int take;
      take = $urandom_range(0, 3) == 0 ? 1 : 2;
      if ($urandom_range(0, 7) == 0) take = 0;
      if (line.size() > 0 && line[0].slot == 19 && line[0].row == n_sub && line[0].frame == frames - 1) take = 2;
      rxp_valid = '0;
      rxp_mf_start = '0;
      for (int k = 0; k < take && line.size() > 0 && !stop_feed; k++) begin
        position_t p;
        logic [65:0] sent;
        bit lock_next;
        int mf_next;
        p = line[0];
        mf_next = p.mf_start ? rx_mf + 1 : rx_mf;
        lock_next = fg_lock;
        if (p.mf_start && mf_next == lock_drop_mf) lock_next = 1'b0;
        if (p.mf_start && mf_next == lock_again_mf) lock_next = 1'b1;
        // lock comes at row 0 of frame 1, as the framer takes it
        if (!fg_lock && mf_next == lock_from_mf && p.frame == 1 && p.row == 0 && p.slot == 0) lock_next = 1'b1;
        // fg_lock holds for a whole cycle, so a change waits for the next one
        if (lock_next != fg_lock && k != 0) break;
        // the last position of a multiframe goes in lane 0 beside the next start
        if (p.slot == 19 && p.row == n_sub && p.frame == frames - 1 && k != 0) break;
        if (p.mf_start && k == 0 && rxp_valid == 2'b00 && last_was_end) begin
          last_was_end = 0;
        end
        void'(line.pop_front());
        rx_mf = mf_next;
        if (!lock_next && fg_lock) begin
          rx_aligned = 0;
          for (int c = 0; c < N; c++) begin
            rx_good_seen[c] = 0;
            rx_decoding[c] = 0;
          end
        end
        fg_lock = lock_next;
        sent = p.block;
        p.block = damage(p.block);
        rx_model(p, sent);
        rxp_valid[k] = 1'b1;
        rxp_block[k] = p.block;
        rxp_fg[k] = fg[p.slot];
        rxp_fg_index[k] = 3'(fg_index_of[p.slot]);
        rxp_row[k] = 9'(p.row);
        rxp_frame[k] = 5'(p.frame);
        rxp_mf_start[k] = p.mf_start;
        // the framer takes the announcement from each FG slot 0 overhead
        if (fg[p.slot] && p.row == 0 && fg_index_of[p.slot] == 0) rxp_page_next = p.block[25];
      end
    end
  end

  // receive outputs against the model, in order
  always @(negedge clk) begin
    if (!rst) begin
      for (int k = 0; k < 2; k++) begin
        if (wr_valid[k]) begin
          int c;
          logic [65:0] b;
          c = k == 0 ? int'(wr_chan0) : int'(wr_chan1);
          b = k == 0 ? wr_data0 : wr_data1;
          rx_writes++;
          if (want_chan.size() == 0) fail($sformatf("write of channel %0d not expected", c));
          else begin
            int wc;
            logic [65:0] wb;
            wc = want_chan.pop_front();
            wb = want_block.pop_front();
            if (wc != c || wb != b) fail($sformatf("write channel %0d %h, model channel %0d %h", c, b, wc, wb));
          end
        end
        if (cnt_valid[k]) begin
          int c;
          int v;
          c = k == 0 ? int'(cnt_chan0) : int'(cnt_chan1);
          v = k == 0 ? int'(cnt_value0) : int'(cnt_value1);
          rx_counts++;
          if (want_count_chan.size() == 0) fail($sformatf("count of channel %0d not expected", c));
          else begin
            int wc;
            int wv;
            wc = want_count_chan.pop_front();
            wv = want_count.pop_front();
            if (wc != c || wv != v) fail($sformatf("count channel %0d value %0d, model channel %0d value %0d", c, v, wc, wv));
          end
        end
      end
    end
  end

  int mf_pulses = 0;
  always @(negedge clk) if (!rst && rx_mf_start) mf_pulses++;

  initial begin
    logic [31:0] rdata;
    bit err;
    int used;
    int multiframes;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    if (!$value$plusargs("multiframes=%d", multiframes)) multiframes = 14;
    // full-rate clients against a queue model from their first multiframe
    if ($value$plusargs("startup=%d", used)) startup = used != 0;
    // the output held while one channel's drops pass the counter's limit
    if ($value$plusargs("saturate=%d", used)) saturate = used != 0;
    void'($urandom(seed_value));
    n_sub = 9'($urandom_range(17, 40));
    if ($value$plusargs("n_sub=%d", used)) n_sub = 9'(used);
    mf_log2 = 3'($urandom_range(1, 2));
    frames = 1 << mf_log2;
    mask = '0;
    used = 0;
    for (int s = 0; s < 20; s++) begin
      fg[s] = 0;
      fg_index_of[s] = 0;
      if (used < 8 && ($urandom_range(0, 2) == 0 || s == 19)) begin
        fg[s] = 1;
        fg_index_of[s] = used;
        mask[s] = 1'b1;
        used++;
      end
    end
    if (used == 0) begin
      fg[0] = 1;
      mask[0] = 1'b1;
    end
    lock_drop_mf = 1000;
    lock_again_mf = 1000;
    for (int c = 0; c < N; c++) begin
      read_seq[c] = 0;
      tx_first[c] = 1;
      tx_acc[c] = 0;
      tx_force[c] = 0;
      tx_next[c] = 0;
      rx_first[c] = 1;
      rx_acc[c] = 0;
      rx_force[c] = 0;
      rx_good[c] = 0;
      rx_good_seen[c] = 0;
      rx_decoding[c] = 0;
      fill_now[c] = 0;
      fill_read[c] = 0;
      drops_read[c] = 0;
      drops_next[c] = 0;
      drops_open[c] = 0;
      client_on[c] = 0;
      client_seen[c] = 0;
      model_fill[c] = 0;
      reach_mf[c] = -1;
    end
    for (int p = 0; p < 2; p++) make_page(p, 0, 1);
    queue_fill = '0;
    drop_valid = '0;
    drop_chan0 = '0;
    drop_chan1 = '0;
    empty_valid = '0;
    empty_chan0 = '0;
    empty_chan1 = '0;
    tx_page.push_back(0);
    tx_announce = 0;
    tx_req = 1'b0;
    tx_write = 1'b0;
    tx_addr = '0;
    tx_wdata = '0;
    rx_req = 1'b0;
    rx_write = 1'b0;
    rx_addr = '0;
    rx_wdata = '0;
    rd_room = 1'b1;
    rsp_valid = '0;
    rsp_error = '0;
    rsp_data0 = '0;
    rsp_data1 = '0;
    rsp_chan0 = '0;
    rsp_chan1 = '0;
    fg_lock = 1'b0;
    rxp_valid = '0;
    rxp_mf_start = '0;
    rxp_page_next = 1'b0;
    for (int k = 0; k < 2; k++) begin
      rxp_block[k] = '0;
      rxp_fg_index[k] = '0;
      rxp_row[k] = '0;
      rxp_frame[k] = '0;
    end
    rxp_fg = '0;
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // page B in both directions, then a switch; the receive page names another channel in one entry
    if (startup) begin
      // three channels share the page, so each P is far above Q
      make_page(1, 5, 4);
    end else begin
      make_page(1, 5, 11);
      name_other_channel(1);
    end
    load_page(1'b0, 1);
    load_page(1'b1, 1);
    watch_armed = 1;
    tx_access(1'b1, ADDR_TX_PAGE, 1, rdata, err);
    if (err) fail("switch request refused");
    tx_access(1'b1, ADDR_TX_PAGE, 1, rdata, err);
    if (!err) fail("second switch request taken");
    tx_access(1'b0, ADDR_TX_PAGE, 0, rdata, err);
    if (rdata[3:0] != 4'b1001) fail($sformatf("TX_PAGE reads %h after a refused request", rdata));
    while (rdata[1:0] != 2'b10) begin
      repeat (50) @(negedge clk);
      tx_access(1'b0, ADDR_TX_PAGE, 0, rdata, err);
      if (rdata[3:2] != 2'b00) fail($sformatf("TX_PAGE flags %h not cleared by the read", rdata));
      if (rdata[1:0] != 2'b10 && rdata[1:0] != 2'b01) fail($sformatf("TX_PAGE reads %h during the switch", rdata));
      if (cycle > 1500000) break;
    end
    rdata = 32'd1;
    while (rdata[1:0] != 2'b10) begin
      repeat (50) @(negedge clk);
      rx_access(1'b0, ADDR_RX_PAGE, 0, rdata, err);
      if (cycle > 1500000) break;
    end

    if (startup) begin
      int last;
      bit done;
      last = client_mf + multiframes;
      done = 0;
      while (tx_mf < last && !done) begin
        @(negedge clk);
        done = 1;
        for (int c = 0; c < N; c++) if (client_on[c] && (reach_mf[c] < 0 || tx_mf < reach_mf[c] + 4)) done = 0;
      end
      finish_run(used, 1, 1);
    end

    lock_drop_mf = rx_mf + 2;
    lock_again_mf = rx_mf + 3;

    // page A shrinks one channel, drops one and adds one
    make_page(0, 9, 29);
    load_page(1'b0, 0);
    load_page(1'b1, 0);
    watch_armed = 1;
    tx_access(1'b1, ADDR_TX_PAGE, 1, rdata, err);
    tx_access(1'b1, 16'h2000 | 16'd5, 32'h0, rdata, err);
    if (!err) fail("standby write taken while a switch is pending");
    rdata = 32'd3;
    while (rdata[1:0] != 2'b00) begin
      repeat (50) @(negedge clk);
      tx_access(1'b0, ADDR_TX_PAGE, 0, rdata, err);
      if (cycle > 1500000) break;
    end
    // two more switches on the loaded pages, B and then A again
    for (int again = 0; again < 2; again++) begin
      repeat (200) @(negedge clk);
      watch_armed = 1;
      tx_access(1'b1, ADDR_TX_PAGE, 1, rdata, err);
      if (err) fail("a later switch request refused");
      rdata = 32'd1;
      while (rdata[0] != 1'b0) begin
        repeat (50) @(negedge clk);
        tx_access(1'b0, ADDR_TX_PAGE, 0, rdata, err);
        if (cycle > 1800000) break;
      end
    end
    // One channel's drops pass the counter's limit by a few while the output is held, so
    // that a counter that wraps instead of saturating gives a small count.
    if (saturate) begin
      while (u_map.count_busy || u_map.count_start) @(negedge clk);
      hold_output = 1;
      repeat (DROP_LIMIT / 2 + 5) @(negedge clk);
      hold_output = 0;
    end
    multiframes = tx_mf + 4;
    while (tx_mf < multiframes) @(negedge clk);
    if (saturate && !saturation_seen) fail("no decision saw a saturated drop counter");
    finish_run(used, 4, 0);
  end

  task automatic finish_run(int used, int switches, int last_page);
    logic [31:0] rdata;
    bit err;
    stop_feed = 1;
    repeat (200) @(negedge clk);

    rx_access(1'b0, ADDR_RX_COUNTS, 0, rdata, err);
    if (int'(rdata[15:0]) != corrected || int'(rdata[31:16]) != uncorrectable) fail($sformatf("RX_COUNTS %h, model %0d corrected %0d uncorrectable", rdata, corrected, uncorrectable));
    if (want_chan.size() != 0 || want_count.size() != 0) fail($sformatf("%0d writes and %0d counts never came", want_chan.size(), want_count.size()));
    if (mf_pulses != mf_pulses_expected) fail($sformatf("%0d multiframe pulses, model %0d", mf_pulses, mf_pulses_expected));

    begin
      string pages;
      pages = "";
      foreach (tx_page[m]) pages = {pages, $sformatf("%0d", tx_page[m])};
      $display("map_dmp: transmit pages by multiframe %s", pages);
      if (switches_seen != switches || tx_page[tx_page.size() - 1] != last_page) fail($sformatf("%0d of %0d switches", switches_seen, switches));
    end
    if (startup) begin
      for (int c = 0; c < N; c++) begin
        if (!client_on[c]) continue;
        // the first decision with traffic is carried in client_mf + 1
        $display("map_dmp: start-up channel %0d, P - 1 = %0d, count reaches P - 1 at decision %0d", c, limit_of(1, c),
                 reach_mf[c] < 0 ? -1 : reach_mf[c] - client_mf);
        if (reach_mf[c] < 0 || reach_mf[c] - client_mf > 2) fail($sformatf("channel %0d count not at P - 1 by its second decision", c));
      end
      $display("map_dmp: start-up %0d arrivals, %0d dropped, %0d reads of an empty queue", arrivals, model_drops, empty_reads);
    end
    $display("map_dmp: seed %0d, N_SUB %0d, MF_FRAMES %0d, %0d FG slots, %0d multiframes, %0d positions, %0d overheads, %0d data, %0d receive writes, %0d counts (%0d corrected, %0d uncorrectable), %0d drops decided, %0d errors",
             seed_value, n_sub, frames, used, tx_mf, tx_checked, tx_overheads, tx_data, rx_writes, rx_counts, corrected, uncorrectable, drops_decided, errors);
    if (errors == 0 && tx_data > 100 && rx_writes > 100) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  endtask

  // every multiframe ends in time
  initial begin
    #20000000;
    $display("ERROR: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule

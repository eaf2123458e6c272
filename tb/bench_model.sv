class bench_model;

  // format that the core took at its last reset
  int fmt_fg_mask = 'h000ff;
  int fmt_n_sub = 480;
  int fmt_mf = 32;
  int fmt_rows = 1023;
  int fmt_am = 16384;
  int fg_of_slot [20];
  int fg_count = 8;

  function void derive_format();
    fg_count = 0;
    for (int slot = 0; slot < 20; slot++) begin
      fg_of_slot[slot] = UNKNOWN;
      if (fmt_fg_mask[slot]) begin
        fg_of_slot[slot] = fg_count;
        fg_count++;
      end
    end
  endfunction

  // calendar as written: direction, page (0 = a, 1 = b), fg slot, sub-slot
  logic [7:0] cal [2][2][8][480];
  int cal_s [2][2][128];
  bit cal_has [2][2][128];
  bit cal_known [2][2];

  function void derive_presence(int direction, int page);
    for (int c = 0; c < 128; c++) begin
      cal_has[direction][page][c] = 1'b0;
    end
    for (int f = 0; f < fg_count; f++) begin
      for (int sub = 0; sub < fmt_n_sub; sub++) begin
        if (cal[direction][page][f][sub][7] && cal_s[direction][page][cal[direction][page][f][sub][6:0]] != 0) begin
          cal_has[direction][page][cal[direction][page][f][sub][6:0]] = 1'b1;
        end
      end
    end
  endfunction

  // loopback: receive lane j takes transmit lane perm[j], delay_words[j] words late
  logic [32:0] hist [4][HIST];
  int unsigned hist_count [4];
  int perm [4] = '{0, 1, 2, 3};
  int delay_words [4] = '{12, 12, 12, 12};


  function logic [32:0] looped_word(int lane);
    int source;
    int unsigned count;
    source = perm[lane];
    count = hist_count[source];
    if (count <= 32'(delay_words[lane])) begin
      return '0;
    end
    return hist[source][(count - 1 - 32'(delay_words[lane])) % HIST];
  endfunction


  function void apply_flip(int lane, int unsigned word, logic [65:0] mask);
    for (int j = 0; j < 4; j++) begin
      if (perm[j] == lane && hist_count[lane] > word && hist_count[lane] - word > 32'(delay_words[j])) begin
        fail($sformatf("corruption of lane %0d word %0d came after it was looped", lane, word));
      end
    end
    hist[lane][word % HIST] ^= mask[32:0];
    hist[lane][(word + 1) % HIST] ^= mask[65:33];
  endfunction

  // far end: lane alignment on the first marker after a reset of the transmit side
  typedef struct packed {
    logic [65:0] value;
    int unsigned word;
  } lane_block_t;

  bit fe_listen = 1'b0;
  bit fe_fresh = 1'b0;
  bit ln_aligned [4];
  bit ln_half [4];
  bit ln_have_prev [4];
  logic [32:0] ln_prev [4];
  lane_block_t ln_q [4][$];
  int fe_lane_index = 0;

  // far end: group stream position
  bit fe_glock = 1'b0;
  int fe_g = 0;
  int fe_slot = 0;
  bit fe_rows = 1'b0;
  int fe_row = 0;
  int fe_frame = 0;
  bit fe_mf_known = 1'b0;
  int fe_mf = 0;
  int fe_span = 0;
  int fe_page = UNKNOWN;
  int fe_page_id = UNKNOWN;
  int fe_page_prev = UNKNOWN;
  int fe_announce = UNKNOWN;
  bit fe_mf0 = 1'b0;
  int fe_cm [128];
  int fe_carried [128];
  bit fe_carried_ok [128];
  int fe_acc [128];
  int fe_p [128];
  bit fe_first [128];
  int fe_last_seq [128];
  longint fe_err_at [128];
  int fe_locks = 0;

  // page switch expectation: 0 none, 1 requested, 2 latched, 3 latched or not
  int fe_switch = 0;
  longint fe_switch_lo = 0;
  longint fe_switch_hi = 0;
  int fe_switches_taken = 0;

  // figures, one span a multiframe
  longint span_start [SPANS];
  int span_accepted [SPANS];
  int span_client [SPANS];
  int span_delivered [SPANS];
  bit span_clean [SPANS];

  function void farend_restart(bit fresh);
    fe_fresh = fresh;
    fe_glock = 1'b0;
    fe_rows = 1'b0;
    fe_mf_known = 1'b0;
    fe_page = fresh ? 0 : UNKNOWN;
    fe_page_id = fresh ? 0 : UNKNOWN;
    fe_page_prev = UNKNOWN;
    fe_announce = UNKNOWN;
    fe_lane_index = 0;
    for (int lane = 0; lane < 4; lane++) begin
      ln_aligned[lane] = 1'b0;
      ln_half[lane] = 1'b0;
      ln_have_prev[lane] = 1'b0;
      ln_q[lane].delete();
    end
    for (int c = 0; c < 128; c++) begin
      fe_carried_ok[c] = 1'b0;
      fe_cm[c] = UNKNOWN;
      fe_err_at[c] = 0;
    end
    if (fresh) begin
      fe_switch = 0;
    end
    rx_stream_break();
  endfunction

  // sample each transmit lane on its own forwarded clock
  function void lane_word(int lane, logic [32:0] word);
    int unsigned index;
    logic [65:0] candidate;
    index = hist_count[lane];
    hist[lane][index % HIST] = word;
    hist_count[lane] = index + 1;
    if (!fe_listen) begin
      return;
    end
    if (!ln_aligned[lane]) begin
      candidate = {word, ln_prev[lane]};
      if (ln_have_prev[lane] && is_marker(candidate) && block_byte(candidate, 1) == 8'(lane)) begin
        ln_aligned[lane] = 1'b1;
        ln_half[lane] = 1'b0;
        ln_q[lane].push_back('{value: candidate, word: index - 1});
      end
      ln_prev[lane] = word;
      ln_have_prev[lane] = 1'b1;
    end else if (!ln_half[lane]) begin
      ln_prev[lane] = word;
      ln_half[lane] = 1'b1;
    end else begin
      ln_half[lane] = 1'b0;
      ln_q[lane].push_back('{value: {word, ln_prev[lane]}, word: index - 1});
    end
    lane_step();
  endfunction


  // the four markers of a round leave the pins in one line cycle
  function void lanes_marker_cycle(lane_block_t lane_block [4]);
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_block[lane].word != lane_block[0].word) begin
        fail($sformatf("transmit lane %0d marker %0d leaves %0d words after lane 0", lane, fe_lane_index / fmt_am,
                       int'(lane_block[lane].word) - int'(lane_block[0].word)));
      end
    end
  endfunction

  function void lane_step();
    lane_block_t lane_block [4];
    while (ln_q[0].size() != 0 && ln_q[1].size() != 0 && ln_q[2].size() != 0 && ln_q[3].size() != 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_block[lane] = ln_q[lane].pop_front();
      end
      if (fe_lane_index == 0) begin
        fe_locks++;
      end
      if (fe_lane_index % fmt_am == 0) begin
        lanes_marker_cycle(lane_block);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (fe_lane_index % fmt_am == 0) begin
          marker_position(lane, lane_block[lane]);
        end else begin
          rx_lane_block(lane, group_position(lane, lane_block[lane]));
        end
      end
      rx_lane_step();
      fe_lane_index++;
    end
  endfunction

  // corruption requests, applied on the way to the receive lanes
  int cor_sync_lane = UNKNOWN;
  int cor_sync_left = 0;
  bit cor_sync_started = 1'b0;
  int cor_marker_lane = UNKNOWN;
  int cor_marker_left = 0;
  int cor_goh_left = 0;
  int cor_fg_left = 0;
  int cor_count_channel = UNKNOWN;
  logic [17:0] cor_count_mask = '0;
  logic [6:0] cor_channel_mask = '0;
  logic [7:0] cor_crc_mask = '0;
  bit cor_count_recrc = 1'b0;
  int cor_count_hits = 0;
  int cor_count_value = 0;

  function logic [65:0] sync_corruption(int lane, bit idle_slot);
    if (cor_sync_lane != lane || cor_sync_left == 0) begin
      return '0;
    end
    if (!cor_sync_started && !idle_slot) begin
      return '0;
    end
    cor_sync_started = 1'b1;
    cor_sync_left--;
    return 66'b01;
  endfunction

  function void marker_position(int lane, lane_block_t lane_block);
    logic [65:0] value;
    logic [65:0] mask;
    value = lane_block.value;
    mask = sync_corruption(lane, 1'b0);
    if (value != marker_block(lane)) begin
      fail($sformatf("transmit lane %0d marker position %0d holds %s", lane, fe_lane_index, block_text(value)));
    end else begin
      span_accepted[fe_span % SPANS]++;
    end
    if (cor_marker_lane == lane && cor_marker_left != 0) begin
      cor_marker_left--;
      mask[40] = ~mask[40];
    end
    if (mask != '0) begin
      apply_flip(lane, lane_block.word, mask);
    end
    rx_marker(lane, value ^ mask);
    rx_lane_block(lane, value ^ mask);
  endfunction

  function logic [65:0] count_corruption(int channel, logic [65:0] value);
    logic [65:0] mask;
    logic [65:0] rebuilt;
    mask = '0;
    if (cor_count_channel != channel) begin
      return mask;
    end
    mask[33:26] = cor_count_mask[7:0];
    mask[41:34] = cor_count_mask[15:8];
    mask[43:42] = cor_count_mask[17:16];
    mask[24:18] = cor_channel_mask;
    mask[57:50] = cor_crc_mask;
    if (cor_count_recrc) begin
      rebuilt = value ^ mask;
      rebuilt = channel_block(int'(block_byte(rebuilt, 2) & 8'h7f), channel_count_field(rebuilt));
      mask = rebuilt ^ value;
    end
    cor_count_channel = UNKNOWN;
    cor_count_hits++;
    cor_count_value = channel_count_field(value);
    return mask;
  endfunction

  // one block of the group stream; returns the value that the receiver gets
  function logic [65:0] group_position(int lane, lane_block_t lane_block);
    logic [65:0] value;
    logic [65:0] mask;
    int f;
    bit idle_slot;
    value = lane_block.value;
    mask = '0;
    if (!fe_glock) begin
      if (value == group_block()) begin
        fe_glock = 1'b1;
        fe_g = 1;
        fe_slot = 0;
        if (fe_fresh) begin
          fe_rows = 1'b1;
          fe_row = 0;
          fe_frame = 0;
          fe_mf0 = 1'b1;
        end
        rx_goh(value);
      end else begin
        if (fe_fresh) begin
          fail($sformatf("first group block after core reset is %s, expected a group overhead", block_text(value)));
          fe_fresh = 1'b0;
        end
        blind_position(value, UNKNOWN);
      end
      return value;
    end
    if (fe_g == 0) begin
      if (value != group_block()) begin
        fail($sformatf("group overhead position holds %s", block_text(value)));
        stray_block(value);
      end else begin
        span_accepted[fe_span % SPANS]++;
      end
      if (cor_goh_left != 0) begin
        cor_goh_left--;
        mask[48] = 1'b1;
      end
      mask |= sync_corruption(lane, 1'b0);
      if (mask != '0) begin
        apply_flip(lane, lane_block.word, mask);
      end
      rx_goh(value ^ mask);
      fe_g = 1;
      return value ^ mask;
    end

    if (fe_slot == 0 && fe_rows && fe_row == 0 && fe_frame == 0) begin
      multiframe_start();
    end
    if (fe_slot == 0 && fe_rows && fe_row == 0 && fe_frame == fmt_mf - 1) begin
      last_frame_seen();
    end
    f = fg_of_slot[fe_slot];
    idle_slot = f == UNKNOWN && fe_slot >= 4 && fe_slot <= 11;
    mask = sync_corruption(lane, idle_slot);

    if (f == UNKNOWN) begin
      if (value != BLOCK_IDLE) begin
        fail($sformatf("slot %0d is not fine-grain but holds %s", fe_slot, block_text(value)));
        stray_block(value);
      end else if (fe_mf_known) begin
        span_accepted[fe_span % SPANS]++;
      end
    end else if (!fe_rows) begin
      if (f == 0 && is_fg_overhead(value, 0)) begin
        fe_rows = 1'b1;
        fe_row = 0;
        fe_frame = int'(block_byte(value, 2) & 8'h1f);
        if (fe_frame == 0) begin
          multiframe_start();
        end
        fg_position(f, value, mask);
      end else begin
        blind_position(value, UNKNOWN);
      end
    end else if (fe_row == 0) begin
      fg_position(f, value, mask);
    end else begin
      channel_position(f, fe_row - 1, value, mask);
    end
    if (mask != '0) begin
      apply_flip(lane, lane_block.word, mask);
    end

    fe_slot++;
    if (fe_slot == 20) begin
      fe_slot = 0;
      if (fe_rows) begin
        fe_row++;
        if (fe_row == fmt_n_sub + 1) begin
          fe_row = 0;
          fe_frame++;
          if (fe_frame == fmt_mf) begin
            fe_frame = 0;
          end
        end
      end
    end
    fe_g++;
    if (fe_g == 1 + 20 * fmt_rows) begin
      fe_g = 0;
    end
    return value ^ mask;
  endfunction

  function void stray_block(logic [65:0] value);
    if (is_client(value)) begin
      void'(client_on_line(value, UNKNOWN, 1'b1));
    end
  endfunction

  function void blind_position(logic [65:0] value, int channel);
    if (is_client(value)) begin
      client_on_line(value, channel, 1'b1);
    end else if (value[1:0] == SYNC_DATA) begin
      fail($sformatf("transmit line carries a corrupted data block %017h", value));
    end else if (fe_mf_known && block_byte(value, 0) == TYPE_ORDERED && block_byte(value, 1) == TAG_CHANNEL
                 && value == channel_block(int'(block_byte(value, 2)), channel_count_field(value))) begin
      fe_carried[block_byte(value, 2)] = channel_count_field(value);
      fe_carried_ok[block_byte(value, 2)] = 1'b1;
    end
    rx_blind();
  endfunction

  function void fg_position(int f, logic [65:0] value, inout logic [65:0] mask);
    int announced;
    announced = int'(block_byte(value, 2) >> 7);
    if (fe_announce == UNKNOWN && fe_mf_known) begin
      fe_announce = announced;
      announcement_seen(announced);
    end
    if (value != fg_block(f, fe_announce == UNKNOWN ? announced : fe_announce, fe_frame)) begin
      fail($sformatf("fg overhead of fg slot %0d frame %0d: got %s, expected page %0d", f, fe_frame,
                     block_text(value), fe_announce));
      stray_block(value);
    end else if (fe_mf_known) begin
      span_accepted[fe_span % SPANS]++;
    end
    if (f == 0 && cor_fg_left != 0) begin
      cor_fg_left--;
      mask[34] = ~mask[34];
    end
    rx_fg(f, fe_frame, value ^ mask);
  endfunction

  function void announcement_seen(int announced);
    if (fe_page_id == UNKNOWN) begin
      return;
    end
    if (announced != fe_page_id) begin
      if (fe_switch == 0 || fe_switch == 1) begin
        fail($sformatf("multiframe announces page %0d with no switch latched", announced));
      end
      fe_switch = 0;
    end else if (fe_switch == 2) begin
      fail($sformatf("switch latched before the last frame but multiframe still announces page %0d", announced));
      fe_switch = 0;
    end else if (fe_switch == 3) begin
      fe_switch = 1;
    end
  endfunction

  function void last_frame_seen();
    if (fe_switch == 1) begin
      if (fe_switch_hi + TX_LATENCY <= now_cycle) begin
        fe_switch = 2;
      end else if (fe_switch_lo <= now_cycle) begin
        fe_switch = 3;
      end
    end
  endfunction

  function void multiframe_start();
    int page;
    bit on_previous;
    if (fe_mf_known) begin
      span_clean[fe_span % SPANS] = span_clean[fe_span % SPANS] && fe_page != UNKNOWN;
      fe_span++;
    end
    span_start[fe_span % SPANS] = now_cycle;
    span_accepted[fe_span % SPANS] = 0;
    span_client[fe_span % SPANS] = 0;
    span_delivered[fe_span % SPANS] = 0;
    span_clean[fe_span % SPANS] = 1'b1;
    if (fe_mf0) begin
      page = 0;
    end else if (fe_mf_known) begin
      page = fe_announce;
    end else begin
      page = UNKNOWN;
    end
    if (page != fe_page_id && page != UNKNOWN && fe_page_id != UNKNOWN) begin
      fe_switches_taken++;
    end
    fe_page_id = page;
    if (page != UNKNOWN && !cal_known[0][page]) begin
      page = UNKNOWN;
    end
    for (int c = 0; c < n_channels; c++) begin
      on_previous = fe_page_prev != UNKNOWN && cal_has[0][fe_page_prev][c];
      if (fe_mf0) begin
        fe_cm[c] = 0;
      end else if (fe_carried_ok[c]) begin
        fe_cm[c] = fe_carried[c];
      end else if (fe_page_prev != UNKNOWN && !on_previous) begin
        fe_cm[c] = 0;
      end else begin
        fe_cm[c] = UNKNOWN;
      end
      fe_carried_ok[c] = 1'b0;
      fe_acc[c] = 0;
      fe_first[c] = 1'b1;
      fe_p[c] = page == UNKNOWN ? 0 : fmt_mf * cal_s[0][page][c];
    end
    fe_mf_known = 1'b1;
    fe_mf0 = 1'b0;
    fe_fresh = 1'b0;
    fe_page_prev = page;
    fe_page = page;
    fe_announce = UNKNOWN;
    counts_at_multiframe();
    rx_multiframe_start();
  endfunction

  function void channel_position(int f, int sub, logic [65:0] value, inout logic [65:0] mask);
    logic [7:0] entry;
    int c;
    int limit;
    if (fe_page == UNKNOWN) begin
      blind_position(value, UNKNOWN);
      return;
    end
    entry = cal[0][fe_page][f][sub];
    if (entry[7] && cal_s[0][fe_page][entry[6:0]] == 0) begin
      entry = 8'h00;
    end
    if (!entry[7]) begin
      if (value != BLOCK_IDLE) begin
        fail($sformatf("unused sub-slot %0d of fg slot %0d holds %s", sub, f, block_text(value)));
        stray_block(value);
      end else begin
        span_accepted[fe_span % SPANS]++;
      end
      rx_channel_position(f, sub, value ^ mask);
      return;
    end
    c = int'(entry[6:0]);
    if (fe_first[c]) begin
      fe_first[c] = 1'b0;
      if (value != channel_block(c, channel_count_field(value))) begin
        fail($sformatf("channel %0d overhead (fg slot %0d sub-slot %0d) is %s", c, f, sub, block_text(value)));
        stray_block(value);
      end else begin
        span_accepted[fe_span % SPANS]++;
        fe_carried[c] = channel_count_field(value);
        fe_carried_ok[c] = 1'b1;
        if (fe_announce != UNKNOWN) begin
          limit = fmt_mf * cal_s[0][fe_announce][c] - 1;
          if (limit < 0) begin
            limit = 0;
          end
          if (fe_carried[c] > limit) begin
            fail($sformatf("channel %0d carries count %0d, above p - 1 = %0d of the next multiframe",
                           c, fe_carried[c], limit));
          end
        end
      end
      mask |= count_corruption(c, value);
    end else if (fe_cm[c] == UNKNOWN) begin
      if (is_client(value)) begin
        client_on_line(value, c, 1'b0);
      end else if (value != BLOCK_IDLE && value != BLOCK_ERROR) begin
        fail($sformatf("channel %0d position holds %s", c, block_text(value)));
      end
    end else begin
      fe_acc[c] += fe_cm[c];
      if (fe_acc[c] >= fe_p[c] - 1) begin
        fe_acc[c] -= fe_p[c] - 1;
        if (is_client(value)) begin
          if (client_on_line(value, c, 1'b0)) begin
            span_accepted[fe_span % SPANS]++;
            span_client[fe_span % SPANS]++;
          end
        end else if (value == BLOCK_ERROR) begin
          error_on_line(c);
        end else begin
          fail($sformatf("channel %0d data position (count %0d, fg slot %0d sub-slot %0d frame %0d) holds %s",
                         c, fe_cm[c], f, sub, fe_frame, block_text(value)));
          stray_block(value);
        end
      end else if (value != BLOCK_IDLE) begin
        fail($sformatf("channel %0d idle position (count %0d, fg slot %0d sub-slot %0d frame %0d) holds %s",
                       c, fe_cm[c], f, sub, fe_frame, block_text(value)));
        stray_block(value);
      end
    end
    rx_channel_position(f, sub, value ^ mask);
  endfunction

  // receive model: what the receiver of the spec makes of the looped stream
  int rx_page_cur = 0;
  int rx_announce = 0;
  int rx_cnt_cur [128];
  int rx_cnt_next [128];
  bit rx_had_overhead [128];
  int rx_last_good [128];
  bit rx_have_good [128];
  int rx_good_span [128];
  int rx_acc [128];
  int rx_p [128];
  bit rx_first [128];
  bit rx_known = 1'b0;
  bit rx_page_known = 1'b0;
  bit rx_lock = 1'b0;
  int rx_lock_span = 0;
  int rx_stage = 0;
  int rx_clean_steps = 0;
  int rx_marker_rows = 0;
  int rx_goh_seen = 0;
  bit rx_align_open = 1'b0;
  bit rx_lock_late = 1'b0;
  int rx_lock_grace = GRACE;
  bit rx_hold = 1'b0;
  int rx_bad_header [4];
  int rx_missing_marker [4];
  int rx_missing_goh = 0;
  int rx_missing_fg = 0;
  int rx_corrected = 0;
  int rx_uncorrectable = 0;
  int rx_losses = 0;
  int rx_relocks = 0;

  function void rx_clear();
    rx_page_cur = 0;
    rx_announce = 0;
    for (int c = 0; c < 128; c++) begin
      rx_cnt_cur[c] = UNKNOWN;
      rx_cnt_next[c] = UNKNOWN;
      rx_had_overhead[c] = 1'b0;
      rx_last_good[c] = 0;
      rx_have_good[c] = 1'b0;
      rx_good_span[c] = 0;
      rx_first[c] = 1'b0;
    end
    rx_known = 1'b0;
  endfunction

  function void rx_disturb(string why);
    if (rx_lock) begin
      rx_losses++;
    end
    rx_lock = 1'b0;
    rx_stage = 0;
    rx_clean_steps = 0;
    rx_marker_rows = 0;
    rx_align_open = 1'b0;
    rx_lock_late = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_bad_header[lane] = 0;
      rx_missing_marker[lane] = 0;
    end
    rx_missing_goh = 0;
    rx_missing_fg = 0;
    release_recent(TX_LATENCY);
  endfunction

  // entries pushed in the last window cycles become optional
  function void release_recent(longint window);
    for (int c = 0; c < n_channels; c++) begin
      for (int k = ex_tail[c] - 1; k >= ex_head[c]; k--) begin
        if (window >= 0 && ex_at[c][k % EXPECT_DEPTH] + window < now_cycle) begin
          break;
        end
        ex_required[c][k % EXPECT_DEPTH] = 1'b0;
      end
    end
  endfunction

  function void start_chaos();
    rx_chaos = 1'b1;
    release_recent(-1);
    rx_blind_until = 64'h7fff_ffff_ffff_ffff;
  endfunction

  function void rx_stream_break();
    rx_known = 1'b0;
    rx_disturb("stream break");
  endfunction

  function void rx_lane_block(int lane, logic [65:0] value);
    if (value[1:0] == SYNC_DATA || value[1:0] == SYNC_CONTROL) begin
      rx_bad_header[lane] = 0;
    end else begin
      rx_bad_header[lane]++;
      if (rx_bad_header[lane] == 4) begin
        rx_disturb("block lock");
      end
      if (rx_stage == 0) begin
        rx_clean_steps = 0;
        rx_marker_rows = 0;
      end
    end
  endfunction

  function void rx_lane_step();
    if (rx_stage == 0 && !rx_hold) begin
      rx_clean_steps++;
    end
  endfunction

  function void rx_marker(int lane, logic [65:0] value);
    if (value == marker_block(lane)) begin
      rx_missing_marker[lane] = 0;
    end else begin
      rx_missing_marker[lane]++;
      if (rx_missing_marker[lane] == 3) begin
        rx_disturb("marker lock");
      end
    end
    if (lane == 3 && rx_stage != 0) begin
      rx_align_open = 1'b0;
    end
    if (lane == 3 && rx_stage == 0 && rx_clean_steps >= 32) begin
      rx_marker_rows++;
      if (rx_marker_rows == 2) begin
        rx_stage = 1;
        rx_goh_seen = 0;
        rx_align_open = 1'b1;
      end
    end
  endfunction

  function void rx_goh(logic [65:0] value);
    if (value == group_block()) begin
      rx_missing_goh = 0;
      if (rx_stage == 1) begin
        // the lanes may be aligned only at the marker round after the one that completed marker lock, and a
        // group overhead before it may then be missed, which can put the receiver's lock a multiframe later
        rx_lock_late |= rx_align_open;
        rx_goh_seen++;
        if (rx_goh_seen == 2) begin
          rx_stage = 2;
        end
      end
    end else begin
      rx_missing_goh++;
      if (rx_missing_goh == 3) begin
        rx_disturb("group lock");
      end
    end
  endfunction

  function void rx_fg(int f, int frame, logic [65:0] value);
    bit good;
    if (f != 0) begin
      return;
    end
    good = is_fg_overhead(value, 0) && int'(block_byte(value, 2) & 8'h1f) == frame;
    if (good) begin
      rx_missing_fg = 0;
      rx_announce = int'(block_byte(value, 2) >> 7);
      if (rx_stage == 2 && frame == 0) begin
        rx_stage = 3;
      end else if (rx_stage == 3) begin
        rx_stage = 4;
        rx_lock = 1'b1;
        rx_lock_span = fe_span;
        rx_lock_grace = rx_lock_late ? GRACE + 1 : GRACE;
        rx_relocks++;
      end
    end else if (rx_lock) begin
      rx_missing_fg++;
      if (rx_missing_fg == 3) begin
        rx_disturb("fg lock");
      end
    end else if (rx_stage == 3) begin
      rx_stage = 2;
    end
  endfunction

  function void rx_blind();
    rx_known = 1'b0;
  endfunction

  function void rx_multiframe_start();
    int page;
    // a loss of lock keeps the receive page, so a stream the far end could not follow still
    // switches to the last good announcement; only a core reset returns it to page A
    page = rx_announce;
    if (fe_mf0) begin
      page = 0;
    end
    rx_page_cur = page;
    rx_announce = page;
    rx_page_known = cal_known[1][page];
    for (int c = 0; c < n_channels; c++) begin
      if (rx_had_overhead[c]) begin
        rx_cnt_cur[c] = rx_cnt_next[c];
      end else if (rx_known) begin
        rx_cnt_cur[c] = 0;
      end else begin
        rx_cnt_cur[c] = UNKNOWN;
      end
      rx_had_overhead[c] = 1'b0;
      rx_cnt_next[c] = UNKNOWN;
      rx_acc[c] = 0;
      rx_first[c] = 1'b1;
      rx_p[c] = fmt_mf * cal_s[1][page][c];
    end
    rx_known = fe_page != UNKNOWN;
  endfunction

  function void rx_channel_position(int f, int sub, logic [65:0] value);
    logic [7:0] entry;
    int c;
    int limit;
    int taken;
    count_status_t status;
    bit required;
    if (!rx_known || !rx_page_known) begin
      return;
    end
    entry = cal[1][rx_page_cur][f][sub];
    if (!entry[7] || cal_s[1][rx_page_cur][entry[6:0]] == 0) begin
      return;
    end
    c = int'(entry[6:0]);
    if (rx_first[c]) begin
      rx_first[c] = 1'b0;
      limit = fmt_mf * cal_s[1][rx_announce][c] - 1;
      if (limit < 0) begin
        limit = 0;
      end
      decode_count(value, c, rx_last_good[c], limit, taken, status);
      rx_had_overhead[c] = 1'b1;
      if (status != COUNT_UNCORRECTABLE) begin
        rx_cnt_next[c] = taken;
        rx_last_good[c] = taken;
        if (!rx_have_good[c] || rx_good_span[c] <= rx_lock_span) begin
          rx_good_span[c] = fe_span;
        end
        rx_have_good[c] = 1'b1;
      end else begin
        rx_cnt_next[c] = rx_have_good[c] ? taken : UNKNOWN;
      end
      if (rx_lock && status == COUNT_CORRECTED) begin
        rx_corrected++;
      end
      if (rx_lock && status == COUNT_UNCORRECTABLE) begin
        rx_uncorrectable++;
      end
      return;
    end
    if (rx_cnt_cur[c] == UNKNOWN) begin
      return;
    end
    rx_acc[c] += rx_cnt_cur[c];
    if (rx_acc[c] >= rx_p[c] - 1) begin
      rx_acc[c] -= rx_p[c] - 1;
      required = rx_lock && fe_span >= rx_lock_span + rx_lock_grace && rx_good_span[c] > rx_lock_span
                 && rx_good_span[c] < fe_span && span_clean[fe_span % SPANS];
      expect_out(c, value, required, value[1:0] != SYNC_DATA && value[1:0] != SYNC_CONTROL);
    end
  endfunction

  // client input: 0 off, 1 paced at each channel's rate, 2 two blocks a now_cycle, 3 pairs of one channel
  int client_mode = 0;
  logic [31:0] client_rate [CHANNELS];
  logic [31:0] client_phase [CHANNELS];
  int client_pending [CHANNELS];
  bit client_flood [CHANNELS];
  int client_rr = 0;
  int client_bad_every = 0;
  int client_offers = 0;
  int client_written = 0;
  int wr_seq [128];
  longint wr_time [CHANNELS][SEQ_WINDOW];
  int tx_min_seq [128];
  longint core_release_at = 0;
  longint core_assert_at = 0;
  int core_reset_edges = 0;

  // the power-up reset is low from time zero and has no fall, so the synchronizer clears only at the first
  // edge and the core acts one edge later; every later reset falls while the clock runs
  int core_ready_edge = CORE_RESET_EDGE + 1;

  // receive expectation, one queue a channel
  logic [65:0] ex_value [CHANNELS][EXPECT_DEPTH];
  bit ex_required [CHANNELS][EXPECT_DEPTH];
  bit ex_loose [CHANNELS][EXPECT_DEPTH];
  int ex_span [CHANNELS][EXPECT_DEPTH];
  longint ex_at [CHANNELS][EXPECT_DEPTH];
  int ex_head [CHANNELS];
  int ex_tail [CHANNELS];
  int rx_max_pushed [128];
  int rx_min_seq [128];
  int rx_last_out [128];
  longint rx_blind_until = 64'h7fff_ffff_ffff_ffff;
  int rx_delivered = 0;
  int rx_lenient = 0;
  bit rx_chaos = 1'b0;
  int rx_unchecked = 0;

  // accounting within an epoch (from one core reset to the next)
  int tx_gaps [128];
  int tx_errs [128];
  int rx_gaps [128];
  int rx_optional_gaps [128];
  int tx_drop_count [128];
  int tx_empty_count [128];
  int rx_drop_count [128];
  int rx_empty_count [128];
  bit tx_saturated [128];
  int tx_errs_at_read [128];
  bit rx_saturated [128];
  int tx_parity_count = 0;
  int rx_parity_count = 0;
  int tx_parity_hits = 0;
  int rx_parity_hits = 0;
  int tx_parity_allow = 0;
  longint tx_parity_from = 0;
  int tx_replaced [128];
  int rx_parity_allow = 0;
  int counts_corrected_read = 0;
  int counts_uncorrectable_read = 0;
  bit tx_epoch_clean = 1'b1;
  bit rx_epoch_clean = 1'b1;

  function void new_epoch();
    for (int c = 0; c < 128; c++) begin
      tx_gaps[c] = 0;
      tx_errs[c] = 0;
      tx_replaced[c] = 0;
      tx_errs_at_read[c] = 0;
      rx_gaps[c] = 0;
      rx_optional_gaps[c] = 0;
      tx_drop_count[c] = 0;
      tx_empty_count[c] = 0;
      rx_drop_count[c] = 0;
      rx_empty_count[c] = 0;
      tx_saturated[c] = 1'b0;
      rx_saturated[c] = 1'b0;
    end
    tx_parity_count = 0;
    rx_parity_count = 0;
    tx_parity_hits = 0;
    rx_parity_hits = 0;
    counts_corrected_read = 0;
    counts_uncorrectable_read = 0;
    rx_corrected = 0;
    rx_uncorrectable = 0;
    tx_epoch_clean = 1'b1;
    rx_epoch_clean = 1'b1;
  endfunction

  function void clear_scoreboards();
    for (int c = 0; c < 128; c++) begin
      wr_seq[c] = 0;
      tx_min_seq[c] = 0;
      fe_last_seq[c] = -1;
      rx_max_pushed[c] = -1;
      rx_min_seq[c] = 0;
      rx_last_out[c] = -1;
    end
    for (int c = 0; c < n_channels; c++) begin
      ex_head[c] = 0;
      ex_tail[c] = 0;
      client_pending[c] = 0;
      client_phase[c] = '0;
      client_rate[c] = '0;
      client_flood[c] = 1'b0;
    end
  endfunction

  // a core reset loses every queued block: later copies of them are stale
  // a core reset clears both pages of both directions
  function void clear_pages();
    for (int d = 0; d < 2; d++) begin
      for (int p = 0; p < 2; p++) begin
        for (int f = 0; f < 8; f++) begin
          for (int sub = 0; sub < 480; sub++) begin
            cal[d][p][f][sub] = 8'h00;
          end
        end
        for (int c = 0; c < 128; c++) begin
          cal_s[d][p][c] = 0;
          cal_has[d][p][c] = 1'b0;
        end
        cal_known[d][p] = 1'b1;
      end
    end
  endfunction

  function void core_reset_seen();
    clear_pages();
    for (int c = 0; c < n_channels; c++) begin
      tx_min_seq[c] = wr_seq[c];
      if (fe_last_seq[c] < wr_seq[c] - 1) begin
        fe_last_seq[c] = wr_seq[c] - 1;
      end
      rx_min_seq[c] = rx_max_pushed[c] + 1;
      ex_head[c] = ex_tail[c];
    end
    rx_blind_until = 64'h7fff_ffff_ffff_ffff;
    rx_clear();
    rx_disturb("core reset");
  endfunction

  function longint written_at(int c, int seq);
    return wr_time[c][seq % SEQ_WINDOW];
  endfunction

  // transmit scoreboard: a client block seen by the far end
  function bit client_on_line(logic [65:0] value, int c, bit blind);
    int channel;
    int seq;
    int from;
    channel = client_channel(value);
    seq = client_seq(value);
    if (!blind && channel != c) begin
      fail($sformatf("channel %0d position carries %s", c, block_text(value)));
      return 1'b0;
    end
    if (channel >= n_channels) begin
      fail($sformatf("transmit line carries %s, whose channel the block must discard", block_text(value)));
      return 1'b0;
    end
    if (seq >= wr_seq[channel]) begin
      fail($sformatf("transmit line carries %s, which was never written", block_text(value)));
      return 1'b0;
    end
    if (seq < tx_min_seq[channel]) begin
      fail($sformatf("transmit line carries %s, written before the last core reset", block_text(value)));
      return 1'b0;
    end
    if (seq <= fe_last_seq[channel]) begin
      fail($sformatf("transmit line carries %s after seq %0d", block_text(value), fe_last_seq[channel]));
      return 1'b0;
    end
    if (fe_err_at[channel] != 0 && written_at(channel, seq) + TX_LATENCY < fe_err_at[channel]) begin
      if (tx_parity_allow != 0 && seq == fe_last_seq[channel] + 2 && written_at(channel, seq - 1) >= tx_parity_from) begin
        tx_parity_allow--;
        tx_parity_hits++;
        tx_replaced[channel]++;
        tx_errs[channel]--;
      end else begin
        fail($sformatf("channel %0d sent an error block at cycle %0d while seq %0d (written at cycle %0d) was queued",
                       channel, fe_err_at[channel], seq, written_at(channel, seq)));
      end
    end
    fe_err_at[channel] = 0;
    from = fe_last_seq[channel] + 1;
    tx_gaps[channel] += seq - from;
    fe_last_seq[channel] = seq;
    fe_client_blocks++;
    return 1'b1;
  endfunction

  function void error_on_line(int c);
    tx_errs[c]++;
    fe_err_at[c] = now_cycle;
  endfunction

  // receive scoreboard
  function void expect_out(int c, logic [65:0] value, bit required, bit loose);
    int slot;
    if (ex_tail[c] - ex_head[c] >= EXPECT_DEPTH) begin
      slot = ex_head[c] % EXPECT_DEPTH;
      if (ex_required[c][slot]) begin
        rx_gaps[c]++;
      end
      ex_head[c]++;
    end
    slot = ex_tail[c] % EXPECT_DEPTH;
    ex_value[c][slot] = value;
    ex_required[c][slot] = required && !loose;
    ex_loose[c][slot] = loose;
    ex_span[c][slot] = fe_span;
    ex_at[c][slot] = now_cycle;
    ex_tail[c]++;
    if (is_client(value) && client_channel(value) == c && client_seq(value) > rx_max_pushed[c]) begin
      rx_max_pushed[c] = client_seq(value);
    end
  endfunction

  function void client_out_seen(int c, logic [65:0] value);
    int found;
    int slot;
    int limit;
    if (c >= n_channels) begin
      fail($sformatf("client_out gives %s on channel %0d", block_text(value), c));
      return;
    end
    if (rx_chaos) begin
      rx_unchecked++;
      return;
    end
    if (is_client(value) && client_seq(value) < rx_min_seq[c] && client_channel(value) == c) begin
      fail($sformatf("client_out channel %0d gives %s, which arrived before the last core reset", c,
                     block_text(value)));
      return;
    end
    found = -1;
    limit = ex_tail[c] - ex_head[c];
    for (int k = 0; k < limit && found < 0; k++) begin
      slot = (ex_head[c] + k) % EXPECT_DEPTH;
      if (ex_value[c][slot] == value || (ex_loose[c][slot] && value == BLOCK_ERROR)) begin
        found = k;
      end
    end
    if (found < 0 && rx_parity_allow != 0 && value == BLOCK_ERROR
        && ex_tail[c] != ex_head[c] && is_client(ex_value[c][ex_head[c] % EXPECT_DEPTH])) begin
      rx_parity_allow--;
      rx_parity_hits++;
      found = 0;
      value = ex_value[c][ex_head[c] % EXPECT_DEPTH];
    end
    if (found >= 0) begin
      for (int k = 0; k < found; k++) begin
        slot = ex_head[c] % EXPECT_DEPTH;
        if (ex_required[c][slot]) begin
          rx_gaps[c]++;
          if (rx_gaps[c] <= 3) begin
            note($sformatf("channel %0d skipped %s pushed at cycle %0d", c, block_text(ex_value[c][slot]),
                           ex_at[c][slot]));
          end
        end else begin
          rx_optional_gaps[c]++;
        end
        ex_head[c]++;
      end
      slot = ex_head[c] % EXPECT_DEPTH;
      if (is_client(value)) begin
        span_delivered[ex_span[c][slot] % SPANS]++;
        rx_last_out[c] = client_seq(value);
      end
      ex_head[c]++;
      rx_delivered++;
      return;
    end
    if (now_cycle < rx_blind_until) begin
      if (value == BLOCK_ERROR || (is_client(value) && client_channel(value) == c
                                   && client_seq(value) > rx_last_out[c])) begin
        rx_lenient++;
        if (is_client(value)) begin
          rx_last_out[c] = client_seq(value);
        end
        return;
      end
    end
    if (ex_tail[c] != ex_head[c]) begin
      slot = ex_head[c] % EXPECT_DEPTH;
      fail($sformatf("client_out channel %0d gives %s, expected %s (pushed at cycle %0d)", c, block_text(value),
                     block_text(ex_value[c][slot]), ex_at[c][slot]));
    end else begin
      fail($sformatf("client_out channel %0d gives %s, with nothing expected", c, block_text(value)));
    end
  endfunction

  // client driver and output monitor, on the falling edge of the core clock
  function void pick(int slot, int channel, int seq_offset);
    if (slot == 0) begin
      drive_chan0 = 7'(channel);
      drive_data0 = client_block(channel, wr_seq[channel] + seq_offset);
    end else begin
      drive_chan1 = 7'(channel);
      drive_data1 = client_block(channel, wr_seq[channel] + seq_offset);
    end
  endfunction

  function void client_cycle(bit ready, bit in_reset);
    int chosen [2];
    int n;
    int c;
    logic [32:0] sum;
    if (client_mode == 1 || client_mode == 3) begin
      for (int i = 0; i < n_channels; i++) begin
        sum = {1'b0, client_phase[i]} + {1'b0, client_rate[i]};
        client_phase[i] = sum[31:0];
        if (sum[32] && client_pending[i] < 64) begin
          client_pending[i]++;
        end
      end
    end
    n = 0;
    if (client_mode == 1) begin
      for (int k = 0; k < n_channels && n < 2; k++) begin
        c = (client_rr + k) % n_channels;
        if (client_pending[c] > n) begin
          chosen[n] = c;
          n++;
          if (n == 1 && client_pending[c] >= 2 && now_cycle[0]) begin
            chosen[1] = c;
            n = 2;
          end
        end
      end
    end else if (client_mode == 2) begin
      for (int k = 0; k < n_channels && n < 2; k++) begin
        c = (client_rr + k) % n_channels;
        if (client_flood[c]) begin
          chosen[n] = c;
          n++;
          if (n == 1 && now_cycle[2:0] == 3'd5) begin
            chosen[1] = c;
            n = 2;
          end
        end
      end
    end else if (client_mode == 3) begin
      for (int k = 0; k < n_channels && n == 0; k++) begin
        c = (client_rr + k) % n_channels;
        if (client_pending[c] >= 2) begin
          chosen[0] = c;
          chosen[1] = c;
          n = 2;
        end
      end
    end
    drive_valid = 2'b00;
    for (int i = 0; i < n; i++) begin
      pick(i, chosen[i], (i == 1 && chosen[1] == chosen[0]) ? 1 : 0);
      drive_valid[i] = 1'b1;
    end
    if (client_bad_every != 0 && n < 2 && client_offers % client_bad_every == 0) begin
      drive_chan1 = 7'(n_channels + client_offers % (128 - n_channels));
      drive_data1 = client_block(int'(drive_chan1), client_offers);
      drive_valid[1] = 1'b1;
    end
    if (n != 0) begin
      client_offers++;
    end
    if (ready && in_reset && core_reset_edges >= core_ready_edge) begin
      fail($sformatf("client_in_ready is 1 after core_clk edge %0d since core_rst_n fell, expected 0 from edge %0d",
                     core_reset_edges, core_ready_edge));
    end
    if (ready && !in_reset && core_release_at != 0 && now_cycle - core_release_at < 128) begin
      fail($sformatf("client_in_ready is 1 %0d cycles after core reset, expected 0 for 128",
                     now_cycle - core_release_at));
    end
    if (ready) begin
      for (int i = 0; i < n; i++) begin
        c = chosen[i];
        wr_time[c][wr_seq[c] % SEQ_WINDOW] = now_cycle + 1;
        wr_seq[c]++;
        client_written++;

        // A write taken after core_rst_n falls, before the core acts on the reset, is lost with it.
        // It belongs to the epoch that the reset ends and is no gap of the next one.
        if (in_reset) begin
          tx_min_seq[c] = wr_seq[c];
          fe_last_seq[c] = wr_seq[c] - 1;
        end
        if (client_mode != 2 && client_pending[c] > 0) begin
          client_pending[c]--;
        end
      end
      if (n != 0) begin
        client_rr = (chosen[n - 1] + 1) % n_channels;
      end
    end
  endfunction

  function void output_cycle(bit in_reset, logic [1:0] valid, logic [6:0] chan0, logic [65:0] data0,
                             logic [6:0] chan1, logic [65:0] data1);
    if (in_reset && now_cycle - core_assert_at > 6 && valid != 2'b00) begin
      fail("client_out_valid is set in core reset");
    end
    // the outputs are judged only once the reset has passed its synchronizer
    if (in_reset && now_cycle - core_assert_at <= 6) begin
      return;
    end
    if (valid[0]) begin
      client_out_seen(int'(chan0), data0);
    end
    if (valid[1]) begin
      client_out_seen(int'(chan1), data1);
    end
  endfunction


  function void set_rate(int c, real blocks_per_cycle);
    real scaled;
    scaled = blocks_per_cycle * 4294967296.0;
    if (scaled > 4294967295.0) begin
      scaled = 4294967295.0;
    end
    client_rate[c] = 32'(longint'(scaled));
  endfunction

  // multiframe length in core cycles for the current format
  function real multiframe_cycles();
    real blocks;
    blocks = real'((fmt_n_sub + 1) * fmt_mf * 20) * (1.0 + 1.0 / (20.0 * fmt_rows)) / (1.0 - 1.0 / fmt_am);
    return blocks * line_period_ns / 2.0 / core_period_ns;
  endfunction

  // a channel at its full capacity: p - 1 blocks a multiframe
  function void full_rate(int c, int page, real share);
    set_rate(c, share * real'(fmt_mf * cal_s[0][page][c] - 1) / multiframe_cycles());
  endfunction

  // count bounds from the reference model, checked at each multiframe start; a run that outlasts its bounds fails
  logic [59:0] count_bounds [64 * COUNT_MULTIFRAMES];
  int counts_base = UNKNOWN;
  int counts_multiframes = 0;
  int counts_checked = 0;
  bit counts_overrun = 1'b0;
  int settle_run = 0;
  bit settle_watch = 1'b0;

  function void counts_at_multiframe();
    int k;
    int low;
    int high;
    bit settled;
    if (counts_base != UNKNOWN) begin
      k = fe_span - counts_base;
      if (k >= 0 && k < counts_multiframes) begin
        for (int c = 0; c < n_channels; c++) begin
          low = int'(count_bounds[k * 64 + c][59:40]);
          high = int'(count_bounds[k * 64 + c][39:20]);
          if (fe_cm[c] != UNKNOWN && (fe_cm[c] < low || fe_cm[c] > high)) begin
            fail($sformatf("channel %0d count %0d in multiframe %0d after the clients started, bounds %0d to %0d",
                           c, fe_cm[c], k, low, high));
          end
          if (c == 0 && fe_cm[c] != UNKNOWN) begin
            $display("count of channel 0 in multiframe %0d after the clients started: %0d, model %0d", k, fe_cm[c],
                     int'(count_bounds[k * 64][19:0]));
          end
        end
        counts_checked = k + 1;
      end else if (k >= counts_multiframes && !counts_overrun) begin
        counts_overrun = 1'b1;
        fail($sformatf("the count bounds end after %0d multiframes, and the run goes on past them",
                       counts_multiframes));
      end
    end
    if (settle_watch) begin
      settled = 1'b1;
      for (int c = 0; c < n_channels; c++) begin
        if (fe_p[c] != 0 && (fe_cm[c] == UNKNOWN || fe_cm[c] < fe_p[c] - 1 - SETTLE_MARGIN)) begin
          settled = 1'b0;
        end
      end
      settle_run = settled ? settle_run + 1 : 0;
    end
  endfunction

  real core_period_ns = 0.6779;
  real line_period_ns = 1.28;
  logic [1:0] drive_valid = 2'b00;
  logic [6:0] drive_chan0 = '0;
  logic [6:0] drive_chan1 = '0;
  logic [65:0] drive_data0 = '0;
  logic [65:0] drive_data1 = '0;
  int fe_client_blocks = 0;

  function new();
    derive_format();
    clear_scoreboards();
    new_epoch();
    rx_clear();
    for (int lane = 0; lane < 4; lane++) begin
      hist_count[lane] = 0;
    end
  endfunction

endclass

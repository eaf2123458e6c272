`timescale 1ps/10fs

module line_loopback_tb;

  import fgm_pkg::*;

  localparam int MAX_DELAY = 12;

  // format under test, changed only in reset
  logic [19:0] FG_MASK = 20'h818a4;
  int          N_SUB = 4;
  int          MF_LOG2 = 1;
  int          GROUP_ROWS = 3;
  int          AM_SPACING = 16;

  // clocks
  logic core_clk = 1'b0;
  logic tx_line_clk = 1'b0;

  always #338.95 core_clk = ~core_clk;
  always #640 tx_line_clk = ~tx_line_clk;

  // resets as the top builds them
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic core_rst;
  logic core_rx_rst;
  logic core_tx_rst;
  logic tx_line_rst;
  logic [3:0] rx_lane_rst;
  logic [3:0] rx_clk;

  rst_sync u_rst_core (.clk(core_clk), .arst_n(core_rst_n), .scan_mode(1'b0), .rst(core_rst));
  rst_sync u_rst_core_rx (.clk(core_clk), .arst_n(core_rst_n & rx_rst_n), .scan_mode(1'b0), .rst(core_rx_rst));
  rst_sync u_rst_core_tx (.clk(core_clk), .arst_n(core_rst_n & tx_rst_n), .scan_mode(1'b0), .rst(core_tx_rst));
  rst_sync u_rst_tx_line (.clk(tx_line_clk), .arst_n(core_rst_n & tx_rst_n), .scan_mode(1'b0), .rst(tx_line_rst));

  for (genvar r = 0; r < 4; r++) begin : g_rx_rst
    rst_sync u_rst_rx_lane (.clk(rx_clk[r]), .arst_n(core_rst_n & rx_rst_n), .scan_mode(1'b0), .rst(rx_lane_rst[r]));
  end

  // checks start once the first reset has reached every core-side unit, so that a random start state is not judged
  logic powered = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst && core_rx_rst && core_tx_rst && tx_line_rst) begin
      powered <= 1'b1;
    end
  end

  logic [19:0] cfg_fg_slot_mask;
  logic [8:0]  cfg_n_sub;
  logic [2:0]  cfg_mf_log2;
  logic [9:0]  cfg_group_rows;
  logic [14:0] cfg_am_spacing;

  assign cfg_fg_slot_mask = FG_MASK;
  assign cfg_n_sub = 9'(N_SUB);
  assign cfg_mf_log2 = 3'(MF_LOG2);
  assign cfg_group_rows = 10'(GROUP_ROWS);
  assign cfg_am_spacing = 15'(AM_SPACING);

  // client blocks that look like lane markers, by group stream position and lane number
  int unsigned lookalike [int unsigned];

  // reference format: the block at each group stream position
  function automatic logic [65:0] position_block(input int unsigned index);
    int unsigned slot;
    int unsigned row;
    int unsigned fg_row;
    int unsigned frame;
    int unsigned multiframe;
    logic [7:0]  tag;
    logic [7:0]  field;
    logic [2:0]  fg_index;
    slot = index % 20;
    row = index / 20;
    fg_row = row % (N_SUB + 1);
    frame = (row / (N_SUB + 1)) % (1 << MF_LOG2);
    multiframe = row / ((N_SUB + 1) << MF_LOG2);
    if (FG_MASK[slot] && fg_row == 0) begin
      fg_index = 3'd0;
      for (int s = 0; s < 20; s++) begin
        if (s < int'(slot) && FG_MASK[s]) begin
          fg_index = fg_index + 3'd1;
        end
      end
      tag = TAG_FG + {5'd0, fg_index};
      field = {1'(multiframe / 3), 2'b00, 5'(frame)};
      return {32'h6996_3cc3, crc8_16({tag, field}), field, tag, TYPE_ORDERED, SYNC_CONTROL};
    end
    if (lookalike.exists(index)) begin
      return {48'h6996_3cc3_5aa5, 6'd0, 2'(lookalike[index]), TYPE_ORDERED, SYNC_CONTROL};
    end
    return {32'(index), ~32'(index), SYNC_DATA};
  endfunction

  function automatic logic expected_page(input int unsigned index);
    int unsigned multiframe;
    multiframe = (index / 20) / ((N_SUB + 1) << MF_LOG2);
    return 1'(multiframe / 3);
  endfunction

  // transmit: mapper model, framer, lanes
  logic        pos_room;
  logic [1:0]  pos_valid;
  logic [65:0] pos_block0;
  logic [65:0] pos_block1;
  logic [3:0]  lane_wr;
  logic [65:0] lane_block [4];
  logic [3:0]  lane_room;
  logic [3:0]  lane_ready;
  logic        lanes_ready;
  logic [32:0] tx_data [4];
  logic [3:0]  tx_clk;
  int unsigned next_index;
  logic        mapper_pause = 1'b0;

  // the mapper pops a pair in a cycle with pos_room and sends it two cycles later
  logic        popped;
  logic [65:0] popped_block0;
  logic [65:0] popped_block1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      popped <= 1'b0;
      pos_valid <= 2'b00;
      next_index <= 0;
    end else begin
      popped <= 1'b0;
      if (pos_room && !mapper_pause && ($urandom % 8) != 0) begin
        popped <= 1'b1;
        popped_block0 <= position_block(next_index);
        popped_block1 <= position_block(next_index + 1);
        next_index <= next_index + 2;
      end
      pos_valid <= {popped, popped};
      pos_block0 <= popped_block0;
      pos_block1 <= popped_block1;
    end
  end

  ltx_framer u_tx_framer (
    .clk(core_clk),
    .rst(core_rst),
    .cfg_group_rows(cfg_group_rows),
    .cfg_am_spacing(cfg_am_spacing),
    .pos_room(pos_room),
    .pos_valid(pos_valid),
    .pos_block0(pos_block0),
    .pos_block1(pos_block1),
    .lane_rst(core_tx_rst),
    .lane_room(lane_room),
    .lane_wr(lane_wr),
    .lane_block0(lane_block[0]),
    .lane_block1(lane_block[1]),
    .lane_block2(lane_block[2]),
    .lane_block3(lane_block[3])
  );

  assign lanes_ready = &lane_ready;

  for (genvar t = 0; t < 4; t++) begin : g_tx
    ltx_lane u_lane (
      .core_clk(core_clk),
      .core_rst(core_tx_rst),
      .wr_en(lane_wr[t]),
      .wr_block(lane_block[t]),
      .wr_room(lane_room[t]),
      .line_clk(tx_line_clk),
      .line_rst(tx_line_rst),
      .lane_ready(lane_ready[t]),
      .lanes_ready(lanes_ready),
      .lane_data(tx_data[t]),
      .lane_clk(tx_clk[t])
    );
  end

  // the four markers of a round must leave the pins in one line cycle
  function automatic logic [65:0] lane_marker(input int lane);
    return {48'h6996_3cc3_5aa5, 6'd0, 2'(lane), TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  logic [32:0] tx_last [4];
  int          marker_cycles = 0;
  int          marker_skews = 0;
  int          mid_round_restarts = 0;
  int          lookalikes_sent = 0;

  always @(posedge core_clk) begin
    if (u_tx_framer.restart && u_tx_framer.refill_lanes != 4'd0) begin
      mid_round_restarts = mid_round_restarts + 1;
    end
  end

  always @(posedge tx_clk[0]) begin
    logic [3:0] marker_now;
    for (int t = 0; t < 4; t++) begin
      marker_now[t] = ({tx_data[t], tx_last[t]} == lane_marker(t));
      tx_last[t] <= tx_data[t];
    end
    if (powered && marker_now == 4'hf) begin
      marker_cycles = marker_cycles + 1;
    end else if (powered && lookalike.num() != 0 && $onehot(marker_now)) begin
      lookalikes_sent = lookalikes_sent + 1;
    end else if (powered && marker_now != 4'h0) begin
      marker_skews = marker_skews + 1;
      fail($sformatf("transmit markers %b alone in their line cycle", marker_now));
    end
  end

  // line model: lane swap, a clock phase and a word delay for each lane, and faults
  int          lane_map [4];
  int          lane_delay [4];
  int          lane_phase [4];
  int          corrupt_markers [4];
  int          corrupt_headers [4];
  logic [32:0] rx_data [4];

  for (genvar t = 0; t < 4; t++) begin : g_line
    logic        clk_out = 1'b1;
    logic [32:0] delay [MAX_DELAY + 1];
    logic        low_word = 1'b1;
    logic        marker_low = 1'b0;
    logic [32:0] word;
    logic [32:0] head;

    always @(tx_clk[t]) begin
      clk_out <= #(lane_phase[t]) tx_clk[t];
    end


    always @(posedge clk_out) begin
      word = tx_data[t];
      if (low_word && corrupt_headers[t] > 0) begin
        word[1:0] = 2'b00;
        corrupt_headers[t] = corrupt_headers[t] - 1;
      end
      if (!low_word && marker_low && word == 33'h0d32c7986 && corrupt_markers[t] > 0) begin
        word[8] = ~word[8];
        corrupt_markers[t] = corrupt_markers[t] - 1;
      end
      marker_low <= low_word && ((word & ~33'h0c00) == 33'h16a94012e);
      low_word <= tx_line_rst | ~low_word;
      delay[0] <= word;
      for (int d = 1; d <= MAX_DELAY; d++) begin
        delay[d] <= delay[d-1];
      end
    end

    always @(negedge clk_out) begin
      head <= delay[lane_delay[t]];
    end
  end

  logic [3:0]  line_clk_out;
  logic [32:0] line_head [4];

  for (genvar t = 0; t < 4; t++) begin : g_line_out
    assign line_clk_out[t] = g_line[t].clk_out;
    assign line_head[t] = g_line[t].head;
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      rx_clk[lane_map[t]] = line_clk_out[t];
      rx_data[lane_map[t]] = line_head[t];
    end
  end

  // receive: lanes, deskew, framer
  logic [3:0]  rd_en;
  logic [32:0] rd_data [4];
  logic [3:0]  rd_empty;
  logic [1:0]  grp_valid;
  logic [65:0] grp_block0;
  logic [65:0] grp_block1;
  logic [3:0]  block_lock;
  logic [3:0]  marker_lock;
  logic        aligned;

  for (genvar r = 0; r < 4; r++) begin : g_rx
    lrx_lane u_lane (
      .lane_clk(rx_clk[r]),
      .lane_rst(rx_lane_rst[r]),
      .lane_data(rx_data[r]),
      .core_clk(core_clk),
      .core_rst(core_rx_rst),
      .rd_en(rd_en[r]),
      .rd_data(rd_data[r]),
      .rd_empty(rd_empty[r])
    );
  end

  lrx_deskew u_deskew (
    .clk(core_clk),
    .rst(core_rx_rst),
    .cfg_am_spacing(cfg_am_spacing),
    .rd_en(rd_en),
    .rd_data0(rd_data[0]),
    .rd_data1(rd_data[1]),
    .rd_data2(rd_data[2]),
    .rd_data3(rd_data[3]),
    .rd_empty(rd_empty),
    .grp_valid(grp_valid),
    .grp_block0(grp_block0),
    .grp_block1(grp_block1),
    .block_lock(block_lock),
    .marker_lock(marker_lock),
    .aligned(aligned)
  );

  logic [1:0]  rxp_valid;
  logic [65:0] rxp_block [2];
  logic [1:0]  rxp_fg;
  logic [2:0]  rxp_fg_index [2];
  logic [8:0]  rxp_row [2];
  logic [4:0]  rxp_frame [2];
  logic [1:0]  rxp_mf_start;
  logic        rxp_page_next;
  logic        group_lock;
  logic        fg_lock;

  lrx_framer u_rx_framer (
    .clk(core_clk),
    .rst(core_rx_rst),
    .cfg_fg_slot_mask(cfg_fg_slot_mask),
    .cfg_n_sub(cfg_n_sub),
    .cfg_mf_log2(cfg_mf_log2),
    .cfg_group_rows(cfg_group_rows),
    .grp_valid(grp_valid),
    .grp_block0(grp_block0),
    .grp_block1(grp_block1),
    .rxp_valid(rxp_valid),
    .rxp_block0(rxp_block[0]),
    .rxp_block1(rxp_block[1]),
    .rxp_fg(rxp_fg),
    .rxp_fg_index0(rxp_fg_index[0]),
    .rxp_fg_index1(rxp_fg_index[1]),
    .rxp_row0(rxp_row[0]),
    .rxp_row1(rxp_row[1]),
    .rxp_frame0(rxp_frame[0]),
    .rxp_frame1(rxp_frame[1]),
    .rxp_mf_start(rxp_mf_start),
    .rxp_page_next(rxp_page_next),
    .group_lock(group_lock),
    .fg_lock(fg_lock)
  );

  // scoreboard: positions in order with their fields, from the first data block seen in FG lock
  int          errors = 0;
  int          checked = 0;
  logic        synced = 1'b0;
  logic        waiting = 1'b1;
  logic        allow_header = 1'b0;
  logic        hold_off = 1'b0;
  int unsigned expect_index;
  int          lookalikes_delivered = 0;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("%t ERROR %s", $time, what);
    end
  endtask

  function automatic logic [65:0] received(input int k);
    return rxp_block[k];
  endfunction

  always @(negedge aligned) begin
    waiting <= 1'b1;
    synced <= 1'b0;
  end

  always @(posedge core_clk) begin
    if (waiting && !fg_lock) begin
      waiting <= 1'b0;
    end
    if (powered && !rxp_valid[0] && rxp_valid[1]) begin
      fail("rxp_valid not packed");
    end
    // 2'b10 marks a group stream without lane alignment
    if (powered && (grp_valid == 2'b10) != (u_deskew.rst || u_deskew.realign || !aligned)) begin
      fail("grp_valid not packed, or not showing the alignment");
    end
    for (int k = 0; k < 2; k++) begin
      if (rxp_valid[k] && fg_lock && !waiting && !hold_off) begin
        logic [65:0] block;
        int unsigned slot;
        int unsigned row;
        block = received(k);
        if (!synced && block[1:0] == SYNC_DATA && block[65:34] == ~block[33:2]) begin
          synced = 1'b1;
          expect_index = block[65:34];
        end
        if (synced) begin
          logic [65:0] want;
          int unsigned fg_index;
          want = position_block(expect_index);
          slot = expect_index % 20;
          row = expect_index / 20;
          fg_index = 0;
          for (int s = 0; s < int'(slot); s++) begin
            fg_index = fg_index + int'(FG_MASK[s]);
          end
          if (lookalike.exists(expect_index) && block == want) begin
            lookalikes_delivered = lookalikes_delivered + 1;
          end
          if (block[65:2] != want[65:2]) begin
            fail($sformatf("position %0d: block %h, want %h", expect_index, block, want));
          end else if (block[1:0] != want[1:0] && !allow_header) begin
            fail($sformatf("position %0d: header %b, want %b", expect_index, block[1:0], want[1:0]));
          end
          if (rxp_fg[k] != FG_MASK[slot]) begin
            fail($sformatf("position %0d: rxp_fg %b", expect_index, rxp_fg[k]));
          end
          if (FG_MASK[slot] && int'(rxp_fg_index[k]) != fg_index) begin
            fail($sformatf("position %0d: rxp_fg_index %0d, want %0d", expect_index, rxp_fg_index[k], fg_index));
          end
          if (int'(rxp_row[k]) != row % (N_SUB + 1)) begin
            fail($sformatf("position %0d: rxp_row %0d, want %0d", expect_index, rxp_row[k], row % (N_SUB + 1)));
          end
          if (int'(rxp_frame[k]) != (row / (N_SUB + 1)) % (1 << MF_LOG2)) begin
            fail($sformatf("position %0d: rxp_frame %0d", expect_index, rxp_frame[k]));
          end
          if (rxp_mf_start[k] != (expect_index % (20 * (N_SUB + 1) << MF_LOG2) == 0)) begin
            fail($sformatf("position %0d: rxp_mf_start %b", expect_index, rxp_mf_start[k]));
          end
          if (row % (N_SUB + 1) == 0 && slot == 19) begin
            if (rxp_page_next != expected_page(expect_index)) begin
              fail($sformatf("position %0d: rxp_page_next %b", expect_index, rxp_page_next));
            end
          end
          expect_index = expect_index + 1;
          checked = checked + 1;
        end
      end
    end
  end

  // transmit lanes never run dry once started, the framer never holds more than its 8 blocks,
  // and no deskew buffer overflows while the lanes are aligned
  localparam int FRAMER_BLOCKS = 8;

  int underflows = 0;
  int deskew_peak = 0;
  int deskew_overflows = 0;
  int framer_peak = 0;

  for (genvar t = 0; t < 4; t++) begin : g_watch
    always @(posedge tx_line_clk) begin
      if (powered && !tx_line_rst && g_tx[t].u_lane.started && !g_tx[t].u_lane.second_half && !g_tx[t].u_lane.take) begin
        underflows = underflows + 1;
      end
    end
    always @(posedge core_clk) begin
      int fill;
      fill = int'(u_deskew.g_buffer[t].fill);
      if (powered && aligned && fill > deskew_peak) begin
        deskew_peak = fill;
      end
      if (powered && aligned && u_deskew.overflow[t]) begin
        deskew_overflows = deskew_overflows + 1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (powered && int'(u_tx_framer.level) > framer_peak) begin
      framer_peak = int'(u_tx_framer.level);
    end
  end

  // on a clean line no lock hunt may give up a candidate
  logic       clean = 1'b1;
  int         candidate_failures = 0;
  int         group_behind = 0;
  int         fg_at_row_end = 0;
  int         fg_second_at_row_end = 0;
  logic [1:0] group_state_before;
  logic [1:0] fg_state_before;
  logic [1:0] marker_state_before [4];

  always @(posedge core_clk) begin
    if (powered && clean && !core_rx_rst) begin
      if (group_state_before == 2'd1 && u_rx_framer.group_state == 2'd0) begin
        candidate_failures = candidate_failures + 1;
        fail("group lock gave up a candidate on a clean line");
      end
      if (fg_state_before == 2'd1 && u_rx_framer.fg_state == 2'd0 && u_rx_framer.group_state == 2'd2) begin
        candidate_failures = candidate_failures + 1;
        fail("FG lock gave up a candidate on a clean line");
      end
    end
    if (u_rx_framer.group_state == 2'd1 && u_rx_framer.at_group0 && u_rx_framer.in_group[0] && u_rx_framer.in_valid[1]) begin
      group_behind = group_behind + 1;
    end
    if (u_rx_framer.fg_load && u_rx_framer.fg_end_after) begin
      fg_at_row_end = fg_at_row_end + 1;
      if (u_rx_framer.pos_first[1]) begin
        fg_second_at_row_end = fg_second_at_row_end + 1;
      end
    end
    group_state_before <= u_rx_framer.group_state;
    fg_state_before <= u_rx_framer.fg_state;
  end

  for (genvar r = 0; r < 4; r++) begin : g_marker_watch
    always @(posedge core_clk) begin
      if (powered && clean && u_deskew.g_lane[r].lock && marker_state_before[r] == 2'd1 && u_deskew.g_lane[r].state == 2'd0) begin
        candidate_failures = candidate_failures + 1;
        fail("marker lock gave up a candidate on a clean line");
      end
      marker_state_before[r] <= u_deskew.g_lane[r].state;
    end
  end

  // sequencing
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_until_checking(input string step, input int limit);
    int cycles;
    cycles = 0;
    while (!(fg_lock && synced && !waiting) && cycles < limit) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    if (cycles >= limit) begin
      fail($sformatf("%s: no lock after %0d cycles (block %b marker %b aligned %b group %b fg %b)",
                     step, limit, block_lock, marker_lock, aligned, group_lock, fg_lock));
    end else begin
      $display("%t %s: locked after %0d cycles", $time, step, cycles);
    end
  endtask

  task automatic check_positions(input string step, input int count);
    int start;
    int cycles;
    start = checked;
    cycles = 0;
    while (checked < start + count && cycles < 20 * count) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    if (checked < start + count) begin
      fail($sformatf("%s: only %0d of %0d positions", step, checked - start, count));
    end
  endtask

  task automatic bring_up(input string step);
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    #20ns;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    #20ns;
    rx_rst_n = 1'b1;
    wait_cycles(8);
    if ($isunknown({pos_room, lane_wr, lane_room, tx_clk, tx_data[0], tx_data[1], tx_data[2], tx_data[3], rd_en, rd_empty,
                    grp_valid, block_lock, marker_lock, aligned, rxp_valid, rxp_fg, rxp_mf_start, rxp_page_next,
                    group_lock, fg_lock})) begin
      fail($sformatf("%s: a control output is unknown after reset", step));
    end
    wait_until_checking(step, 20000);
  endtask

  task automatic watch_loss(input string step, input logic [3:0] want_block, input logic [3:0] want_marker, input int cycles);
    logic [3:0] block_seen;
    logic [3:0] marker_seen;
    logic       aligned_seen;
    block_seen = 4'hf;
    marker_seen = 4'hf;
    aligned_seen = 1'b1;
    repeat (cycles) begin
      @(posedge core_clk);
      block_seen = block_seen & block_lock;
      marker_seen = marker_seen & marker_lock;
      aligned_seen = aligned_seen & aligned;
    end
    if (block_seen != want_block || marker_seen != want_marker || aligned_seen != (&want_marker)) begin
      fail($sformatf("%s: block lock %b (want %b), marker lock %b (want %b), aligned %b", step,
                     block_seen, want_block, marker_seen, want_marker, aligned_seen));
    end else begin
      $display("%t %s: block lock %b, marker lock %b, aligned %b", $time, step, block_seen, marker_seen, aligned_seen);
    end
  endtask

  initial begin
    for (int t = 0; t < 4; t++) begin
      corrupt_markers[t] = 0;
      corrupt_headers[t] = 0;
    end

    // tx lane 1 four blocks behind tx lane 0, lanes swapped
    lane_map = '{2, 0, 3, 1};
    lane_delay = '{0, 8, 3, 5};
    lane_phase = '{0, 170, 333, 517};
    bring_up("skew +4");
    check_positions("skew +4", 3000);

    // Six data blocks that match a lane marker, lane numbers 0 to 3, half a multiframe apart and
    // one position further each time so that they fall on every lane. They are group stream
    // content, so no lane may lose marker lock and each must arrive at its position.
    begin
      int unsigned first;
      int unsigned half;
      logic [10:0] status_seen;
      half = 20 * (N_SUB + 1) * (1 << MF_LOG2) / 2;
      first = next_index + 400;
      for (int k = 0; k < 6; k++) begin
        int unsigned index;
        index = first + k * (half + 1);
        while (FG_MASK[index % 20] && (index / 20) % (N_SUB + 1) == 0) begin
          index = index + 20;
        end
        lookalike[index] = k % 4;
      end
      status_seen = 11'h7ff;
      repeat (12 * half) begin
        @(posedge core_clk);
        status_seen = status_seen & {fg_lock, group_lock, aligned, marker_lock, block_lock};
      end
      $display("%t client blocks like markers: receive status held %h", $time, status_seen);
      if (status_seen != 11'h7ff) begin
        fail($sformatf("client blocks like markers: receive status fell to %h, want 7ff", status_seen));
      end
      check_positions("after client blocks like markers", 1000);
      $display("%t client blocks like markers: %0d of 6 delivered at their positions, %0d sent on the lane of their number",
               $time, lookalikes_delivered, lookalikes_sent);
      if (lookalikes_delivered != 6) begin
        fail($sformatf("client blocks like markers: %0d of 6 delivered", lookalikes_delivered));
      end
      lookalike.delete();
    end

    // one bad marker is tolerated
    clean = 1'b0;
    corrupt_markers[1] = 1;
    watch_loss("one bad marker", 4'hf, 4'hf, 1000);
    check_positions("after one bad marker", 1000);

    // three bad markers lose marker lock on that lane
    corrupt_markers[2] = 3;
    watch_loss("three bad markers", 4'hf, 4'b1011, 1500);
    wait_until_checking("relock after markers", 20000);
    check_positions("after three bad markers", 2000);

    // three bad headers are tolerated, four lose block lock; a block with a bad header that
    // arrives while block lock holds is passed on, whether or not the lock is lost after it
    allow_header = 1'b1;
    corrupt_headers[3] = 3;
    watch_loss("three bad headers", 4'hf, 4'hf, 300);
    check_positions("after three bad headers", 500);
    corrupt_headers[0] = 4;
    watch_loss("four bad headers", 4'b1011, 4'b1110, 300);
    wait_until_checking("relock after headers", 20000);
    allow_header = 1'b0;
    check_positions("after four bad headers", 2000);

    // the other way, tx lane 0 four blocks behind tx lane 1, with FG slot 0 at slot 19
    core_rst_n = 1'b0;
    #5ns;
    clean = 1'b1;
    #5ns;
    FG_MASK = 20'h80000;
    N_SUB = 1;
    MF_LOG2 = 3;
    GROUP_ROWS = 1;
    AM_SPACING = 32;
    lane_map = '{1, 3, 0, 2};
    lane_delay = '{8, 0, 6, 1};
    lane_phase = '{400, 0, 90, 250};
    bring_up("skew -4");
    check_positions("skew -4", 3000);

    // FG slot 0 at slot 18, lane 3 four blocks behind lane 2
    core_rst_n = 1'b0;
    #5ns;
    FG_MASK = 20'hc0000;
    N_SUB = 7;
    MF_LOG2 = 2;
    GROUP_ROWS = 5;
    AM_SPACING = 16;
    lane_map = '{3, 2, 1, 0};
    lane_delay = '{4, 6, 1, 9};
    lane_phase = '{30, 600, 210, 470};
    bring_up("slot 18");
    check_positions("slot 18", 3000);

    // a pause of up to 14 cycles in the mapper must never reach the lanes as a gap
    mapper_pause = 1'b1;
    wait_cycles(3);
    mapper_pause = 1'b0;
    check_positions("after a short mapper pause", 500);
    mapper_pause = 1'b1;
    wait_cycles(14);
    mapper_pause = 1'b0;
    check_positions("after a long mapper pause", 500);

    // rx lane 2 four blocks and half a word ahead of the other three, with a marker spacing
    // at which its deskew buffer reaches all 6 blocks in some clock phases
    core_rst_n = 1'b0;
    #5ns;
    FG_MASK = 20'hc0000;
    N_SUB = 4;
    MF_LOG2 = 2;
    GROUP_ROWS = 1;
    AM_SPACING = 38;
    lane_map = '{0, 1, 2, 3};
    lane_delay = '{8, 8, 0, 8};
    lane_phase = '{619, 619, 0, 619};
    bring_up("lane ahead");
    check_positions("lane ahead", 3000);

    // random lane order, skew within four blocks, clock phases and formats
    for (int run = 0; run < 24; run++) begin
      int order [4];
      int base;
      core_rst_n = 1'b0;
      #5ns;
      order = '{0, 1, 2, 3};
      for (int i = 3; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom % (i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      base = $urandom % 4;
      for (int t = 0; t < 4; t++) begin
        lane_map[t] = order[t];
        lane_delay[t] = base + ($urandom % 9);
        lane_phase[t] = $urandom % 620;
      end
      FG_MASK = 20'd0;
      case ($urandom % 4)
        0: FG_MASK = 20'h80000;
        1: FG_MASK = 20'hc0000;
        default: begin
          for (int f = 0; f < 1 + ($urandom % 8); f++) begin
            FG_MASK[$urandom % 20] = 1'b1;
          end
        end
      endcase
      N_SUB = 1 + ($urandom % 6);
      MF_LOG2 = 1 + ($urandom % 3);
      GROUP_ROWS = 1 + ($urandom % 4);
      AM_SPACING = 16 + ($urandom % 24);
      bring_up($sformatf("random %0d", run));
      check_positions($sformatf("random %0d", run), 1500);
    end

    // transmit resets until a few have stopped the framer in mid-round
    clean = 1'b0;
    hold_off = 1'b1;
    for (int k = 0; k < 64 && mid_round_restarts < 4; k++) begin
      #($urandom % 1000);
      tx_rst_n = 1'b0;
      #20ns;
      #($urandom % 3000);
      tx_rst_n = 1'b1;
      wait_cycles(8 * AM_SPACING + ($urandom % 64));
    end

    // each line reset alone in mid-traffic, at its minimum length; a transmit reset stops the
    // lane clocks and drops a different number of blocks on each lane, so the check resumes
    // only after the lanes have had time to lose lock and relock
    tx_rst_n = 1'b0;
    #20ns;
    tx_rst_n = 1'b1;
    wait_cycles(20 * 4 * AM_SPACING + 4000);
    hold_off = 1'b0;
    synced = 1'b0;
    wait_until_checking("relock after transmit reset", 40000);
    check_positions("after transmit reset", 1500);
    hold_off = 1'b1;
    rx_rst_n = 1'b0;
    #20ns;
    rx_rst_n = 1'b1;
    wait_cycles(4000);
    hold_off = 1'b0;
    synced = 1'b0;
    wait_until_checking("relock after receive reset", 40000);
    check_positions("after receive reset", 1500);

    $display("positions checked %0d, framer peak fill %0d, deskew peak fill %0d, deskew overflows %0d, lane underflows %0d",
             checked, framer_peak, deskew_peak, deskew_overflows, underflows);
    $display("group lock behind a position %0d times, FG load at a row end %0d times (%0d as the second position)", group_behind, fg_at_row_end, fg_second_at_row_end);
    $display("transmit marker rounds in one line cycle %0d, skewed %0d, transmit resets in mid-round %0d",
             marker_cycles, marker_skews, mid_round_restarts);
    if (marker_cycles == 0 || mid_round_restarts == 0) begin
      fail("transmit marker alignment not exercised");
    end
    if (underflows > 0) begin
      fail("transmit lane ran dry");
    end
    if (framer_peak > FRAMER_BLOCKS) begin
      fail("framer buffer overflowed");
    end
    if (deskew_overflows > 0) begin
      fail("deskew buffer overflowed");
    end
    if (errors == 0) begin
      $display("PASS line_loopback");
    end else begin
      $display("FAIL line_loopback: %0d errors", errors);
      $error("line loopback failed");
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL line_loopback: timeout");
    $error("timeout");
    $finish;
  end

endmodule

  // format registers as the ring holds them, and the values a run asks for
  int reg_fg_mask = 'h000ff;
  int reg_n_sub = 480;
  int reg_mf = 32;
  int reg_rows = 1023;
  int reg_am = 16384;
  int want_fg_mask = 'h000ff;
  int want_n_sub = 480;
  int want_mf = 32;
  int want_rows = 1023;
  int want_am = 16384;
  int active_page [2] = '{0, 0};
  bit line_checks = 1'b1;
  bit finished = 1'b0;
  longint run_started_at = 0;

  logic [19:0] image [4096];
  logic [59:0] count_file [64 * COUNT_MULTIFRAMES];

  function automatic void restore_defaults();
    reg_fg_mask = 'h000ff;
    reg_n_sub = 480;
    reg_mf = 32;
    reg_rows = 1023;
    reg_am = 16384;
  endfunction

  // the cases' folder from the project's root, where the bench runs; +cases=DIR names another copy of them
  function automatic string cases_dir();
    string dir;
    dir = "tests/cases";
    void'($value$plusargs("cases=%s", dir));
    return dir;
  endfunction

  task automatic load_image(string name);
    for (int i = 0; i < 4096; i++) begin
      image[i] = '0;
    end
    $readmemh({cases_dir(), "/cal_", name, ".memh"}, image);
  endtask

  task automatic want_image_format(string name);
    load_image(name);
    want_fg_mask = int'(image[3968]);
    want_n_sub = int'(image[3969]);
    want_mf = 1 << int'(image[3970]);
    want_rows = int'(image[3971]);
    want_am = int'(image[3972]);
    void'($value$plusargs("fg_slots=%h", want_fg_mask));
    void'($value$plusargs("am_spacing=%d", want_am));
    void'($value$plusargs("group_rows=%d", want_rows));
  endtask

  // entries that the file does not hold stay all ones, which no bound takes
  task automatic load_counts(string name, int multiframes);
    for (int i = 0; i < 64 * COUNT_MULTIFRAMES; i++) begin
      count_file[i] = '1;
    end
    $readmemh({cases_dir(), "/counts_", name, ".memh"}, count_file);
    if (multiframes > COUNT_MULTIFRAMES || count_file[64 * multiframes - 1] == '1) begin
      verdict($sformatf("counts_%s.memh holds fewer than the %0d multiframes the run asks for", name, multiframes));
      finish_run();
    end
    for (int i = 0; i < 64 * multiframes; i++) begin
      m.count_bounds[i] = count_file[i];
    end
    m.counts_multiframes = multiframes;
    m.counts_checked = 0;
    m.counts_overrun = 1'b0;
  endtask

  function automatic int log2_of(int value);
    int result;
    result = 0;
    while ((1 << result) < value) begin
      result++;
    end
    return result;
  endfunction

  task automatic write_format();
    reg_write(ADDR_FG_SLOTS, 32'(want_fg_mask));
    reg_write(ADDR_FG_FRAME, 32'((log2_of(want_mf) << 16) | want_n_sub));
    reg_write(ADDR_GROUP, 32'((want_am << 16) | want_rows));
    reg_expect(ADDR_FG_SLOTS, 32'hfffff, 32'(want_fg_mask), "fg slots read back");
    reg_expect(ADDR_FG_FRAME, 32'h7_01ff, 32'((log2_of(want_mf) << 16) | want_n_sub), "fg frame read back");
    reg_expect(ADDR_GROUP, 32'h7fff_03ff, 32'((want_am << 16) | want_rows), "group read back");
    wait_cycles(64);
    reg_fg_mask = want_fg_mask;
    reg_n_sub = want_n_sub;
    reg_mf = want_mf;
    reg_rows = want_rows;
    reg_am = want_am;
  endtask

  function automatic void take_format();
    m.fmt_fg_mask = reg_fg_mask;
    m.fmt_n_sub = reg_n_sub;
    m.fmt_mf = reg_mf;
    m.fmt_rows = reg_rows;
    m.fmt_am = reg_am;
    m.derive_format();
    for (int d = 0; d < 2; d++) begin
      for (int p = 0; p < 2; p++) begin
        m.derive_presence(d, p);
      end
    end
  endfunction

  // resets
  function automatic void core_assert();
    core_rst_n = 1'b0;
    m.core_assert_at = cycle;
    m.fe_listen = 1'b0;
    m.farend_restart(1'b1);
    m.core_reset_seen();
    m.new_epoch();
  endfunction

  function automatic void core_release();
    core_rst_n = 1'b1;
    m.core_release_at = cycle;
    take_format();
    active_page[0] = 0;
    active_page[1] = 0;
    m.fe_listen = tx_rst_n && line_checks;
  endfunction

  function automatic void tx_assert();
    tx_rst_n = 1'b0;
    m.fe_listen = 1'b0;
    if (core_rst_n) begin
      m.farend_restart(1'b0);
    end
    m.tx_epoch_clean = 1'b0;
    m.rx_epoch_clean = 1'b0;
    m.start_chaos();
  endfunction

  function automatic void tx_release();
    tx_rst_n = 1'b1;
    m.fe_listen = core_rst_n && line_checks;
  endfunction

  function automatic void rx_assert();
    rx_rst_n = 1'b0;
    m.rx_hold = 1'b1;
    m.rx_disturb("rx reset");
    m.rx_blind_until = 64'h7fff_ffff_ffff_ffff;
    m.rx_epoch_clean = 1'b0;
  endfunction

  function automatic void rx_release();
    rx_rst_n = 1'b1;
    m.rx_hold = 1'b0;
  endfunction

  function automatic void ring_assert();
    ring_rst_n = 1'b0;
    restore_defaults();
  endfunction

  task automatic ring_release();
    ring_rst_n = 1'b1;
    wait_ring_cycles(5);
  endtask

  // ring_clk from the core clock, for runs whose subject is not the ring; +ring_own_clock keeps the
  // 5 ns ring clock, as the power run needs every clock at its specified period or slower
  function automatic void ring_from_core();
    ring_follows_core = !$test$plusargs("ring_own_clock");
  endfunction

  task automatic random_phase();
    #($urandom_range(4999) * 0.001);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  task automatic wait_spans(int n);
    int target;
    target = m.fe_span + n;
    while (m.fe_span < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_frame(int frame, int row);
    while (!(m.fe_rows && m.fe_frame == frame && m.fe_row == row)) begin
      @(posedge tx_line_clk);
    end
  endtask

  task automatic wait_ready();
    while (!client_in_ready) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_rx_lock(int limit_spans);
    int target;
    target = m.fe_span + limit_spans;
    while (!m.rx_lock && m.fe_span < target) begin
      @(posedge core_clk);
    end
    if (!m.rx_lock) begin
      verdict($sformatf("receive model did not regain lock within %0d multiframes", limit_spans));
    end
    m.rx_chaos = 1'b0;
    m.rx_blind_until = cycle + 64'(2.0 * m.multiframe_cycles()) + 2000;
  endtask

  task automatic wait_rx_strict();
    wait_rx_lock(12);
    wait_spans(GRACE + 1);
  endtask

  // power-up: every reset low, the format written while the core is in reset
  task automatic power_up(string name, bit with_format);
    logic [31:0] data;
    m.clear_scoreboards();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_assert();
    m.rx_hold = 1'b1;
    #60;
    ring_release();
    reg_read(ADDR_ID, data);
    check(data[31:8] == 24'h46474d, $sformatf("id reads %08h", data));
    n_channels = int'(data[7:0]);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "status shows the core in reset");
    if (with_format) begin
      want_image_format(name);
      if (int'(image[3973]) != n_channels) begin
        verdict($sformatf("the cases are made for %0d channels, the block has %0d", image[3973], n_channels));
        finish_run();
      end
      write_format();
    end
    rx_release();
    tx_release();
    core_release();
    wait_ready();
    if (cycle - m.core_release_at < 128) begin
      verdict($sformatf("client_in_ready rose %0d cycles after core reset", cycle - m.core_release_at));
    end
    reg_expect(ADDR_STATUS, 32'h1, 32'h0, "status shows the core out of reset");
  endtask

  // calendar pages are written to the standby page by role, and a word or count that the page already
  // holds is written again only with rewrite_pages
  bit rewrite_pages = 1'b0;

  // runs on the own ring clock whose subject is not the register traffic load their pages over the fast ring
  bit fast_page_loads = 1'b0;

  // a transmit switch is latched only after the standby page has been scanned for its channels,
  // 8 x N_SUB core cycles after its last calendar write, which a ring read of that page can delay
  longint tx_calendar_written_at = 0;
  localparam longint SCAN_SLACK = 64;

  task automatic program_page(int direction, string name);
    int standby;
    int words;
    logic [31:0] data;
    logic [7:0] entry;
    int sub;
    bit same;
    bit own_clock;
    own_clock = !ring_follows_core;
    if (fast_page_loads) begin
      ring_from_core();
    end
    load_image(name);
    standby = 1 - active_page[direction];
    words = (m.fmt_n_sub + 15) / 16;
    for (int f = 0; f < m.fg_count; f++) begin
      for (int w = 0; w < words; w++) begin
        for (int part = 0; part < 4; part++) begin
          same = m.cal_known[direction][standby] && !rewrite_pages;
          for (int j = 0; j < 4; j++) begin
            sub = 16 * w + 4 * part + j;
            entry = sub < m.fmt_n_sub ? image[f * 480 + sub][7:0] : 8'h00;
            data[8 * j +: 8] = entry;
            if (sub < 480) begin
              same &= m.cal[direction][standby][f][sub] == entry;
              m.cal[direction][standby][f][sub] = entry;
            end
          end
          if (!same) begin
            reg_write(calendar_addr(direction, 0, 30 * f + w, part), data);
            if (direction == 0) begin
              tx_calendar_written_at = cycle;
            end
          end
        end
      end
    end
    for (int c = 0; c < n_channels; c++) begin
      same = m.cal_known[direction][standby] && m.cal_s[direction][standby][c] == int'(image[3840 + c])
             && (!rewrite_pages || image[3840 + c] == 0);
      m.cal_s[direction][standby][c] = int'(image[3840 + c]);
      if (!same) begin
        reg_write(subslots_addr(direction, 0, c), 32'(image[3840 + c]));
      end
    end
    m.derive_presence(direction, standby);
    m.cal_known[direction][standby] = 1'b1;
    ring_follows_core = !own_clock;
  endtask

  task automatic request_switch();
    m.fe_switch_lo = cycle;
    m.fe_switch_hi = 64'h0fff_ffff_ffff_ffff;
    m.fe_switch = 1;
    reg_write(ADDR_TX_PAGE, 32'h1);
    m.fe_switch_hi = cycle;
    if (tx_calendar_written_at + 8 * m.fmt_n_sub + SCAN_SLACK > cycle) begin
      m.fe_switch_hi = tx_calendar_written_at + 8 * m.fmt_n_sub + SCAN_SLACK;
    end
  endtask

  // the multiframe that opened on the new transmit page
  int switch_span = 0;
  localparam longint RX_PAGE_CYCLES = 256;

  task automatic wait_switch();
    int taken;
    int target;
    longint start;
    logic [31:0] data;
    taken = m.fe_switches_taken;
    target = m.fe_span + 4;
    while (m.fe_switches_taken == taken && m.fe_span < target) begin
      @(posedge core_clk);
    end
    switch_span = m.fe_span;
    if (m.fe_switches_taken == taken) begin
      verdict("page switch not taken within three multiframes");
    end
    active_page[0] = 1 - active_page[0];
    reg_expect(ADDR_TX_PAGE, 32'h3, 32'(active_page[0] << 1), "transmit page after the switch");
    wait_spans(1);
    active_page[1] = 1 - active_page[1];

    // the receiver takes the page when the multiframe start reaches it through the loopback, some cycles
    // after the far end sees it, so a fast ring may have to read the page again
    start = cycle;
    reg_read(ADDR_RX_PAGE, data);
    while ((data & 32'h3) != 32'(active_page[1] << 1) && cycle - start < RX_PAGE_CYCLES) begin
      reg_read(ADDR_RX_PAGE, data);
    end
    if ((data & 32'h3) != 32'(active_page[1] << 1)) begin
      fail($sformatf("receive page after the switch: %04h reads %08h, expected %08h under mask %08h", ADDR_RX_PAGE,
                     data, 32'(active_page[1] << 1), 32'h3));
    end
  endtask

  // a page on both directions, then a switch to it
  task automatic load_and_switch(string name);
    program_page(0, name);
    program_page(1, name);
    request_switch();
    wait_switch();
  endtask

  // counters, read and cleared over the ring
  task automatic read_counters(int direction, int first, int last);
    logic [31:0] data;
    for (int c = first; c <= last; c++) begin
      reg_read(counters_addr(direction, c), data);
      if (direction == 0) begin
        m.tx_drop_count[c] += int'(data[7:0]);
        m.tx_empty_count[c] += int'(data[15:8]);
        m.tx_saturated[c] |= data[7:0] == 8'hff || data[15:8] == 8'hff;
        m.tx_errs_at_read[c] = m.tx_errs[c];
      end else begin
        m.rx_drop_count[c] += int'(data[7:0]);
        m.rx_empty_count[c] += int'(data[15:8]);
        m.rx_saturated[c] |= data[7:0] == 8'hff || data[15:8] == 8'hff;
      end
    end
  endtask

  task automatic read_error_registers();
    logic [31:0] data;
    reg_read(ADDR_TX_BUFFER, data);
    m.tx_parity_count += int'(data[15:0]);
    reg_read(ADDR_RX_BUFFER, data);
    m.rx_parity_count += int'(data[15:0]);
    reg_read(ADDR_RX_COUNTS, data);
    m.counts_corrected_read += int'(data[15:0]);
    m.counts_uncorrectable_read += int'(data[31:16]);
  endtask

  bit sweep_on = 1'b0;
  bit sweep_idle = 1'b1;

  task automatic sweeper();
    forever begin
      sweep_idle = 1'b1;
      wait (sweep_on);
      sweep_idle = 1'b0;
      for (int d = 0; d < 2 && sweep_on; d++) begin
        for (int c = 0; c < n_channels && sweep_on; c++) begin
          read_counters(d, c, c);
        end
      end
    end
  endtask

  task automatic stop_sweeper();
    sweep_on = 1'b0;
    wait (sweep_idle);
  endtask

  // the accounting of an epoch: every gap is a counted drop, every error block a counted empty queue
  task automatic check_epoch(string where, int first, int last);
    int unseen;
    int pending;
    for (int c = first; c <= last; c++) begin
      unseen = m.wr_seq[c] - 1 - m.fe_last_seq[c];
      if (m.tx_epoch_clean) begin
        if (m.tx_gaps[c] - m.tx_replaced[c] > m.tx_drop_count[c] && !m.tx_saturated[c]) begin
          verdict($sformatf("%s: channel %0d lost %0d blocks on the transmit side, drops counted %0d",
                         where, c, m.tx_gaps[c] - m.tx_replaced[c], m.tx_drop_count[c]));
        end
        if (m.tx_drop_count[c] > m.tx_gaps[c] + unseen) begin
          verdict($sformatf("%s: channel %0d counted %0d transmit drops, only %0d missing and %0d unsent",
                         where, c, m.tx_drop_count[c], m.tx_gaps[c], unseen));
        end
        // a read races the blocks on their way to the far end: at most one row of the channel's positions
        if (!m.tx_saturated[c] && (m.tx_empty_count[c] + m.fg_count + 2 < m.tx_errs_at_read[c]
                                   || m.tx_empty_count[c] > m.tx_errs_at_read[c] + m.fg_count + 2)) begin
          verdict($sformatf("%s: channel %0d sent %0d error blocks, empty queue counted %0d",
                         where, c, m.tx_errs_at_read[c], m.tx_empty_count[c]));
        end
        if (unseen - (m.tx_drop_count[c] - m.tx_gaps[c]) > fgm_q() + 4 && !m.tx_saturated[c]) begin
          verdict($sformatf("%s: channel %0d holds %0d blocks that were never sent", where, c,
                         unseen - (m.tx_drop_count[c] - m.tx_gaps[c])));
        end
      end
      pending = 0;
      for (int k = m.ex_head[c]; k < m.ex_tail[c]; k++) begin
        if (m.ex_required[c][k % EXPECT_DEPTH] && m.ex_at[c][k % EXPECT_DEPTH] + 4000 < cycle) begin
          pending++;
        end
      end
      begin
        if (m.rx_gaps[c] > m.rx_drop_count[c] && !m.rx_saturated[c]) begin
          verdict($sformatf("%s: channel %0d lost %0d blocks on the receive side, drops counted %0d",
                         where, c, m.rx_gaps[c], m.rx_drop_count[c]));
        end
        if (m.rx_drop_count[c] > m.rx_gaps[c] + m.rx_optional_gaps[c] + (m.ex_tail[c] - m.ex_head[c])) begin
          verdict($sformatf("%s: channel %0d counted %0d receive drops, only %0d missing", where, c,
                         m.rx_drop_count[c], m.rx_gaps[c] + m.rx_optional_gaps[c]));
        end
      end
      // the output reads only channels with readable blocks (Receive output pacing)
      if (m.rx_empty_count[c] != 0) begin
        verdict($sformatf("%s: channel %0d counted %0d receive reads of an empty queue", where, c, m.rx_empty_count[c]));
      end
      if (pending > fgm_q() + 2) begin
        verdict($sformatf("%s: channel %0d never delivered %0d blocks", where, c, pending));
      end
    end
  endtask

  // figures over whole multiframes; the receive side counts a client block once it leaves client_out
  task automatic figures(int first, int last, output real group, output real client);
    longint duration;
    longint tx_group;
    longint tx_client;
    longint rx_client;
    longint rx_group;
    tx_group = 0;
    tx_client = 0;
    rx_client = 0;
    for (int s = first; s < last; s++) begin
      tx_group += m.span_accepted[s % SPANS];
      tx_client += m.span_client[s % SPANS];
      rx_client += m.span_delivered[s % SPANS];
    end
    rx_group = tx_group - (tx_client - rx_client);
    duration = m.span_start[last % SPANS] - m.span_start[first % SPANS];
    group = 1000.0 * real'(rx_group < tx_group ? rx_group : tx_group) / real'(duration);
    client = 1000.0 * real'(rx_client < tx_client ? rx_client : tx_client) / real'(duration);
    $display("multiframes %0d to %0d, %0d cycles: transmit %0d group and %0d client blocks, receive %0d client blocks",
             first, last - 1, duration, tx_group, tx_client, rx_client);
  endtask

  function automatic int total(input int values [128]);
    int sum;
    sum = 0;
    for (int c = 0; c < n_channels; c++) begin
      sum += values[c];
    end
    return sum;
  endfunction

  task automatic clients_full(int page, real share);
    for (int c = 0; c < n_channels; c++) begin
      if (m.cal_s[0][page][c] != 0) begin
        m.full_rate(c, page, share);
      end else begin
        m.client_rate[c] = '0;
      end
    end
    m.client_mode = 1;
  endtask

  task automatic expect_lock_status(string what);
    reg_expect(ADDR_RX_STATUS, 32'h7ff, 32'h7ff, what);
  endtask

  `include "run_list.sv"
  `include "run_pacing.sv"
  `include "run_rates.sv"

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("summary: %0d blocks written, %0d carried to the far end, %0d delivered, %0d lenient, %0d unchecked",
             m.client_written, m.fe_client_blocks, m.rx_delivered, m.rx_lenient, m.rx_unchecked);
    $display("summary: far end locked %0d times, receive model lost lock %0d times and regained it %0d times",
             m.fe_locks, m.rx_losses, m.rx_relocks);
    $display("summary: idle client_out lanes checked for data in %0d cycles, for channel in %0d",
             hold.data_checked, hold.chan_checked);
    if (m.counts_multiframes != 0) begin
      $display("summary: counts checked against their bounds in %0d of %0d multiframes", m.counts_checked,
               m.counts_multiframes);
    end
    $display("FIGURE cycles %0d", cycle - run_started_at);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // the share of capacity that a full-rate client offers: enough for the client goal (418 of 421.5),
  // and below capacity so that the transmit queue is not held full by its own start
  localparam real FULL_SHARE = 0.998;

  // whole multiframes measured: the cycle count of a window is known to one cycle, so two multiframes give the
  // printed tenth of a figure
  localparam int MEASURED_SPANS = 2;


  function automatic real rate_per_multiframe(int c);
    return real'(m.client_rate[c]) / 4294967296.0 * m.multiframe_cycles();
  endfunction

  // sustained full group, the probe with every count at zero, then two blocks a cycle
  task automatic run_workload();
    real group;
    real client;
    int first;
    int start;
    int gaps_before;
    int errs_before;
    int rx_gaps_before;
    logic [31:0] status;
    watchdog_ns = 700000.0;
    ring_from_core();
    power_up("workload", 1'b1);
    program_page(0, "workload");
    program_page(1, "workload");

    // markers 16384 blocks apart make the first receive lock come after the pages are written, and the
    // receiver must be locked to see the switch announced. the request goes out once FG frame 0 has been
    // seen, so that it is latched in the last frame of the multiframe in which the receiver locks
    start = m.fe_span;
    while (m.rx_stage < 3 && !m.rx_lock && m.fe_span < start + 8) begin
      @(posedge core_clk);
    end
    request_switch();
    wait_switch();
    reg_read(ADDR_RX_STATUS, status);
    check(status[10:0] == 11'h7ff, $sformatf("receive status %08h after the switch, expected lock", status));
    load_counts("workload", 16);

    // the probe takes the first two multiframes on the new transmit page
    first = switch_span;
    while (m.fe_span < first + 2) begin
      @(posedge core_clk);
    end
    figures(first, first + 2, group, client);
    $display("FIGURE probe_group_blocks_per_kcycle %0.1f", group);
    $display("FIGURE probe_client_blocks_per_kcycle %0.1f", client);
    check(group < 1000.0 && client < 100.0, "probe with every count at zero does not fall far below the goals");

    clients_full(active_page[0], FULL_SHARE);
    m.counts_base = m.fe_span;
    sweep_on = 1'b1;
    m.settle_watch = 1'b1;
    start = m.fe_span;

    // the queues are full at the first decision, half a multiframe after the start, so the second takes
    // every write since then as a drop and must give at least the client's rate (Modulator)
    while (m.fe_span < start + 3) begin
      @(posedge core_clk);
    end
    for (int c = 0; c < n_channels; c++) begin
      if (m.client_rate[c] != 0 && real'(m.fe_cm[c]) < rate_per_multiframe(c)) begin
        verdict($sformatf("channel %0d count %0d from the second decision after its start, below its rate %0.1f",
                          c, m.fe_cm[c], rate_per_multiframe(c)));
      end
    end
    while (m.settle_run < 2 && m.fe_span < start + 8) begin
      @(posedge core_clk);
    end
    if (m.settle_run < 2) begin
      verdict($sformatf("transmit counts did not come within %0d of p - 1 in %0d multiframes at full rate",
                        SETTLE_MARGIN, m.fe_span - start));
    end
    first = m.fe_span;
    gaps_before = total(m.tx_gaps);
    errs_before = total(m.tx_errs);
    rx_gaps_before = total(m.rx_gaps);
    $display("FIGURE measure_start_ns %0.0f", $realtime);
    wait_spans(MEASURED_SPANS);
    $display("FIGURE measure_end_ns %0.0f", $realtime);
    wait_cycles(3000);
    figures(first, first + MEASURED_SPANS, group, client);
    $display("FIGURE group_blocks_per_kcycle %0.1f", group);
    $display("FIGURE client_blocks_per_kcycle %0.1f", client);
    check(group >= 1058.0, $sformatf("group blocks per kilocycle %0.1f, goal 1058", group));
    check(client >= 418.0, $sformatf("client blocks per kilocycle %0.1f, goal 418", client));
    check(total(m.tx_gaps) == gaps_before, $sformatf("%0d transmit blocks lost at steady full rate",
                                                   total(m.tx_gaps) - gaps_before));
    check(total(m.tx_errs) == errs_before, $sformatf("%0d error blocks sent at steady full rate",
                                                   total(m.tx_errs) - errs_before));
    check(total(m.rx_gaps) == rx_gaps_before, $sformatf("%0d receive blocks lost at steady full rate",
                                                      total(m.rx_gaps) - rx_gaps_before));
    m.settle_watch = 1'b0;
    m.counts_base = UNKNOWN;

    // two blocks a cycle, short enough that no drop counter saturates
    stop_sweeper();
    read_counters(0, 0, n_channels - 1);
    for (int c = 0; c < n_channels; c++) begin
      m.client_flood[c] = 1'b1;
    end
    m.client_mode = 2;
    wait_cycles(3000);
    m.client_mode = 0;
    wait_cycles(2000);
    read_counters(0, 0, n_channels - 1);
    read_counters(1, 0, n_channels - 1);
    check_epoch("workload", 0, n_channels - 1);
    check(total(m.tx_drop_count) > 0, "two blocks a cycle dropped nothing");
  endtask

  // eight channel overheads a row, pairs of one channel, a stopped client, then a page that breaks the rule
  task automatic run_calendar();
    int stopped;
    watchdog_ns = 200000.0;
    ring_from_core();
    power_up("spread", 1'b1);
    load_and_switch("spread");
    clients_full(active_page[0], 1.0);
    m.client_bad_every = 7;
    wait_rx_strict();
    wait_spans(4);
    read_error_registers();
    check(m.counts_corrected_read == 0 && m.counts_uncorrectable_read == 0,
          $sformatf("receive counted %0d corrected and %0d uncorrectable counts on a clean line",
                    m.counts_corrected_read, m.counts_uncorrectable_read));
    m.client_bad_every = 0;

    m.client_mode = 3;
    wait_spans(4);
    m.client_mode = 1;

    stopped = 12;
    wait_frame(0, m.fmt_n_sub / 2);
    m.client_rate[stopped] = '0;
    m.client_pending[stopped] = 0;
    wait_spans(4);
    read_counters(0, stopped, stopped);
    check(m.tx_errs[stopped] > 0, "a stopped client gave no error blocks");

    program_page(0, "contiguous");
    program_page(1, "contiguous");
    request_switch();
    wait_switch();
    clients_full(active_page[0], 1.0);
    wait_spans(6);
    m.client_mode = 0;
    wait_spans(2);
    read_counters(0, 0, n_channels - 1);
    read_counters(1, 0, n_channels - 1);
    check(m.tx_drop_count[0] > 0, "contiguous channel 0 dropped nothing on the transmit side");
    check(m.tx_empty_count[0] > 0, "contiguous channel 0 never met an empty queue");
    check_epoch("calendar", 0, n_channels - 1);
  endtask

  // the receiver's multiframe start and its last read behind the far end's multiframe start: the loopback,
  // the receive lanes and framer, and the read
  localparam longint RX_TAIL_DELAY = 200;

  // a switch requested in the last frame, refused writes and requests while it is pending,
  // count steps through the receive pacing, and a repeated count above the new p - 1
  task automatic run_pages();
    logic [31:0] data;
    int shrink;
    int previous_count;
    int tail;
    longint drain_deadline;
    watchdog_ns = 200000.0;
    ring_from_core();
    power_up("pages_a", 1'b1);
    load_and_switch("pages_a");
    clients_full(active_page[0], 1.0);
    m.full_rate(5, active_page[0], 0.95);
    m.full_rate(3, active_page[0], 20.0 / 63.0);
    wait_rx_strict();
    program_page(0, "pages_b");
    program_page(1, "pages_b");

    wait_frame(m.fmt_mf - 1, 3);
    request_switch();
    reg_expect(ADDR_TX_PAGE, 32'h1, 32'h1, "switch pending after the request");
    reg_write_refused(calendar_addr(0, 0, 0, 0), 32'h0);
    reg_write_refused(subslots_addr(0, 0, 5), 32'h1);
    reg_write_refused(ADDR_TX_PAGE, 32'h1);
    reg_expect(ADDR_TX_PAGE, 32'hd, 32'hd, "refused standby write and request flagged");
    reg_expect(ADDR_TX_PAGE, 32'hc, 32'h0, "refusal flags clear on read");
    while (m.fe_switch != 0) begin
      @(posedge core_clk);
    end
    wait_cycles(400);
    reg_expect(ADDR_RX_PAGE, 32'h1, 32'h1, "receive switch announced");
    reg_write_refused(calendar_addr(1, 0, 0, 0), 32'h0);
    reg_expect(ADDR_RX_PAGE, 32'h4, 32'h4, "refused receive standby write flagged");
    wait_switch();
    m.full_rate(9, active_page[0], 1.0);
    wait_spans(3);

    // count steps on channel 2
    read_counters(1, 2, 2);
    m.rx_drop_count[2] = 0;
    m.rx_empty_count[2] = 0;
    m.full_rate(2, active_page[0], 0.5);
    wait_spans(4);
    m.full_rate(2, active_page[0], 1.0);
    wait_spans(4);
    read_counters(1, 2, 2);
    check(m.rx_drop_count[2] == 0 && m.rx_empty_count[2] == 0,
          $sformatf("count steps on channel 2: receive drops %0d, empty reads %0d", m.rx_drop_count[2], m.rx_empty_count[2]));

    // channel 3 shrinks while its count falls, and the count carried into the new page is hit twice
    program_page(0, "pages_c");
    program_page(1, "pages_c");
    wait_frame(m.fmt_mf - 1, 1);
    m.client_rate[3] = '0;
    m.client_pending[3] = 0;
    request_switch();
    wait_spans(1);
    shrink = m.fe_span + 1;
    while (m.fe_span < shrink) begin
      @(posedge core_clk);
    end
    previous_count = m.fe_cm[3];
    m.cor_count_channel = 3;
    m.cor_count_mask = 18'h00202;
    m.cor_channel_mask = '0;
    m.cor_crc_mask = '0;
    m.cor_count_recrc = 1'b0;
    wait_switch();
    reg_read(ADDR_RX_COUNTS, data);
    m.counts_uncorrectable_read += int'(data[31:16]);
    m.counts_corrected_read += int'(data[15:0]);
    check(m.cor_count_hits == 1, "the count of channel 3 was not corrupted");
    check(m.counts_uncorrectable_read == m.rx_uncorrectable && m.rx_uncorrectable == 1,
          $sformatf("receive counted %0d uncorrectable counts, model %0d", m.counts_uncorrectable_read, m.rx_uncorrectable));
    check(previous_count > 15 && m.cor_count_value < 15,
          $sformatf("repeated count case not reached: last good %0d, new count %0d, new p - 1 15", previous_count, m.cor_count_value));

    // channel 5 left both pages with blocks in its receive queue, its last positions in multiframe
    // switch_span - 1, and must send them within the second multiframe after it, to within one block at
    // the draining rate (Receive output pacing)
    tail = m.ex_tail[5] - m.ex_head[5];
    check(tail > 0, "channel 5 left the receive page with nothing queued");
    while (m.fe_span < switch_span + 3) begin
      @(posedge core_clk);
    end
    drain_deadline = cycle + 64'(m.multiframe_cycles() / real'(tail)) + RX_TAIL_DELAY;
    while (m.ex_tail[5] != m.ex_head[5] && cycle < drain_deadline) begin
      @(posedge core_clk);
    end
    $display("channel 5 left the page with %0d blocks queued, %0d still queued at cycle %0d of multiframe %0d on the new page",
             tail, m.ex_tail[5] - m.ex_head[5], cycle - m.span_start[m.fe_span % SPANS], m.fe_span - switch_span);
    check(m.ex_tail[5] == m.ex_head[5], $sformatf("channel 5 still holds %0d blocks %0d multiframes after leaving the page",
                                                 m.ex_tail[5] - m.ex_head[5], m.fe_span - switch_span));
    while (m.fe_span < switch_span + 4) begin
      @(posedge core_clk);
    end
    m.client_mode = 0;
    wait_spans(2);
    read_counters(0, 0, 15);
    read_counters(1, 0, 15);
    check_epoch("pages", 0, 15);
  endtask

  // count errors and parity errors
  task automatic corrupt_count(int channel, logic [17:0] count_mask, logic [6:0] channel_mask,
                               logic [7:0] crc_mask, bit recrc);
    int hits;
    hits = m.cor_count_hits;
    m.cor_count_mask = count_mask;
    m.cor_channel_mask = channel_mask;
    m.cor_crc_mask = crc_mask;
    m.cor_count_recrc = recrc;
    m.cor_count_channel = channel;
    while (m.cor_count_hits == hits) begin
      @(posedge core_clk);
    end
    wait_spans(2);
  endtask

  task automatic show_pages(string when);
    logic [31:0] page;
    logic [31:0] active_s;
    logic [31:0] standby_s;
    logic [31:0] word;
    reg_read(ADDR_TX_PAGE, page);
    reg_read(subslots_addr(0, 1, 0), active_s);
    reg_read(subslots_addr(0, 0, 0), standby_s);
    reg_read(calendar_addr(0, 1, 0, 0), word);
    $display("%s: tx page %08h, channel 0 count %0d active and %0d standby, active word 0 %08h", when, page,
             active_s, standby_s, word);
  endtask

  task automatic run_errors();
    int corrected;
    int uncorrectable;
    watchdog_ns = 200000.0;
    ring_from_core();
    power_up("errors", 1'b1);
    load_and_switch("errors");
    program_page(0, "errors");
    program_page(1, "errors");
    for (int c = 0; c < 8; c++) begin
      m.full_rate(c, active_page[0], 0.55 + 0.05 * c);
    end
    m.client_mode = 1;
    wait_rx_strict();
    read_error_registers();
    m.new_epoch();

    corrupt_count(2, 18'h00008, 7'h00, 8'h00, 1'b0);
    corrupt_count(4, 18'h00202, 7'h00, 8'h00, 1'b0);
    corrupt_count(5, 18'h00000, 7'h00, 8'h10, 1'b0);
    corrupt_count(6, 18'h00000, 7'h04, 8'h00, 1'b0);
    corrupt_count(7, 18'h00000, 7'h0f, 8'h00, 1'b1);
    corrupt_count(1, 18'h10000, 7'h00, 8'h01, 1'b0);
    m.cor_fg_left = 1;
    wait_spans(2);
    read_error_registers();
    check(m.counts_corrected_read == m.rx_corrected && m.rx_corrected >= 3,
          $sformatf("corrected counts: register %0d, model %0d, injected 3", m.counts_corrected_read, m.rx_corrected));
    check(m.counts_uncorrectable_read == m.rx_uncorrectable && m.rx_uncorrectable >= 3,
          $sformatf("uncorrectable counts: register %0d, model %0d, injected 3", m.counts_uncorrectable_read,
                    m.rx_uncorrectable));

    // parity: the next block written to each buffer gets inverted parity and must leave as an error block
    m.tx_parity_from = cycle;
    m.tx_parity_allow = 1;
    reg_write(ADDR_TX_BUFFER, 32'h1);
    wait_spans(3);
    reg_write(ADDR_RX_BUFFER, 32'h1);
    m.rx_parity_allow = 1;
    wait_spans(3);
    read_error_registers();
    check(m.tx_parity_hits == 1 && m.tx_parity_count == 1,
          $sformatf("transmit parity: error blocks %0d, counted %0d, injected 1", m.tx_parity_hits, m.tx_parity_count));
    check(m.rx_parity_hits == 1 && m.rx_parity_count == 1,
          $sformatf("receive parity: error blocks %0d, counted %0d, injected 1", m.rx_parity_hits, m.rx_parity_count));
    m.client_mode = 0;
    wait_spans(2);
    read_counters(0, 0, 7);
    read_counters(1, 0, 7);
    check_epoch("errors", 0, 7);
  endtask

  // lane swap and skew, lock thresholds, loss and regain
  function automatic void set_loopback(int p0, int p1, int p2, int p3, int d0, int d1, int d2, int d3);
    lane_source = '{p0, p1, p2, p3};
    m.perm = '{p0, p1, p2, p3};
    m.delay_words = '{2 * d0, 2 * d1, 2 * d2, 2 * d3};
  endfunction

  // the lanes stop while they are rerouted, long enough for every lane to lose block lock,
  // because a reroute without a break shows only at each lane's next marker
  task automatic change_loopback(int p0, int p1, int p2, int p3, int d0, int d1, int d2, int d3);
    m.rx_hold = 1'b1;
    m.rx_disturb("loopback changed");
    m.start_chaos();
    m.rx_epoch_clean = 1'b0;

    // switched while every forwarded clock is low, so that no lane sees a short pulse
    @(posedge tx_line_clk);
    #(line_period_ns / 4.0);
    lanes_down = 1'b1;
    repeat (64) @(posedge tx_line_clk);
    #(line_period_ns / 4.0);
    set_loopback(p0, p1, p2, p3, d0, d1, d2, d3);
    lanes_down = 1'b0;
    m.rx_hold = 1'b0;
  endtask

  task automatic lock_loss(string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    data = 32'h7ff;
    while (data[10] && polls < 20) begin
      reg_read(ADDR_RX_STATUS, data);
      polls++;
    end
    check(!data[10], $sformatf("%s: receive status still shows fg lock", what));
    wait_rx_strict();
    wait_cycles(2000);
    expect_lock_status($sformatf("%s: lock regained", what));
  endtask

  task automatic run_lanes();
    int order;
    int delays;
    watchdog_ns = 200000.0;
    fast_page_loads = 1'b1;
    order = 2031;
    delays = 'h6a79;
    void'($value$plusargs("lane_order=%d", order));
    void'($value$plusargs("lane_delay=%h", delays));
    set_loopback(order / 1000 % 10, order / 100 % 10, order / 10 % 10, order % 10,
                 delays >> 12 & 15, delays >> 8 & 15, delays >> 4 & 15, delays & 15);
    power_up("lanes", 1'b1);
    load_and_switch("lanes");
    for (int c = 0; c < 8; c++) begin
      m.full_rate(c, active_page[0], 0.9);
    end
    m.client_mode = 1;
    wait_rx_strict();
    expect_lock_status("swapped and skewed lanes");

    change_loopback(3, 2, 1, 0, 10, 6, 8, 6);
    wait_rx_strict();
    expect_lock_status("lanes changed");

    m.cor_sync_lane = 1;
    m.cor_sync_left = 3;
    m.cor_sync_started = 1'b0;
    wait_spans(2);
    expect_lock_status("three bad headers");
    m.cor_sync_lane = 2;
    m.cor_sync_left = 4;
    m.cor_sync_started = 1'b0;
    m.rx_epoch_clean = 1'b0;
    lock_loss("four bad headers");

    m.cor_marker_lane = 0;
    m.cor_marker_left = 2;
    wait_spans(3);
    expect_lock_status("two missing markers");
    m.cor_marker_lane = 3;
    m.cor_marker_left = 3;
    lock_loss("three missing markers");

    m.cor_goh_left = 2;
    wait_spans(4);
    expect_lock_status("two missing group overheads");
    m.cor_goh_left = 3;
    lock_loss("three missing group overheads");

    m.cor_fg_left = 2;
    wait_spans(3);
    expect_lock_status("two bad fg overheads");
    m.cor_fg_left = 3;
    lock_loss("three bad fg overheads");
    wait_spans(2);
  endtask

  // every reset alone and all together at its minimum length, mid-traffic and at a random phase
  task automatic first_access(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    reg_expect(addr, mask, value, $sformatf("first access after %s", what));
  endtask

  // a core reset clears the pages: check that the active one reads empty, then load it again
  task automatic reload_after_core_reset(string name);
    reg_expect(calendar_addr(0, 1, 0, 0), 32'hffff_ffff, 32'h0, "active calendar word after a core reset");
    reg_expect(subslots_addr(1, 1, 0), 32'hfff, 32'h0, "receive count of channel 0 after a core reset");
    load_and_switch(name);
  endtask

  task automatic run_resets();
    watchdog_ns = 300000.0;
    fast_page_loads = 1'b1;
    power_up("resets", 1'b1);
    load_and_switch("resets");
    program_page(0, "resets");
    program_page(1, "resets");
    clients_full(active_page[0], 1.0);
    wait_rx_strict();
    wait_spans(3);

    // each alone twice; the ring resets come last because they return the format to its defaults
    for (int round = 0; round < 2; round++) begin
      random_phase();
      core_assert();
      #50;
      core_release();
      first_access(ADDR_TX_PAGE, 32'h3, 32'h0, "core reset");
      wait_ready();
      reload_after_core_reset("resets");
      wait_rx_strict();

      random_phase();
      rx_assert();
      #20;
      rx_release();
      first_access(ADDR_RX_STATUS, 32'h400, 32'h0, "receive reset");
      wait_rx_strict();

      random_phase();
      tx_assert();
      #20;
      tx_release();
      first_access(ADDR_TX_PAGE, 32'h3, 32'(active_page[0] << 1), "transmit reset");
      wait_rx_strict();
    end

    for (int round = 0; round < 2; round++) begin
      random_phase();
      ring_assert();
      #50;
      ring_release();
      first_access(ADDR_ID, 32'hffff_ffff, {24'h46474d, 8'(n_channels)}, "ring reset");
      reg_expect(ADDR_FG_FRAME, 32'h7_01ff, 32'h5_01e0, "format back at its default after ring reset");
      wait_spans(2);
    end

    // all together, then a core reset that restores the run's format
    random_phase();
    line_checks = 1'b0;
    m.start_chaos();
    core_assert();
    rx_assert();
    tx_assert();
    ring_assert();
    #20;
    rx_release();
    tx_release();
    #30;
    core_release();
    ring_release();
    first_access(ADDR_ID, 32'hffff_ffff, {24'h46474d, 8'(n_channels)}, "all resets");
    reg_expect(ADDR_GROUP, 32'h7fff_03ff, 32'h4000_03ff, "group format at its default after all resets");
    wait_cycles(500);
    core_assert();
    write_format();
    line_checks = 1'b1;
    core_release();
    m.rx_chaos = 1'b0;
    wait_ready();
    reload_after_core_reset("resets");
    wait_rx_strict();
    wait_spans(6);
    m.client_mode = 0;
    wait_spans(2);
    read_counters(0, 0, n_channels - 1);
    read_counters(1, 0, n_channels - 1);
    check_epoch("full rate from reset", 0, n_channels - 1);
  endtask

  // ring protocol, refusals, and a ring or core reset in every ring cycle of a write and a read
  task automatic run_ring();
    logic [31:0] data;
    ring_frame_t frame;
    bit got;
    int length;
    logic [31:0] held;
    watchdog_ns = 400000.0;
    line_checks = 1'b0;
    m.start_chaos();
    power_up("", 1'b0);

    // forwarding: a request with a hop count, and a response, come back unchanged but for the hop
    ring_send({8'h80, 8'h01, ADDR_ID, 32'h0});
    ring_wait_frame(40, got, frame);
    check(got && frame.bytes == {8'h80, 8'h00, ADDR_ID, 32'h0},
          $sformatf("forwarded request came back as %016h", frame.bytes));
    ring_send({8'hc1, 8'h03, 16'h1234, 32'h5678_9abc});
    ring_wait_frame(40, got, frame);
    check(got && frame.bytes == {8'hc1, 8'h03, 16'h1234, 32'h5678_9abc},
          $sformatf("forwarded response came back as %016h", frame.bytes));

    // a stray byte during a response is dropped and flagged
    fork
      begin
        ring_access(1'b0, ADDR_ID, 32'h0, got_result, data);
      end
      begin
        while (ring_rx_count == 0) begin
          @(posedge ring_clk);
        end
        @(negedge ring_clk);
        ring_in = 8'h55;
        @(negedge ring_clk);
        ring_in = 8'h00;
      end
    join
    reg_expect(ADDR_STATUS, 32'h2, 32'h2, "dropped ring byte flagged");
    reg_expect(ADDR_STATUS, 32'h2, 32'h0, "dropped ring byte flag clears on read");

    // refused accesses
    reg_read_refused(16'h0005);
    reg_read_refused(16'h1006);
    reg_read_refused(16'h5000);
    reg_read_refused(calendar_addr(0, 0, 240, 0));
    reg_read_refused(subslots_addr(0, 0, n_channels));
    reg_read_refused(counters_addr(1, n_channels));
    reg_write_refused(calendar_addr(0, 1, 0, 0), 32'h0);
    reg_write_refused(subslots_addr(1, 1, 0), 32'h1);
    reg_write_refused(ADDR_FG_SLOTS, 32'h0f);
    reg_write_refused(ADDR_ID, 32'h0);
    core_assert();
    reg_write_refused(ADDR_FG_SLOTS, 32'h1ff);
    reg_write_refused(ADDR_FG_FRAME, 32'h1_0000);
    reg_write_refused(ADDR_FG_FRAME, 32'h1_01e1);
    reg_write_refused(ADDR_FG_FRAME, 32'h6_0010);
    reg_write_refused(ADDR_GROUP, 32'h0010_0000);
    reg_write_refused(ADDR_GROUP, 32'h000f_0010);
    reg_write_refused(ADDR_GROUP, 32'h4001_0010);
    reg_write(ADDR_FG_SLOTS, 32'h0f000);
    ring_assert();
    #50;
    ring_release();
    first_access(ADDR_FG_SLOTS, 32'hfffff, 32'h000ff, "ring reset in core reset");
    core_release();
    wait_ready();

    // reset in each ring cycle of an access; the target is a standby calendar word
    reg_write(calendar_addr(0, 0, 1, 0), 32'h5a5a_5a5a);
    held = 32'h0101_0101;
    reg_write(calendar_addr(0, 0, 0, 0), held);
    length = int'(ring_access_length) + 2;
    $display("ring access takes %0d ring cycles", length);
    for (int kind = 0; kind < 4; kind++) begin
      reg_write(calendar_addr(0, 0, 1, 0), 32'h5a5a_5a5a);
      reg_write(calendar_addr(0, 0, 0, 0), held);
      for (int k = 0; k < length; k++) begin
        reset_in_access(kind, k, held);
      end
    end
  endtask

  ring_result_t got_result;

  // kind 0: ring reset in a write, 1: core reset in a write, 2: ring reset in a read, 3: core reset in a read;
  // the reset falls in ring cycle k of the access, after byte k of the request was sampled
  task automatic reset_in_access(int kind, int k, inout logic [31:0] held);
    logic [31:0] value;
    logic [31:0] data;
    logic [63:0] response;
    bit write;
    bit ring_side;
    string name;
    longint fell;
    ring_frame_t frame;
    write = kind < 2;
    ring_side = kind % 2 == 0;
    value = {8'(kind), 8'(k), 16'h2c00};
    response = {write ? 8'hc1 : 8'hc0, 8'h00, calendar_addr(0, 0, 0, 0), write ? value : held};
    name = $sformatf("%s reset in ring cycle %0d of a %s", ring_side ? "ring" : "core", k, write ? "write" : "read");
    ring_frames.delete();
    @(negedge ring_clk);
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          if (ring_side ? !ring_rst_n : 1'b0) begin
            ring_in = 8'h00;
          end else begin
            ring_in = {write ? 8'h81 : 8'h80, 8'h00, calendar_addr(0, 0, 0, 0), write ? value : 32'h0}[63 - 8 * i -: 8];
          end
          @(negedge ring_clk);
        end
        ring_in = 8'h00;
      end
      begin
        // the fall never meets a ring edge, so that the edges after it are counted exactly
        repeat (k + 1) @(posedge ring_clk);
        #(ring_period_ns * $urandom_range(998, 1) / 1000.0);
        fell = ring_cycle;
        if (ring_side) begin
          ring_assert();
          #50;
          ring_rst_n = 1'b1;
        end else begin
          core_assert();
          #50;
          core_release();
        end
      end
    join
    wait_ring_cycles(8);

    // a response may start only at the first edges after the fall, before the slave sees the reset, and then is whole
    check(ring_frames.size() <= 1, $sformatf("%s: %0d responses", name, ring_frames.size()));
    while (ring_frames.size() != 0) begin
      frame = ring_frames.pop_front();
      if (frame.at > fell + RESET_SEEN_EDGES) begin
        verdict($sformatf("%s: response %016h started at ring edge %0d after the reset, the last allowed is %0d",
                          name, frame.bytes, frame.at - fell, RESET_SEEN_EDGES));
      end
      if (frame.bytes != response) begin
        verdict($sformatf("%s: response %016h, expected %016h", name, frame.bytes, response));
      end else if (write) begin
        held = value;
      end
    end

    // the first access after the reset
    reg_read(calendar_addr(0, 0, 0, 0), data);
    if (!ring_side) begin
      // the core reset cleared the page, so a write done or replayed after the clear shows here
      if (data != 32'h0) begin
        verdict($sformatf("%s: word reads %08h after the page clear, expected 0", name, data));
      end
      reg_expect(calendar_addr(0, 0, 1, 0), 32'hffff_ffff, 32'h0, "neighbouring word after a core reset in an access");
      held = 32'h0101_0101 + 32'(k);
      reg_write(calendar_addr(0, 0, 0, 0), held);
      reg_write(calendar_addr(0, 0, 1, 0), 32'h5a5a_5a5a);
      reg_expect(calendar_addr(0, 0, 0, 0), 32'hffff_ffff, held, "write after a core reset in an access");
      return;
    end

    // a write that reached the register bus before the reset is done, even without a response
    if (write && data == value) begin
      held = value;
    end
    if (data != held) begin
      verdict($sformatf("%s: word reads %08h, expected %08h", name, data, held));
    end
    if (write && k < 6 && data == value) begin
      verdict($sformatf("%s: the write was done before its request was complete", name));
    end
    reg_expect(calendar_addr(0, 0, 1, 0), 32'hffff_ffff, 32'h5a5a_5a5a, "neighbouring word after a ring reset in an access");
  endtask

  // the longest run of a channel's positions without data at count p - 1: the slots after its last FG slot,
  // the FG overhead row, the channel overhead, and one group overhead and one round of markers inside them
  function automatic int drop_bound(int c);
    real gap_blocks;
    real blocks_per_cycle;
    gap_blocks = real'(20 - m.fg_count) + 20.0 + 1.0 + 1.0 + 4.0;
    blocks_per_cycle = real'(m.client_rate[c]) / 4294967296.0;
    return int'($ceil(blocks_per_cycle * gap_blocks * m.line_period_ns / (2.0 * m.core_period_ns)));
  endfunction

  // multiframes of the wide run after its loop has settled, enough to see a drop that comes once in ten
  localparam int SETTLED_SPANS = 40;

  // one channel that owns every sub-slot, at full rate: start-up drops within the bound while the count is held
  // at p - 1, then none once the loop has left it
  task automatic run_wide();
    int start;
    int bound;
    int held;
    watchdog_ns = 300000.0;
    fast_page_loads = 1'b1;
    power_up("wide", 1'b1);
    load_and_switch("wide");
    load_counts("wide", 200);
    clients_full(active_page[0], FULL_SHARE);
    bound = drop_bound(0);
    m.counts_base = m.fe_span;
    m.settle_watch = 1'b1;
    start = m.fe_span;
    while (m.settle_run < 2 && m.fe_span < start + 8) begin
      @(posedge core_clk);
    end
    if (m.settle_run < 2) begin
      verdict($sformatf("the wide channel's count did not come within %0d of p - 1 in %0d multiframes", SETTLE_MARGIN,
                        m.fe_span - start));
    end
    m.settle_watch = 1'b0;
    read_counters(0, 0, 0);
    read_counters(1, 0, 0);
    m.new_epoch();

    // the specification's settle bound (Modulator): two multiframes of delay, the drain of a full queue at
    // (1 - share) x (p - 1) a multiframe while the count is held at p - 1, and the loop's linear part
    held = 14 + int'($ceil(real'(fgm_q() - fgm_q() * 3 / 8) / ((1.0 - FULL_SHARE) * real'(m.fe_p[0] - 1))));
    for (int window = 0; window < held; window += 10) begin
      wait_spans(window + 10 <= held ? 10 : held - window);
      read_counters(0, 0, 0);
      read_counters(1, 0, 0);
      $display("wide channel up to multiframe %0d of %0d after start-up: transmit drops %0d (bound %0d), empty %0d; receive drops %0d, empty %0d",
               window + 10 <= held ? window + 10 : held, held, m.tx_drop_count[0], bound, m.tx_empty_count[0],
               m.rx_drop_count[0], m.rx_empty_count[0]);
    end
    check(m.tx_drop_count[0] <= bound && m.tx_empty_count[0] == 0 && m.rx_drop_count[0] == 0
          && m.rx_empty_count[0] == 0, "wide channel while the loop settles: drops within the start-up bound only");
    m.new_epoch();

    for (int window = 0; window < SETTLED_SPANS; window += 10) begin
      wait_spans(10);
      read_counters(0, 0, 0);
      read_counters(1, 0, 0);
      $display("wide channel up to multiframe %0d of %0d once settled: transmit drops %0d, empty %0d; receive drops %0d, empty %0d",
               window + 10, SETTLED_SPANS, m.tx_drop_count[0], m.tx_empty_count[0], m.rx_drop_count[0],
               m.rx_empty_count[0]);
    end
    check(m.tx_drop_count[0] == 0 && m.tx_empty_count[0] == 0 && m.rx_drop_count[0] == 0 && m.rx_empty_count[0] == 0,
          $sformatf("wide channel over %0d settled multiframes: transmit drops %0d, empty %0d; receive drops %0d, empty %0d",
                    SETTLED_SPANS, m.tx_drop_count[0], m.tx_empty_count[0], m.rx_drop_count[0],
                    m.rx_empty_count[0]));
  endtask

  task automatic run_test(string name);
    fork
      sweeper();
    join_none
    run_started_at = cycle;
    case (name)
      "workload": run_workload();
      "calendar": run_calendar();
      "pages": run_pages();
      "errors": run_errors();
      "lanes": run_lanes();
      "resets": run_resets();
      "ring": run_ring();
      "wide": run_wide();
      "pacing": run_pacing();
      "rates": run_rates();
      default: verdict($sformatf("no run named %s", name));
    endcase
  endtask

  // line clock tolerance, and the departure phase window of a channel with one fg slot (Receive output pacing)
  localparam real LINE_TOLERANCE = 100.0e-6;
  localparam int PHASE_WINDOW = 4;

  // departure phase: client_out departures less the counts carried, summed over the line's multiframes
  bit pacing_watch = 1'b0;
  int pacing_span = 0;
  int pacing_spans = 0;
  int pacing_departed [128];
  int pacing_count [128];
  int pacing_phase [128];
  int pacing_low [128];
  int pacing_high [128];

  // a waiting channel starts its phase afresh at the first multiframe start after it has departed again
  bit pacing_waiting [128];
  int pacing_from [128];

  always @(negedge core_clk) begin
    if (pacing_watch) begin
      if (client_out_valid[0]) begin
        pacing_departed[client_out_chan0]++;
      end
      if (client_out_valid[1]) begin
        pacing_departed[client_out_chan1]++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (pacing_watch && m.fe_span != pacing_span) begin
      pacing_span = m.fe_span;
      pacing_spans++;
      for (int c = 0; c < n_channels; c++) begin
        if (pacing_waiting[c] && pacing_departed[c] != 0) begin
          pacing_waiting[c] = 1'b0;
          pacing_count[c] = UNKNOWN;
          pacing_from[c] = pacing_spans;
          pacing_phase[c] = 0;
          pacing_low[c] = 0;
          pacing_high[c] = 0;
        end
        if (pacing_count[c] != UNKNOWN) begin
          pacing_phase[c] += pacing_departed[c] - pacing_count[c];
          pacing_low[c] = pacing_phase[c] < pacing_low[c] ? pacing_phase[c] : pacing_low[c];
          pacing_high[c] = pacing_phase[c] > pacing_high[c] ? pacing_phase[c] : pacing_high[c];
        end
        pacing_departed[c] = 0;
        pacing_count[c] = m.fe_p[c] != 0 && !pacing_waiting[c] ? m.fe_cm[c] : UNKNOWN;
      end
    end
  end

  // mean multiframe length over the last spans multiframes
  function automatic real mean_span_cycles(int spans);
    return real'(m.span_start[m.fe_span % SPANS] - m.span_start[(m.fe_span - spans) % SPANS]) / real'(spans);
  endfunction

  function automatic void pacing_restart(bit waiting);
    for (int c = 0; c < n_channels; c++) begin
      pacing_departed[c] = 0;
      pacing_count[c] = UNKNOWN;
      pacing_phase[c] = 0;
      pacing_low[c] = 0;
      pacing_high[c] = 0;
      pacing_waiting[c] = waiting;
      pacing_from[c] = 0;
    end
    pacing_span = m.fe_span;
    pacing_spans = 0;
  endfunction

  task automatic check_phase_windows(string when);
    for (int c = 0; c < n_channels; c++) begin
      if (m.fe_p[c] != 0) begin
        if (pacing_waiting[c]) begin
          verdict($sformatf("%s: channel %0d did not depart again within %0d multiframes", when, c, pacing_spans));
          continue;
        end
        $display("%s: channel %0d departure phase %0d to %0d blocks over %0d multiframes", when, c, pacing_low[c],
                 pacing_high[c], pacing_spans - pacing_from[c]);
        check(pacing_high[c] - pacing_low[c] <= PHASE_WINDOW,
              $sformatf("%s: channel %0d departure phase spans %0d to %0d blocks, window %0d", when, c,
                        pacing_low[c], pacing_high[c], PHASE_WINDOW));
      end
    end
  endtask

  // receive counters over the fast ring, so that a read takes a few multiframes less
  task automatic read_receive_counters(output int drops, output int empties);
    bit own_clock;
    own_clock = !ring_follows_core;
    ring_from_core();
    read_counters(1, 0, n_channels - 1);
    ring_follows_core = !own_clock;
    drops = total(m.rx_drop_count);
    empties = total(m.rx_empty_count);
  endtask

  // the line stops long enough for every lane to lose block lock, and the whole outage up to the first
  // multiframe start in lock stays far below the 2^20 - 1 cycles from which a length is not taken
  localparam int OUTAGE_LINE_CYCLES = 1024;
  localparam int RELOCK_SPANS = 12;

  task automatic short_outage();
    int drops_before;
    int empties_before;
    int drops_relock;
    int empties_relock;
    int drops_after;
    int empties_after;
    longint stopped_at;
    read_receive_counters(drops_before, empties_before);
    pacing_watch = 1'b0;
    stopped_at = cycle;
    m.rx_hold = 1'b1;
    m.rx_disturb("line stopped");
    m.start_chaos();

    // stopped while every forwarded clock is low, so that no lane sees a short pulse
    @(posedge tx_line_clk);
    #(line_period_ns / 4.0);
    lanes_down = 1'b1;
    repeat (OUTAGE_LINE_CYCLES) @(posedge tx_line_clk);
    #(line_period_ns / 4.0);
    lanes_down = 1'b0;
    m.rx_hold = 1'b0;

    wait_rx_lock(12);
    $display("line stopped for %0d line cycles: receive model locked again %0d core cycles after the stop",
             OUTAGE_LINE_CYCLES, cycle - stopped_at);
    pacing_restart(1'b1);
    pacing_watch = 1'b1;
    read_receive_counters(drops_relock, empties_relock);
    check(drops_relock == drops_before && empties_relock == empties_before,
          $sformatf("line outage: %0d receive drops and %0d empty reads", drops_relock - drops_before,
                    empties_relock - empties_before));
    expect_lock_status("after the line outage");

    while (pacing_spans < RELOCK_SPANS) begin
      @(posedge core_clk);
    end
    pacing_watch = 1'b0;
    check_phase_windows("after the line outage");
    read_receive_counters(drops_after, empties_after);
    check(drops_after == drops_relock && empties_after == empties_relock,
          $sformatf("after the line outage: %0d receive drops and %0d empty reads", drops_after - drops_relock,
                    empties_after - empties_relock));
  endtask

  // the line clock steps across its tolerance while eight channels run at full rate, and each channel's departure
  // phase against its counts stays inside the window
  task automatic run_pacing();
    real length_before;
    watchdog_ns = 200000.0;
    fast_page_loads = 1'b1;
    line_period_ns = 1.28 * (1.0 - LINE_TOLERANCE);
    m.line_period_ns = line_period_ns;
    power_up("pacing", 1'b1);
    load_and_switch("pacing");
    clients_full(active_page[0], FULL_SHARE);
    wait_rx_strict();
    wait_spans(4);

    pacing_restart(1'b0);
    pacing_watch = 1'b1;
    wait_spans(10);
    length_before = mean_span_cycles(8);

    // the period changes at a rising edge of the line clock, so no half period is cut short
    @(posedge tx_line_clk);
    line_period_ns = 1.28 * (1.0 + LINE_TOLERANCE);
    m.line_period_ns = line_period_ns;
    wait_spans(10);
    pacing_watch = 1'b0;
    $display("line clock stepped from %0.6f to %0.6f ns: multiframe %0.2f core cycles before, %0.2f after",
             1.28 * (1.0 - LINE_TOLERANCE), line_period_ns, length_before, mean_span_cycles(8));

    check_phase_windows("line clock step");

    short_outage();
    m.client_mode = 0;
    wait_spans(2);
    read_counters(0, 0, n_channels - 1);
    read_counters(1, 0, n_channels - 1);
    check_epoch("pacing", 0, n_channels - 1);
  endtask

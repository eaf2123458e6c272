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
        if (pacing_count[c] != UNKNOWN) begin
          pacing_phase[c] += pacing_departed[c] - pacing_count[c];
          pacing_low[c] = pacing_phase[c] < pacing_low[c] ? pacing_phase[c] : pacing_low[c];
          pacing_high[c] = pacing_phase[c] > pacing_high[c] ? pacing_phase[c] : pacing_high[c];
        end
        pacing_departed[c] = 0;
        pacing_count[c] = m.fe_p[c] != 0 ? m.fe_cm[c] : UNKNOWN;
      end
    end
  end

  // mean multiframe length over the last spans multiframes
  function automatic real mean_span_cycles(int spans);
    return real'(m.span_start[m.fe_span % SPANS] - m.span_start[(m.fe_span - spans) % SPANS]) / real'(spans);
  endfunction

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

    for (int c = 0; c < n_channels; c++) begin
      pacing_departed[c] = 0;
      pacing_count[c] = UNKNOWN;
      pacing_phase[c] = 0;
      pacing_low[c] = 0;
      pacing_high[c] = 0;
    end
    pacing_span = m.fe_span;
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

    for (int c = 0; c < n_channels; c++) begin
      if (m.fe_p[c] != 0) begin
        $display("channel %0d departure phase %0d to %0d blocks over %0d multiframes", c, pacing_low[c],
                 pacing_high[c], pacing_spans);
        check(pacing_high[c] - pacing_low[c] <= PHASE_WINDOW,
              $sformatf("channel %0d departure phase spans %0d to %0d blocks, window %0d", c, pacing_low[c],
                        pacing_high[c], PHASE_WINDOW));
      end
    end
    m.client_mode = 0;
    wait_spans(2);
    read_counters(0, 0, n_channels - 1);
    read_counters(1, 0, n_channels - 1);
    check_epoch("pacing", 0, n_channels - 1);
  endtask

  // eight channels: three rates from an empty queue, the same three against a full queue, and two clients that
  // step their rate once settled
  localparam int RATE_CHANNELS = 8;
  localparam real HALF_SHARE = 0.5;
  localparam real HIGH_SHARE = 0.9;

  // settle and step bounds of the count rule (specification, Modulator): a step inside a decision interval
  // is measured in full only by the second decision after it, whose count governs the multiframe two later;
  // the steps here come where a multiframe starts on the line, before its decision point, so losses end with
  // the multiframe of the step and the three after it
  localparam int SETTLE_BASE_SPANS = 14;
  localparam int STEP_LOSS_SPANS = 4;

  // A client within (Q - T) / 4 of P - 1 holds its count at P - 1 while a full queue drains by only
  // (P - 1) - r a multiframe, and until the fill is below Q less the writes of the longest stretch without
  // data positions (at most 14) and the 6 writes not yet readable, a stretch can still meet a full queue.
  localparam int NEAR_FULL_DROPS = 20;

  function automatic bit rates_near_full(int c, real share);
    return share * real'(rates_capacity(c)) > real'(rates_capacity(c)) - real'(fgm_q() - fgm_q() * 3 / 8) / 4.0;
  endfunction

  real rates_share [RATE_CHANNELS] = '{HALF_SHARE, HIGH_SHARE, FULL_SHARE, HALF_SHARE, HIGH_SHARE, FULL_SHARE,
                                       FULL_SHARE, HALF_SHARE};
  real rates_stepped [RATE_CHANNELS] = '{HALF_SHARE, HIGH_SHARE, FULL_SHARE, HALF_SHARE, HIGH_SHARE, FULL_SHARE,
                                         HALF_SHARE, FULL_SHARE};
  bit rates_full [RATE_CHANNELS] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0};

  // per multiframe on the line: the count in force, the drops by the multiframe in which the lost block was
  // written, and the error blocks at data positions
  bit rates_watch = 1'b0;
  int rates_span = 0;
  int rates_join_span = 0;
  int rates_page = 0;
  int rates_switches = 0;
  int rates_count [RATE_CHANNELS][SPANS];
  int rates_drops [RATE_CHANNELS][SPANS];
  int rates_empty [RATE_CHANNELS][SPANS];
  int rates_seq [RATE_CHANNELS];
  int rates_gaps [RATE_CHANNELS];
  int rates_errs [RATE_CHANNELS];

  // counter totals read at the window edges of every channel, and every ten multiframes between them so that
  // no counter saturates
  bit rates_edge [SPANS];
  int rates_drops_read [RATE_CHANNELS][SPANS];
  int rates_empty_read [RATE_CHANNELS][SPANS];

  // per channel: the settle bound after the start, the step, the settle bound after the step
  int rates_bound [RATE_CHANNELS];
  int rates_step [RATE_CHANNELS];
  int rates_step_bound [RATE_CHANNELS];

  function automatic int span_at(longint at);
    int s;
    s = m.fe_span;
    while (s > 0 && s > m.fe_span - SPANS + 1 && m.span_start[s % SPANS] > at) begin
      s--;
    end
    return s;
  endfunction

  // a gap in a channel's sequence on the line is a block that its queue dropped
  always @(posedge core_clk) begin
    int lost;
    if (rates_watch) begin
      if (m.fe_span != rates_span) begin
        rates_span = m.fe_span;
        for (int c = 0; c < RATE_CHANNELS; c++) begin
          rates_count[c][rates_span % SPANS] = m.fe_cm[c];
        end
      end
      for (int c = 0; c < RATE_CHANNELS; c++) begin
        // The four lanes can carry several blocks of a channel within one core cycle, so a skipped sequence
        // number is not always lost. The model's gap count gives how many were, and the first ones skipped are
        // placed, which can move a drop into the multiframe before its own.
        lost = m.tx_gaps[c] - m.tx_replaced[c] - rates_gaps[c];
        rates_gaps[c] += lost;
        for (int seq = rates_seq[c] + 1; lost > 0 && seq < m.fe_last_seq[c]; seq++) begin
          rates_drops[c][span_at(m.written_at(c, seq)) % SPANS]++;
          lost--;
        end
        if (m.fe_last_seq[c] > rates_seq[c]) begin
          rates_seq[c] = m.fe_last_seq[c];
        end
        if (m.tx_errs[c] != rates_errs[c]) begin
          rates_empty[c][m.fe_span % SPANS] += m.tx_errs[c] - rates_errs[c];
          rates_errs[c] = m.tx_errs[c];
        end
      end
    end
  end

  function automatic int rates_sum(input int values [RATE_CHANNELS][SPANS], int c, int first, int last);
    int sum;
    sum = 0;
    for (int s = first; s < last; s++) begin
      sum += values[c][s % SPANS];
    end
    return sum;
  endfunction

  function automatic int rates_capacity(int c);
    return m.fmt_mf * m.cal_s[0][active_page[0]][c] - 1;
  endfunction

  // the first multiframe from first on whose count in force has reached the client's rate from below, or from
  // above for a falling step
  function automatic int rates_reach(int c, int first, int last, real share, bit falling);
    real rate;
    rate = share * real'(rates_capacity(c));
    for (int s = first; s < last; s++) begin
      if (rates_count[c][s % SPANS] != UNKNOWN
          && (falling ? real'(rates_count[c][s % SPANS]) <= rate : real'(rates_count[c][s % SPANS]) >= rate)) begin
        return s;
      end
    end
    return UNKNOWN;
  endfunction

  function automatic int rates_target();
    return 3 * fgm_q() / 8;
  endfunction

  // settle bound in multiframes after a start or a step to a rate of share x (P - 1)
  function automatic int rates_settle_spans(int c, real share);
    real room;
    room = real'(rates_capacity(c)) - share * real'(rates_capacity(c));
    return SETTLE_BASE_SPANS + int'($ceil(real'(fgm_q() - rates_target()) / room));
  endfunction

  // blocks that a step of the rate may lose, in the multiframe of the step and the three after it
  function automatic int rates_step_loss(int c);
    real delta;
    delta = (rates_stepped[c] - rates_share[c]) * real'(rates_capacity(c));
    delta = delta < 0.0 ? -delta : delta;
    return int'($ceil((2.0 + 1.0 / real'(m.fmt_mf)) * delta));
  endfunction

  function automatic bit rates_is_stepped(int c);
    return rates_stepped[c] != rates_share[c];
  endfunction

  task automatic rates_read(int span);
    string drops;
    string empty;
    read_counters(0, 0, RATE_CHANNELS - 1);
    read_counters(1, 0, RATE_CHANNELS - 1);
    drops = "";
    empty = "";
    for (int c = 0; c < RATE_CHANNELS; c++) begin
      rates_drops_read[c][span % SPANS] = m.tx_drop_count[c];
      rates_empty_read[c][span % SPANS] = m.tx_empty_count[c];
      drops = {drops, $sformatf(" %0d", m.tx_drop_count[c])};
      empty = {empty, $sformatf(" %0d", m.tx_empty_count[c])};
    end
    $display("rates multiframe %0d: transmit drops%s, empty reads%s", span - rates_join_span, drops, empty);
  endtask

  // counter and line totals of one channel over multiframes first to last - 1
  function automatic int rates_counted(int c, int first, int last, bit empty);
    int base;
    if (first <= rates_join_span) begin
      base = 0;
    end else begin
      base = empty ? rates_empty_read[c][first % SPANS] : rates_drops_read[c][first % SPANS];
    end
    return (empty ? rates_empty_read[c][last % SPANS] : rates_drops_read[c][last % SPANS]) - base;
  endfunction

  function automatic int rates_lost(int c, int first, int last, bit empty);
    int sum;
    sum = 0;
    for (int s = first <= rates_join_span ? 0 : first; s < last; s++) begin
      sum += empty ? rates_empty[c][s % SPANS] : rates_drops[c][s % SPANS];
    end
    return sum;
  endfunction

  function automatic string rates_losses(int c, int first, int last);
    return $sformatf("drops %0d, empty reads %0d (line %0d, %0d)", rates_counted(c, first, last, 1'b0),
                     rates_counted(c, first, last, 1'b1), rates_lost(c, first, last, 1'b0),
                     rates_lost(c, first, last, 1'b1));
  endfunction

  function automatic bit rates_clean(int c, int first, int last);
    return rates_counted(c, first, last, 1'b0) == 0 && rates_counted(c, first, last, 1'b1) == 0
           && rates_lost(c, first, last, 1'b0) == 0 && rates_lost(c, first, last, 1'b1) == 0;
  endfunction

  function automatic string rates_kind(int c);
    if (rates_full[c]) begin
      return "full start";
    end
    return rates_stepped[c] != rates_share[c] ? "empty start, stepped" : "empty start";
  endfunction

  function automatic string rates_range(int c, int first, int last);
    int low;
    int high;
    low = 1 << 20;
    high = -1;
    for (int s = first; s < last; s++) begin
      low = rates_count[c][s % SPANS] < low ? rates_count[c][s % SPANS] : low;
      high = rates_count[c][s % SPANS] > high ? rates_count[c][s % SPANS] : high;
    end
    return $sformatf("%0d to %0d", low, high);
  endfunction

  function automatic string rates_at(int span, int origin);
    return span == UNKNOWN ? "never" : $sformatf("in multiframe %0d", span - origin);
  endfunction

  // per channel: start kind, rate, drops and empty reads before and after each bound from the counters and the
  // line, and where the count first reached the rate
  task automatic rates_report(int end_span);
    int settled_end;
    int reach;
    int late_drops;
    int step_end;
    int loss_end;
    int allowed;
    bit falling;
    string loss_kind;
    for (int c = 0; c < RATE_CHANNELS; c++) begin
      settled_end = rates_is_stepped(c) ? rates_step[c] : end_span;
      reach = rates_reach(c, rates_join_span, end_span, rates_share[c], 1'b0);
      $display("rates channel %0d, %s at %0.3f of capacity (%0.2f blocks a multiframe): count first reached the rate %s, bound %0d multiframes",
               c, rates_kind(c), rates_share[c], rates_share[c] * real'(rates_capacity(c)),
               rates_at(reach, rates_join_span), rates_bound[c] - rates_join_span);
      $display("rates channel %0d before the bound: %s; after it over %0d multiframes: %s, counts %s", c,
               rates_losses(c, rates_join_span, rates_bound[c]), settled_end - rates_bound[c],
               rates_losses(c, rates_bound[c], settled_end), rates_range(c, rates_bound[c], settled_end));
      check(rates_clean(c, rates_bound[c], settled_end),
            $sformatf("channel %0d, %s at %0.3f, over %0d settled multiframes: %s", c, rates_kind(c), rates_share[c],
                      settled_end - rates_bound[c], rates_losses(c, rates_bound[c], settled_end)));

      if (rates_full[c]) begin
        late_drops = reach == UNKNOWN ? 0 : rates_sum(rates_drops, c, reach + 1, end_span);
        $display("rates channel %0d against a full queue: %0d drops before its first count, %0d after the multiframe in which its count reached the rate",
                 c, rates_sum(rates_drops, c, 0, rates_join_span), late_drops);
        check(rates_sum(rates_drops, c, 0, rates_join_span) > 0,
              $sformatf("channel %0d did not start against a full queue: no drop before its first count", c));
        check(reach != UNKNOWN, $sformatf("channel %0d: count never reached the rate of its full start", c));
        check(late_drops == 0 || (rates_near_full(c, rates_share[c]) && late_drops <= NEAR_FULL_DROPS
                                  && rates_sum(rates_drops, c, rates_bound[c], end_span) == 0),
              $sformatf("channel %0d, full start at %0.3f: %0d drops after its count reached the rate %s", c,
                        rates_share[c], late_drops, rates_at(reach, rates_join_span)));
        check(rates_counted(c, rates_join_span, end_span, 1'b1) == 0 && rates_lost(c, rates_join_span, end_span, 1'b1) == 0,
              $sformatf("channel %0d, full start at %0.3f: empty reads %0d, on the line %0d", c, rates_share[c],
                        rates_counted(c, rates_join_span, end_span, 1'b1),
                        rates_lost(c, rates_join_span, end_span, 1'b1)));
      end

      if (rates_is_stepped(c)) begin
        falling = rates_stepped[c] < rates_share[c];
        if (falling) begin
          loss_kind = "empty reads";
        end else begin
          loss_kind = "drops";
        end
        reach = rates_reach(c, rates_step[c], end_span, rates_stepped[c], falling);
        loss_end = rates_step[c] + STEP_LOSS_SPANS;
        step_end = rates_step_bound[c];
        allowed = rates_step_loss(c);
        $display("rates channel %0d stepped to %0.3f of capacity (%0.2f blocks a multiframe) in multiframe %0d: count first reached the rate %s after the step, bound %0d multiframes",
                 c, rates_stepped[c], rates_stepped[c] * real'(rates_capacity(c)), rates_step[c] - rates_join_span,
                 rates_at(reach, rates_step[c]), step_end - rates_step[c]);
        $display("rates channel %0d after the step, first %0d multiframes: %s (%0d %s allowed); up to the bound: %s; after it over %0d multiframes: %s, counts %s",
                 c, STEP_LOSS_SPANS, rates_losses(c, rates_step[c], loss_end), allowed,
                 loss_kind, rates_losses(c, loss_end, step_end), end_span - step_end,
                 rates_losses(c, step_end, end_span), rates_range(c, step_end, end_span));
        check(rates_counted(c, rates_step[c], loss_end, falling) <= allowed
              && rates_lost(c, rates_step[c], loss_end, falling) <= allowed
              && rates_counted(c, rates_step[c], loss_end, !falling) == 0
              && rates_lost(c, rates_step[c], loss_end, !falling) == 0,
              $sformatf("channel %0d, step to %0.3f: %s in its first %0d multiframes, %0d %s allowed", c,
                        rates_stepped[c], rates_losses(c, rates_step[c], loss_end), STEP_LOSS_SPANS, allowed,
                        loss_kind));
        check(rates_clean(c, loss_end, step_end)
              || (!falling && rates_near_full(c, rates_stepped[c])
                  && rates_counted(c, loss_end, step_end, 1'b0) <= NEAR_FULL_DROPS
                  && rates_lost(c, loss_end, step_end, 1'b0) <= NEAR_FULL_DROPS
                  && rates_counted(c, loss_end, step_end, 1'b1) == 0 && rates_lost(c, loss_end, step_end, 1'b1) == 0),
              $sformatf("channel %0d, step to %0.3f: %s from its multiframe %0d to its bound", c, rates_stepped[c],
                        rates_losses(c, loss_end, step_end), STEP_LOSS_SPANS));
        check(rates_clean(c, step_end, end_span),
              $sformatf("channel %0d, stepped to %0.3f, over %0d settled multiframes: %s", c, rates_stepped[c],
                        end_span - step_end, rates_losses(c, step_end, end_span)));
      end
    end
  endtask

  task automatic run_rates();
    int end_span;
    int last_read;
    bit filled;
    watchdog_ns = 600000.0;
    ring_from_core();
    power_up("rates", 1'b1);
    for (int c = 0; c < RATE_CHANNELS; c++) begin
      rates_seq[c] = m.fe_last_seq[c];
      rates_gaps[c] = m.tx_gaps[c] - m.tx_replaced[c];
      rates_errs[c] = m.tx_errs[c];
      for (int s = 0; s < SPANS; s++) begin
        rates_count[c][s] = UNKNOWN;
        rates_drops[c][s] = 0;
        rates_empty[c][s] = 0;
      end
    end
    rates_span = m.fe_span;
    rates_watch = 1'b1;

    // full starts: these clients write while their channels have no position, until each queue is full, and drop
    // until the switch is taken
    program_page(0, "rates");
    rates_page = 1 - active_page[0];
    for (int c = 0; c < RATE_CHANNELS; c++) begin
      if (rates_full[c]) begin
        m.full_rate(c, rates_page, rates_share[c]);
      end
    end
    m.client_mode = 1;
    program_page(1, "rates");
    filled = 1'b0;
    while (!filled) begin
      @(posedge core_clk);
      filled = 1'b1;
      for (int c = 0; c < RATE_CHANNELS; c++) begin
        filled &= !rates_full[c] || m.wr_seq[c] >= fgm_q();
      end
    end

    // empty starts: the other clients begin in the first multiframe on the new page. The forked process uses
    // module variables only, because a task variable that outlives its task gets a scope of its own, which kept
    // the simulator from inlining the bench and made a local build take 21 minutes instead of 2
    rates_switches = m.fe_switches_taken;
    fork
      begin
        while (m.fe_switches_taken == rates_switches) begin
          @(posedge core_clk);
        end
        rates_join_span = m.fe_span;
        for (int c = 0; c < RATE_CHANNELS; c++) begin
          if (!rates_full[c]) begin
            m.full_rate(c, rates_page, rates_share[c]);
          end
        end
      end
    join_none
    request_switch();
    wait_switch();

    // window edges: a stepped channel steps forty settled multiframes after its bound, and every channel ends
    // with forty settled multiframes after its last bound
    end_span = 0;
    for (int s = 0; s < SPANS; s++) begin
      rates_edge[s] = 1'b0;
    end
    for (int c = 0; c < RATE_CHANNELS; c++) begin
      rates_bound[c] = rates_join_span + rates_settle_spans(c, rates_share[c]);
      rates_step[c] = rates_bound[c] + SETTLED_SPANS;
      rates_step_bound[c] = rates_step[c] + rates_settle_spans(c, rates_stepped[c]);
      end_span = rates_is_stepped(c) ? (rates_step_bound[c] + SETTLED_SPANS > end_span
                                        ? rates_step_bound[c] + SETTLED_SPANS : end_span)
                                     : (rates_step[c] > end_span ? rates_step[c] : end_span);
      rates_edge[rates_bound[c] % SPANS] = 1'b1;
      if (rates_is_stepped(c)) begin
        rates_edge[rates_step[c] % SPANS] = 1'b1;
        rates_edge[(rates_step[c] + STEP_LOSS_SPANS) % SPANS] = 1'b1;
        rates_edge[rates_step_bound[c] % SPANS] = 1'b1;
      end
    end
    if (end_span >= SPANS) begin
      verdict($sformatf("rates run would take %0d multiframes, more than the %0d it records", end_span, SPANS));
    end
    watchdog_ns = $realtime + 2.0 * real'(end_span - rates_join_span + 20) * m.multiframe_cycles() * core_period_ns;

    last_read = rates_join_span;
    for (int span = rates_join_span + 1; span <= end_span; span++) begin
      while (m.fe_span < span) begin
        @(posedge core_clk);
      end
      for (int c = 0; c < RATE_CHANNELS; c++) begin
        if (rates_is_stepped(c) && span == rates_step[c]) begin
          m.full_rate(c, rates_page, rates_stepped[c]);
        end
      end
      if (rates_edge[span % SPANS] || span - last_read >= 10 || span == end_span) begin
        last_read = span;
        rates_read(span);
      end
    end

    // a drop shows on the line only once the block after it is sent, so the queues drain before the report
    m.client_mode = 0;
    wait_spans(fgm_q() / rates_capacity(0) + 2);
    rates_watch = 1'b0;
    rates_report(end_span);
    read_counters(0, 0, RATE_CHANNELS - 1);
    read_counters(1, 0, RATE_CHANNELS - 1);
    check_epoch("rates", 0, RATE_CHANNELS - 1);
  endtask

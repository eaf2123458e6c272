module dmp_update #(
  parameter int N_CHANNELS = 64
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [1:0]  cnt_valid,
  input  logic [6:0]  cnt_chan0,
  input  logic [6:0]  cnt_chan1,
  input  logic [17:0] cnt_value0,
  input  logic [17:0] cnt_value1,
  input  logic        cnt_pending,
  input  logic        mf_start,
  input  logic        lock_lost,
  input  logic [N_CHANNELS*11-1:0] queue_fill,

  input  logic        page_settled,
  output logic [6:0]  limit_chan,
  output logic        limit_next,
  input  logic [17:0] limit_value,

  output logic        freq_we,
  output logic [6:0]  freq_chan,
  output logic [31:0] freq_value,
  output logic        freq_drain,
  output logic        init_done
);

  localparam int FILL_BITS = 11;
  localparam int Q = 4 * (256 / N_CHANNELS);
  localparam int HALF_Q = Q / 2;
  localparam int LEVEL_BITS = $clog2(Q + 1);

  // loop arithmetic in blocks per multiframe with FRAC fraction bits
  localparam int FRAC = 6;
  localparam int CORR_BITS = 20;
  localparam int U_BITS = 25;

  // reciprocal of the multiframe length, normalized to [2^19, 2^20)
  localparam int T_BITS = 20;
  localparam int R_BITS = 20;
  localparam int T_MIN = 64;
  localparam int PROD_BITS = U_BITS + R_BITS;

  // the product is built from eight pieces: rate halves times five-bit slices of the reciprocal
  localparam int RATE_LOW = 13;
  localparam int RATE_HIGH = U_BITS - RATE_LOW;
  localparam int SLICE = 5;
  localparam int SLICES = R_BITS / SLICE;
  localparam int LOW_BITS = RATE_LOW + R_BITS;
  localparam int HIGH_BITS = RATE_HIGH + R_BITS;

  localparam logic OP_RECOMPUTE = 1'b0;
  localparam logic OP_COUNT = 1'b1;

  // loop phase of a channel, following the output gate of the NCO
  typedef enum logic [1:0] {
    LOOP_WAIT = 2'd0,
    LOOP_START = 2'd1,
    LOOP_RUN = 2'd2
  } loop_phase_t;

  // state word: [17:0] count, [19:18] loop phase, [39:20] proportional term, [59:40] integrator,
  // [60] count limited while a page switch was pending
  function automatic logic [63:0] pack_state(input logic [17:0] count, input loop_phase_t phase,
                                             input logic signed [CORR_BITS-1:0] prop,
                                             input logic signed [CORR_BITS-1:0] integ,
                                             input logic pending);
    pack_state = {3'd0, pending, integ, prop, phase, count};
  endfunction

  // register file clear after reset
  logic [7:0] clear_addr;
  logic       clearing;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
    end
  end

  assign clearing = ~clear_addr[7];
  assign init_done = clear_addr[7];

  // count queue
  logic [6:0]  queue_chan [8];
  logic [17:0] queue_value [8];
  logic        queue_pending [8];
  logic [2:0]  queue_rd;
  logic [2:0]  queue_wr;
  logic [3:0]  queue_level;
  logic        queue_empty;

  assign queue_empty = queue_level == 4'd0;

  // pipeline stages, named by the cycle after issue
  logic        s1_valid;
  logic        s1_op;
  logic        s1_settle;
  logic        s1_pending;
  logic [6:0]  s1_chan;
  logic [17:0] s1_count;

  logic        s2_valid;
  logic        s2_op;
  logic        s2_settle;
  logic        s2_pending;
  logic [6:0]  s2_chan;
  logic [17:0] s2_count;
  logic [LEVEL_BITS-1:0] s2_low;
  logic [LEVEL_BITS-1:0] s2_high;
  logic        s2_absent;
  logic        s2_current;
  logic [60:0] s2_state;

  logic        s3_valid;
  logic        s3_write;
  logic        s3_live;
  logic        s3_drain;
  logic        s3_held;
  logic        s3_pending;
  logic [6:0]  s3_chan;
  logic [17:0] s3_count;
  logic [17:0] s3_base;
  loop_phase_t s3_phase;
  logic signed [CORR_BITS-1:0] s3_prop;
  logic signed [CORR_BITS-1:0] s3_integ;
  logic signed [CORR_BITS:0]   s3_error;

  logic        s4_valid;
  logic        s4_we;
  logic [6:0]  s4_chan;
  logic [U_BITS-1:0] s4_rate;
  logic        s4_drain;
  logic [63:0] s4_state;

  logic        s5_valid;
  logic [6:0]  s5_chan;
  logic [RATE_LOW+SLICE-1:0]  s5_low [SLICES];
  logic [RATE_HIGH+SLICE-1:0] s5_high [SLICES];
  logic [3:0]  s5_shift;
  logic        s5_known;
  logic        s5_live;
  logic        s5_drain;

  logic        s6_valid;
  logic [6:0]  s6_chan;
  logic [LOW_BITS-1:0]  s6_low;
  logic [HIGH_BITS-1:0] s6_high;
  logic [3:0]  s6_shift;
  logic        s6_known;
  logic        s6_live;
  logic        s6_drain;

  logic        s7_valid;
  logic [6:0]  s7_chan;
  logic [PROD_BITS-1:0] s7_product;
  logic [3:0]  s7_shift;
  logic        s7_known;
  logic        s7_live;
  logic        s7_drain;

  // reciprocal, sweep and divider state
  logic [R_BITS-1:0] recip;
  logic [3:0]  recip_shift;
  logic        recip_valid;
  logic [7:0]  sweep_left;
  logic [6:0]  sweep_chan;
  logic        sweep_settle;

  // issue: queue head first, then a count straight from the input, then the sweep
  function automatic logic in_flight(input logic [6:0] chan,
                                     input logic v1, input logic o1, input logic [6:0] c1,
                                     input logic v2, input logic o2, input logic [6:0] c2,
                                     input logic v3, input logic o3, input logic [6:0] c3,
                                     input logic v4, input logic [6:0] c4);
    in_flight = (v1 & o1 & (c1 == chan)) | (v2 & o2 & (c2 == chan)) |
                (v3 & o3 & (c3 == chan)) | (v4 & (c4 == chan));
  endfunction

  logic        first_valid;
  logic [6:0]  first_chan;
  logic [17:0] first_value;
  logic        second_valid;
  logic [6:0]  second_chan;
  logic [17:0] second_value;

  // both counts of a cycle come from one pair of positions, so they share the flag
  always_comb begin
    first_valid = cnt_valid[0] | cnt_valid[1];
    first_chan = cnt_valid[0] ? cnt_chan0 : cnt_chan1;
    first_value = cnt_valid[0] ? cnt_value0 : cnt_value1;
    second_valid = &cnt_valid;
    second_chan = cnt_chan1;
    second_value = cnt_value1;
  end

  logic        head_blocked;
  logic        first_blocked;
  logic        sweep_blocked;
  logic        issue_head;
  logic        issue_first;
  logic        issue_sweep;
  logic        issue_valid;
  logic        issue_op;
  logic [6:0]  issue_chan;
  logic [17:0] issue_count;
  logic        issue_pending;

  always_comb begin
    head_blocked = in_flight(queue_chan[queue_rd], s1_valid, s1_op, s1_chan, s2_valid, s2_op, s2_chan,
                             s3_valid, s3_write, s3_chan, s4_we, s4_chan);
    first_blocked = in_flight(first_chan, s1_valid, s1_op, s1_chan, s2_valid, s2_op, s2_chan,
                              s3_valid, s3_write, s3_chan, s4_we, s4_chan);
    sweep_blocked = in_flight(sweep_chan, s1_valid, s1_op, s1_chan, s2_valid, s2_op, s2_chan,
                              s3_valid, s3_write, s3_chan, s4_we, s4_chan);

    issue_head = init_done & ~queue_empty & ~head_blocked;
    issue_first = init_done & queue_empty & first_valid & ~first_blocked;
    issue_sweep = init_done & queue_empty & ~first_valid & (sweep_left != 8'd0) & ~sweep_blocked;
    issue_valid = issue_head | issue_first | issue_sweep;

    if (issue_head) begin
      issue_op = OP_COUNT;
      issue_chan = queue_chan[queue_rd];
      issue_count = queue_value[queue_rd];
      issue_pending = queue_pending[queue_rd];
    end else if (issue_first) begin
      issue_op = OP_COUNT;
      issue_chan = first_chan;
      issue_count = first_value;
      issue_pending = cnt_pending;
    end else begin
      issue_op = OP_RECOMPUTE;
      issue_chan = sweep_chan;
      issue_count = 18'd0;
      issue_pending = 1'b0;
    end
  end

  // queue writes: whatever is not issued straight away, in arrival order
  logic        enqueue_first;
  logic        enqueue_second;
  logic [1:0]  enqueue_count;

  always_comb begin
    enqueue_first = first_valid & ~issue_first;
    enqueue_second = second_valid;
    enqueue_count = {1'b0, enqueue_first} + {1'b0, enqueue_second};
  end

  always_ff @(posedge clk) begin
    if (enqueue_first) begin
      queue_chan[queue_wr] <= first_chan;
      queue_value[queue_wr] <= first_value;
      queue_pending[queue_wr] <= cnt_pending;
    end
    if (enqueue_second) begin
      if (enqueue_first) begin
        queue_chan[queue_wr + 3'd1] <= second_chan;
        queue_value[queue_wr + 3'd1] <= second_value;
        queue_pending[queue_wr + 3'd1] <= cnt_pending;
      end else begin
        queue_chan[queue_wr] <= second_chan;
        queue_value[queue_wr] <= second_value;
        queue_pending[queue_wr] <= cnt_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_rd <= 3'd0;
      queue_wr <= 3'd0;
      queue_level <= 4'd0;
    end else begin
      queue_rd <= queue_rd + {2'd0, issue_head};
      queue_wr <= queue_wr + {1'b0, enqueue_count};
      queue_level <= queue_level + {2'd0, enqueue_count} - {3'd0, issue_head};
    end
  end

  // assertions wait for the first reset, because a random start can show a clock edge before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // one row holds at most eight channel overheads
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    {2'd0, queue_level} + {3'd0, enqueue_count} - {4'd0, issue_head} <= 6'd8);

  // state register file
  logic        state_ren;
  logic [6:0]  state_raddr;
  logic [63:0] state_rdata;
  logic        state_wen;
  logic [6:0]  state_waddr;
  logic [63:0] state_wdata;

  assign state_ren = issue_valid;
  assign state_raddr = issue_chan;
  assign state_wen = clearing | s4_we;
  assign state_waddr = clearing ? clear_addr[6:0] : s4_chan;
  assign state_wdata = clearing ? 64'd0 : s4_state;

  logic unused_state;
  assign unused_state = ^state_rdata[63:61];

  rf_128x64 u_state (
    .clk(clk),
    .ren(state_ren),
    .raddr(state_raddr),
    .rdata(state_rdata),
    .wen(state_wen),
    .waddr(state_waddr),
    .wdata(state_wdata)
  );

  // lowest and highest fill of each channel since its last count, restarted as the count is taken
  logic [LEVEL_BITS-1:0] fill_low [N_CHANNELS];
  logic [LEVEL_BITS-1:0] fill_high [N_CHANNELS];

  // multiframe starts since the channel's last count, up to 2; at 2 a whole multiframe went by without one
  logic [1:0] starts_missed [N_CHANNELS];

  for (genvar c = 0; c < N_CHANNELS; c++) begin : g_level
    logic [LEVEL_BITS-1:0] fill;
    logic sampled;

    // a fill above Q cannot occur; it is held at the top of the range
    assign fill = (queue_fill[c*FILL_BITS +: FILL_BITS] > FILL_BITS'(Q)) ? LEVEL_BITS'(Q) :
                  queue_fill[c*FILL_BITS +: LEVEL_BITS];
    assign sampled = s1_valid & (s1_op == OP_COUNT) & (s1_chan == 7'(c));

    always_ff @(posedge clk) begin
      if (rst) begin
        fill_low[c] <= '0;
        fill_high[c] <= '0;
      end else if (sampled) begin
        fill_low[c] <= fill;
        fill_high[c] <= fill;
      end else begin
        if (fill < fill_low[c]) begin
          fill_low[c] <= fill;
        end
        if (fill > fill_high[c]) begin
          fill_high[c] <= fill;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        starts_missed[c] <= 2'd0;
      end else if (sampled) begin
        starts_missed[c] <= 2'd0;
      end else if (mf_start & ~starts_missed[c][1]) begin
        starts_missed[c] <= starts_missed[c] + 2'd1;
      end
    end
  end

  // stage 1: fill range of the channel while the state word is read
  logic [LEVEL_BITS-1:0] low_selected;
  logic [LEVEL_BITS-1:0] high_selected;
  logic                  absent_selected;
  logic                  current_selected;

  always_comb begin
    low_selected = '0;
    high_selected = '0;
    absent_selected = 1'b0;
    current_selected = 1'b0;
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (s1_chan == 7'(c)) begin
        low_selected = fill_low[c];
        high_selected = fill_high[c];
        absent_selected = starts_missed[c][1];
        current_selected = starts_missed[c] != 2'd0;
      end
    end
  end

  // P - 1 of the swept channel, on the announced page in a settle sweep and on the page in use otherwise;
  // it comes back registered, with stage 2
  assign limit_chan = s1_chan;
  assign limit_next = s1_settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s4_we <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid & s3_live;
      s4_we <= s3_valid & s3_write;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_op <= issue_op;
    s1_settle <= issue_sweep & sweep_settle;
    s1_pending <= issue_pending;
    s1_chan <= issue_chan;
    s1_count <= issue_count;

    s2_op <= s1_op;
    s2_settle <= s1_settle;
    s2_pending <= s1_pending;
    s2_chan <= s1_chan;
    s2_count <= s1_count;
    s2_low <= low_selected;
    s2_high <= high_selected;
    s2_absent <= absent_selected;
    s2_current <= current_selected;
    s2_state <= state_rdata[60:0];
  end

  // stage 2: error of the middle of the fill range, less the proportional term already in force
  logic [17:0] old_count;
  loop_phase_t old_phase;
  logic signed [CORR_BITS-1:0] old_prop;
  logic signed [CORR_BITS-1:0] old_integ;
  logic        old_pending;
  logic        cut;
  logic [17:0] kept_count;
  logic signed [CORR_BITS:0]   fill_scaled;
  logic signed [CORR_BITS:0]   fill_error;
  logic        emptied;
  logic        reached;
  logic        drain;
  logic        track;
  logic        keep;

  always_comb begin
    old_count = s2_state[17:0];
    old_phase = loop_phase_t'(s2_state[19:18]);
    old_prop = s2_state[39:20];
    old_integ = s2_state[59:40];
    old_pending = s2_state[60];
    fill_scaled = $signed((CORR_BITS+1)'({s2_low, {(FRAC-1){1'b0}}})) +
                  $signed((CORR_BITS+1)'({s2_high, {(FRAC-1){1'b0}}}));
    fill_error = fill_scaled - $signed((CORR_BITS+1)'(HALF_Q << FRAC)) - (CORR_BITS+1)'(old_prop);
    emptied = s2_low == '0;
    reached = s2_high >= LEVEL_BITS'(HALF_Q);

    // two multiframes of count 0 in a row, the second known from its count or from a multiframe without one
    if (s2_op == OP_COUNT) begin
      drain = (s2_count == 18'd0) & ((old_count == 18'd0) | s2_absent);
    end else begin
      drain = s2_absent;
    end
    keep = (s2_op == OP_RECOMPUTE) & ~s2_absent;
    track = (s2_op == OP_COUNT) & ~drain & (old_phase == LOOP_RUN) & ~emptied;

    // a count that took the larger P - 1 of both pages is limited again once the page of its multiframe is
    // known: in the settle sweep for a count of the next multiframe, in the sweep after the start for a count
    // of the multiframe in force
    cut = keep & old_pending & (s2_settle ? ~s2_current : s2_current);
    kept_count = (cut & (old_count > limit_value)) ? limit_value : old_count;
  end

  // what the count does to the loop: track the fill, keep the stored terms, or leave the loop out;
  // the terms that do not take part are registered as zero
  always_ff @(posedge clk) begin
    s3_chan <= s2_chan;
    s3_count <= s2_count;
    s3_error <= track ? fill_error : '0;
    s3_prop <= keep ? old_prop : '0;
    s3_integ <= (track | keep) ? old_integ : '0;
    s3_write <= (s2_op == OP_COUNT) | cut;
    s3_held <= cut;
    s3_pending <= (s2_op == OP_COUNT) & s2_pending;
    if (s2_settle) begin
      s3_live <= cut;
    end else begin
      s3_live <= (s2_op == OP_COUNT) | (old_count != 18'd0) | s2_absent;
    end
    s3_drain <= drain;
    s3_base <= s2_count;
    s3_phase <= LOOP_RUN;
    if (drain) begin
      // the tail goes out within a multiframe, through the start gate if need be
      s3_base <= 18'(s2_high);
      s3_phase <= LOOP_WAIT;
    end else if (keep) begin
      s3_count <= kept_count;
      s3_base <= kept_count;
      s3_phase <= old_phase;
    end else if ((old_phase != LOOP_RUN) | emptied) begin
      // the output gate fills the queue to Q/2 at a start, so the loop waits one whole interval after it
      if (old_phase == LOOP_WAIT) begin
        s3_phase <= reached ? LOOP_START : LOOP_WAIT;
      end else if (emptied) begin
        s3_phase <= LOOP_WAIT;
      end
    end
  end

  // stage 3: loop filter, proportional 1/2 and integral 1/8 of the error, and the rate it gives
  localparam logic signed [CORR_BITS:0] INTEG_MAX = (CORR_BITS+1)'((1 << (CORR_BITS - 1)) - 1);
  localparam logic signed [CORR_BITS:0] INTEG_MIN = -(CORR_BITS+1)'(1 << (CORR_BITS - 1));

  logic signed [CORR_BITS:0]   integ_sum;
  logic signed [CORR_BITS-1:0] integ_next;
  logic signed [CORR_BITS-1:0] prop_next;
  logic signed [U_BITS:0]      prop_term;
  logic signed [U_BITS:0]      integ_term;
  logic signed [U_BITS:0]      error_term;
  logic signed [U_BITS:0]      rate_sum;
  logic [U_BITS-1:0]           rate_next;

  always_comb begin
    integ_sum = (CORR_BITS+1)'(s3_integ) + (s3_error >>> 3);
    if (integ_sum > INTEG_MAX) begin
      integ_next = INTEG_MAX[CORR_BITS-1:0];
    end else if (integ_sum < INTEG_MIN) begin
      integ_next = INTEG_MIN[CORR_BITS-1:0];
    end else begin
      integ_next = integ_sum[CORR_BITS-1:0];
    end
    prop_next = s3_error[CORR_BITS:1];

    // the rate takes the integrator before its limit, which only differs once it is pinned
    prop_term = (U_BITS+1)'(s3_error >>> 1) | (U_BITS+1)'(s3_prop);
    integ_term = (U_BITS+1)'(s3_integ);
    error_term = (U_BITS+1)'(s3_error >>> 3);
    rate_sum = $signed({2'b00, s3_base, {FRAC{1'b0}}}) + prop_term + integ_term + error_term;
    rate_next = rate_sum[U_BITS] ? '0 : rate_sum[U_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    s4_chan <= s3_chan;
    s4_rate <= rate_next;
    s4_drain <= s3_drain;
    s4_state <= pack_state(s3_count, s3_phase, s3_held ? s3_prop : prop_next, integ_next, s3_pending);
  end

  // stages 4 to 6: rate times reciprocal
  always_ff @(posedge clk) begin
    s5_chan <= s4_chan;
    for (int j = 0; j < SLICES; j++) begin
      s5_low[j] <= (RATE_LOW+SLICE)'(s4_rate[RATE_LOW-1:0]) * (RATE_LOW+SLICE)'(recip[j*SLICE +: SLICE]);
      s5_high[j] <= (RATE_HIGH+SLICE)'(s4_rate[U_BITS-1:RATE_LOW]) * (RATE_HIGH+SLICE)'(recip[j*SLICE +: SLICE]);
    end
    s5_shift <= 4'd13 - recip_shift;
    s5_known <= recip_valid;
    s5_live <= s4_rate != '0;
    s5_drain <= s4_drain;
  end

  logic [LOW_BITS-1:0]  low_sum;
  logic [HIGH_BITS-1:0] high_sum;

  always_comb begin
    low_sum = '0;
    high_sum = '0;
    for (int j = 0; j < SLICES; j++) begin
      low_sum = low_sum + (LOW_BITS'(s5_low[j]) << (j * SLICE));
      high_sum = high_sum + (HIGH_BITS'(s5_high[j]) << (j * SLICE));
    end
  end

  always_ff @(posedge clk) begin
    s6_chan <= s5_chan;
    s6_low <= low_sum;
    s6_high <= high_sum;
    s6_shift <= s5_shift;
    s6_known <= s5_known;
    s6_live <= s5_live;
    s6_drain <= s5_drain;

    s7_chan <= s6_chan;
    s7_product <= PROD_BITS'(s6_low) + (PROD_BITS'(s6_high) << RATE_LOW);
    s7_shift <= s6_shift;
    s7_known <= s6_known;
    s7_live <= s6_live;
    s7_drain <= s6_drain;
  end

  // stage 7: the normalizing shift
  logic [PROD_BITS-1:0] product_shifted;
  logic [31:0] freq_next;

  always_comb begin
    product_shifted = s7_product >> s7_shift;
    if (~s7_known) begin
      // no multiframe length yet: release blocks as fast as they come
      freq_next = s7_live ? 32'hffff_ffff : 32'd0;
    end else if (product_shifted[PROD_BITS-1:32] != '0) begin
      freq_next = 32'hffff_ffff;
    end else begin
      freq_next = product_shifted[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      freq_we <= 1'b0;
    end else begin
      freq_we <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    freq_chan <= s7_chan;
    freq_value <= freq_next;
    freq_drain <= s7_drain;
  end

  // multiframe length between mf_start pulses; a loss of lock disarms the count, so the first start in lock
  // only arms it again
  localparam logic [T_BITS-1:0] T_SATURATED = '1;

  logic [T_BITS-1:0] period_count;
  logic              period_armed;
  logic              period_good;

  assign period_good = period_armed & (period_count != T_SATURATED) & (period_count >= T_BITS'(T_MIN));

  always_ff @(posedge clk) begin
    if (rst) begin
      period_count <= '0;
    end else if (mf_start) begin
      period_count <= T_BITS'(1);
    end else if (period_count != T_SATURATED) begin
      period_count <= period_count + T_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | lock_lost) begin
      period_armed <= 1'b0;
    end else if (mf_start) begin
      period_armed <= 1'b1;
    end
  end

  // serial divider: normalize, then floor((2^39 - 1) / divisor) one bit a cycle
  typedef enum logic [1:0] {
    DIV_IDLE,
    DIV_NORMALIZE,
    DIV_STEP
  } div_state_t;

  div_state_t        div_state;
  logic [T_BITS-1:0] div_divisor;
  logic [3:0]        div_shift;
  logic [T_BITS:0]   div_rem;
  logic [R_BITS-2:0] div_quot;
  logic [4:0]        div_steps;
  logic [T_BITS+1:0] div_trial;
  logic              div_done;

  assign div_trial = {div_rem, 1'b1} - {2'b00, div_divisor};
  assign div_done = (div_state == DIV_STEP) & (div_steps == 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      div_state <= DIV_IDLE;
    end else if (mf_start & period_good) begin
      div_state <= DIV_NORMALIZE;
    end else begin
      case (div_state)
        DIV_NORMALIZE: begin
          if (div_divisor[T_BITS-1]) begin
            div_state <= DIV_STEP;
          end
        end
        DIV_STEP: begin
          if (div_done) begin
            div_state <= DIV_IDLE;
          end
        end
        default: begin
          div_state <= DIV_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mf_start & period_good) begin
      div_divisor <= period_count;
      div_shift <= 4'd0;
      div_rem <= {2'b00, {(T_BITS-1){1'b1}}};
      div_steps <= 5'(R_BITS);
    end else if (div_state == DIV_NORMALIZE) begin
      if (~div_divisor[T_BITS-1]) begin
        div_divisor <= div_divisor << 1;
        div_shift <= div_shift + 4'd1;
      end
    end else if (div_state == DIV_STEP) begin
      if (div_trial[T_BITS+1]) begin
        div_rem <= {div_rem[T_BITS-1:0], 1'b1};
        div_quot <= {div_quot[R_BITS-3:0], 1'b0};
      end else begin
        div_rem <= div_trial[T_BITS:0];
        div_quot <= {div_quot[R_BITS-3:0], 1'b1};
      end
      div_steps <= div_steps - 5'd1;
    end
  end

  // new reciprocal, then every channel's frequency is worked out again
  always_ff @(posedge clk) begin
    if (div_done) begin
      recip <= {div_quot, ~div_trial[T_BITS+1]};
      recip_shift <= div_shift;
    end
  end

  // settle sweep: once the last FG overhead has been taken, after the sweep of the start has ended; it
  // stops at the next start, because the counts taken after that are for a page not yet known
  logic settled_before;
  logic settle_due;
  logic settle_start;

  assign settle_start = settle_due & (sweep_left == 8'd0) & ~div_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled_before <= 1'b0;
      settle_due <= 1'b0;
    end else begin
      settled_before <= page_settled;
      if (mf_start | settle_start) begin
        settle_due <= 1'b0;
      end else if (page_settled & ~settled_before) begin
        settle_due <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_valid <= 1'b0;
      sweep_left <= 8'd0;
      sweep_chan <= 7'd0;
      sweep_settle <= 1'b0;
    end else begin
      if (div_done) begin
        recip_valid <= 1'b1;
      end
      if (div_done | settle_start) begin
        sweep_settle <= settle_start;
      end
      if (div_done | settle_start) begin
        sweep_left <= 8'(N_CHANNELS);
      end else if (mf_start & sweep_settle) begin
        sweep_left <= 8'd0;
      end else if (issue_sweep) begin
        sweep_left <= sweep_left - 8'd1;
      end
      if (issue_sweep) begin
        sweep_chan <= (sweep_chan == 7'(N_CHANNELS - 1)) ? 7'd0 : sweep_chan + 7'd1;
      end
    end
  end

endmodule

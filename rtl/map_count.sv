module map_count
  import fgm_pkg::*;
#(
  parameter int N_CHANNELS = 64,
  parameter int FILL_BITS = 11
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [2:0]            cfg_mf_log2,

  input  logic                  start,
  input  logic                  page_plan,
  input  logic [N_CHANNELS*SUBSLOT_COUNT_BITS-1:0] count_page0,
  input  logic [N_CHANNELS*SUBSLOT_COUNT_BITS-1:0] count_page1,
  input  logic [N_CHANNELS-1:0] listed_page0,
  input  logic [N_CHANNELS-1:0] listed_page1,
  input  logic [N_CHANNELS*FILL_BITS-1:0] queue_fill,
  input  logic [1:0]            drop_valid,
  input  logic [6:0]            drop_chan0,
  input  logic [6:0]            drop_chan1,
  input  logic [1:0]            empty_valid,
  input  logic [6:0]            empty_chan0,
  input  logic [6:0]            empty_chan1,

  output logic [6:0]            force_chan,
  input  logic [COUNT_BITS-1:0] force_count,

  output logic                  wr_valid,
  output logic [6:0]            wr_chan,
  output logic [COUNT_BITS-1:0] wr_count,

  output logic                  busy,
  output logic                  init_done
);

  localparam int SB = SUBSLOT_COUNT_BITS;
  localparam int CB = COUNT_BITS;
  localparam int QUEUE = 4 * (256 / N_CHANNELS);
  localparam int GAIN_BITS = FILL_BITS + 2;
  localparam int SUM_BITS = CB + 3;

  // Drops less empty reads are stored signed and saturate at +-131071. P is at most 32 x 3840, so
  // a saturated count of drops still lifts any count to P - 1 in one decision.
  localparam int DB = CB;

  // Takes of a channel's pending drops and empty reads are at most 2 x N_CHANNELS + 4 cycles apart,
  // with two of each a cycle at most, and no client writes before the clear ends.
  localparam int PB = $clog2(4 * N_CHANNELS + 16);

  // The state word also keeps the count in force at the previous decision and what the clamp cut from
  // the sum there, up to 4 blocks, so that a cut swing of the fill is given back at the next decision.
  localparam int LAST_AT = FILL_BITS + DB;
  localparam int CARRY_AT = LAST_AT + CB;
  localparam int CARRY_BITS = 3;
  localparam int CARRY_MAX = 4;

  // The count decided at the previous decision is kept only up to the largest fill, which is
  // enough to see whether the reads still due leave anything to drain.
  localparam int DECIDED_AT = CARRY_AT + CARRY_BITS;
  localparam int DRAIN_AT = DECIDED_AT + FILL_BITS;

  // state register file: fill, drops, count and carry of the previous decision, cleared after reset
  logic        state_ren;
  logic [6:0]  state_raddr;
  // the word's top bits are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] state_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        state_wen;
  logic [6:0]  state_waddr;
  logic [63:0] state_wdata;

  rf_128x64 u_state (
    .clk(clk),
    .ren(state_ren),
    .raddr(state_raddr),
    .rdata(state_rdata),
    .wen(state_wen),
    .waddr(state_waddr),
    .wdata(state_wdata)
  );

  logic       clearing;
  logic [6:0] clear_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 7'd1;
      if (clear_addr == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  assign init_done = ~clearing;

  // Sweep over the channels that either page lists with S not 0, one a cycle. It starts a cycle
  // after the request, so that the last move of drops into the register file is written before
  // the sweep reads it.
  logic       start_seen;
  logic       sweeping;
  logic [6:0] sweep_chan;

  logic [N_CHANNELS-1:0] present;
  logic [N_CHANNELS-1:0] remaining;
  logic [N_CHANNELS-1:0] visit_from;
  logic [N_CHANNELS-1:0] visit_rest;
  logic [N_CHANNELS-1:0] visit_first;
  logic [6:0]            visit_chan;

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHANNELS; c++) begin
      present[c] <= ((count_page0[c*SB +: SB] != '0) & listed_page0[c]) | ((count_page1[c*SB +: SB] != '0) & listed_page1[c]);
    end
  end

  // lowest channel still to visit
  assign visit_from = sweeping ? remaining : present;
  assign visit_rest = visit_from & (visit_from - N_CHANNELS'(1));
  assign visit_first = visit_from & ~visit_rest;

  always_comb begin
    visit_chan = '0;
    for (int c = 0; c < N_CHANNELS; c++) begin
      visit_chan = visit_chan | (7'(c) & {7{visit_first[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start & ~clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b0;
      sweep_chan <= '0;
      remaining <= '0;
    end else if (sweeping || start_seen) begin
      sweeping <= visit_from != '0;
      sweep_chan <= visit_chan;
      remaining <= visit_rest;
    end
  end

  assign force_chan = sweep_chan;

  // drops and empty reads reported by the buffer
  logic [1:0] drop_seen;
  logic [6:0] drop_chan [2];
  logic [1:0] empty_seen;
  logic [6:0] empty_chan [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_seen <= '0;
      empty_seen <= '0;
    end else begin
      drop_seen <= drop_valid;
      empty_seen <= empty_valid;
    end
  end

  always_ff @(posedge clk) begin
    drop_chan[0] <= drop_chan0;
    drop_chan[1] <= drop_chan1;
    empty_chan[0] <= empty_chan0;
    empty_chan[1] <= empty_chan1;
  end

  // Drops and empty reads wait in small counters per channel. Between decisions a mover takes one
  // channel's pending counts a cycle into its state word where the channel has drops, and a decision
  // takes them all. Empty reads therefore wait up to a multiframe, and their counter stops at its top.
  logic [PB-1:0] pending [N_CHANNELS];
  logic [PB-1:0] empties [N_CHANNELS];
  logic [6:0]    move_chan;
  logic          move_allowed;
  logic          move;
  logic          take;
  logic [6:0]    take_chan;
  logic [PB-1:0] pending_pick;
  logic [PB-1:0] empties_pick;

  assign take_chan = sweeping ? sweep_chan : move_chan;
  assign move_allowed = ~clearing & ~start & ~start_seen & ~busy;
  assign move = move_allowed & (pending_pick != '0);
  assign take = sweeping | move;

  always_comb begin
    pending_pick = '0;
    empties_pick = '0;
    for (int c = 0; c < N_CHANNELS; c++) begin
      pending_pick = pending_pick | (pending[c] & {PB{take_chan == 7'(c)}});
      empties_pick = empties_pick | (empties[c] & {PB{take_chan == 7'(c)}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      move_chan <= '0;
    end else if (move_allowed) begin
      move_chan <= (move_chan == 7'(N_CHANNELS - 1)) ? 7'd0 : move_chan + 7'd1;
    end
  end

  // a drop in the cycle of a take stays pending
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (rst) begin
        pending[c] <= '0;
      end else begin
        pending[c] <= ((take && take_chan == 7'(c)) ? '0 : pending[c])
                    + PB'(drop_seen[0] && drop_chan[0] == 7'(c))
                    + PB'(drop_seen[1] && drop_chan[1] == 7'(c));
      end
    end
  end

  assign state_ren = take;
  assign state_raddr = take_chan;

  function automatic logic [SB-1:0] pick_subslots(input logic [N_CHANNELS*SB-1:0] flat, input logic [6:0] chan);
    logic [SB-1:0] value;
    value = '0;
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (chan == 7'(c)) begin
        value = value | flat[c*SB +: SB];
      end
    end
    return value;
  endfunction

  function automatic logic [FILL_BITS-1:0] pick_fill(input logic [N_CHANNELS*FILL_BITS-1:0] flat, input logic [6:0] chan);
    logic [FILL_BITS-1:0] value;
    value = '0;
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (chan == 7'(c)) begin
        value = value | flat[c*FILL_BITS +: FILL_BITS];
      end
    end
    return value;
  endfunction

  // A channel that the planned page does not list gets a count of 0 even where S is not 0 there,
  // so that a channel leaving the sweep has a count in force of 0 and a last count of 0.
  logic [N_CHANNELS-1:0] listed_on_plan;
  logic                  listed_plan;

  assign listed_on_plan = page_plan ? listed_page1 : listed_page0;

  always_comb begin
    listed_plan = 1'b0;
    for (int c = 0; c < N_CHANNELS; c++) begin
      listed_plan = listed_plan | (listed_on_plan[c] & (sweep_chan == 7'(c)));
    end
  end

  // stage 1: counts, fill and pending drops of the channel
  logic                 s1_valid;
  logic                 s1_move;
  logic [6:0]           s1_chan;
  logic [SB-1:0]        s1_subslots;
  logic [FILL_BITS-1:0] s1_fill;
  logic [PB-1:0]        s1_pending;
  logic [PB-1:0]        s1_empties;
  logic [1:0]           s1_empty_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_move <= 1'b0;
    end else begin
      s1_valid <= sweeping;
      s1_move <= move;
    end
  end

  always_ff @(posedge clk) begin
    s1_chan <= take_chan;
    s1_subslots <= listed_plan ? pick_subslots(page_plan ? count_page1 : count_page0, sweep_chan) : '0;
    s1_fill <= pick_fill(queue_fill, sweep_chan);
    s1_pending <= pending_pick;
    s1_empties <= empties_pick;
    s1_empty_new <= 2'(empty_seen[0] && empty_chan[0] == take_chan) + 2'(empty_seen[1] && empty_chan[1] == take_chan);
  end

  // A take leaves a channel's empty reads one cycle later, through stage 1, so that the mover's choice
  // does not reach these counters in the cycle it is made; the empty reads of the take's own cycle stay.
  // A channel is never taken in two cycles in a row: the sweep and the mover step on by one channel a
  // cycle, and the mover waits while a sweep is in its pipeline.
  logic taken;
  logic [PB:0] empties_sum [N_CHANNELS];

  assign taken = s1_valid | s1_move;

  always_comb begin
    for (int c = 0; c < N_CHANNELS; c++) begin
      empties_sum[c] = (PB+1)'((taken && s1_chan == 7'(c)) ? PB'(s1_empty_new) : empties[c])
                     + (PB+1)'(empty_seen[0] && empty_chan[0] == 7'(c))
                     + (PB+1)'(empty_seen[1] && empty_chan[1] == 7'(c));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (rst) begin
        empties[c] <= '0;
      end else begin
        empties[c] <= empties_sum[c][PB] ? '1 : empties_sum[c][PB-1:0];
      end
    end
  end

  // stage 2: previous fill and stored drops straight from the register file, P - 1, the fill term
  logic                        s2_valid;
  logic                        s2_move;
  logic [6:0]                  s2_chan;
  logic [FILL_BITS-1:0]        s2_fill;
  logic [FILL_BITS-1:0]        s2_previous;
  logic [DB-1:0]               s2_stored;
  logic [PB-1:0]               s2_pending;
  logic [PB-1:0]               s2_empties;
  logic [CB-1:0]               s2_force;
  logic [CB-1:0]               s2_limit;
  logic signed [GAIN_BITS-1:0] s2_fill_term;
  logic [CB-1:0]               s2_last;
  logic [CARRY_BITS-1:0]       s2_carry;
  logic [FILL_BITS-1:0]        s2_decided;
  logic                        s2_drain;

  logic [CB-1:0]               positions;
  logic signed [GAIN_BITS-1:0] fill_offset;

  always_comb begin
    case (cfg_mf_log2)
      3'd0: positions = CB'(s1_subslots);
      3'd1: positions = CB'({s1_subslots, 1'b0});
      3'd2: positions = CB'({s1_subslots, 2'b0});
      3'd3: positions = CB'({s1_subslots, 3'b0});
      3'd4: positions = CB'({s1_subslots, 4'b0});
      default: positions = CB'({s1_subslots, 5'b0});
    endcase
  end

  assign fill_offset = $signed({2'b0, s1_fill}) - GAIN_BITS'(QUEUE * 3 / 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_move <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_move <= s1_move;
    end
  end

  // floor((F - 3Q/8) / 4) is an arithmetic shift
  always_ff @(posedge clk) begin
    s2_chan <= s1_chan;
    s2_fill <= s1_fill;
    s2_previous <= state_rdata[FILL_BITS-1:0];
    s2_stored <= state_rdata[FILL_BITS +: DB];
    s2_last <= state_rdata[LAST_AT +: CB];
    s2_carry <= state_rdata[CARRY_AT +: CARRY_BITS];
    s2_decided <= state_rdata[DECIDED_AT +: FILL_BITS];
    s2_drain <= state_rdata[DRAIN_AT];
    s2_pending <= s1_pending;
    s2_empties <= s1_empties;
    s2_force <= force_count;
    s2_limit <= (s1_subslots == '0) ? '0 : positions - CB'(1);
    s2_fill_term <= fill_offset >>> 2;
  end

  // stage 3: count in force plus drops and carry, change of fill plus the fill term, and the share of the
  // count's change that falls after the decision, (C - C') / MF_FRAMES
  logic                        s3_valid;
  logic [6:0]                  s3_chan;
  logic [FILL_BITS-1:0]        s3_fill;
  logic signed [CB+1:0]        s3_base;
  logic [CB-1:0]               s3_limit;
  logic signed [GAIN_BITS+1:0] s3_change;
  logic [CB-1:0]               s3_force;
  logic signed [CB:0]          s3_step;
  logic signed [CB:0]          count_change;
  logic signed [CB+1:0]        s3_drain_count;
  logic                        s3_no_counts;
  logic                        s3_fill_same;
  logic                        s3_fill_kept;
  logic                        s3_balanced;
  logic                        s3_drain;

  assign count_change = $signed({1'b0, s2_force}) - $signed({1'b0, s2_last});

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_chan <= s2_chan;
    s3_fill <= s2_fill;
    s3_base <= $signed({2'b0, s2_force}) + (CB+2)'($signed(s2_stored)) + $signed((CB+2)'(s2_pending))
             - $signed((CB+2)'(s2_empties))
             + $signed({{(CB-1){1'b0}}, s2_carry});
    s3_force <= s2_force;
    case (cfg_mf_log2)
      3'd0: s3_step <= count_change;
      3'd1: s3_step <= count_change >>> 1;
      3'd2: s3_step <= count_change >>> 2;
      3'd3: s3_step <= count_change >>> 3;
      3'd4: s3_step <= count_change >>> 4;
      default: s3_step <= count_change >>> 5;
    endcase
    s3_limit <= s2_limit;
    s3_change <= $signed({3'b0, s2_fill}) - $signed({3'b0, s2_previous}) + (GAIN_BITS+2)'(s2_fill_term);
  end

  // stage 4: new count before the limits, with the reads since the previous decision in place of C
  logic                       s4_valid;
  logic [6:0]                 s4_chan;
  logic [FILL_BITS-1:0]       s4_fill;
  logic [CB-1:0]              s4_limit;
  logic signed [SUM_BITS-1:0] s4_sum;
  logic [CB-1:0]              s4_force;
  logic signed [CB+1:0]       s4_drain_count;
  logic                       s4_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_chan <= s3_chan;
    s4_fill <= s3_fill;
    s4_limit <= s3_limit;
    s4_sum <= SUM_BITS'(s3_base) + SUM_BITS'(s3_change) - SUM_BITS'(s3_step);
    s4_force <= s3_force;
    s4_drain_count <= s3_drain_count;
    s4_drain <= s3_balanced & ((s3_no_counts & s3_fill_same) | (s3_drain & s3_fill_kept));
  end

  // stage d: a drain takes the place of the sum
  logic                       sd_valid;
  logic [6:0]                 sd_chan;
  logic [FILL_BITS-1:0]       sd_fill;
  logic [CB-1:0]              sd_limit;
  logic signed [SUM_BITS-1:0] sd_sum;
  logic [CB-1:0]              sd_force;
  logic                       sd_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      sd_valid <= 1'b0;
    end else begin
      sd_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    sd_chan <= s4_chan;
    sd_fill <= s4_fill;
    sd_limit <= s4_limit;
    sd_sum <= s4_drain ? SUM_BITS'(s4_drain_count) : s4_sum;
    sd_force <= s4_force;
    sd_drain <= s4_drain;
  end

  // stage 5: clamp to 0 and P - 1, write the count and the fill
  logic below;
  logic above;

  assign below = sd_sum[SUM_BITS-1];
  assign above = ~below & (sd_sum[SUM_BITS-2:0] > (SUM_BITS-1)'(sd_limit));

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= sd_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_chan <= sd_chan;
    if (below) begin
      wr_count <= '0;
    end else if (above) begin
      wr_count <= sd_limit;
    end else begin
      wr_count <= sd_sum[CB-1:0];
    end
  end

  logic [FILL_BITS-1:0]  write_fill;
  logic [CB-1:0]         write_force;
  logic [CARRY_BITS-1:0] write_carry;
  logic [FILL_BITS-1:0]  write_decided;
  logic                  write_drain;
  logic [SUM_BITS-1:0]   cut;
  logic [FILL_BITS-1:0]  sum_kept;
  logic [FILL_BITS-1:0]  limit_kept;

  assign cut = sd_sum - SUM_BITS'(sd_limit);
  assign sum_kept = (sd_sum[SUM_BITS-2:FILL_BITS] != '0) ? '1 : sd_sum[FILL_BITS-1:0];
  assign limit_kept = (sd_limit[CB-1:FILL_BITS] != '0) ? '1 : sd_limit[FILL_BITS-1:0];

  always_ff @(posedge clk) begin
    write_drain <= sd_drain;
    if (below) begin
      write_decided <= '0;
    end else if (above) begin
      write_decided <= limit_kept;
    end else begin
      write_decided <= sum_kept;
    end
  end

  // no carry for a channel without positions or in a drain
  always_ff @(posedge clk) begin
    write_fill <= sd_fill;
    write_force <= sd_force;
    if (!above || sd_limit == '0 || sd_drain) begin
      write_carry <= '0;
    end else if (cut > SUM_BITS'(CARRY_MAX)) begin
      write_carry <= CARRY_BITS'(CARRY_MAX);
    end else begin
      write_carry <= cut[CARRY_BITS-1:0];
    end
  end

  // moved drops and empty reads join the stored ones, which saturate
  localparam logic signed [DB:0] STORED_MAX = (DB+1)'((1 << (DB - 1)) - 1);

  logic signed [DB:0]   moved_sum;
  logic [DB-1:0]        moved;

  assign moved_sum = (DB+1)'($signed(s2_stored)) + $signed((DB+1)'(s2_pending)) - $signed((DB+1)'(s2_empties));

  always_comb begin
    if (moved_sum > STORED_MAX) begin
      moved = STORED_MAX[DB-1:0];
    end else if (moved_sum < -STORED_MAX) begin
      moved = DB'(-STORED_MAX);
    end else begin
      moved = moved_sum[DB-1:0];
    end
  end

  // drain terms: F - C - G, and whether anything was read, written, dropped or found empty
  always_ff @(posedge clk) begin
    s3_drain_count <= $signed({{(CB-FILL_BITS+2){1'b0}}, s2_fill}) - $signed({2'b0, s2_force})
                    - $signed({{(CB-FILL_BITS+2){1'b0}}, s2_decided});
    s3_no_counts <= (s2_force == '0) & (s2_last == '0);
    s3_fill_same <= s2_fill == s2_previous;
    s3_fill_kept <= s2_fill <= s2_previous;
    s3_balanced <= moved_sum == '0;
    s3_drain <= s2_drain;
  end

  // a decision leaves no stored drops or empty reads
  always_comb begin
    state_wen = clearing | wr_valid | s2_move;
    if (clearing) begin
      state_waddr = clear_addr;
      state_wdata = 64'd0;
    end else if (wr_valid) begin
      state_waddr = wr_chan;
      state_wdata = 64'({write_drain, write_decided, write_carry, write_force, DB'(0), write_fill});
    end else begin
      state_waddr = s2_chan;
      state_wdata = 64'({s2_drain, s2_decided, s2_carry, s2_last, moved, s2_previous});
    end
  end

  assign busy = start_seen | sweeping | s1_valid | s2_valid | s3_valid | s4_valid | sd_valid | wr_valid;

  // no pending counter comes within two of wrapping
  logic pending_high;

  always_comb begin
    pending_high = 1'b0;
    for (int c = 0; c < N_CHANNELS; c++) begin
      pending_high = pending_high | (&pending[c][PB-1:1]);
    end
  end

  // assertions wait for the first reset, because a random start can show a clock edge before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  a_pending_room: assert property (@(posedge clk) disable iff (rst || !reset_seen) !pending_high);
  a_move_done: assert property (@(posedge clk) disable iff (rst || !reset_seen) !(sweeping && (s1_move || s2_move)));
  a_take_spacing: assert property (@(posedge clk) disable iff (rst || !reset_seen) !(take && taken && take_chan == s1_chan));
  a_one_write: assert property (@(posedge clk) disable iff (rst || !reset_seen) !(s2_move && (wr_valid || clearing)));

endmodule

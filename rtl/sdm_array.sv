module sdm_array
  import fgm_pkg::*;
#(
  parameter int N_CHANNELS = 64,
  parameter int STAGED = 0,
  parameter int TAG_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [2:0]            cfg_mf_log2,

  input  logic [N_CHANNELS*SUBSLOT_COUNT_BITS-1:0] count_page0,
  input  logic [N_CHANNELS*SUBSLOT_COUNT_BITS-1:0] count_page1,

  input  logic                  in_flag,
  input  logic [1:0]            in_valid,
  input  logic [6:0]            in_chan0,
  input  logic [6:0]            in_chan1,
  input  logic                  in_page,
  input  logic                  in_page_next,
  input  logic                  in_mf_start,
  input  logic [TAG_BITS-1:0]   in_tag,

  output logic                  out_flag,
  output logic [1:0]            out_valid,
  output logic [1:0]            out_overhead,
  output logic [1:0]            out_data,
  output logic [6:0]            out_chan0,
  output logic [6:0]            out_chan1,
  output logic [COUNT_BITS-1:0] out_count0,
  output logic [COUNT_BITS-1:0] out_count1,
  output logic [COUNT_BITS-1:0] out_limit0,
  output logic [COUNT_BITS-1:0] out_limit1,
  output logic                  out_switch,
  output logic                  out_mf_start,
  output logic [TAG_BITS-1:0]   out_tag,

  input  logic [1:0]            wr_valid,
  input  logic [6:0]            wr_chan0,
  input  logic [6:0]            wr_chan1,
  input  logic [COUNT_BITS-1:0] wr_count0,
  input  logic [COUNT_BITS-1:0] wr_count1,

  input  logic [6:0]            force_chan,
  output logic [COUNT_BITS-1:0] force_count
);

  localparam int SB = SUBSLOT_COUNT_BITS;
  localparam int CB = COUNT_BITS;
  localparam int SUM_BITS = CB + 2;

  // per-channel state, flattened for the read multiplexers
  logic [N_CHANNELS*CB-1:0] acc_flat;
  logic [N_CHANNELS-1:0]    first_flat;
  logic [N_CHANNELS*CB-1:0] force_flat;
  logic [N_CHANNELS*CB-1:0] next_flat;

  logic load;

  function automatic logic [CB-1:0] pick_count(input logic [N_CHANNELS*CB-1:0] flat, input logic [6:0] chan);
    logic [CB-1:0] value;
    value = '0;
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (chan == 7'(c)) begin
        value = value | flat[c*CB +: CB];
      end
    end
    return value;
  endfunction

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

  function automatic logic pick_flag(input logic [N_CHANNELS-1:0] flat, input logic [6:0] chan);
    logic value;
    value = 1'b0;
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (chan == 7'(c)) begin
        value = value | flat[c];
      end
    end
    return value;
  endfunction

  // P - 1 = (S << log2 MF_FRAMES) - 1, and 0 for a channel without sub-slots
  function automatic logic [CB-1:0] last_position(input logic [SB-1:0] subslots, input logic [2:0] mf_log2);
    logic [CB-1:0] positions;
    case (mf_log2)
      3'd0: positions = CB'(subslots);
      3'd1: positions = CB'({subslots, 1'b0});
      3'd2: positions = CB'({subslots, 2'b0});
      3'd3: positions = CB'({subslots, 3'b0});
      3'd4: positions = CB'({subslots, 4'b0});
      default: positions = CB'({subslots, 5'b0});
    endcase
    if (subslots == '0) begin
      return '0;
    end
    return positions - CB'(1);
  endfunction

  // stage a: constants of the channel

  logic          a_flag;
  logic [1:0]    a_valid;
  logic [6:0]    a_chan0;
  logic [6:0]    a_chan1;
  logic [CB-1:0] a_force0;
  logic [CB-1:0] a_force1;
  logic [CB-1:0] a_next0;
  logic [CB-1:0] a_next1;
  logic [SB-1:0] a_subslots_now0;
  logic [SB-1:0] a_subslots_now1;
  logic [SB-1:0] a_subslots_next0;
  logic [SB-1:0] a_subslots_next1;
  logic          a_mf_start;
  logic          a_switch;
  logic [TAG_BITS-1:0] a_tag;

  logic [SB-1:0] page0_subslots0;
  logic [SB-1:0] page0_subslots1;
  logic [SB-1:0] page1_subslots0;
  logic [SB-1:0] page1_subslots1;

  assign page0_subslots0 = pick_subslots(count_page0, in_chan0);
  assign page0_subslots1 = pick_subslots(count_page0, in_chan1);
  assign page1_subslots0 = pick_subslots(count_page1, in_chan0);
  assign page1_subslots1 = pick_subslots(count_page1, in_chan1);

  always_ff @(posedge clk) begin
    if (rst) begin
      a_flag <= 1'b0;
      a_valid <= '0;
      a_mf_start <= 1'b0;
    end else begin
      a_flag <= in_flag;
      a_valid <= in_valid;
      a_mf_start <= in_mf_start;
    end
  end

  always_ff @(posedge clk) begin
    a_chan0 <= in_chan0;
    a_chan1 <= in_chan1;
    a_force0 <= pick_count(force_flat, in_chan0);
    a_force1 <= pick_count(force_flat, in_chan1);
    a_next0 <= pick_count(next_flat, in_chan0);
    a_next1 <= pick_count(next_flat, in_chan1);
    a_subslots_now0 <= in_page ? page1_subslots0 : page0_subslots0;
    a_subslots_now1 <= in_page ? page1_subslots1 : page0_subslots1;
    a_subslots_next0 <= in_page_next ? page1_subslots0 : page0_subslots0;
    a_subslots_next1 <= in_page_next ? page1_subslots1 : page0_subslots1;
    a_switch <= in_page ^ in_page_next;
    a_tag <= in_tag;
  end

  // stage b: P - 1 of the page in use and of the next page

  logic          b_flag;
  logic [1:0]    b_valid;
  logic [6:0]    b_chan0;
  logic [6:0]    b_chan1;
  logic [CB-1:0] b_force0;
  logic [CB-1:0] b_force1;
  logic [CB-1:0] b_next0;
  logic [CB-1:0] b_next1;
  logic [CB-1:0] b_limit0;
  logic [CB-1:0] b_limit1;
  logic [CB-1:0] b_limit_next0;
  logic [CB-1:0] b_limit_next1;
  logic          b_mf_start;
  logic          b_switch;
  logic [TAG_BITS-1:0] b_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_flag <= 1'b0;
      b_valid <= '0;
      b_mf_start <= 1'b0;
    end else begin
      b_flag <= a_flag;
      b_valid[0] <= a_valid[0] & (a_subslots_now0 != '0);
      b_valid[1] <= a_valid[1] & (a_subslots_now1 != '0);
      b_mf_start <= a_mf_start;
    end
  end

  always_ff @(posedge clk) begin
    b_chan0 <= a_chan0;
    b_chan1 <= a_chan1;
    b_force0 <= a_force0;
    b_force1 <= a_force1;
    b_next0 <= a_next0;
    b_next1 <= a_next1;
    b_limit0 <= last_position(a_subslots_now0, cfg_mf_log2);
    b_limit1 <= last_position(a_subslots_now1, cfg_mf_log2);
    b_limit_next0 <= last_position(a_subslots_next0, cfg_mf_log2);
    b_limit_next1 <= last_position(a_subslots_next1, cfg_mf_log2);
    b_switch <= a_switch;
    b_tag <= a_tag;
  end

  // stage c: offsets for each outcome, accumulator read with bypass

  logic          c_flag;
  logic [1:0]    c_valid;
  logic [6:0]    c_chan0;
  logic [6:0]    c_chan1;
  logic [CB-1:0] c_one_idle0;
  logic [CB-1:0] c_one_idle1;
  logic signed [CB:0] c_one_data0;
  logic signed [CB:0] c_one_data1;
  logic signed [CB:0] c_one_each0;
  logic [CB-1:0] c_acc0;
  logic [CB-1:0] c_acc1;
  logic          c_first0;
  logic          c_first1;
  logic          c_same;
  logic [1:0]    c_after_lane0;
  logic [1:0]    c_after_lane1;
  logic [CB-1:0] c_next0;
  logic [CB-1:0] c_next1;
  logic [CB-1:0] c_limit_next0;
  logic [CB-1:0] c_limit_next1;
  logic          c_switch;
  logic          c_mf_start;
  logic [TAG_BITS-1:0] c_tag;

  logic [1:0]    r_valid;
  logic [6:0]    r_chan0;
  logic [6:0]    r_chan1;
  logic [CB-1:0] r_acc0;
  logic [CB-1:0] r_acc1;

  // a count above P - 1 is taken as P - 1, so the accumulator stays below P - 1
  logic          over0;
  logic          over1;
  logic signed [CB:0] data_offset0;
  logic signed [CB:0] data_offset1;
  logic signed [CB:0] each_offset0;

  assign over0 = b_force0 > b_limit0;
  assign over1 = b_force1 > b_limit1;
  assign data_offset0 = $signed({1'b0, b_force0}) - $signed({1'b0, b_limit0});
  assign data_offset1 = $signed({1'b0, b_force1}) - $signed({1'b0, b_limit1});
  assign each_offset0 = $signed({1'b0, b_force0[CB-2:0], 1'b0}) - $signed({1'b0, b_limit0});

  logic          hit_r0_lane0;
  logic          hit_r1_lane0;
  logic          hit_r0_lane1;
  logic          hit_r1_lane1;

  assign hit_r0_lane0 = r_valid[0] & (r_chan0 == b_chan0);
  assign hit_r1_lane0 = r_valid[1] & (r_chan1 == b_chan0);
  assign hit_r0_lane1 = r_valid[0] & (r_chan0 == b_chan1);
  assign hit_r1_lane1 = r_valid[1] & (r_chan1 == b_chan1);

  logic [CB-1:0] read_acc0;
  logic [CB-1:0] read_acc1;
  logic          read_first0;
  logic          read_first1;

  assign read_acc0 = pick_count(acc_flat, b_chan0);
  assign read_acc1 = pick_count(acc_flat, b_chan1);
  assign read_first0 = pick_flag(first_flat, b_chan0);
  assign read_first1 = pick_flag(first_flat, b_chan1);

  always_ff @(posedge clk) begin
    if (rst) begin
      c_flag <= 1'b0;
      c_valid <= '0;
      c_mf_start <= 1'b0;
    end else begin
      c_flag <= b_flag;
      c_valid <= b_valid;
      c_mf_start <= b_mf_start;
    end
  end

  always_ff @(posedge clk) begin
    c_chan0 <= b_chan0;
    c_chan1 <= b_chan1;
    c_one_idle0 <= over0 ? b_limit0 : b_force0;
    c_one_idle1 <= over1 ? b_limit1 : b_force1;
    c_one_data0 <= over0 ? '0 : data_offset0;
    c_one_data1 <= over1 ? '0 : data_offset1;
    c_one_each0 <= over0 ? $signed({1'b0, b_limit0}) : each_offset0;
    c_acc0 <= hit_r1_lane0 ? r_acc1 : (hit_r0_lane0 ? r_acc0 : read_acc0);
    c_acc1 <= hit_r1_lane1 ? r_acc1 : (hit_r0_lane1 ? r_acc0 : read_acc1);
    c_first0 <= read_first0 & ~hit_r0_lane0 & ~hit_r1_lane0;
    c_first1 <= read_first1 & ~hit_r0_lane1 & ~hit_r1_lane1;
    c_same <= b_valid[0] & b_valid[1] & (b_chan0 == b_chan1);
    c_after_lane0[0] <= b_valid[0] & c_valid[0] & (c_chan0 == b_chan0);
    c_after_lane0[1] <= b_valid[0] & c_valid[1] & (c_chan1 == b_chan0);
    c_after_lane1[0] <= b_valid[1] & c_valid[0] & (c_chan0 == b_chan1);
    c_after_lane1[1] <= b_valid[1] & c_valid[1] & (c_chan1 == b_chan1);
    c_next0 <= b_next0;
    c_next1 <= b_next1;
    // while a switch is announced the announcement can still change until the last FG frame, so the
    // limit is the larger of both pages', which cuts no count that is valid on either
    c_limit_next0 <= (b_switch & (b_limit0 > b_limit_next0)) ? b_limit0 : b_limit_next0;
    c_limit_next1 <= (b_switch & (b_limit1 > b_limit_next1)) ? b_limit1 : b_limit_next1;
    c_switch <= b_switch;
    c_tag <= b_tag;
  end

  // stage x: accumulate and decide, the one loop that closes in a cycle

  logic [CB-1:0] acc_in0;
  logic [CB-1:0] acc_in1;
  logic          first_in0;
  logic          first_in1;

  assign acc_in0 = c_after_lane0[1] ? r_acc1 : (c_after_lane0[0] ? r_acc0 : c_acc0);
  assign acc_in1 = c_after_lane1[1] ? r_acc1 : (c_after_lane1[0] ? r_acc0 : c_acc1);
  assign first_in0 = c_first0 & ~c_after_lane0[0] & ~c_after_lane0[1];
  assign first_in1 = c_first1 & ~c_after_lane1[0] & ~c_after_lane1[1];

  logic signed [SUM_BITS-1:0] base0;
  logic signed [SUM_BITS-1:0] base1;
  logic signed [SUM_BITS-1:0] sum_one_data0;
  logic signed [SUM_BITS-1:0] sum_one_data1;
  logic signed [SUM_BITS-1:0] sum_one_each;
  logic signed [SUM_BITS-1:0] sum_two_data;

  // the idle outcomes stay below P - 1 whenever they are taken
  logic [CB-1:0] sum_one_idle0;
  logic [CB-1:0] sum_one_idle1;
  logic [CB-1:0] sum_two_idle;

  assign base0 = $signed({2'b0, acc_in0});
  assign base1 = $signed({2'b0, acc_in1});
  assign sum_one_data0 = base0 + SUM_BITS'(c_one_data0);
  assign sum_one_idle0 = acc_in0 + c_one_idle0;
  assign sum_one_data1 = base1 + SUM_BITS'(c_one_data1);
  assign sum_one_idle1 = acc_in1 + c_one_idle1;
  assign sum_one_each = base0 + SUM_BITS'(c_one_each0);
  assign sum_two_data = base0 + SUM_BITS'({c_one_data0, 1'b0});
  assign sum_two_idle = acc_in0 + {c_one_idle0[CB-2:0], 1'b0};

  logic          data0;
  logic          single_data1;
  logic          double_data1;
  logic          data1;
  logic [CB-1:0] acc_out0;
  logic [CB-1:0] single_acc1;
  logic [CB-1:0] double_acc1;
  logic [CB-1:0] acc_out1;

  assign data0 = ~first_in0 & ~sum_one_data0[SUM_BITS-1];
  assign acc_out0 = first_in0 ? acc_in0 : (data0 ? sum_one_data0[CB-1:0] : sum_one_idle0);

  // lane 1 on its own channel
  assign single_data1 = ~first_in1 & ~sum_one_data1[SUM_BITS-1];
  assign single_acc1 = first_in1 ? acc_in1 : (single_data1 ? sum_one_data1[CB-1:0] : sum_one_idle1);

  // lane 1 on the channel of lane 0: one step after an overhead, else two steps
  always_comb begin
    if (first_in0) begin
      double_data1 = ~sum_one_data0[SUM_BITS-1];
      double_acc1 = double_data1 ? sum_one_data0[CB-1:0] : sum_one_idle0;
    end else if (data0) begin
      double_data1 = ~sum_two_data[SUM_BITS-1];
      double_acc1 = double_data1 ? sum_two_data[CB-1:0] : sum_one_each[CB-1:0];
    end else begin
      double_data1 = ~sum_one_each[SUM_BITS-1];
      double_acc1 = double_data1 ? sum_one_each[CB-1:0] : sum_two_idle;
    end
  end

  assign data1 = c_same ? double_data1 : single_data1;
  assign acc_out1 = c_same ? double_acc1 : single_acc1;

  logic          r_flag;
  logic [1:0]    r_overhead;
  logic [1:0]    r_data;
  logic [CB-1:0] r_count0;
  logic [CB-1:0] r_count1;
  logic [CB-1:0] r_limit0;
  logic [CB-1:0] r_limit1;
  logic          r_switch;
  logic          r_mf_start;
  logic [TAG_BITS-1:0] r_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_flag <= 1'b0;
      r_valid <= '0;
      r_mf_start <= 1'b0;
      load <= 1'b0;
    end else begin
      r_flag <= c_flag;
      r_valid <= c_valid;
      r_mf_start <= c_mf_start;
      load <= r_mf_start;
    end
  end

  always_ff @(posedge clk) begin
    r_chan0 <= c_chan0;
    r_chan1 <= c_chan1;
    r_acc0 <= acc_out0;
    r_acc1 <= acc_out1;
    r_overhead[0] <= c_valid[0] & first_in0;
    r_overhead[1] <= c_valid[1] & ~c_same & first_in1;
    r_data[0] <= c_valid[0] & data0;
    r_data[1] <= c_valid[1] & data1;
    r_count0 <= c_next0;
    r_count1 <= c_next1;
    r_limit0 <= c_limit_next0;
    r_limit1 <= c_limit_next1;
    r_switch <= c_switch;
    r_tag <= c_tag;
  end

  assign out_flag = r_flag;
  assign out_valid = r_valid;
  assign out_overhead = r_overhead;
  assign out_data = r_data;
  assign out_chan0 = r_chan0;
  assign out_chan1 = r_chan1;
  assign out_count0 = r_count0;
  assign out_count1 = r_count1;
  assign out_limit0 = r_limit0;
  assign out_limit1 = r_limit1;
  assign out_switch = r_switch;
  assign out_mf_start = r_mf_start;
  assign out_tag = r_tag;

  // accumulator and first flag, written from the result stage

  for (genvar c = 0; c < N_CHANNELS; c++) begin : g_state
    logic hit0;
    logic hit1;
    logic enable;
    logic gated_clk;
    logic [CB-1:0] acc;
    logic first;

    assign hit0 = r_valid[0] & (r_chan0 == 7'(c));
    assign hit1 = r_valid[1] & (r_chan1 == 7'(c));
    assign enable = hit0 | hit1 | load | rst;

    clk_gate u_gate (
      .clk(clk),
      .en(enable),
      .test_en(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst | load) begin
        acc <= '0;
        first <= 1'b1;
      end else begin
        acc <= hit1 ? r_acc1 : r_acc0;
        first <= 1'b0;
      end
    end

    assign acc_flat[c*CB +: CB] = acc;
    assign first_flat[c] = first;
  end

  // counts in force, loaded at each multiframe start

  logic load_clk;

  clk_gate u_load_gate (
    .clk(clk),
    .en(load | rst),
    .test_en(scan_en),
    .gclk(load_clk)
  );

  for (genvar c = 0; c < N_CHANNELS; c++) begin : g_force
    logic [CB-1:0] count;

    // a channel that had no position carried no count
    always_ff @(posedge load_clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= first_flat[c] ? '0 : next_flat[c*CB +: CB];
      end
    end

    assign force_flat[c*CB +: CB] = count;
  end

  // counts for the next multiframe

  if (STAGED != 0) begin : g_staged
    for (genvar c = 0; c < N_CHANNELS; c++) begin : g_channel
      logic hit0;
      logic hit1;
      logic gated_clk;
      logic [CB-1:0] staged;
      logic [CB-1:0] next;

      assign hit0 = wr_valid[0] & (wr_chan0 == 7'(c));
      assign hit1 = wr_valid[1] & (wr_chan1 == 7'(c));

      clk_gate u_gate (
        .clk(clk),
        .en(hit0 | hit1 | rst),
        .test_en(scan_en),
        .gclk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          staged <= '0;
        end else begin
          staged <= hit1 ? wr_count1 : wr_count0;
        end
      end

      always_ff @(posedge load_clk) begin
        if (rst) begin
          next <= '0;
        end else begin
          next <= staged;
        end
      end

      assign next_flat[c*CB +: CB] = next;
    end
  end else begin : g_direct
    for (genvar c = 0; c < N_CHANNELS; c++) begin : g_channel
      logic hit0;
      logic hit1;
      logic gated_clk;
      logic [CB-1:0] next;

      assign hit0 = wr_valid[0] & (wr_chan0 == 7'(c));
      assign hit1 = wr_valid[1] & (wr_chan1 == 7'(c));

      clk_gate u_gate (
        .clk(clk),
        .en(hit0 | hit1 | rst),
        .test_en(scan_en),
        .gclk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          next <= '0;
        end else begin
          next <= hit1 ? wr_count1 : wr_count0;
        end
      end

      assign next_flat[c*CB +: CB] = next;
    end
  end

  // count in force of one channel, for the transmit count decision

  always_ff @(posedge clk) begin
    force_count <= pick_count(force_flat, force_chan);
  end

endmodule

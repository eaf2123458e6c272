module dmp_core
  import fgm_pkg::*;
#(
  parameter int N_CHANNELS = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // the slot mask comes with each position as rxp_fg
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] cfg_fg_slot_mask,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]  cfg_n_sub,
  input  logic [2:0]  cfg_mf_log2,

  input  logic        fg_lock,
  input  logic [1:0]  rxp_valid,
  input  logic [65:0] rxp_block0,
  input  logic [65:0] rxp_block1,
  input  logic [1:0]  rxp_fg,
  input  logic [2:0]  rxp_fg_index0,
  input  logic [2:0]  rxp_fg_index1,
  input  logic [8:0]  rxp_row0,
  input  logic [8:0]  rxp_row1,
  input  logic [4:0]  rxp_frame0,
  input  logic [4:0]  rxp_frame1,
  input  logic [1:0]  rxp_mf_start,
  input  logic        rxp_page_next,

  output logic [1:0]  wr_valid,
  output logic [6:0]  wr_chan0,
  output logic [6:0]  wr_chan1,
  output logic [65:0] wr_data0,
  output logic [65:0] wr_data1,

  output logic [1:0]  cnt_valid,
  output logic [6:0]  cnt_chan0,
  output logic [6:0]  cnt_chan1,
  output logic [17:0] cnt_value0,
  output logic [17:0] cnt_value1,
  output logic        cnt_pending,

  output logic        page_settled,
  input  logic [6:0]  limit_chan,
  input  logic        limit_next,
  output logic [17:0] limit_value,

  output logic        mf_start,
  output logic        fg_lost,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err
);

  localparam int SB = SUBSLOT_COUNT_BITS;
  localparam int CB = COUNT_BITS;

  logic [65:0] in_block [2];
  logic [2:0]  in_fg_index [2];
  logic [8:0]  in_row [2];
  logic [4:0]  in_frame [2];

  assign in_block[0] = rxp_block0;
  assign in_block[1] = rxp_block1;
  assign in_fg_index[0] = rxp_fg_index0;
  assign in_fg_index[1] = rxp_fg_index1;
  assign in_row[0] = rxp_row0;
  assign in_row[1] = rxp_row1;
  assign in_frame[0] = rxp_frame0;
  assign in_frame[1] = rxp_frame1;

  // positions while in FG lock; decoding starts at the first multiframe start
  logic [1:0] locked;
  logic [1:0] row_zero;
  logic [1:0] lookup;
  logic       aligned;
  logic [1:0] decoded;
  logic [1:0] marker;

  for (genvar k = 0; k < 2; k++) begin : g_lane
    assign locked[k] = rxp_valid[k] & fg_lock;
    assign row_zero[k] = in_row[k] == 9'd0;
    assign lookup[k] = locked[k] & rxp_fg[k] & ~row_zero[k];
    assign marker[k] = locked[k] & rxp_mf_start[k];
  end

  assign decoded[0] = locked[0] & (aligned | marker[0]);
  assign decoded[1] = locked[1] & (aligned | marker[0] | marker[1]);

  always_ff @(posedge clk) begin
    if (rst || !fg_lock) begin
      aligned <= 1'b0;
    end else if (|marker) begin
      aligned <= 1'b1;
    end
  end

  // the announcement is taken from rows 1 and up, after the row 0 overheads of the frame, and also
  // out of lock, because the framer holds it from the FG hunt and a lock takes the page announced before it
  logic announced;
  logic announced_now;
  logic active;
  logic switch_now;
  logic page_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      announced <= 1'b0;
    end else if (|(rxp_valid & ~row_zero)) begin
      announced <= rxp_page_next;
    end
  end

  // the first positions of row 1 take the announcement of their own frame, which the register holds
  // only from the next cycle
  assign announced_now = (|(rxp_valid & ~row_zero)) ? rxp_page_next : announced;

  assign switch_now = (|marker) & (announced != active);
  assign page_after = switch_now ? announced : active;

  // the last FG overhead of the multiframe has been taken, so the page of the next one is known
  logic [1:0] last_frame;

  for (genvar k = 0; k < 2; k++) begin : g_settle
    assign last_frame[k] = locked[k] & ~row_zero[k] & (in_frame[k] == 5'((1 << cfg_mf_log2) - 1));
  end

  always_ff @(posedge clk) begin
    if (rst || !fg_lock || (|marker)) begin
      page_settled <= 1'b0;
    end else if (|last_frame) begin
      page_settled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= page_after;
    end
  end

  // the first position of row 0 tells the calendar which frame starts
  logic       previous_row_zero;
  logic [1:0] frame_first;
  logic       frame_start;
  logic [4:0] frame_number;

  assign frame_first[0] = locked[0] & row_zero[0] & ~previous_row_zero;
  assign frame_first[1] = locked[1] & row_zero[1] & ~(locked[0] ? row_zero[0] : previous_row_zero);
  assign frame_start = |frame_first;
  assign frame_number = frame_first[0] ? in_frame[0] : in_frame[1];

  always_ff @(posedge clk) begin
    if (rst || !fg_lock) begin
      previous_row_zero <= 1'b0;
    end else if (locked[1]) begin
      previous_row_zero <= row_zero[1];
    end else if (locked[0]) begin
      previous_row_zero <= row_zero[0];
    end
  end

  // calendar
  logic [7:0]  look_entry0;
  logic [7:0]  look_entry1;
  logic [1:0]  look_miss_unused;
  logic        probe_unused;
  logic        ready_unused;
  logic [N_CHANNELS-1:0] listed0_unused;
  logic [N_CHANNELS-1:0] listed1_unused;
  logic        listed_ready_unused;
  logic        cal_active;
  logic [N_CHANNELS*SB-1:0] count_page0;
  logic [N_CHANNELS*SB-1:0] count_page1;
  logic        cal_reg_ack;
  logic [31:0] cal_reg_rdata;
  logic        cal_reg_err;
  logic        cal_write_refused;
  logic        pending;

  assign pending = fg_lock & (announced != active);

  cal_pages #(.N_CHANNELS(N_CHANNELS), .DIRECTION(1)) u_cal (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_n_sub(cfg_n_sub),
    .cfg_mf_log2(cfg_mf_log2),
    .cfg_fg_count(4'd0),
    .frame_start(frame_start),
    .frame_number(frame_number),
    .switch_page(switch_now),
    .page_next(announced),
    .protect(pending),
    .look_valid(lookup),
    .look_fg0(in_fg_index[0]),
    .look_fg1(in_fg_index[1]),
    .look_frame0(in_frame[0]),
    .look_frame1(in_frame[1]),
    .look_row0(in_row[0]),
    .look_row1(in_row[1]),
    .look_entry0(look_entry0),
    .look_entry1(look_entry1),
    .look_miss(look_miss_unused),
    .probe_frame(5'd0),
    .probe_row(9'd0),
    .probe_ready(probe_unused),
    .ready(ready_unused),
    .active_page(cal_active),
    .count_page0(count_page0),
    .count_page1(count_page1),
    .listed_page0(listed0_unused),
    .listed_page1(listed1_unused),
    .listed_ready(listed_ready_unused),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(cal_reg_ack),
    .reg_rdata(cal_reg_rdata),
    .reg_err(cal_reg_err),
    .write_refused(cal_write_refused)
  );

  // channel overhead check, started on every position: tag and syndrome of the 33-bit codeword
  logic [1:0] tag_ok;
  logic [7:0] syndrome [2];

  for (genvar k = 0; k < 2; k++) begin : g_check
    logic [24:0] message;
    assign message = {in_block[k][43:26], in_block[k][24:18]};
    assign tag_ok[k] = (in_block[k][1:0] == SYNC_CONTROL) & (in_block[k][9:2] == TYPE_ORDERED) & (in_block[k][17:10] == TAG_CHANNEL);
    assign syndrome[k] = crc8_25(message) ^ in_block[k][57:50];
  end

  // a loss of lock travels with the positions, so that those already taken still decode
  logic locked_before;
  logic lost_now;
  logic lock_lost;

  assign lost_now = locked_before & ~fg_lock;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked_before <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      locked_before <= fg_lock;
      lock_lost <= lost_now;
    end
  end

  // stage m: entries meet the positions
  logic [1:0]  m_decoded;
  logic        m_marker;
  logic        m_page;
  logic        m_page_next;
  logic [65:0] m_block [2];
  logic [1:0]  m_tag_ok;
  logic [7:0]  m_syndrome [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      m_decoded <= '0;
      m_marker <= 1'b0;
    end else begin
      m_decoded <= decoded & lookup;
      m_marker <= |marker;
    end
  end

  // a pair that holds a multiframe start has channel positions of the old multiframe only
  always_ff @(posedge clk) begin
    m_page <= active;
    m_page_next <= announced_now;
    m_block <= in_block;
    m_tag_ok <= tag_ok;
    m_syndrome <= syndrome;
  end

  localparam int TAG_BITS = 2 * (66 + 9);

  logic [TAG_BITS-1:0] m_tag;
  logic [TAG_BITS-1:0] o_tag;

  assign m_tag = {m_tag_ok[1], m_syndrome[1], m_block[1], m_tag_ok[0], m_syndrome[0], m_block[0]};

  logic [1:0]    o_valid;
  logic [1:0]    o_overhead;
  logic [1:0]    o_data;
  logic [6:0]    o_chan [2];
  logic [CB-1:0] o_count [2];
  logic [CB-1:0] o_limit [2];
  logic          o_switch;
  logic          o_marker;
  logic          o_lock_lost;
  logic [CB-1:0] force_unused;
  logic [1:0]    next_write;
  logic [6:0]    next_chan [2];
  logic [CB-1:0] next_count [2];

  sdm_array #(.N_CHANNELS(N_CHANNELS), .STAGED(0), .TAG_BITS(TAG_BITS)) u_sdm (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_mf_log2(cfg_mf_log2),
    .count_page0(count_page0),
    .count_page1(count_page1),
    .in_flag(lock_lost),
    .in_valid(m_decoded & {look_entry1[7], look_entry0[7]}),
    .in_chan0(look_entry0[6:0]),
    .in_chan1(look_entry1[6:0]),
    .in_page(m_page),
    .in_page_next(m_page_next),
    .in_mf_start(m_marker),
    .in_tag(m_tag),
    .out_flag(o_lock_lost),
    .out_valid(o_valid),
    .out_overhead(o_overhead),
    .out_data(o_data),
    .out_chan0(o_chan[0]),
    .out_chan1(o_chan[1]),
    .out_count0(o_count[0]),
    .out_count1(o_count[1]),
    .out_limit0(o_limit[0]),
    .out_limit1(o_limit[1]),
    .out_switch(o_switch),
    .out_mf_start(o_marker),
    .out_tag(o_tag),
    .wr_valid(next_write),
    .wr_chan0(next_chan[0]),
    .wr_chan1(next_chan[1]),
    .wr_count0(next_count[0]),
    .wr_count1(next_count[1]),
    .force_chan(7'd0),
    .force_count(force_unused)
  );

  logic [65:0] o_block [2];
  logic [7:0]  o_syndrome [2];
  logic [1:0]  o_tag_ok;

  assign o_block[0] = o_tag[65:0];
  assign o_syndrome[0] = o_tag[73:66];
  assign o_tag_ok[0] = o_tag[74];
  assign o_block[1] = o_tag[140:75];
  assign o_syndrome[1] = o_tag[148:141];
  assign o_tag_ok[1] = o_tag[149];

  // data positions of channels that decode, written in position order
  logic [N_CHANNELS-1:0] good_seen;
  logic [N_CHANNELS-1:0] decoding;
  logic [1:0]            write;

  function automatic logic pick_flag(input logic [N_CHANNELS-1:0] flags, input logic [6:0] chan);
    logic value;
    value = 1'b0;
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (chan == 7'(c)) begin
        value = value | flags[c];
      end
    end
    return value;
  endfunction

  for (genvar k = 0; k < 2; k++) begin : g_write
    assign write[k] = o_valid[k] & o_data[k] & pick_flag(decoding, o_chan[k]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= {write[0] & write[1], write[0] | write[1]};
    end
  end

  always_ff @(posedge clk) begin
    wr_chan0 <= write[0] ? o_chan[0] : o_chan[1];
    wr_data0 <= write[0] ? o_block[0] : o_block[1];
    wr_chan1 <= o_chan[1];
    wr_data1 <= o_block[1];
  end

  // correction: a single-bit syndrome names the bit, any other non-zero one is uncorrectable
  function automatic logic [32:0] flip_of(input logic [7:0] value);
    logic [32:0] flip;
    flip = '0;
    for (int i = 0; i < 25; i++) begin
      if (value == crc8_25(25'(1) << i)) begin
        flip[8 + i] = 1'b1;
      end
    end
    for (int j = 0; j < 8; j++) begin
      if (value == (8'd1 << j)) begin
        flip[j] = 1'b1;
      end
    end
    return flip;
  endfunction

  logic [1:0]    p_overhead;
  logic [1:0]    p_good;
  logic [1:0]    p_corrected;
  logic [6:0]    p_chan [2];
  logic [CB-1:0] p_count [2];
  logic [CB-1:0] p_last [2];
  logic [CB-1:0] p_limit [2];
  logic          p_switch;
  logic [6:0]    p_field [2];

  always_ff @(posedge clk) begin
    p_switch <= o_switch;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p_overhead <= '0;
    end else begin
      p_overhead <= o_valid & o_overhead;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_correct
    logic [24:0] message;
    logic [32:0] flip;
    logic [24:0] fixed;

    // a flip of a CRC bit leaves the message as it is
    assign message = {o_block[k][43:26], o_block[k][24:18]};
    assign flip = flip_of(o_syndrome[k]);
    assign fixed = message ^ flip[32:8];

    always_ff @(posedge clk) begin
      p_good[k] <= o_tag_ok[k] & (o_syndrome[k] == 8'd0);
      p_corrected[k] <= o_tag_ok[k] & (|flip);
      p_chan[k] <= o_chan[k];
      p_field[k] <= fixed[6:0];
      p_count[k] <= fixed[24:7];
      p_last[k] <= o_count[k];
      p_limit[k] <= o_limit[k];
    end
  end

  // counts to the update and to the modulator; an uncorrectable one repeats the last good count
  logic [1:0]    count_ok;
  logic [1:0]    count_fixed;
  logic [CB-1:0] taken [2];
  logic [CB-1:0] limited [2];

  for (genvar k = 0; k < 2; k++) begin : g_count
    assign count_ok[k] = p_overhead[k] & (p_good[k] | p_corrected[k]) & (p_field[k] == p_chan[k]);
    assign count_fixed[k] = count_ok[k] & ~p_good[k];
    assign taken[k] = count_ok[k] ? p_count[k] : p_last[k];
    assign limited[k] = (taken[k] > p_limit[k]) ? p_limit[k] : taken[k];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_valid <= '0;
    end else begin
      cnt_valid <= {p_overhead[0] & p_overhead[1], p_overhead[0] | p_overhead[1]};
    end
  end

  always_ff @(posedge clk) begin
    cnt_chan0 <= p_overhead[0] ? p_chan[0] : p_chan[1];
    cnt_value0 <= p_overhead[0] ? limited[0] : limited[1];
    cnt_chan1 <= p_chan[1];
    cnt_value1 <= limited[1];
    cnt_pending <= p_switch;
  end

  // P - 1 of one channel on the page in use or the page announced, for the update's sweep
  logic [N_CHANNELS*SB-1:0] limit_page;
  logic [SB-1:0]            limit_subslots;

  assign limit_page = (limit_next ? announced : active) ? count_page1 : count_page0;

  always_comb begin
    limit_subslots = '0;
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (limit_chan == 7'(c)) begin
        limit_subslots = limit_subslots | limit_page[c*SB +: SB];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (limit_subslots == '0) begin
      limit_value <= '0;
    end else begin
      limit_value <= (CB'(limit_subslots) << cfg_mf_log2) - CB'(1);
    end
  end

  // the good count goes to the modulator a cycle later, well ahead of the multiframe start
  always_ff @(posedge clk) begin
    if (rst) begin
      next_write <= '0;
    end else begin
      next_write <= count_ok;
    end
  end

  always_ff @(posedge clk) begin
    next_chan <= p_chan;
    next_count <= p_count;
  end

  // a channel decodes from the multiframe after its first good overhead since lock
  always_ff @(posedge clk) begin
    if (rst || o_lock_lost) begin
      good_seen <= '0;
      decoding <= '0;
    end else begin
      for (int c = 0; c < N_CHANNELS; c++) begin
        if ((count_ok[0] && p_chan[0] == 7'(c)) || (count_ok[1] && p_chan[1] == 7'(c))) begin
          good_seen[c] <= 1'b1;
        end
      end
      if (o_marker) begin
        decoding <= good_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mf_start <= 1'b0;
      fg_lost <= 1'b0;
    end else begin
      mf_start <= o_marker;
      fg_lost <= o_lock_lost;
    end
  end

  // counters of corrected and uncorrectable counts, saturating
  logic [15:0] corrected_total;
  logic [15:0] uncorrectable_total;
  logic [1:0]  bad;
  logic [1:0]  corrected_step;
  logic [1:0]  bad_step;

  assign bad = p_overhead & ~count_ok;
  assign corrected_step = 2'(count_fixed[0]) + 2'(count_fixed[1]);
  assign bad_step = 2'(bad[0]) + 2'(bad[1]);

  function automatic logic [15:0] saturate(input logic [15:0] value, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(step);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // registers
  logic        counts_read;
  logic        page_access;
  logic        counts_access;
  logic        own_ack;
  logic        own_err;
  logic [31:0] own_rdata;
  logic        write_refused_flag;

  assign page_access = reg_req & (reg_addr == ADDR_RX_PAGE);
  assign counts_access = reg_req & (reg_addr == ADDR_RX_COUNTS);
  assign counts_read = counts_access & ~reg_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_total <= '0;
      uncorrectable_total <= '0;
    end else if (counts_read) begin
      corrected_total <= 16'(corrected_step);
      uncorrectable_total <= 16'(bad_step);
    end else begin
      corrected_total <= saturate(corrected_total, corrected_step);
      uncorrectable_total <= saturate(uncorrectable_total, bad_step);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      own_ack <= 1'b0;
      own_err <= 1'b0;
      own_rdata <= '0;
      write_refused_flag <= 1'b0;
    end else begin
      own_ack <= page_access | counts_access;
      own_err <= (page_access | counts_access) & reg_write;
      own_rdata <= '0;
      if (cal_write_refused) begin
        write_refused_flag <= 1'b1;
      end
      if (page_access && !reg_write) begin
        own_rdata <= {29'd0, write_refused_flag, cal_active, pending};
        write_refused_flag <= cal_write_refused;
      end
      if (counts_read) begin
        own_rdata <= {uncorrectable_total, corrected_total};
      end
    end
  end

  assign reg_ack = own_ack | cal_reg_ack;
  assign reg_rdata = own_rdata | cal_reg_rdata;
  assign reg_err = own_err | cal_reg_err;

endmodule

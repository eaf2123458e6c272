module map_core
  import fgm_pkg::*;
#(
  parameter int N_CHANNELS = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [19:0] cfg_fg_slot_mask,
  input  logic [8:0]  cfg_n_sub,
  input  logic [2:0]  cfg_mf_log2,

  input  logic        pos_room,
  output logic [1:0]  pos_valid,
  output logic [65:0] pos_block0,
  output logic [65:0] pos_block1,

  input  logic        rd_room,
  output logic [1:0]  rd_req,
  output logic [6:0]  rd_chan0,
  output logic [6:0]  rd_chan1,
  input  logic [1:0]  rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  rsp_chan0,
  input  logic [6:0]  rsp_chan1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [65:0] rsp_data0,
  input  logic [65:0] rsp_data1,
  input  logic [1:0]  rsp_error,

  input  logic [N_CHANNELS*11-1:0] queue_fill,
  input  logic [1:0]  drop_valid,
  input  logic [6:0]  drop_chan0,
  input  logic [6:0]  drop_chan1,
  input  logic [1:0]  empty_valid,
  input  logic [6:0]  empty_chan0,
  input  logic [6:0]  empty_chan1,
  output logic        init_done,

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
  localparam int QUEUE_PAIRS = 16;
  localparam int RESPONSES = 8;

  // lane kinds on the way to the output
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_FG = 2'd1;
  localparam logic [1:0] KIND_CHANNEL = 2'd2;
  localparam logic [1:0] KIND_DATA = 2'd3;

  // format constants: FG slot and index of each slot, last frame; counted in two steps
  logic [19:0] mask;
  logic [3:0]  low_seen [20];
  logic [3:0]  low_total;
  logic [19:0] fg_slot;
  logic [2:0]  fg_index [20];
  logic [15:0] pair_has_fg;
  logic [3:0]  fg_count;
  logic [4:0]  last_frame;

  always_ff @(posedge clk) begin
    logic [3:0] seen;
    mask <= cfg_fg_slot_mask;
    seen = 4'd0;
    for (int s = 0; s < 20; s++) begin
      if (s == 10) begin
        low_total <= seen;
        seen = 4'd0;
      end
      low_seen[s] <= seen;
      seen = seen + 4'(mask[s]);
    end
    last_frame <= 5'((6'd1 << cfg_mf_log2) - 6'd1);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 20; s++) begin
      logic [4:0] index;
      index = (s < 10) ? 5'(low_seen[s]) : 5'(low_seen[s]) + 5'(low_total);
      fg_slot[s] <= mask[s] & (index < 5'd8);
      fg_index[s] <= index[2:0];
    end
  end

  always_ff @(posedge clk) begin
    logic [4:0] total;
    total = 5'(low_total) + 5'(low_seen[19]) + 5'(mask[19]);
    fg_count <= (total > 5'd8) ? 4'd8 : total[3:0];
  end

  // per pair of slots, padded to the range of the pair counter
  logic [1:0] pair_fg [16];
  logic [2:0] pair_index [16][2];

  for (genvar p = 0; p < 16; p++) begin : g_pair
    if (p < 10) begin : g_used
      assign pair_fg[p] = {fg_slot[2*p+1], fg_slot[2*p]};
      assign pair_index[p][0] = fg_index[2*p];
      assign pair_index[p][1] = fg_index[2*p+1];
    end else begin : g_unused
      assign pair_fg[p] = 2'b00;
      assign pair_index[p][0] = 3'd0;
      assign pair_index[p][1] = 3'd0;
    end
    assign pair_has_fg[p] = |pair_fg[p];
  end

  // units
  logic                    cal_ready;
  logic                    cal_active;
  logic                    probe_ready;
  logic [7:0]              look_entry0;
  logic [7:0]              look_entry1;
  logic [N_CHANNELS*SB-1:0] count_page0;
  logic [N_CHANNELS*SB-1:0] count_page1;
  logic [N_CHANNELS-1:0]   listed_page0;
  logic [N_CHANNELS-1:0]   listed_page1;
  logic                    listed_ready;
  logic                    cal_reg_ack;
  logic [31:0]             cal_reg_rdata;
  logic                    cal_reg_err;
  logic                    cal_write_refused;
  logic [1:0]              look_miss_unused;

  logic                    count_start;
  logic                    count_busy;
  logic                    count_init_done;
  logic [6:0]              force_chan;
  logic [CB-1:0]           force_count;
  logic                    count_wr_valid;
  logic [6:0]              count_wr_chan;
  logic [CB-1:0]           count_wr_count;

  // switch request, latched at the decision point, announced for a multiframe, then taken
  logic request;
  logic latched;
  logic announce;
  logic generator_page;

  // position generator: pair of slots, FG row, frame
  logic [3:0] gen_pair;
  logic [8:0] gen_row;
  logic [4:0] gen_frame;
  logic [4:0] in_flight;
  logic       popped;
  logic       go;
  logic       at_mf_start;
  logic       at_decision;
  logic       needs_lookup;

  assign at_mf_start = (gen_pair == 4'd0) & (gen_row == 9'd0) & (gen_frame == 5'd0);
  assign at_decision = (gen_pair == 4'd0) & (gen_row == 9'd0) & (gen_frame == last_frame);
  assign needs_lookup = (gen_row != 9'd0) & pair_has_fg[gen_pair];

  assign go = count_init_done & cal_ready & (in_flight != 5'(QUEUE_PAIRS))
            & ~(at_mf_start & (count_busy | count_start))
            & ~(needs_lookup & ~probe_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_pair <= '0;
      gen_row <= '0;
      gen_frame <= '0;
    end else if (go) begin
      if (gen_pair != 4'd9) begin
        gen_pair <= gen_pair + 4'd1;
      end else begin
        gen_pair <= '0;
        if (gen_row != cfg_n_sub) begin
          gen_row <= gen_row + 9'd1;
        end else begin
          gen_row <= '0;
          gen_frame <= (gen_frame == last_frame) ? 5'd0 : gen_frame + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 5'(go) - 5'(popped);
    end
  end

  // page state seen by the generator; the calendar follows one stage later
  logic switch_now;
  logic page_after_switch;
  logic announce_after;

  assign switch_now = go & at_mf_start & announce;
  assign page_after_switch = switch_now ? ~generator_page : generator_page;
  assign announce_after = (go & at_mf_start) ? (latched & ~announce) : announce;

  logic l_switch;

  always_ff @(posedge clk) begin
    if (rst) begin
      generator_page <= 1'b0;
      latched <= 1'b0;
      announce <= 1'b0;
    end else begin
      generator_page <= page_after_switch;
      announce <= announce_after;
      if (switch_now) begin
        latched <= 1'b0;
      end else if (go && at_decision && request && listed_ready) begin
        latched <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_start <= 1'b0;
    end else begin
      count_start <= go & at_decision;
    end
  end

  // stage l: the pair's fields, lookups into the calendar
  logic       l_valid;
  logic [1:0] l_kind [2];
  logic [1:0] l_look;
  logic [2:0] l_fg [2];
  logic [8:0] l_row;
  logic [4:0] l_frame;
  logic       l_mf_start;
  logic       l_frame_start;
  logic       l_page;
  logic       l_page_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      l_valid <= 1'b0;
      l_look <= '0;
      l_mf_start <= 1'b0;
      l_frame_start <= 1'b0;
      l_switch <= 1'b0;
    end else begin
      l_valid <= go;
      l_mf_start <= go & at_mf_start;
      l_frame_start <= go & (gen_pair == 4'd0) & (gen_row == 9'd0);
      l_switch <= switch_now;
      for (int k = 0; k < 2; k++) begin
        l_look[k] <= go & (gen_row != 9'd0) & pair_fg[gen_pair][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    l_row <= gen_row;
    l_frame <= gen_frame;
    l_page <= page_after_switch;
    l_page_next <= page_after_switch ^ announce_after;
    for (int k = 0; k < 2; k++) begin
      l_fg[k] <= pair_index[gen_pair][k];
      if (!pair_fg[gen_pair][k]) begin
        l_kind[k] <= KIND_IDLE;
      end else if (gen_row == 9'd0) begin
        l_kind[k] <= KIND_FG;
      end else begin
        l_kind[k] <= KIND_CHANNEL;
      end
    end
  end

  cal_pages #(.N_CHANNELS(N_CHANNELS), .DIRECTION(0)) u_cal (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_n_sub(cfg_n_sub),
    .cfg_mf_log2(cfg_mf_log2),
    .cfg_fg_count(fg_count),
    .frame_start(l_frame_start),
    .frame_number(l_frame),
    .switch_page(l_switch),
    .page_next(l_page_next),
    .protect(request),
    .look_valid(l_look),
    .look_fg0(l_fg[0]),
    .look_fg1(l_fg[1]),
    .look_frame0(l_frame),
    .look_frame1(l_frame),
    .look_row0(l_row),
    .look_row1(l_row),
    .look_entry0(look_entry0),
    .look_entry1(look_entry1),
    .look_miss(look_miss_unused),
    .probe_frame(gen_frame),
    .probe_row(gen_row),
    .probe_ready(probe_ready),
    .ready(cal_ready),
    .active_page(cal_active),
    .count_page0(count_page0),
    .count_page1(count_page1),
    .listed_page0(listed_page0),
    .listed_page1(listed_page1),
    .listed_ready(listed_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(cal_reg_ack),
    .reg_rdata(cal_reg_rdata),
    .reg_err(cal_reg_err),
    .write_refused(cal_write_refused)
  );

  // stage m: entries of the calendar go to the modulator
  logic       m_valid;
  logic [1:0] m_look;
  logic [1:0] m_kind [2];
  logic [2:0] m_fg [2];
  logic [4:0] m_frame;
  logic       m_mf_start;
  logic       m_page;
  logic       m_page_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
      m_look <= '0;
      m_mf_start <= 1'b0;
    end else begin
      m_valid <= l_valid;
      m_look <= l_look;
      m_mf_start <= l_mf_start;
    end
  end

  always_ff @(posedge clk) begin
    m_kind <= l_kind;
    m_fg <= l_fg;
    m_frame <= l_frame;
    m_page <= l_page;
    m_page_next <= l_page_next;
  end

  localparam int TAG_BITS = 16;


  logic [TAG_BITS-1:0] m_tag;
  logic [TAG_BITS-1:0] o_tag;

  assign m_tag = {m_page_next, m_frame, m_fg[1], m_kind[1], m_fg[0], m_kind[0]};

  logic          o_valid;
  logic [1:0]    o_channel;
  logic [1:0]    o_overhead;
  logic [1:0]    o_data;
  logic [6:0]    o_chan0;
  logic [6:0]    o_chan1;
  logic [CB-1:0] o_count0;
  logic [CB-1:0] o_count1;
  logic [CB-1:0] limit0_unused;
  logic [CB-1:0] limit1_unused;
  logic          mf_start_unused;

  sdm_array #(.N_CHANNELS(N_CHANNELS), .STAGED(1), .TAG_BITS(TAG_BITS)) u_sdm (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_mf_log2(cfg_mf_log2),
    .count_page0(count_page0),
    .count_page1(count_page1),
    .in_flag(m_valid),
    .in_valid(m_look & {look_entry1[7], look_entry0[7]}),
    .in_chan0(look_entry0[6:0]),
    .in_chan1(look_entry1[6:0]),
    .in_page(m_page),
    .in_page_next(m_page_next),
    .in_mf_start(m_mf_start),
    .in_tag(m_tag),
    .out_flag(o_valid),
    .out_valid(o_channel),
    .out_overhead(o_overhead),
    .out_data(o_data),
    .out_chan0(o_chan0),
    .out_chan1(o_chan1),
    .out_count0(o_count0),
    .out_count1(o_count1),
    .out_limit0(limit0_unused),
    .out_limit1(limit1_unused),
    .out_mf_start(mf_start_unused),
    .out_tag(o_tag),
    .wr_valid({1'b0, count_wr_valid}),
    .wr_chan0(count_wr_chan),
    .wr_chan1(7'd0),
    .wr_count0(count_wr_count),
    .wr_count1('0),
    .force_chan(force_chan),
    .force_count(force_count)
  );

  map_count #(.N_CHANNELS(N_CHANNELS), .FILL_BITS(11)) u_count (
    .clk(clk),
    .rst(rst),
    .cfg_mf_log2(cfg_mf_log2),
    .start(count_start),
    .page_plan(latched ^ generator_page),
    .count_page0(count_page0),
    .count_page1(count_page1),
    .listed_page0(listed_page0),
    .listed_page1(listed_page1),
    .queue_fill(queue_fill),
    .drop_valid(drop_valid),
    .drop_chan0(drop_chan0),
    .drop_chan1(drop_chan1),
    .empty_valid(empty_valid),
    .empty_chan0(empty_chan0),
    .empty_chan1(empty_chan1),
    .force_chan(force_chan),
    .force_count(force_count),
    .wr_valid(count_wr_valid),
    .wr_chan(count_wr_chan),
    .wr_count(count_wr_count),
    .busy(count_busy),
    .init_done(count_init_done)
  );

  assign init_done = count_init_done;

  // stage o: decisions become lane descriptors in the output queue
  logic       o_page_next;
  logic [4:0] o_frame;
  logic [2:0] o_fg [2];
  logic [1:0] o_kind [2];

  assign o_page_next = o_tag[15];
  assign o_frame = o_tag[14:10];
  assign o_fg[1] = o_tag[9:7];
  assign o_kind[1] = o_tag[6:5];
  assign o_fg[0] = o_tag[4:2];
  assign o_kind[0] = o_tag[1:0];

  logic [1:0]  lane_kind [2];
  logic [24:0] lane_payload [2];
  logic [6:0]  o_chan [2];
  logic [CB-1:0] o_count [2];

  assign o_chan[0] = o_chan0;
  assign o_chan[1] = o_chan1;
  assign o_count[0] = o_count0;
  assign o_count[1] = o_count1;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lane_kind[k] = KIND_IDLE;
      lane_payload[k] = '0;
      if (o_kind[k] == KIND_FG) begin
        lane_kind[k] = KIND_FG;
        lane_payload[k] = 25'({o_page_next, o_frame, o_fg[k]});
      end else if (o_kind[k] == KIND_CHANNEL && o_channel[k]) begin
        if (o_overhead[k]) begin
          lane_kind[k] = KIND_CHANNEL;
          lane_payload[k] = {o_count[k], o_chan[k]};
        end else if (o_data[k]) begin
          lane_kind[k] = KIND_DATA;
          lane_payload[k] = 25'(o_chan[k]);
        end
      end
    end
  end

  // output queue of pairs: written at stage o, read requests from rd_ptr, blocks from head
  logic [1:0]  queue_kind [QUEUE_PAIRS][2];
  logic [24:0] queue_payload [QUEUE_PAIRS][2];
  logic [4:0]  tail;
  logic [4:0]  read_ptr;
  logic [4:0]  head;

  for (genvar i = 0; i < QUEUE_PAIRS; i++) begin : g_queue
    logic entry_clk;
    logic [1:0]  kind [2];
    logic [24:0] payload [2];

    clk_gate u_gate (
      .clk(clk),
      .en(o_valid & (tail[3:0] == 4'(i))),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind <= lane_kind;
      payload <= lane_payload;
    end

    assign queue_kind[i] = kind;
    assign queue_payload[i] = payload;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
    end else if (o_valid) begin
      tail <= tail + 5'd1;
    end
  end

  // reads go out in position order while the buffer has room and the responses have space
  logic [1:0] read_kind0;
  logic [1:0] read_kind1;
  logic [6:0] read_chan0;
  logic [6:0] read_chan1;
  logic       read_data0;
  logic       read_data1;
  logic [1:0] read_count;
  logic [3:0] reads_open;
  logic       read_step;
  logic [1:0] consumed;

  assign read_kind0 = queue_kind[read_ptr[3:0]][0];
  assign read_kind1 = queue_kind[read_ptr[3:0]][1];
  assign read_chan0 = queue_payload[read_ptr[3:0]][0][6:0];
  assign read_chan1 = queue_payload[read_ptr[3:0]][1][6:0];
  assign read_data0 = read_kind0 == KIND_DATA;
  assign read_data1 = read_kind1 == KIND_DATA;
  assign read_count = 2'(read_data0) + 2'(read_data1);
  assign read_step = (read_ptr != tail) & ((read_count == 2'd0) | (rd_room & (5'(reads_open) + 5'(read_count) <= 5'(RESPONSES))));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      reads_open <= '0;
      rd_req <= '0;
    end else begin
      if (read_step) begin
        read_ptr <= read_ptr + 5'd1;
      end
      reads_open <= reads_open + (read_step ? 4'(read_count) : 4'd0) - 4'(consumed);
      rd_req <= read_step ? {read_data0 & read_data1, read_data0 | read_data1} : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    rd_chan0 <= read_data0 ? read_chan0 : read_chan1;
    rd_chan1 <= read_chan1;
  end

  // returned blocks, in request order
  logic [65:0] response_data [RESPONSES];
  logic        response_error [RESPONSES];
  logic [3:0]  response_tail;
  logic [3:0]  response_head;
  logic [3:0]  response_level;

  assign response_level = response_tail - response_head;

  for (genvar i = 0; i < RESPONSES; i++) begin : g_response
    logic first_here;
    logic second_here;
    logic entry_clk;
    logic [65:0] data;
    logic error;

    assign first_here = rsp_valid[0] & (response_tail[2:0] == 3'(i));
    assign second_here = rsp_valid[1] & (3'(response_tail[2:0] + 3'd1) == 3'(i));

    clk_gate u_gate (
      .clk(clk),
      .en(first_here | second_here),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= first_here ? rsp_data0 : rsp_data1;
      error <= first_here ? rsp_error[0] : rsp_error[1];
    end

    assign response_data[i] = data;
    assign response_error[i] = error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_tail <= '0;
      response_head <= '0;
    end else begin
      response_tail <= response_tail + 4'(rsp_valid[0]) + 4'(rsp_valid[1]);
      response_head <= response_head + 4'(consumed);
    end
  end

  // head pair leaves once its blocks are back and the framer has room
  logic [1:0]  head_kind [2];
  logic [24:0] head_payload [2];
  logic [1:0]  head_needs;
  logic        head_ready;

  assign head_kind[0] = queue_kind[head[3:0]][0];
  assign head_kind[1] = queue_kind[head[3:0]][1];
  assign head_payload[0] = queue_payload[head[3:0]][0];
  assign head_payload[1] = queue_payload[head[3:0]][1];
  assign head_needs = 2'(head_kind[0] == KIND_DATA) + 2'(head_kind[1] == KIND_DATA);
  assign head_ready = (head != read_ptr) & (response_level >= 4'(head_needs));
  assign popped = head_ready & pos_room;
  assign consumed = popped ? head_needs : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
    end else if (popped) begin
      head <= head + 5'd1;
    end
  end

  function automatic logic [65:0] fg_overhead(input logic [8:0] payload);
    logic [7:0] tag;
    logic [7:0] field;
    tag = TAG_FG | {5'd0, payload[2:0]};
    field = {payload[8], 2'b00, payload[7:3]};
    return {8'h69, 8'h96, 8'h3c, 8'hc3, crc8_16({tag, field}), field, tag, TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] channel_overhead(input logic [24:0] payload);
    logic [6:0]    chan;
    logic [CB-1:0] count;
    chan = payload[6:0];
    count = payload[24:7];
    return {8'h69, crc8_25({count, chan}), 6'd0, count[17:16], count[15:8], count[7:0], 1'b0, chan, TAG_CHANNEL, TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  // the head pair and its returned blocks are taken in one stage and built into blocks in the next
  logic        out_valid;
  logic [1:0]  out_kind [2];
  logic [24:0] out_payload [2];
  logic [65:0] out_data [2];
  logic [1:0]  out_error;
  logic [2:0]  response_slot [2];

  assign response_slot[0] = response_head[2:0];
  assign response_slot[1] = (head_kind[0] == KIND_DATA) ? 3'(response_head[2:0] + 3'd1) : response_head[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= popped;
    end
  end

  always_ff @(posedge clk) begin
    if (popped) begin
      out_kind <= head_kind;
      out_payload <= head_payload;
      for (int k = 0; k < 2; k++) begin
        out_data[k] <= response_data[response_slot[k]];
        out_error[k] <= response_error[response_slot[k]];
      end
    end
  end

  logic [65:0] out_block [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      case (out_kind[k])
        KIND_FG: out_block[k] = fg_overhead(out_payload[k][8:0]);
        KIND_CHANNEL: out_block[k] = channel_overhead(out_payload[k]);
        KIND_DATA: out_block[k] = out_error[k] ? BLOCK_ERROR : out_data[k];
        default: out_block[k] = BLOCK_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_valid <= '0;
    end else begin
      pos_valid <= out_valid ? 2'b11 : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      pos_block0 <= out_block[0];
      pos_block1 <= out_block[1];
    end
  end

  // TX_PAGE register
  logic page_ack;
  logic page_err;
  logic [31:0] page_rdata;
  logic write_refused_flag;
  logic request_refused_flag;
  logic page_access;

  assign page_access = reg_req & (reg_addr == ADDR_TX_PAGE);

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      write_refused_flag <= 1'b0;
      request_refused_flag <= 1'b0;
      page_ack <= 1'b0;
      page_err <= 1'b0;
      page_rdata <= '0;
    end else begin
      page_ack <= page_access;
      page_err <= 1'b0;
      page_rdata <= '0;
      if (l_switch) begin
        request <= 1'b0;
      end
      if (cal_write_refused) begin
        write_refused_flag <= 1'b1;
      end
      if (page_access && reg_write && reg_wdata[0]) begin
        if (request) begin
          page_err <= 1'b1;
          request_refused_flag <= 1'b1;
        end else begin
          request <= 1'b1;
        end
      end
      if (page_access && !reg_write) begin
        page_rdata <= {28'd0, request_refused_flag, write_refused_flag, cal_active, request};
        write_refused_flag <= cal_write_refused;
        request_refused_flag <= 1'b0;
      end
    end
  end

  assign reg_ack = page_ack | cal_reg_ack;
  assign reg_rdata = page_rdata | cal_reg_rdata;
  assign reg_err = page_err | cal_reg_err;

endmodule

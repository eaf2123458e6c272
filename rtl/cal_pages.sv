module cal_pages
  import fgm_pkg::*;
#(
  parameter int N_CHANNELS = 64,
  parameter int DIRECTION = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [8:0]  cfg_n_sub,
  input  logic [2:0]  cfg_mf_log2,
  // transmit only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  cfg_fg_count,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        frame_start,
  input  logic [4:0]  frame_number,
  input  logic        switch_page,
  input  logic        page_next,
  input  logic        protect,

  input  logic [1:0]  look_valid,
  input  logic [2:0]  look_fg0,
  input  logic [2:0]  look_fg1,
  input  logic [4:0]  look_frame0,
  input  logic [4:0]  look_frame1,
  input  logic [8:0]  look_row0,
  input  logic [8:0]  look_row1,
  output logic [7:0]  look_entry0,
  output logic [7:0]  look_entry1,
  output logic [1:0]  look_miss,

  input  logic [4:0]  probe_frame,
  input  logic [8:0]  probe_row,
  output logic        probe_ready,

  output logic        ready,
  output logic        active_page,
  output logic [N_CHANNELS*SUBSLOT_COUNT_BITS-1:0] count_page0,
  output logic [N_CHANNELS*SUBSLOT_COUNT_BITS-1:0] count_page1,
  output logic [N_CHANNELS-1:0] listed_page0,
  output logic [N_CHANNELS-1:0] listed_page1,
  output logic        listed_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  output logic        write_refused
);

  localparam int SB = SUBSLOT_COUNT_BITS;
  localparam bit RECEIVE = DIRECTION != 0;
  localparam int WORDS = 240;
  localparam int WORDS_PER_SLOT = 30;

  // format constants
  logic [4:0] last_word;
  logic [4:0] last_frame;

  always_ff @(posedge clk) begin
    last_word <= 5'((cfg_n_sub - 9'd1) >> 4);
    last_frame <= 5'((6'd1 << cfg_mf_log2) - 6'd1);
  end

  // the two pages
  logic         ram_ce [2];
  logic         ram_we [2];
  logic [7:0]   ram_addr [2];
  logic [127:0] ram_wdata [2];
  logic [127:0] ram_rdata [2];

  for (genvar p = 0; p < 2; p++) begin : g_page
    sram_256x128 u_ram (
      .clk(clk),
      .ce(ram_ce[p]),
      .we(ram_we[p]),
      .addr(ram_addr[p]),
      .wdata(ram_wdata[p]),
      .rdata(ram_rdata[p])
    );
  end

  // both pages are cleared after reset, so that no lookup returns an unknown entry
  logic       clearing;
  logic [7:0] clear_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'(WORDS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  // active page
  logic active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (switch_page) begin
      active <= ~active;
    end
  end

  assign active_page = active;

  // the page that a frame starting now uses
  logic frame_page;

  assign frame_page = switch_page ? ~active : active;

  // word cache: two banks of one word for each FG slot
  logic [127:0] bank_word [2][8];
  logic [4:0]   bank_frame [2];
  logic [4:0]   bank_index [2];
  logic         bank_page [2];
  logic [1:0]   bank_valid;
  logic [1:0]   bank_wanted;
  logic [1:0]   bank_held;

  // rows: the current FG row and the next one, one entry for each FG slot
  logic [63:0]  row_entries [2];
  logic [4:0]   row_frame [2];
  logic [8:0]   row_number [2];
  logic         row_page [2];
  logic [1:0]   row_valid;

  localparam int CURRENT = 0;
  localparam int FOLLOWING = 1;

  // lookups
  logic [1:0] hit_current;
  logic [1:0] hit_following;
  logic       advance;
  logic [4:0] look_frame [2];
  logic [8:0] look_row [2];
  logic [2:0] look_fg [2];

  assign look_frame[0] = look_frame0;
  assign look_frame[1] = look_frame1;
  assign look_row[0] = look_row0;
  assign look_row[1] = look_row1;
  assign look_fg[0] = look_fg0;
  assign look_fg[1] = look_fg1;

  for (genvar k = 0; k < 2; k++) begin : g_look
    assign hit_current[k] = look_valid[k] & row_valid[CURRENT] & (look_frame[k] == row_frame[CURRENT]) & (look_row[k] == row_number[CURRENT]);
    assign hit_following[k] = look_valid[k] & row_valid[FOLLOWING] & (look_frame[k] == row_frame[FOLLOWING]) & (look_row[k] == row_number[FOLLOWING]);
  end

  assign advance = |hit_following;

  logic [7:0] entry [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      entry[k] = 8'd0;
      if (hit_current[k]) begin
        entry[k] = row_entries[CURRENT][8*look_fg[k] +: 8];
      end else if (hit_following[k]) begin
        entry[k] = row_entries[FOLLOWING][8*look_fg[k] +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    look_entry0 <= entry[0];
    look_entry1 <= entry[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_miss <= '0;
    end else begin
      look_miss <= look_valid & ~hit_current & ~hit_following;
    end
  end

  assign probe_ready = (row_valid[CURRENT] & (probe_frame == row_frame[CURRENT]) & (probe_row == row_number[CURRENT]))
                     | (row_valid[FOLLOWING] & (probe_frame == row_frame[FOLLOWING]) & (probe_row == row_number[FOLLOWING]));

  // successor of a row: the next row, or row 1 of the next frame
  logic [4:0] frame_after_following;
  logic [8:0] row_after_following;
  logic       page_after_following;
  logic       following_last_row;
  logic       following_last_frame;

  assign following_last_row = row_number[FOLLOWING] == cfg_n_sub;
  assign following_last_frame = row_frame[FOLLOWING] == last_frame;
  assign row_after_following = following_last_row ? 9'd1 : row_number[FOLLOWING] + 9'd1;
  assign frame_after_following = !following_last_row ? row_frame[FOLLOWING] : (following_last_frame ? 5'd0 : row_frame[FOLLOWING] + 5'd1);
  assign page_after_following = (following_last_row && following_last_frame) ? page_next : row_page[FOLLOWING];

  // the receive page of the next multiframe is settled once the last frame's FG overhead is taken,
  // which the first lookup of that frame's rows follows; the transmit page is known a multiframe ahead
  logic settled;

  if (RECEIVE) begin : g_settle
    logic look_last;
    logic known;

    assign look_last = look_valid[1] ? (look_frame1 == last_frame) : (look_frame0 == last_frame);

    // a frame start ends the wait only at frame 0, where a lookup of the old frame can share the cycle
    always_ff @(posedge clk) begin
      if (rst) begin
        known <= 1'b0;
      end else if (frame_start && frame_number != 5'd0) begin
        known <= 1'b0;
      end else if (|look_valid) begin
        known <= look_last;
      end
    end

    assign settled = known;
  end else begin : g_ahead
    assign settled = 1'b1;
  end

  // the next row is wanted once its tag is set, and filled when its word is in a bank
  logic       pending;
  logic [4:0] pending_frame;
  logic [8:0] pending_row;
  logic       pending_page;
  logic [4:0] pending_index;
  logic [1:0] bank_tagged;
  logic [1:0] bank_match;
  logic       pending_held;
  logic       extract;
  logic       extract_bank;

  assign pending_index = 5'((pending_row - 9'd1) >> 4);

  for (genvar b = 0; b < 2; b++) begin : g_match
    assign bank_match[b] = bank_valid[b] & (bank_frame[b] == pending_frame) & (bank_index[b] == pending_index) & (bank_page[b] == pending_page);
    assign bank_tagged[b] = ~bank_held[b] & (bank_frame[b] == pending_frame) & (bank_index[b] == pending_index) & (bank_page[b] == pending_page);
  end

  assign extract = pending & ~pending_held & (|bank_match);
  assign extract_bank = ~bank_match[0];

  // a frame start that finds the cache on another row or page starts the cache afresh, and in
  // receive so does one whose next row has no bank, which a loss of lock can leave behind because
  // tags do not tell multiframes apart
  logic [4:0] expected_frame;
  logic [8:0] expected_row;
  logic       expected_page;
  logic       expected_known;

  always_comb begin
    if (advance) begin
      expected_frame = frame_after_following;
      expected_row = row_after_following;
      expected_page = page_after_following;
      expected_known = row_valid[FOLLOWING];
    end else if (pending) begin
      expected_frame = pending_frame;
      expected_row = pending_row;
      expected_page = pending_page;
      expected_known = ~RECEIVE | (|bank_tagged);
    end else begin
      expected_frame = row_frame[FOLLOWING];
      expected_row = row_number[FOLLOWING];
      expected_page = row_page[FOLLOWING];
      expected_known = row_valid[FOLLOWING];
    end
  end

  // the restart takes effect a cycle later, still inside row 0
  logic       restart;
  logic [4:0] restart_frame;
  logic       restart_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b0;
    end else begin
      restart <= frame_start & ~(expected_known & (expected_frame == frame_number) & (expected_row == 9'd1) & (expected_page == frame_page));
    end
  end

  always_ff @(posedge clk) begin
    restart_frame <= frame_number;
    restart_page <= frame_page;
  end

  // bank of the last extraction; the other bank is refilled when an extraction moves on
  logic       current_bank;
  logic       moved_on;
  logic [4:0] moved_frame;
  logic [4:0] moved_index;
  logic       moved_page;
  logic [4:0] word_after_frame;
  logic [4:0] word_after_index;
  logic       word_after_page;

  assign moved_on = extract & (extract_bank != current_bank);
  assign moved_frame = bank_frame[extract_bank];
  assign moved_index = bank_index[extract_bank];
  assign moved_page = bank_page[extract_bank];

  always_comb begin
    if (moved_index != last_word) begin
      word_after_frame = moved_frame;
      word_after_index = moved_index + 5'd1;
      word_after_page = moved_page;
    end else if (moved_frame != last_frame) begin
      word_after_frame = moved_frame + 5'd1;
      word_after_index = 5'd0;
      word_after_page = moved_page;
    end else begin
      word_after_frame = 5'd0;
      word_after_index = 5'd0;
      word_after_page = page_next;
    end
  end

  // a word or row of the next multiframe taken before the page is settled is held, then given the page
  logic       word_after_wraps;
  logic       row_after_wraps;
  logic       restart_second_wraps;
  logic       release_held;

  assign word_after_wraps = (moved_index == last_word) & (moved_frame == last_frame);
  assign row_after_wraps = following_last_row & following_last_frame;
  assign restart_second_wraps = (last_word == 5'd0) & (restart_frame == last_frame);
  assign release_held = settled & (pending_held | (|bank_held));

  // words of the restart: word 0 of the frame and the word after it
  logic [4:0] restart_second_frame;
  logic [4:0] restart_second_index;
  logic       restart_second_page;

  always_comb begin
    if (last_word != 5'd0) begin
      restart_second_frame = restart_frame;
      restart_second_index = 5'd1;
      restart_second_page = restart_page;
    end else if (restart_frame != last_frame) begin
      restart_second_frame = restart_frame + 5'd1;
      restart_second_index = 5'd0;
      restart_second_page = restart_page;
    end else begin
      restart_second_frame = 5'd0;
      restart_second_index = 5'd0;
      restart_second_page = page_next;
    end
  end

  // refill engine: eight reads a bank, one a cycle, ahead of the ring
  logic       fill_busy;
  logic       fill_bank;
  logic [2:0] fill_slot;
  logic       fill_issue;
  logic       fill_start;
  logic       fill_pick;
  logic       fill_page;
  logic [7:0] fill_addr;
  logic       capture_valid;
  logic       capture_bank;
  logic [2:0] capture_slot;
  logic       capture_page;
  logic       capture_last;

  assign fill_start = ~fill_busy & ~clearing & (|bank_wanted);
  assign fill_pick = bank_wanted[0] ? 1'b0 : 1'b1;
  assign fill_issue = fill_busy & ~clearing;
  assign fill_page = bank_page[fill_bank];
  assign fill_addr = 8'(WORDS_PER_SLOT * fill_slot) + 8'(bank_index[fill_bank]);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fill_busy <= 1'b0;
      fill_bank <= 1'b0;
      fill_slot <= '0;
    end else if (fill_start) begin
      fill_busy <= 1'b1;
      fill_bank <= fill_pick;
      fill_slot <= '0;
    end else if (fill_issue) begin
      fill_slot <= fill_slot + 3'd1;
      if (fill_slot == 3'd7) begin
        fill_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      capture_valid <= fill_issue;
      capture_last <= fill_issue & (fill_slot == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    capture_bank <= fill_bank;
    capture_slot <= fill_slot;
    capture_page <= fill_page;
  end

  // read data goes straight into the cache word; the select only picks the macro
  logic [127:0] capture_data;

  assign capture_data = capture_page ? ram_rdata[1] : ram_rdata[0];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic word_clk;
      logic [127:0] word;

      clk_gate u_gate (
        .clk(clk),
        .en(capture_valid & (capture_bank == 1'(b)) & (capture_slot == 3'(w))),
        .test_en(scan_en),
        .gclk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= capture_data;
      end

      assign bank_word[b][w] = word;
    end
  end

  // bank and row state
  logic restart_held;

  assign restart_held = restart & restart_second_wraps & ~settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= '0;
      bank_wanted <= '0;
      bank_held <= '0;
      row_valid <= '0;
      pending <= 1'b0;
      pending_held <= 1'b0;
      current_bank <= 1'b0;
    end else if (restart || (clearing && clear_addr == 8'(WORDS - 1))) begin
      bank_valid <= '0;
      bank_wanted <= {~restart_held, 1'b1};
      bank_held <= {restart_held, 1'b0};
      row_valid <= '0;
      pending <= 1'b1;
      pending_held <= 1'b0;
      current_bank <= 1'b0;
    end else begin
      if (release_held) begin
        bank_wanted <= bank_wanted | bank_held;
        bank_held <= '0;
        pending_held <= 1'b0;
      end
      if (fill_start) begin
        bank_wanted[fill_pick] <= 1'b0;
      end
      if (capture_last) begin
        bank_valid[capture_bank] <= 1'b1;
      end
      if (moved_on) begin
        current_bank <= extract_bank;
        bank_valid[~extract_bank] <= 1'b0;
        bank_wanted[~extract_bank] <= ~(word_after_wraps & ~settled);
        bank_held[~extract_bank] <= word_after_wraps & ~settled;
      end
      if (advance) begin
        row_valid[CURRENT] <= 1'b1;
        row_valid[FOLLOWING] <= 1'b0;
        pending <= 1'b1;
        pending_held <= row_after_wraps & ~settled;
      end else if (extract) begin
        row_valid[FOLLOWING] <= 1'b1;
        pending <= 1'b0;
      end
    end
  end

  // tags
  logic [4:0] start_frame;
  logic       start_page;

  assign start_frame = restart ? restart_frame : 5'd0;
  assign start_page = restart ? restart_page : active;

  always_ff @(posedge clk) begin
    if (restart || clearing) begin
      bank_frame[0] <= start_frame;
      bank_index[0] <= 5'd0;
      bank_page[0] <= start_page;
      bank_frame[1] <= restart ? restart_second_frame : ((last_word != 5'd0) ? 5'd0 : 5'd1);
      bank_index[1] <= restart ? restart_second_index : ((last_word != 5'd0) ? 5'd1 : 5'd0);
      bank_page[1] <= restart ? restart_second_page : active;
      pending_frame <= start_frame;
      pending_row <= 9'd1;
      pending_page <= start_page;
    end else begin
      if (release_held) begin
        for (int b = 0; b < 2; b++) begin
          if (bank_held[b]) begin
            bank_page[b] <= page_next;
          end
        end
        if (pending_held) begin
          pending_page <= page_next;
        end
      end
      if (moved_on) begin
        bank_frame[~extract_bank] <= word_after_frame;
        bank_index[~extract_bank] <= word_after_index;
        bank_page[~extract_bank] <= word_after_page;
      end
      if (advance) begin
        pending_frame <= frame_after_following;
        pending_row <= row_after_following;
        pending_page <= page_after_following;
      end
    end
  end

  // row registers: the entries of one sub-slot in each FG slot
  logic [3:0]  extract_entry;
  logic [63:0] extracted;

  assign extract_entry = 4'(pending_row - 9'd1);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      extracted[8*s +: 8] = bank_word[extract_bank][s][8*extract_entry +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row_entries[CURRENT] <= row_entries[FOLLOWING];
      row_frame[CURRENT] <= row_frame[FOLLOWING];
      row_number[CURRENT] <= row_number[FOLLOWING];
      row_page[CURRENT] <= row_page[FOLLOWING];
    end
    if (extract && !advance) begin
      row_entries[FOLLOWING] <= extracted;
      row_frame[FOLLOWING] <= pending_frame;
      row_number[FOLLOWING] <= pending_row;
      row_page[FOLLOWING] <= pending_page;
    end
  end

  assign ready = ~clearing & (row_valid[FOLLOWING] | row_valid[CURRENT]);

  // assertions wait for the first reset, because a random start can show a clock edge before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // the lookup that moves the next row into the next multiframe also settles its page
  a_held_row: assert property (@(posedge clk) disable iff (rst || !reset_seen) pending_held |=> !pending_held);

  // a held bank is never filled, so the extraction does not look at the hold
  a_held_bank: assert property (@(posedge clk) disable iff (rst || !reset_seen) (bank_held & bank_valid) == 2'b00);

  // sub-slot counts of both pages
  logic [N_CHANNELS*SB-1:0] counts [2];

  assign count_page0 = counts[0];
  assign count_page1 = counts[1];

  // register access
  typedef enum logic [2:0] {
    IDLE,
    READ_WAIT,
    READ_DATA,
    WRITE_WAIT,
    RESPOND
  } access_state_t;

  access_state_t access_state;

  logic         is_calendar;
  logic         is_subslots;
  logic         access_page;
  logic [7:0]   access_word;
  logic [1:0]   access_part;
  logic         access_write;
  logic         access_calendar;
  logic [31:0]  access_wdata;
  logic [127:0] access_line;
  logic         response_err;
  logic [6:0]   access_chan;

  assign is_calendar = (reg_addr[15:12] == ADDR_CALENDAR[15:12]) & (reg_addr[11] == 1'(DIRECTION));
  assign is_subslots = (reg_addr[15:9] == ADDR_SUBSLOTS[15:9]) & (reg_addr[8] == 1'(DIRECTION));

  // page select 0 is the standby page, 1 the active page
  logic       select_active;
  logic       request_page;
  logic [6:0] request_chan;
  logic       request_out_of_range;
  logic       request_refused;
  logic       standby_refused;

  assign select_active = is_calendar ? reg_addr[10] : reg_addr[7];
  assign request_page = select_active ? active : ~active;
  assign request_chan = reg_addr[6:0];
  assign request_out_of_range = is_calendar ? (reg_addr[9:2] >= 8'(WORDS)) : (request_chan >= 7'(N_CHANNELS));
  assign standby_refused = reg_write & ~select_active & protect;
  assign request_refused = request_out_of_range | (reg_write & select_active) | standby_refused;

  // the ring takes a macro in a cycle that neither the clear nor a refill uses
  logic ring_port_free;
  logic ring_read;
  logic ring_write;

  assign ring_port_free = ~clearing & ~(fill_issue & (fill_page == access_page));
  assign ring_read = (access_state == READ_WAIT) & ring_port_free;
  assign ring_write = (access_state == WRITE_WAIT) & ring_port_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= IDLE;
      reg_ack <= 1'b0;
      write_refused <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      write_refused <= 1'b0;
      case (access_state)
        IDLE: begin
          if (reg_req && (is_calendar || is_subslots)) begin
            write_refused <= standby_refused & ~request_out_of_range;
            if (is_calendar && !request_refused) begin
              access_state <= READ_WAIT;
            end else begin
              access_state <= RESPOND;
            end
          end
        end
        READ_WAIT: begin
          if (ring_read) begin
            access_state <= READ_DATA;
          end
        end
        READ_DATA: begin
          access_state <= access_write ? WRITE_WAIT : RESPOND;
        end
        WRITE_WAIT: begin
          if (ring_write) begin
            access_state <= RESPOND;
          end
        end
        default: begin
          access_state <= IDLE;
          reg_ack <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == IDLE && reg_req) begin
      access_page <= request_page;
      access_word <= reg_addr[9:2];
      access_part <= reg_addr[1:0];
      access_write <= reg_write;
      access_calendar <= is_calendar;
      access_wdata <= reg_wdata;
      access_chan <= request_chan;
      response_err <= request_refused;
    end
  end

  // counts are read and written from the held request, in the cycle ahead of the answer
  logic count_write;

  assign count_write = (access_state == RESPOND) & ~access_calendar & access_write & ~response_err;

  // a read line is kept for the response and for the write of a read-modify-write
  logic line_clk;

  clk_gate u_line_gate (
    .clk(clk),
    .en(access_state == READ_DATA),
    .test_en(scan_en),
    .gclk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    access_line <= access_page ? ram_rdata[1] : ram_rdata[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else if (access_state == RESPOND && !response_err && !access_write) begin
      reg_rdata <= access_calendar ? access_line[32*access_part +: 32] : 32'(counts[access_page][SB*access_chan +: SB]);
    end else begin
      reg_rdata <= '0;
    end
  end

  assign reg_err = reg_ack & response_err;

  // standby counts take the write, the active page is never written
  for (genvar p = 0; p < 2; p++) begin : g_counts
    for (genvar c = 0; c < N_CHANNELS; c++) begin : g_channel
      logic count_clk;
      logic [SB-1:0] count;

      clk_gate u_gate (
        .clk(clk),
        .en((count_write & (access_page == 1'(p)) & (access_chan == 7'(c))) | rst),
        .test_en(scan_en),
        .gclk(count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (rst) begin
          count <= '0;
        end else begin
          count <= access_wdata[SB-1:0];
        end
      end

      assign counts[p][SB*c +: SB] = count;
    end
  end

  // channels listed on each page: a valid entry below N_SUB in an FG slot in use
  // After every accepted write the standby page is read again, one entry a cycle in the cycles that
  // no other access of its macro uses, and its bits are rebuilt. A write during the scan starts it
  // again. The active page is never written, so its bits hold until it returns to standby.
  logic       scan_issue;
  logic       scan_page;
  logic [7:0] scan_addr;

  if (!RECEIVE) begin : g_listed
    logic                  scanning;
    logic [2:0]            scan_slot;
    logic [8:0]            scan_sub;
    logic                  scan_restart;
    logic                  read_valid;
    logic                  read_page;
    logic [3:0]            read_entry;
    logic                  byte_valid;
    logic                  byte_page;
    logic [7:0]            scan_byte;
    logic [N_CHANNELS-1:0] listed [2];

    assign scan_page = ~active;
    assign scan_restart = ring_write;
    assign scan_issue = scanning & ~clearing & ~(fill_issue & (fill_page == scan_page))
                      & ~((ring_read | ring_write) & (access_page == scan_page));
    assign scan_addr = 8'(WORDS_PER_SLOT * scan_slot) + 8'(scan_sub[8:4]);

    always_ff @(posedge clk) begin
      if (rst) begin
        scanning <= 1'b0;
        scan_slot <= '0;
        scan_sub <= '0;
      end else if (scan_restart) begin
        scanning <= cfg_fg_count != 4'd0;
        scan_slot <= '0;
        scan_sub <= '0;
      end else if (scan_issue) begin
        if (scan_sub == cfg_n_sub - 9'd1) begin
          scan_sub <= '0;
          scan_slot <= scan_slot + 3'd1;
          if (4'(scan_slot) + 4'd1 >= cfg_fg_count) begin
            scanning <= 1'b0;
          end
        end else begin
          scan_sub <= scan_sub + 9'd1;
        end
      end
    end

    // the entry is taken from the read word first and decoded a cycle later
    always_ff @(posedge clk) begin
      if (rst || scan_restart) begin
        read_valid <= 1'b0;
        byte_valid <= 1'b0;
      end else begin
        read_valid <= scan_issue;
        byte_valid <= read_valid;
      end
    end

    always_ff @(posedge clk) begin
      read_page <= scan_page;
      read_entry <= scan_sub[3:0];
      byte_page <= read_page;
      scan_byte <= read_page ? ram_rdata[1][8*read_entry +: 8] : ram_rdata[0][8*read_entry +: 8];
    end

    for (genvar p = 0; p < 2; p++) begin : g_page_bits
      always_ff @(posedge clk) begin
        if (rst) begin
          listed[p] <= '0;
        end else if (scan_restart && scan_page == 1'(p)) begin
          listed[p] <= '0;
        end else if (byte_valid && byte_page == 1'(p) && scan_byte[7]) begin
          for (int c = 0; c < N_CHANNELS; c++) begin
            if (scan_byte[6:0] == 7'(c)) begin
              listed[p][c] <= 1'b1;
            end
          end
        end
      end
    end

    assign listed_page0 = listed[0];
    assign listed_page1 = listed[1];
    assign listed_ready = ~scanning & ~read_valid & ~byte_valid;
  end else begin : g_unlisted
    assign scan_page = 1'b0;
    assign scan_issue = 1'b0;
    assign scan_addr = '0;
    assign listed_page0 = '0;
    assign listed_page1 = '0;
    assign listed_ready = 1'b1;
  end

  // macro ports: the clear, else a refill read, else the ring, else the scan
  logic [127:0] merged_line;

  // each part has its own constant select, because the simulator misreads the
  // negative base that a variable select becomes in the check's written design
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      merged_line[32*part +: 32] = (access_part == 2'(part)) ? access_wdata : access_line[32*part +: 32];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ram_ce[p] = 1'b0;
      ram_we[p] = 1'b0;
      ram_addr[p] = access_word;
      ram_wdata[p] = merged_line;
      if (clearing) begin
        ram_ce[p] = 1'b1;
        ram_we[p] = 1'b1;
        ram_addr[p] = clear_addr;
        ram_wdata[p] = '0;
      end else if (fill_issue && fill_page == 1'(p)) begin
        ram_ce[p] = 1'b1;
        ram_addr[p] = fill_addr;
      end else if ((ring_read || ring_write) && access_page == 1'(p)) begin
        ram_ce[p] = 1'b1;
        ram_we[p] = ring_write;
      end else if (scan_issue && scan_page == 1'(p)) begin
        ram_ce[p] = 1'b1;
        ram_addr[p] = scan_addr;
      end
    end
  end

endmodule

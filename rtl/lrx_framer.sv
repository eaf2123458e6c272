module lrx_framer (
  input  logic        clk,
  input  logic        rst,
  input  logic [19:0] cfg_fg_slot_mask,
  input  logic [8:0]  cfg_n_sub,
  input  logic [2:0]  cfg_mf_log2,
  input  logic [9:0]  cfg_group_rows,
  input  logic [1:0]  grp_valid,
  input  logic [65:0] grp_block0,
  input  logic [65:0] grp_block1,
  output logic [1:0]  rxp_valid,
  output logic [65:0] rxp_block0,
  output logic [65:0] rxp_block1,
  output logic [1:0]  rxp_fg,
  output logic [2:0]  rxp_fg_index0,
  output logic [2:0]  rxp_fg_index1,
  output logic [8:0]  rxp_row0,
  output logic [8:0]  rxp_row1,
  output logic [4:0]  rxp_frame0,
  output logic [4:0]  rxp_frame1,
  output logic [1:0]  rxp_mf_start,
  output logic        rxp_page_next,
  output logic        group_lock,
  output logic        fg_lock
);

  import fgm_pkg::*;

  localparam logic [47:0] SIGNATURE = 48'h6996_3cc3_5aa5;
  localparam logic [65:0] BLOCK_GROUP = {SIGNATURE, TAG_GROUP, TYPE_ORDERED, SYNC_CONTROL};
  localparam logic [31:0] FG_TAIL = SIGNATURE[47:16];

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] CANDIDATE = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  // format constants, stable outside reset
  logic [14:0] frame_last;
  logic [14:0] frame_last_less1;
  logic [4:0]  mf_last;
  logic [2:0]  fg_index [20];
  logic [19:0] fg_first;
  logic [19:0] fg_mask;

  always_ff @(posedge clk) begin
    frame_last <= {cfg_group_rows, 4'd0} + {2'd0, cfg_group_rows, 2'd0};
    frame_last_less1 <= frame_last - 15'd1;
    mf_last <= 5'((6'd1 << cfg_mf_log2) - 6'd1);
    fg_mask <= cfg_fg_slot_mask;
  end

  // FG slots before each slot, each one a separate sum so that none is a long chain
  logic [2:0] slots_before [20];

  always_comb begin
    for (int s = 0; s < 20; s++) begin
      slots_before[s] = 3'd0;
      for (int t = 0; t < s; t++) begin
        slots_before[s] = slots_before[s] + {2'd0, fg_mask[t]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 20; s++) begin
      fg_index[s] <= slots_before[s];
      fg_first[s] <= fg_mask[s] & ~|(fg_mask & ((20'd1 << s) - 20'd1));
    end
  end

  // block classes, one stage ahead of the counters
  logic [1:0]  in_valid;
  logic [65:0] in_block [2];
  logic [1:0]  in_group;
  logic [1:0]  in_fg_good;
  logic [65:0] grp_block [2];

  assign grp_block[0] = grp_block0;
  assign grp_block[1] = grp_block1;

  logic unaligned;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 2'd0;
      unaligned <= 1'b1;
    end else begin
      unaligned <= (grp_valid == 2'b10);
      in_valid <= (grp_valid == 2'b10) ? 2'd0 : grp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      in_block[k] <= grp_block[k];
      in_group[k] <= (grp_block[k] == BLOCK_GROUP);
      // only FG slot 0's tag passes, so the crc is taken with that tag as a constant
      in_fg_good[k] <= (grp_block[k][65:34] == FG_TAIL) && (grp_block[k][17:0] == {TAG_FG, TYPE_ORDERED, SYNC_CONTROL})
                       && (grp_block[k][33:26] == crc8_16({TAG_FG, grp_block[k][25:18]}));
    end
  end

  // group lock on the group overhead, counted in group stream blocks
  logic [1:0]  group_state;
  logic [14:0] to_group;
  logic [1:0]  group_missing;
  logic        at_group0;
  logic        at_group1;
  logic [1:0]  block_count;

  logic        to_group_zero;
  logic        to_group_one;
  logic [14:0] to_group_less1;
  logic [14:0] to_group_less2;
  logic        to_group_is1;
  logic        to_group_is2;
  logic        to_group_is3;

  assign at_group0 = in_valid[0] & to_group_zero;
  assign at_group1 = in_valid[1] & to_group_one;
  assign to_group_less1 = to_group - 15'd1;
  assign to_group_less2 = to_group - 15'd2;
  assign to_group_is1 = (to_group == 15'd1);
  assign to_group_is2 = (to_group == 15'd2);
  assign to_group_is3 = (to_group == 15'd3);
  assign block_count = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};

  // positions of this cycle while in group lock
  logic        locked;
  logic [1:0]  count;
  logic [65:0] pos_block [2];
  logic [1:0]  pos_fg_good;
  logic [4:0]  pos_frame [2];
  logic [1:0]  pos_page;

  assign locked = (group_state == LOCKED);

  always_comb begin
    count = 2'd0;
    if (locked) begin
      count = block_count - {1'b0, at_group0 | at_group1};
    end
  end

  always_comb begin
    if (at_group0) begin
      pos_block[0] = in_block[1];
      pos_fg_good[0] = in_fg_good[1];
      pos_frame[0] = in_block[1][22:18];
      pos_page[0] = in_block[1][25];
    end else begin
      pos_block[0] = in_block[0];
      pos_fg_good[0] = in_fg_good[0];
      pos_frame[0] = in_block[0][22:18];
      pos_page[0] = in_block[0][25];
    end
    pos_block[1] = in_block[1];
    pos_fg_good[1] = in_fg_good[1];
    pos_frame[1] = in_block[1][22:18];
    pos_page[1] = in_block[1][25];
  end

  // slot (one-hot), FG row and frame of the next position
  logic [19:0] slot;
  logic [19:0] slot_after1;
  logic [19:0] slot_after2;
  logic [19:0] slot_after3;
  logic        first_now;
  logic        first_after1;
  logic [8:0]  row;
  logic [8:0]  row_next;
  logic        row_zero;
  logic        row_last;
  logic [4:0]  frame;
  logic [4:0]  frame_next;
  logic        frame_zero;
  logic        frame_wrap;

  assign slot_after1 = {slot[18:0], slot[19]};
  assign slot_after2 = {slot[17:0], slot[19:18]};
  assign slot_after3 = {slot[16:0], slot[19:17]};

  // fields of the two positions; the second starts a new row after slot 19
  logic        wrap1;
  logic [8:0]  pos_row [2];
  logic [4:0]  pos_frame_number [2];
  logic [1:0]  pos_row_zero;
  logic [1:0]  pos_frame_zero;
  logic [19:0] pos_slot [2];
  logic [1:0]  pos_first;

  assign wrap1 = slot[19];
  assign pos_slot[0] = slot;
  assign pos_slot[1] = slot_after1;
  assign pos_row[0] = row;
  assign pos_row[1] = wrap1 ? row_next : row;
  assign pos_frame_number[0] = frame;
  assign pos_frame_number[1] = (wrap1 && row_last) ? frame_next : frame;
  assign pos_row_zero[0] = row_zero;
  assign pos_row_zero[1] = wrap1 ? row_last : row_zero;
  assign pos_frame_zero[0] = frame_zero;
  assign pos_frame_zero[1] = (wrap1 && row_last) ? frame_wrap : frame_zero;
  assign pos_first[0] = first_now & (count != 2'd0);
  assign pos_first[1] = first_after1 & (count == 2'd2);

  // row ends in this cycle
  logic row_end;

  assign row_end = ((count != 2'd0) & slot[19]) | ((count == 2'd2) & slot[18]);

  // FG lock on the overheads of FG slot 0
  logic [1:0] fg_state;
  logic [1:0] fg_missing;
  logic       fg_seen;
  logic       fg_at;
  logic       fg_row_zero;
  logic       fg_good;
  logic       fg_frame_zero;
  logic       fg_page;
  logic       fg_in_order;
  logic       fg_load;
  logic       fg_end_after;

  logic [1:0] pos_in_order;
  logic [1:0] pos_frame_start;

  for (genvar k = 0; k < 2; k++) begin : g_order
    assign pos_in_order[k] = pos_fg_good[k] & (pos_frame[k] == pos_frame_number[k]);
    assign pos_frame_start[k] = pos_fg_good[k] & (pos_frame[k] == 5'd0);
  end

  always_comb begin
    fg_seen = pos_first[0] | pos_first[1];
    if (pos_first[1]) begin
      fg_row_zero = pos_row_zero[1];
      fg_good = pos_fg_good[1];
      fg_in_order = pos_in_order[1];
      fg_frame_zero = pos_frame_start[1];
      fg_page = pos_page[1];
      fg_end_after = slot_after1[19];
    end else begin
      fg_row_zero = pos_row_zero[0];
      fg_good = pos_fg_good[0];
      fg_in_order = pos_in_order[0];
      fg_frame_zero = pos_frame_start[0];
      fg_page = pos_page[0];
      fg_end_after = slot[19] | ((count == 2'd2) & slot[18]);
    end
  end

  assign fg_at = fg_seen & fg_row_zero;
  assign fg_load = (fg_state == HUNT) & fg_seen & fg_frame_zero;

  always_ff @(posedge clk) begin
    if (rst || !locked) begin
      fg_state <= HUNT;
      fg_missing <= 2'd0;
    end else begin
      case (fg_state)
        HUNT: begin
          if (fg_load) begin
            fg_state <= CANDIDATE;
          end
        end
        CANDIDATE: begin
          if (fg_at) begin
            if (fg_in_order) begin
              fg_state <= LOCKED;
              fg_missing <= 2'd0;
            end else begin
              fg_state <= HUNT;
            end
          end
        end
        default: begin
          if (fg_at) begin
            if (fg_in_order) begin
              fg_missing <= 2'd0;
            end else if (fg_missing == 2'd2) begin
              fg_state <= HUNT;
            end else begin
              fg_missing <= fg_missing + 2'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rxp_page_next <= 1'b0;
    end else if (fg_good && (fg_load || (fg_at && fg_state != HUNT))) begin
      rxp_page_next <= fg_page;
    end
  end

  // group lock and the position counters
  logic group_found;
  logic group_found1;

  assign group_found1 = in_valid[1] & in_group[1];
  assign group_found = (in_valid[0] & in_group[0]) | group_found1;

  // a loss of lane alignment restarts the group hunt at once
  always_ff @(posedge clk) begin
    if (rst || unaligned) begin
      group_state <= HUNT;
      to_group <= 15'd0;
      to_group_zero <= 1'b1;
      to_group_one <= 1'b0;
      group_missing <= 2'd0;
      slot <= 20'd1;
      first_now <= 1'b0;
      first_after1 <= 1'b0;
    end else begin
      if (in_valid[0]) begin
        if (to_group_zero || (in_valid[1] && to_group_one)) begin
          to_group <= (to_group_zero && in_valid[1]) ? frame_last_less1 : frame_last;
          to_group_zero <= 1'b0;
          to_group_one <= 1'b0;
        end else if (in_valid[1]) begin
          to_group <= to_group_less2;
          to_group_zero <= to_group_is2;
          to_group_one <= to_group_is3;
        end else begin
          to_group <= to_group_less1;
          to_group_zero <= to_group_is1;
          to_group_one <= to_group_is2;
        end
      end
      case (group_state)
        HUNT: begin
          if (group_found) begin
            group_state <= CANDIDATE;
            to_group <= (group_found1 || !in_valid[1]) ? frame_last : frame_last_less1;
            to_group_zero <= 1'b0;
            to_group_one <= 1'b0;
          end
        end
        CANDIDATE: begin
          if (at_group0 || at_group1) begin
            if ((at_group0 && in_group[0]) || (at_group1 && in_group[1])) begin
              group_state <= LOCKED;
              group_missing <= 2'd0;
              // a position behind the overhead in this cycle is counted, not sent
              if (at_group0 && in_valid[1]) begin
                slot <= 20'd2;
                first_now <= fg_first[1];
                first_after1 <= fg_first[2];
              end else begin
                slot <= 20'd1;
                first_now <= fg_first[0];
                first_after1 <= fg_first[1];
              end
            end else begin
              group_state <= HUNT;
            end
          end
        end
        default: begin
          if (at_group0 || at_group1) begin
            if ((at_group0 && in_group[0]) || (at_group1 && in_group[1])) begin
              group_missing <= 2'd0;
            end else if (group_missing == 2'd2) begin
              group_state <= HUNT;
            end else begin
              group_missing <= group_missing + 2'd1;
            end
          end
          if (count == 2'd1) begin
            slot <= slot_after1;
            first_now <= |(slot_after1 & fg_first);
            first_after1 <= |(slot_after2 & fg_first);
          end else if (count == 2'd2) begin
            slot <= slot_after2;
            first_now <= |(slot_after2 & fg_first);
            first_after1 <= |(slot_after3 & fg_first);
          end
        end
      endcase
    end
  end

  // FG row and frame counters, loaded when the FG hunt finds frame 0
  logic [4:0] frame_after;

  assign frame_after = (frame_next == mf_last) ? 5'd0 : frame_next + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      row <= 9'd0;
      row_next <= 9'd1;
      row_zero <= 1'b1;
      row_last <= 1'b0;
      frame <= 5'd0;
      frame_next <= 5'd1;
      frame_zero <= 1'b1;
      frame_wrap <= 1'b0;
    end else if (fg_load) begin
      if (fg_end_after) begin
        row <= 9'd1;
        row_next <= (cfg_n_sub == 9'd1) ? 9'd0 : 9'd2;
        row_zero <= 1'b0;
        row_last <= (cfg_n_sub == 9'd1);
      end else begin
        row <= 9'd0;
        row_next <= 9'd1;
        row_zero <= 1'b1;
        row_last <= 1'b0;
      end
      frame <= 5'd0;
      frame_next <= 5'd1;
      frame_zero <= 1'b1;
      frame_wrap <= 1'b0;
    end else if (row_end) begin
      row <= row_next;
      row_next <= (row_next == cfg_n_sub) ? 9'd0 : row_next + 9'd1;
      row_zero <= row_last;
      row_last <= (row_next == cfg_n_sub);
      if (row_last) begin
        frame <= frame_next;
        frame_next <= frame_after;
        frame_zero <= frame_wrap;
        frame_wrap <= (frame_next == mf_last);
      end
    end
  end

  // position outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      rxp_valid <= 2'd0;
      group_lock <= 1'b0;
      fg_lock <= 1'b0;
    end else begin
      rxp_valid <= {count == 2'd2, count != 2'd0};
      group_lock <= locked;
      fg_lock <= (fg_state == LOCKED);
    end
  end

  always_ff @(posedge clk) begin
    rxp_block0 <= pos_block[0];
    rxp_block1 <= pos_block[1];
    rxp_fg <= {|(pos_slot[1] & fg_mask), |(pos_slot[0] & fg_mask)};
    rxp_row0 <= pos_row[0];
    rxp_row1 <= pos_row[1];
    rxp_frame0 <= pos_frame_number[0];
    rxp_frame1 <= pos_frame_number[1];
    rxp_mf_start <= {pos_slot[1][0] & pos_row_zero[1] & pos_frame_zero[1], pos_slot[0][0] & pos_row_zero[0] & pos_frame_zero[0]};
  end

  logic [2:0] pos_index [2];

  always_comb begin
    pos_index[0] = 3'd0;
    pos_index[1] = 3'd0;
    for (int s = 0; s < 20; s++) begin
      pos_index[0] = pos_index[0] | (slot[s] ? fg_index[s] : 3'd0);
      pos_index[1] = pos_index[1] | (slot_after1[s] ? fg_index[s] : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    rxp_fg_index0 <= pos_index[0];
    rxp_fg_index1 <= pos_index[1];
  end

endmodule

module ltx_framer (
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  cfg_group_rows,
  input  logic [14:0] cfg_am_spacing,
  output logic        pos_room,
  input  logic [1:0]  pos_valid,
  input  logic [65:0] pos_block0,
  input  logic [65:0] pos_block1,
  input  logic [3:0]  lane_room,
  output logic [3:0]  lane_wr,
  output logic [65:0] lane_block0,
  output logic [65:0] lane_block1,
  output logic [65:0] lane_block2,
  output logic [65:0] lane_block3
);

  import fgm_pkg::*;

  localparam logic [47:0] SIGNATURE = 48'h6996_3cc3_5aa5;
  localparam logic [65:0] BLOCK_GROUP = {SIGNATURE, TAG_GROUP, TYPE_ORDERED, SYNC_CONTROL};

  function automatic logic [65:0] marker(input logic [1:0] lane);
    marker = {SIGNATURE, 6'd0, lane, TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  // format constants, stable outside reset
  logic [14:0] frame_positions;
  logic [14:0] am_last;
  logic [14:0] am_before_last;

  always_ff @(posedge clk) begin
    frame_positions <= {cfg_group_rows, 4'd0} + {2'd0, cfg_group_rows, 2'd0};
    am_last <= cfg_am_spacing - 15'd1;
    am_before_last <= cfg_am_spacing - 15'd2;
  end

  // input buffer: 64 blocks in two banks of 32, even entries in bank 0
  logic [65:0] bank0 [32];
  logic [65:0] bank1 [32];
  logic [5:0]  wr_ptr;
  logic [4:0]  wr_row_plus1;
  logic [4:0]  rd_row0;
  logic [4:0]  rd_row1;
  logic        rd_odd;
  logic [6:0]  level;
  logic [1:0]  write_count;

  assign wr_row_plus1 = wr_ptr[5:1] + 5'd1;
  assign write_count = {1'b0, pos_valid[0]} + {1'b0, pos_valid[1]};

  always_ff @(posedge clk) begin
    if (!wr_ptr[0]) begin
      if (pos_valid[0]) begin
        bank0[wr_ptr[5:1]] <= pos_block0;
      end
      if (pos_valid[1]) begin
        bank1[wr_ptr[5:1]] <= pos_block1;
      end
    end else begin
      if (pos_valid[0]) begin
        bank1[wr_ptr[5:1]] <= pos_block0;
      end
      if (pos_valid[1]) begin
        bank0[wr_row_plus1] <= pos_block1;
      end
    end
  end

  // heads of the buffer: entry rd and entry rd + 1
  logic [65:0] bank0_head;
  logic [65:0] bank1_head;
  logic [65:0] head0;
  logic [65:0] head1;

  assign bank0_head = bank0[rd_row0];
  assign bank1_head = bank1[rd_row1];
  assign head0 = rd_odd ? bank1_head : bank0_head;
  assign head1 = rd_odd ? bank0_head : bank1_head;

  // line position: lane of the next block, lane block count, group frame position
  logic [1:0]  lane;
  logic [1:0]  lane_next;
  logic [14:0] lane_block;
  logic        marker_round;
  logic        marker_round_next;
  logic [14:0] positions_left;
  logic        group_due;
  logic        group_after_one;

  assign lane_next = lane + 2'd1;
  assign group_due = (positions_left == 15'd0);
  assign group_after_one = (positions_left == 15'd1);

  // contents of the two line blocks of this cycle
  logic marker0;
  logic marker1;
  logic slot0_group;
  logic slot0_head0;
  logic slot1_group;
  logic slot1_head0;
  logic slot1_head1;
  logic avail0;
  logic avail1;
  logic level_ge1;
  logic level_ge2;

  assign level_ge1 = (level != 7'd0);
  assign level_ge2 = (level > 7'd1);
  assign marker0 = marker_round;
  assign marker1 = (lane == 2'd3) ? marker_round_next : marker_round;

  assign slot0_group = ~marker0 & group_due;
  assign slot0_head0 = ~marker0 & ~group_due;

  always_comb begin
    slot1_group = 1'b0;
    slot1_head0 = 1'b0;
    slot1_head1 = 1'b0;
    if (!marker1) begin
      if (marker0) begin
        slot1_group = group_due;
        slot1_head0 = ~group_due;
      end else if (group_due) begin
        slot1_head0 = 1'b1;
      end else if (group_after_one) begin
        slot1_group = 1'b1;
      end else begin
        slot1_head1 = 1'b1;
      end
    end
  end

  assign avail0 = ~slot0_head0 | level_ge1;
  assign avail1 = ~(slot1_head0 | slot1_head1) | (slot1_head0 & level_ge1) | (slot1_head1 & level_ge2);

  // blocks go out strictly in order, each waiting for its lane
  logic emit0;
  logic emit1;

  assign emit0 = lane_room[lane] & avail0;
  assign emit1 = emit0 & lane_room[lane_next] & avail1;

  logic [1:0] read_count;
  logic       group_sent;
  logic       read_after_group;
  logic [1:0] block_count;
  logic       round_done;

  assign read_count = {1'b0, emit0 & slot0_head0} + {1'b0, emit1 & (slot1_head0 | slot1_head1)};
  assign group_sent = (emit0 & slot0_group) | (emit1 & slot1_group);
  assign read_after_group = emit1 & slot0_group & slot1_head0;
  assign block_count = {1'b0, emit0} + {1'b0, emit1};
  assign round_done = (emit0 & (lane == 2'd3)) | (emit1 & (lane_next == 2'd3));

  // buffer pointers and level
  logic [6:0] level_next;

  assign level_next = level + {5'd0, write_count} - {5'd0, read_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 6'd0;
      rd_row0 <= 5'd0;
      rd_row1 <= 5'd0;
      rd_odd <= 1'b0;
      level <= 7'd0;
      pos_room <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + {4'd0, write_count};
      level <= level_next;
      pos_room <= (level_next <= 7'd32);
      if (read_count == 2'd1) begin
        rd_row0 <= rd_row1 + 5'd1;
        rd_row1 <= rd_row0;
        rd_odd <= ~rd_odd;
      end else if (read_count == 2'd2) begin
        rd_row0 <= rd_row0 + 5'd1;
        rd_row1 <= rd_row1 + 5'd1;
      end
    end
  end

  // lane, marker and group frame counters
  always_ff @(posedge clk) begin
    if (rst) begin
      lane <= 2'd0;
      lane_block <= 15'd0;
      marker_round <= 1'b1;
      marker_round_next <= 1'b0;
      positions_left <= 15'd0;
    end else begin
      lane <= lane + block_count;
      if (round_done) begin
        marker_round <= marker_round_next;
        marker_round_next <= (lane_block == am_before_last);
        if (lane_block == am_last) begin
          lane_block <= 15'd0;
        end else begin
          lane_block <= lane_block + 15'd1;
        end
      end
      if (group_sent) begin
        positions_left <= frame_positions - {14'd0, read_after_group};
      end else begin
        positions_left <= positions_left - {13'd0, read_count};
      end
    end
  end

  // line blocks for the lanes
  logic [65:0] slot0_block;
  logic [65:0] slot1_block;

  always_comb begin
    if (marker0) begin
      slot0_block = marker(lane);
    end else if (group_due) begin
      slot0_block = BLOCK_GROUP;
    end else begin
      slot0_block = head0;
    end
  end

  always_comb begin
    if (marker1) begin
      slot1_block = marker(lane_next);
    end else if (slot1_group) begin
      slot1_block = BLOCK_GROUP;
    end else if (slot1_head0) begin
      slot1_block = head0;
    end else begin
      slot1_block = head1;
    end
  end

  logic [3:0] write_lane;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      write_lane[n] = (emit0 & (lane == 2'(n))) | (emit1 & (lane_next == 2'(n)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_wr <= 4'd0;
    end else begin
      lane_wr <= write_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (write_lane[0]) begin
      lane_block0 <= (lane == 2'd0) ? slot0_block : slot1_block;
    end
    if (write_lane[1]) begin
      lane_block1 <= (lane == 2'd1) ? slot0_block : slot1_block;
    end
    if (write_lane[2]) begin
      lane_block2 <= (lane == 2'd2) ? slot0_block : slot1_block;
    end
    if (write_lane[3]) begin
      lane_block3 <= (lane == 2'd3) ? slot0_block : slot1_block;
    end
  end

endmodule

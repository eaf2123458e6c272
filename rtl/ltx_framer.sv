module ltx_framer #(
  parameter int POP_LATENCY = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  cfg_group_rows,
  input  logic [14:0] cfg_am_spacing,
  output logic        pos_room,
  input  logic [1:0]  pos_valid,
  input  logic [65:0] pos_block0,
  input  logic [65:0] pos_block1,
  input  logic        lane_rst,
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
  logic [14:0] frame_positions_less1;
  logic [14:0] am_before_last;

  always_ff @(posedge clk) begin
    frame_positions <= {cfg_group_rows, 4'd0} + {2'd0, cfg_group_rows, 2'd0};
    am_before_last <= cfg_am_spacing - 15'd2;
    frame_positions_less1 <= frame_positions - 15'd1;
  end

  // input buffer of 8 blocks in two banks, even entries in bank 0
  localparam int ROWS = 4;
  localparam int LEVEL_BITS = $clog2(2 * ROWS + 1);

  logic [65:0] bank0 [ROWS];
  logic [65:0] bank1 [ROWS];
  logic [ROWS-1:0] wr_row0;
  logic [ROWS-1:0] wr_row1;
  logic        wr_odd;
  logic [ROWS-1:0] rd_row0;
  logic [ROWS-1:0] rd_row1;
  logic        rd_odd;
  logic [LEVEL_BITS-1:0] level;
  logic [65:0] bank0_in;
  logic [65:0] bank1_in;
  logic        bank0_we;
  logic        bank1_we;

  // an odd write pointer puts block 0 in bank 1 and block 1 in the next row of bank 0
  assign bank0_in = wr_odd ? pos_block1 : pos_block0;
  assign bank1_in = wr_odd ? pos_block0 : pos_block1;
  assign bank0_we = wr_odd ? pos_valid[1] : pos_valid[0];
  assign bank1_we = wr_odd ? pos_valid[0] : pos_valid[1];

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (bank0_we && wr_row0[r]) begin
        bank0[r] <= bank0_in;
      end
      if (bank1_we && wr_row1[r]) begin
        bank1[r] <= bank1_in;
      end
    end
  end

  // heads of the buffer: entry rd and entry rd + 1 lie in the two banks, swapped when rd is odd
  logic [65:0] bank0_head;
  logic [65:0] bank1_head;

  // read rows are one-hot to keep the wide read mux shallow
  always_comb begin
    bank0_head = 66'd0;
    bank1_head = 66'd0;
    for (int r = 0; r < ROWS; r++) begin
      bank0_head = bank0_head | ({66{rd_row0[r]}} & bank0[r]);
      bank1_head = bank1_head | ({66{rd_row1[r]}} & bank1[r]);
    end
  end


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
  logic [1:0] write_count;
  logic level_ge2;

  assign write_count = {1'b0, pos_valid[0]} + {1'b0, pos_valid[1]};
  assign level_ge1 = (level != '0);
  assign level_ge2 = (level > LEVEL_BITS'(1));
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

  // buffer rows and level; level and room come from candidates picked by the counts.
  // the mapper sends a pair POP_LATENCY cycles after a cycle with pos_room, so a pair
  // can still arrive for each of the last POP_LATENCY rooms and one for the room being
  // decided, none of them in the level yet; room is given only while all have places
  localparam int ROOM_COUNT_BITS = $clog2(POP_LATENCY + 1);

  logic [POP_LATENCY-1:0]     room_recent;
  logic [ROOM_COUNT_BITS-1:0] rooms;
  logic [LEVEL_BITS-1:0]      level_step [5];
  logic [4:0]                 room_step;
  logic [2:0]                 step;

  always_comb begin
    rooms = '0;
    for (int i = 0; i < POP_LATENCY; i++) begin
      rooms = rooms + ROOM_COUNT_BITS'(room_recent[i]);
    end
  end

  for (genvar d = 0; d < 5; d++) begin : g_step
    assign level_step[d] = level + LEVEL_BITS'(d) - LEVEL_BITS'(2);
    assign room_step[d] = ({1'b0, level} + (LEVEL_BITS + 1)'(2 * rooms)) <= (LEVEL_BITS + 1)'(2 * ROWS - d);
  end

  assign pos_room = room_recent[0];

  assign step = 3'd2 + {1'b0, write_count} - {1'b0, read_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_row0 <= ROWS'(1);
      wr_row1 <= ROWS'(1);
      wr_odd <= 1'b0;
      rd_row0 <= ROWS'(1);
      rd_row1 <= ROWS'(1);
      rd_odd <= 1'b0;
      level <= '0;
      room_recent <= '0;
    end else begin
      level <= level_step[step];
      room_recent <= POP_LATENCY'({room_recent, room_step[step]});
      if (write_count == 2'd1) begin
        wr_row0 <= {wr_row1[ROWS-2:0], wr_row1[ROWS-1]};
        wr_row1 <= wr_row0;
        wr_odd <= ~wr_odd;
      end else if (write_count == 2'd2) begin
        wr_row0 <= {wr_row0[ROWS-2:0], wr_row0[ROWS-1]};
        wr_row1 <= {wr_row1[ROWS-2:0], wr_row1[ROWS-1]};
      end
      if (read_count == 2'd1) begin
        rd_row0 <= {rd_row1[ROWS-2:0], rd_row1[ROWS-1]};
        rd_row1 <= rd_row0;
        rd_odd <= ~rd_odd;
      end else if (read_count == 2'd2) begin
        rd_row0 <= {rd_row0[ROWS-2:0], rd_row0[ROWS-1]};
        rd_row1 <= {rd_row1[ROWS-2:0], rd_row1[ROWS-1]};
      end
    end
  end

  // lane, marker and group frame counters; the next frame count is ready before the decision
  logic [14:0] positions_less1;
  logic [14:0] positions_less2;
  logic        left_is1;
  logic        left_is2;
  logic        left_is3;

  assign positions_less1 = positions_left - 15'd1;
  assign positions_less2 = positions_left - 15'd2;
  assign left_is1 = (positions_left == 15'd1);
  assign left_is2 = (positions_left == 15'd2);
  assign left_is3 = (positions_left == 15'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane <= 2'd0;
      lane_block <= 15'd0;
      marker_round <= 1'b1;
      marker_round_next <= 1'b0;
      positions_left <= 15'd0;
      group_due <= 1'b1;
      group_after_one <= 1'b0;
    end else begin
      lane <= lane + block_count;
      if (round_done) begin
        marker_round <= marker_round_next;
        marker_round_next <= (lane_block == am_before_last);
        if (marker_round_next) begin
          lane_block <= 15'd0;
        end else begin
          lane_block <= lane_block + 15'd1;
        end
      end
      if (group_sent) begin
        positions_left <= read_after_group ? frame_positions_less1 : frame_positions;
        group_due <= 1'b0;
        group_after_one <= 1'b0;
      end else if (read_count == 2'd1) begin
        positions_left <= positions_less1;
        group_due <= left_is1;
        group_after_one <= left_is2;
      end else if (read_count == 2'd2) begin
        positions_left <= positions_less2;
        group_due <= left_is2;
        group_after_one <= left_is3;
      end
    end
  end

  // the two line blocks of this cycle; a marker differs from lane to lane only in its lane number
  logic [65:0] head0;
  logic [65:0] head1;
  logic [65:0] slot_next [2];
  logic [65:0] slot_block [2];
  logic [3:0]  first_to_lane;
  logic [3:0]  second_to_lane;

  assign head0 = rd_odd ? bank1_head : bank0_head;
  assign head1 = rd_odd ? bank0_head : bank1_head;

  assign slot_next[0] = ({66{marker0}} & marker(lane))
                      | ({66{slot0_group}} & BLOCK_GROUP)
                      | ({66{slot0_head0}} & head0);
  assign slot_next[1] = ({66{marker1}} & marker(lane_next))
                      | ({66{slot1_group}} & BLOCK_GROUP)
                      | ({66{slot1_head0}} & head0)
                      | ({66{slot1_head1}} & head1);

  logic [3:0] write_lane;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      write_lane[n] = (emit0 & (lane == 2'(n))) | (emit1 & (lane_next == 2'(n)));
    end
  end

  // refill after a transmit reset
  // the reset can empty the lanes in mid-round, so each lane below the current one gets a
  // stand-in for the block it lost (the round's marker, or idle) and all four restart on this
  // round. It is written while the lanes still show no room, so it never meets a framer write
  logic       lane_rst_last;
  logic       restart;
  logic [3:0] refill_lanes;
  logic       refill_now;
  logic       refill_marker;

  assign restart = lane_rst_last & ~lane_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_rst_last <= 1'b0;
      refill_lanes <= 4'd0;
      refill_now <= 1'b0;
    end else begin
      lane_rst_last <= lane_rst;
      refill_now <= restart;
      if (lane_rst) begin
        for (int n = 0; n < 4; n++) begin
          refill_lanes[n] <= (lane > 2'(n));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_rst) begin
      refill_marker <= marker_round;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_wr <= 4'd0;
    end else begin
      lane_wr <= write_lane | ({4{restart}} & refill_lanes);
    end
  end

  // loaded every cycle; a lane flagged in lane_wr takes the first block when it was that block's lane.
  // the selects are registered one-hot so that each lane's input is a single and-or of flops
  always_ff @(posedge clk) begin
    slot_block[0] <= slot_next[0];
    slot_block[1] <= slot_next[1];
    for (int n = 0; n < 4; n++) begin
      first_to_lane[n] <= ~restart & (lane == 2'(n));
      second_to_lane[n] <= ~restart & (lane != 2'(n));
    end
  end

  function automatic logic [65:0] lane_out(input logic [1:0] lane_number);
    logic [65:0] refill_block;
    refill_block = refill_marker ? marker(lane_number) : BLOCK_IDLE;
    lane_out = ({66{first_to_lane[lane_number]}} & slot_block[0])
             | ({66{second_to_lane[lane_number]}} & slot_block[1])
             | ({66{refill_now}} & refill_block);
  endfunction

  assign lane_block0 = lane_out(2'd0);
  assign lane_block1 = lane_out(2'd1);
  assign lane_block2 = lane_out(2'd2);
  assign lane_block3 = lane_out(2'd3);

endmodule

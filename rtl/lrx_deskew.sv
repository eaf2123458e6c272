module lrx_deskew (
  input  logic        clk,
  input  logic        rst,
  input  logic [14:0] cfg_am_spacing,
  output logic [3:0]  rd_en,
  input  logic [32:0] rd_data0,
  input  logic [32:0] rd_data1,
  input  logic [32:0] rd_data2,
  input  logic [32:0] rd_data3,
  input  logic [3:0]  rd_empty,
  output logic [1:0]  grp_valid,
  output logic [65:0] grp_block0,
  output logic [65:0] grp_block1,
  output logic [3:0]  block_lock,
  output logic [3:0]  marker_lock,
  output logic        aligned
);

  import fgm_pkg::*;

  localparam logic [65:0] MARKER = {48'h6996_3cc3_5aa5, TAG_MARKER, TYPE_ORDERED, SYNC_CONTROL};
  // the lane number in byte 1 is not compared
  localparam logic [65:0] MARKER_CARE = ~66'h0_0000_0000_0000_0c00;

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] CANDIDATE = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  // format constants, stable outside reset
  logic [14:0] am_before_last;
  logic [14:0] am_half;

  always_ff @(posedge clk) begin
    am_before_last <= cfg_am_spacing - 15'd2;
    am_half <= {1'b0, cfg_am_spacing[14:1]};
  end

  logic [32:0] fifo_word [4];

  assign fifo_word[0] = rd_data0;
  assign fifo_word[1] = rd_data1;
  assign fifo_word[2] = rd_data2;
  assign fifo_word[3] = rd_data3;

  // alignment state shared by the lanes
  logic       armed;
  logic [3:0] started;
  logic       lanes_ok;
  logic       realign;
  logic [3:0] overflow;
  logic       overflow_seen;
  logic       arm_point;
  logic [3:0] start_point;

  // per lane state seen by the alignment and the reader
  logic [3:0] marker_locked;
  logic [1:0] lane_id [4];
  logic [3:0] write_block;
  logic [65:0] block [4];

  for (genvar p = 0; p < 4; p++) begin : g_lane

    // fifo read, one word a cycle whenever one is there
    logic [32:0] word;
    logic        word_valid;

    assign rd_en[p] = ~rd_empty[p];

    always_ff @(posedge clk) begin
      word <= fifo_word[p];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        word_valid <= 1'b0;
      end else begin
        word_valid <= ~rd_empty[p];
      end
    end

    // 33 to 66 gearbox; a slip drops one word to move the block boundary
    logic [32:0] low_half;
    logic [1:0]  id;
    logic        lock;
    logic high_next;
    logic drop_next;
    logic block_valid;
    logic header_ok;
    logic low_match;
    logic high_match;
    logic slip;

    always_ff @(posedge clk) begin
      if (rst) begin
        high_next <= 1'b0;
        drop_next <= 1'b0;
        block_valid <= 1'b0;
      end else begin
        block_valid <= 1'b0;
        if (word_valid) begin
          if (slip || drop_next) begin
            drop_next <= 1'b0;
          end else if (!high_next) begin
            high_next <= 1'b1;
          end else begin
            high_next <= 1'b0;
            block_valid <= 1'b1;
          end
        end else if (slip) begin
          drop_next <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (word_valid && !slip && !drop_next) begin
        if (!high_next) begin
          low_half <= word;
          header_ok <= word[1] ^ word[0];
          low_match <= ((word ^ MARKER[32:0]) & MARKER_CARE[32:0]) == 33'd0;
        end else begin
          high_match <= (word == MARKER[65:33]);
        end
      end
    end

    // a lane clock that stops, as the far end's forwarded clock does in its transmit
    // reset, gives no headers at all; 16 cycles without a word take block lock away
    logic [3:0] quiet;
    logic       stalled;

    assign stalled = &quiet;

    always_ff @(posedge clk) begin
      if (rst || word_valid) begin
        quiet <= 4'd0;
      end else if (!stalled) begin
        quiet <= quiet + 4'd1;
      end
    end

    // block lock
    logic [4:0] good_count;
    logic [1:0] bad_count;

    always_comb begin
      slip = 1'b0;
      if (block_valid && !header_ok) begin
        slip = ~lock | (bad_count == 2'd3);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lock <= 1'b0;
        good_count <= 5'd0;
        bad_count <= 2'd0;
      end else if (stalled) begin
        lock <= 1'b0;
        good_count <= 5'd0;
      end else if (block_valid) begin
        if (!lock) begin
          if (!header_ok) begin
            good_count <= 5'd0;
          end else if (good_count == 5'd31) begin
            lock <= 1'b1;
            bad_count <= 2'd0;
          end else begin
            good_count <= good_count + 5'd1;
          end
        end else begin
          if (header_ok) begin
            bad_count <= 2'd0;
          end else if (bad_count == 2'd3) begin
            lock <= 1'b0;
            good_count <= 5'd0;
          end else begin
            bad_count <= bad_count + 2'd1;
          end
        end
      end
    end

    // marker lock on the lane block count
    logic        locked_block;
    logic        is_marker;
    logic        same_lane;
    logic [1:0]  state;
    logic [14:0] am_pos;
    logic        at_last;
    logic        at_marker;
    logic [1:0]  missing;

    assign locked_block = block_valid & lock;
    assign is_marker = low_match & high_match;
    assign same_lane = (low_half[11:10] == id);

    always_ff @(posedge clk) begin
      if (rst || !lock) begin
        state <= HUNT;
        am_pos <= 15'd0;
        at_last <= 1'b0;
        at_marker <= 1'b0;
        missing <= 2'd0;
      end else if (locked_block) begin
        if (at_last) begin
          am_pos <= 15'd0;
        end else begin
          am_pos <= am_pos + 15'd1;
        end
        at_last <= (am_pos == am_before_last);
        at_marker <= at_last;
        case (state)
          HUNT: begin
            if (is_marker) begin
              state <= CANDIDATE;
              am_pos <= 15'd1;
              at_last <= 1'b0;
              at_marker <= 1'b0;
            end
          end
          CANDIDATE: begin
            if (at_marker) begin
              if (is_marker && same_lane) begin
                state <= LOCKED;
                missing <= 2'd0;
              end else begin
                state <= HUNT;
              end
            end
          end
          default: begin
            // only the expected position is checked, because client blocks can match
            // the marker anywhere else in the lane
            if (at_marker) begin
              if (is_marker && same_lane) begin
                missing <= 2'd0;
              end else if (missing == 2'd2) begin
                state <= HUNT;
              end else begin
                missing <= missing + 2'd1;
              end
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (locked_block && is_marker && state == HUNT) begin
        id <= low_half[11:10];
      end
    end

    // a block enters the deskew buffer with its high word, a cycle before block_valid.
    // the lock state changes only on block_valid, so the write sees the state it would
    // see then, and a slip or a dropped word only ever falls on a low word
    logic high_load;

    assign high_load = word_valid & high_next;
    assign block[p] = {word, low_half};
    assign lane_id[p] = id;
    assign block_lock[p] = lock;
    assign marker_locked[p] = (state == LOCKED);
    if (p == 0) begin : g_arm
      assign arm_point = locked_block & marker_locked[p] & (am_pos == am_half);
    end
    assign start_point[p] = locked_block & marker_locked[p] & at_marker & armed;
    assign write_block[p] = high_load & lock & marker_locked[p] & ~at_marker & started[p];

  end

  // lanes are usable when all four are marker-locked with four different numbers
  logic [3:0] lanes_seen;

  always_comb begin
    lanes_seen = 4'd0;
    for (int p = 0; p < 4; p++) begin
      lanes_seen[lane_id[p]] = 1'b1;
    end
  end

  // an overflow realigns one cycle later, and the write that overflowed is lost with the rest
  assign realign = ~lanes_ok | overflow_seen;

  // alignment arms at the middle of lane 0's marker period, so every lane is far
  // from a marker and all four then start at the same marker
  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_ok <= 1'b0;
      overflow_seen <= 1'b0;
      armed <= 1'b0;
      started <= 4'd0;
      aligned <= 1'b0;
    end else begin
      lanes_ok <= (&marker_locked) & (&lanes_seen);
      overflow_seen <= |overflow;
      if (realign) begin
        armed <= 1'b0;
        started <= 4'd0;
        aligned <= 1'b0;
      end else begin
        if (arm_point) begin
          armed <= 1'b1;
        end
        started <= started | start_point;
        aligned <= &started;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_lock <= 4'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        marker_lock[l] <= |(marker_locked & {lane_id[3] == 2'(l), lane_id[2] == 2'(l), lane_id[1] == 2'(l), lane_id[0] == 2'(l)});
      end
    end
  end

  // deskew buffers, one per physical lane, read in logical lane order. a lane 4 blocks
  // ahead holds up to 6: the skew, the late lane's crossing delay and the reader's turn
  localparam int DEPTH = 6;

  logic [1:0]  read_lane;
  logic [3:0]  select0;
  logic [3:0]  select1;
  logic [3:0]  not_empty;
  logic        take0;
  logic        take1;
  logic [65:0] head [4];

  assign take0 = aligned & (|(select0 & not_empty));
  assign take1 = take0 & (|(select1 & not_empty));

  for (genvar p = 0; p < 4; p++) begin : g_buffer
    logic [65:0]      words [DEPTH];
    logic [DEPTH-1:0] wr_row;
    logic [DEPTH-1:0] rd_row;
    logic [2:0]       fill;
    logic             two_or_more;
    logic             full;
    logic             pop;
    logic [3:1]       lane_at;

    always_ff @(posedge clk) begin
      for (int r = 0; r < DEPTH; r++) begin
        if (write_block[p] && wr_row[r]) begin
          words[r] <= block[p];
        end
      end
    end

    // read rows are one-hot to keep the read mux shallow
    always_comb begin
      head[p] = 66'd0;
      for (int r = 0; r < DEPTH; r++) begin
        head[p] = head[p] | ({66{rd_row[r]}} & words[r]);
      end
    end

    assign two_or_more = (fill > 3'd1);
    assign full = (fill == 3'(DEPTH));
    assign pop = (take0 & select0[p]) | (take1 & select1[p]);
    assign overflow[p] = write_block[p] & full;

    // this lane's number against the next read lane for each step the reader can take
    for (genvar d = 1; d < 4; d++) begin : g_step
      assign lane_at[d] = (lane_id[p] == read_lane + 2'(d));
    end

    always_ff @(posedge clk) begin
      if (rst || realign) begin
        wr_row <= DEPTH'(1);
        rd_row <= DEPTH'(1);
        fill <= 3'd0;
        not_empty[p] <= 1'b0;
      end else begin
        if (write_block[p]) begin
          wr_row <= {wr_row[DEPTH-2:0], wr_row[DEPTH-1]};
        end
        if (pop) begin
          rd_row <= {rd_row[DEPTH-2:0], rd_row[DEPTH-1]};
        end
        fill <= fill + 3'(write_block[p]) - 3'(pop);
        not_empty[p] <= write_block[p] | (pop ? two_or_more : not_empty[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst || realign) begin
        select0[p] <= (lane_id[p] == 2'd0);
        select1[p] <= (lane_id[p] == 2'd1);
      end else if (take1) begin
        select0[p] <= lane_at[2];
        select1[p] <= lane_at[3];
      end else if (take0) begin
        select0[p] <= lane_at[1];
        select1[p] <= lane_at[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || realign) begin
      read_lane <= 2'd0;
    end else begin
      read_lane <= read_lane + {1'b0, take0} + {1'b0, take1};
    end
  end

  // the framer registers the group stream, so it leaves here straight from the buffer heads.
  // while the lanes are not aligned grp_valid reads 2'b10, a code that a packed stream never
  // gives, and the framer drops group lock on it
  assign grp_valid = (rst | realign | ~aligned) ? 2'b10 : {take1, take0};
  assign grp_block0 = ({66{select0[0]}} & head[0]) | ({66{select0[1]}} & head[1]) | ({66{select0[2]}} & head[2]) | ({66{select0[3]}} & head[3]);
  assign grp_block1 = ({66{select1[0]}} & head[0]) | ({66{select1[1]}} & head[1]) | ({66{select1[2]}} & head[2]) | ({66{select1[3]}} & head[3]);

endmodule

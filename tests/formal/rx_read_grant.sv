module rx_read_grant (
  input  logic        clk,
  input  logic        rst,
  input  logic        init_done,
  input  logic        freq_we,
  input  logic [6:0]  freq_chan,
  input  logic [31:0] freq_value,
  input  logic        freq_drain,
  input  logic        mf_start,
  input  logic [1:0]  wr_valid,
  input  logic [6:0]  wr_chan0,
  input  logic [6:0]  wr_chan1,
  input  logic [65:0] wr_data0,
  input  logic [65:0] wr_data1,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata
);

  localparam int N_CHANNELS = 24;

  logic [N_CHANNELS*11-1:0] fill;
  logic        rd_room;
  logic [1:0]  rd_req;
  logic [6:0]  rd_chan0;
  logic [6:0]  rd_chan1;
  logic [1:0]  rsp_valid;
  logic [6:0]  rsp_chan0;
  logic [6:0]  rsp_chan1;
  logic [65:0] rsp_data0;
  logic [65:0] rsp_data1;
  logic [1:0]  rsp_error;

  blk_buffer #(.N_CHANNELS(N_CHANNELS), .WRITES_WIN(1), .DIRECTION(1)) u_buffer (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .wr_valid(wr_valid), .wr_chan0(wr_chan0), .wr_chan1(wr_chan1), .wr_data0(wr_data0), .wr_data1(wr_data1),
    .wr_ready(),
    .rd_req(rd_req), .rd_chan0(rd_chan0), .rd_chan1(rd_chan1), .rd_room(rd_room),
    .rsp_valid(rsp_valid), .rsp_chan0(rsp_chan0), .rsp_chan1(rsp_chan1), .rsp_data0(rsp_data0),
    .rsp_data1(rsp_data1), .rsp_error(rsp_error),
    .fill(fill), .drop_valid(), .drop_chan0(), .drop_chan1(),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(), .reg_rdata(), .reg_err()
  );

  dmp_nco #(.N_CHANNELS(N_CHANNELS)) u_nco (
    .clk(clk), .rst(rst), .scan_en(1'b0), .init_done(init_done),
    .freq_we(freq_we), .freq_chan(freq_chan), .freq_value(freq_value), .freq_drain(freq_drain), .mf_start(mf_start),
    .queue_fill(fill), .rd_room(rd_room), .rd_req(rd_req), .rd_chan0(rd_chan0), .rd_chan1(rd_chan1),
    .rsp_valid(rsp_valid), .rsp_chan0(rsp_chan0), .rsp_chan1(rsp_chan1), .rsp_data0(rsp_data0),
    .rsp_data1(rsp_data1), .rsp_error(rsp_error),
    .out_valid(), .out_chan0(), .out_chan1(), .out_data0(), .out_data1()
  );

  // checks
  localparam int OP_DEPTH = 48;
  localparam int HALF = OP_DEPTH / 2;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  function automatic logic [7:0] count2(logic [1:0] valid, logic [6:0] chan0, logic [6:0] chan1, int c);
    return 8'(valid[0] && chan0 == 7'(c)) + 8'(valid[1] && chan1 == 7'(c));
  endfunction

  function automatic logic [7:0] ones2(logic [1:0] valid);
    return 8'(valid[0]) + 8'(valid[1]);
  endfunction

  // pair queues: entries in each half from the read index on, alternating halves from the read half
  localparam int ORDER_HALF = 8;

  logic [5:0] queued_in_half [2];
  logic       word_live [2][HALF];
  logic [4:0] order_in_half [2];
  logic       order_live [2][ORDER_HALF];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (1'(h) == u_buffer.u_requests.rd_half) begin
        queued_in_half[h] = (6'(u_buffer.u_requests.count) + 6'd1) >> 1;
      end else begin
        queued_in_half[h] = 6'(u_buffer.u_requests.count) >> 1;
      end
      for (int i = 0; i < HALF; i++) begin
        if (5'(i) >= u_buffer.u_requests.rd_index[h]) begin
          word_live[h][i] = 6'(5'(i) - u_buffer.u_requests.rd_index[h]) < queued_in_half[h];
        end else begin
          word_live[h][i] = 6'(5'(i) + 5'(HALF) - u_buffer.u_requests.rd_index[h]) < queued_in_half[h];
        end
      end
      if (1'(h) == u_buffer.u_order.rd_half) begin
        order_in_half[h] = (5'(u_buffer.u_order.count) + 5'd1) >> 1;
      end else begin
        order_in_half[h] = 5'(u_buffer.u_order.count) >> 1;
      end
      for (int i = 0; i < ORDER_HALF; i++) begin
        if (3'(i) >= u_buffer.u_order.rd_index[h]) begin
          order_live[h][i] = 5'(3'(i) - u_buffer.u_order.rd_index[h]) < order_in_half[h];
        end else begin
          order_live[h][i] = 5'(4'(i) + 4'(ORDER_HALF) - 4'(u_buffer.u_order.rd_index[h])) < order_in_half[h];
        end
      end
    end
  end

  // reads of each channel at each place from the pick to the return
  logic [7:0] held [N_CHANNELS];
  logic [7:0] ahead [N_CHANNELS];
  logic [7:0] queued [N_CHANNELS];
  logic [7:0] taken [N_CHANNELS];
  logic [7:0] ordered [N_CHANNELS];

  always_comb begin
    for (int c = 0; c < N_CHANNELS; c++) begin
      queued[c] = 0;
      taken[c] = 0;
      ordered[c] = 0;
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < HALF; i++) begin
          queued[c] += 8'(word_live[h][i] && u_buffer.u_requests.words[h][i][13:7] == 7'(c));
          taken[c] += 8'(word_live[h][i] && u_buffer.u_requests.words[h][i][13:7] == 7'(c)
                        && !u_buffer.u_requests.words[h][i][6]);
        end
        for (int i = 0; i < ORDER_HALF; i++) begin
          ordered[c] += 8'(order_live[h][i] && u_buffer.u_order.words[h][i][6:0] == 7'(c));
        end
      end
      // popped and not yet released: the queue, the issue window and the first response stage
      taken[c] += count2(u_buffer.slot_valid & ~u_buffer.slot_err, u_buffer.slot_chan[0], u_buffer.slot_chan[1], c)
                + count2(u_buffer.s1_valid & ~u_buffer.s1_err, u_buffer.s1_chan[0], u_buffer.s1_chan[1], c);
      // written and not yet readable: the order queue, its two head places and the retire stage
      ordered[c] += count2(u_buffer.oldest_valid, u_buffer.oldest[0][6:0], u_buffer.oldest[1][6:0], c)
                  + count2(u_buffer.ret_valid, u_buffer.ret_chan[0], u_buffer.ret_chan[1], c);
      // not yet taken off the readable count
      ahead[c] = count2(rd_req, rd_chan0, rd_chan1, c)
               + count2(u_buffer.p0_req, u_buffer.p0_chan[0], u_buffer.p0_chan[1], c)
               + count2(u_buffer.p1_valid, u_buffer.p1_chan[0], u_buffer.p1_chan[1], c)
               + count2(u_buffer.p2_valid, u_buffer.p2_chan[0], u_buffer.p2_chan[1], c);
      held[c] = ahead[c] + queued[c]
              + count2(u_buffer.slot_valid, u_buffer.slot_chan[0], u_buffer.slot_chan[1], c)
              + count2(u_buffer.s1_valid, u_buffer.s1_chan[0], u_buffer.s1_chan[1], c)
              + count2(u_buffer.s2_valid, u_buffer.s2_chan[0], u_buffer.s2_chan[1], c)
              + count2(rsp_valid, rsp_chan0, rsp_chan1, c)
              + count2(u_nco.out_valid, u_nco.out_chan0, u_nco.out_chan1, c)
              + 8'(u_nco.returned[c]);
    end
  end

  logic [7:0] in_path;
  logic [7:0] requests;

  always_comb begin
    requests = ones2(u_buffer.p1_valid) + ones2(u_buffer.p2_valid) + 8'(u_buffer.u_requests.count)
             + ones2(u_buffer.slot_valid);
    in_path = 8'(u_buffer.requests_held) + ones2(u_buffer.p0_req) + ones2(rd_req) + 8'(u_nco.even_any)
            + 8'(u_nco.odd_any) + (rd_room ? 8'd2 : 8'd0);
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (started && !rst) begin
`ifdef COVER
      c_read: cover (|u_buffer.p2_pop);
`endif
      a_no_empty_read: assert (u_buffer.p2_empty == 2'b00);

      // request queue shape
      a_queue_count: assert (u_buffer.u_requests.count <= 6'(OP_DEPTH));
      a_queue_half: assert (u_buffer.u_requests.wr_half == (u_buffer.u_requests.rd_half ^ u_buffer.u_requests.count[0]));
      for (int h = 0; h < 2; h++) begin
        assert (u_buffer.u_requests.rd_index[h] < 5'(HALF) && u_buffer.u_requests.wr_index[h] < 5'(HALF));
        assert (6'(u_buffer.u_requests.wr_index[h]) + ((6'(u_buffer.u_requests.rd_index[h]) + queued_in_half[h] >= 6'(HALF)) ? 6'(HALF) : 6'd0)
                == 6'(u_buffer.u_requests.rd_index[h]) + queued_in_half[h]);
      end
      a_order_count: assert (u_buffer.u_order.count <= 5'd16);
      a_order_half: assert (u_buffer.u_order.wr_half == (u_buffer.u_order.rd_half ^ u_buffer.u_order.count[0]));
      for (int h = 0; h < 2; h++) begin
        assert (5'(u_buffer.u_order.wr_index[h]) + ((5'(u_buffer.u_order.rd_index[h]) + order_in_half[h] >= 5'(ORDER_HALF)) ? 5'(ORDER_HALF) : 5'd0)
                == 5'(u_buffer.u_order.rd_index[h]) + order_in_half[h]);
      end
      a_oldest: assert (!u_buffer.oldest_valid[1] || u_buffer.oldest_valid[0]);
      a_order_room: assert (6'(u_buffer.order_held) + 6'(u_buffer.arr_valid[0]) + 6'(u_buffer.arr_valid[1]) <= 6'd16);
      a_slots: assert (!u_buffer.slot_valid[1] || u_buffer.slot_valid[0]);
      a_held: assert (8'(u_buffer.requests_held) == requests);
      a_room: assert (!rd_room || u_buffer.requests_held <= 7'd14);
      a_path: assert (in_path <= 8'(OP_DEPTH));

      // arbiters
      a_even_grant: assert ((u_nco.u_even_pick.grant & (u_nco.u_even_pick.grant - 1'b1)) == '0 && u_nco.even_any == |u_nco.u_even_pick.grant);
      a_odd_grant: assert ((u_nco.u_odd_pick.grant & (u_nco.u_odd_pick.grant - 1'b1)) == '0 && u_nco.odd_any == |u_nco.u_odd_pick.grant);

    end
  end

  // every read in flight is counted by the pacing, and the readable count covers those not yet taken off it
  for (genvar c = 0; c < N_CHANNELS; c++) begin : g_channel
    always_comb begin
      if (started && !rst) begin
        a_flight: assert (8'(u_nco.g_chan[c].flight) == held[c]);
        a_slack: assert (8'(u_buffer.ready_count[c]) >= ahead[c] + 8'(u_nco.granted[c]));
        a_one: assert (!u_nco.eligible_one[c] || 8'(u_buffer.ready_count[c]) >= ahead[c] + 8'd1);
        a_two: assert (!u_nco.eligible_two[c] || 8'(u_buffer.ready_count[c]) >= ahead[c] + 8'd2);
        // the queue's own count: every entry is readable, waiting for its turn to commit, or read and not released
        a_alloc: assert (8'(u_buffer.alloc_count[c]) == 8'(u_buffer.ready_count[c]) + ordered[c] + taken[c]);
        a_alloc_room: assert (8'(u_buffer.alloc_count[c])
                              + count2(u_buffer.arr_valid, u_buffer.arr_chan[0], u_buffer.arr_chan[1], c) <= 8'd40);
      end
    end
  end

endmodule

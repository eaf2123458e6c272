module blk_buffer
  import fgm_pkg::ADDR_QUEUE_COUNTERS;
  import fgm_pkg::ADDR_TX_BUFFER;
  import fgm_pkg::ADDR_RX_BUFFER;
#(
  parameter int N_CHANNELS = 64,
  parameter int WRITES_WIN = 0,
  parameter int DIRECTION = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [1:0]  wr_valid,
  input  logic [6:0]  wr_chan0,
  input  logic [6:0]  wr_chan1,
  input  logic [65:0] wr_data0,
  input  logic [65:0] wr_data1,
  output logic        wr_ready,

  input  logic [1:0]  rd_req,
  input  logic [6:0]  rd_chan0,
  input  logic [6:0]  rd_chan1,
  output logic        rd_room,

  output logic [1:0]  rsp_valid,
  output logic [6:0]  rsp_chan0,
  output logic [6:0]  rsp_chan1,
  output logic [65:0] rsp_data0,
  output logic [65:0] rsp_data1,
  output logic [1:0]  rsp_error,

  output logic [N_CHANNELS*11-1:0] fill,
  output logic [1:0]  drop_valid,
  output logic [6:0]  drop_chan0,
  output logic [6:0]  drop_chan1,
  output logic [1:0]  empty_valid,
  output logic [6:0]  empty_chan0,
  output logic [6:0]  empty_chan1,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err
);

  localparam int ROWS = 256 / N_CHANNELS;
  localparam int QUEUE_SIZE = 4 * ROWS;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int ENTRY_BITS = ROW_BITS + 2;
  localparam int COUNT_BITS = $clog2(QUEUE_SIZE + 1);
  localparam int FILL_BITS = 11;
  localparam int BANKS = 4;
  localparam int STAGING_SLOTS = 4;

  // up to four updates of a channel are still in flight, and one more comes from the other request of a pair
  localparam int LOOKAHEAD = 6;

  // Requesters may go on for 16 cycles after the last cycle of rd_room, two requests a cycle
  // and the cycle of the flop itself, so 34 places stay free while it is high.
  localparam int ROOM_PLACES = 34;
  localparam int OP_DEPTH = 48;
  localparam int OP_BITS = 10 + ROW_BITS;
  localparam int OP_COUNT_BITS = $clog2(OP_DEPTH + 1);
  localparam int REQUEST_BITS = OP_COUNT_BITS + 1;
  localparam int ORDER_DEPTH = 16;
  localparam int ORDER_BITS = 9;
  localparam int ORDER_COUNT_BITS = $clog2(ORDER_DEPTH + 1);

  localparam logic [15:0] COUNTERS_BASE = ADDR_QUEUE_COUNTERS | 16'(DIRECTION << 7);
  localparam logic [15:0] BUFFER_ADDR = (DIRECTION != 0) ? ADDR_RX_BUFFER : ADDR_TX_BUFFER;

  function automatic logic [ENTRY_BITS-1:0] next_entry(input logic [ENTRY_BITS-1:0] entry);
    logic [ROW_BITS-1:0] row;
    row = entry[ENTRY_BITS-1:2];
    if (entry[1:0] != 2'd3) begin
      next_entry = {row, entry[1:0] + 2'd1};
    end else if (row == ROW_BITS'(ROWS - 1)) begin
      next_entry = '0;
    end else begin
      next_entry = {row + ROW_BITS'(1), 2'd0};
    end
  endfunction

  function automatic logic [7:0] channel_base(input logic [6:0] chan);
    channel_base = 8'(32'(chan) * ROWS);
  endfunction

  function automatic logic [2:0] count4(input logic [3:0] bits);
    count4 = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  function automatic logic [7:0] add_saturate8(input logic [7:0] value, input logic [1:0] step);
    logic [8:0] sum;
    sum = {1'b0, value} + 9'(step);
    add_saturate8 = sum[8] ? 8'hff : sum[7:0];
  endfunction

  function automatic logic [15:0] add_saturate16(input logic [15:0] value, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(step);
    add_saturate16 = sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // per-channel queue state
  logic [ENTRY_BITS-1:0] tail [N_CHANNELS];
  logic [COUNT_BITS-1:0] alloc_count [N_CHANNELS];
  logic [ENTRY_BITS-1:0] head [N_CHANNELS];
  logic [COUNT_BITS-1:0] ready_count [N_CHANNELS];
  logic [7:0]            drops [N_CHANNELS];
  logic [7:0]            empties [N_CHANNELS];

  // write lookup
  logic [6:0]            wr_chan [2];
  logic [65:0]           wr_data [2];
  logic [1:0]            in_valid;
  logic [ENTRY_BITS-1:0] tail_pick [2];
  logic [COUNT_BITS-1:0] alloc_pick [2];

  assign wr_chan[0] = wr_chan0;
  assign wr_chan[1] = wr_chan1;
  assign wr_data[0] = wr_data0;
  assign wr_data[1] = wr_data1;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      in_valid[i] = wr_valid[i] & (wr_chan[i] < 7'(N_CHANNELS));
      tail_pick[i] = '0;
      alloc_pick[i] = '0;
      for (int c = 0; c < N_CHANNELS; c++) begin
        tail_pick[i] = tail_pick[i] | (tail[c] & {ENTRY_BITS{wr_chan[i] == 7'(c)}});
        alloc_pick[i] = alloc_pick[i] | (alloc_count[c] & {COUNT_BITS{wr_chan[i] == 7'(c)}});
      end
    end
  end

  logic [1:0]            w1_valid;
  logic [6:0]            w1_chan [2];
  logic [ENTRY_BITS-1:0] w1_tail [2];
  logic [LOOKAHEAD-1:0]  w1_room [2];
  logic [7:0]            w1_base [2];
  logic [65:0]           w1_data [2];
  logic [1:0]            w1_parity [2];
  logic                  w1_same;
  logic [1:0]            w1_match_new [2];
  logic [1:0]            w1_match_old [2];

  logic [1:0]            arr_valid;
  logic [6:0]            arr_chan [2];
  logic [1:0]            arr_bank [2];
  logic [ROW_BITS-1:0]   arr_row [2];
  logic [7:0]            arr_base [2];
  logic [67:0]           arr_word [2];
  logic [ENTRY_BITS-1:0] w2_tail_after [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid <= '0;
    end else begin
      w1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      w1_chan[i] <= wr_chan[i];
      w1_tail[i] <= tail_pick[i];
      for (int j = 0; j < LOOKAHEAD; j++) begin
        w1_room[i][j] <= 32'(alloc_pick[i]) + j < QUEUE_SIZE;
      end
      w1_base[i] <= channel_base(wr_chan[i]);
      w1_data[i] <= wr_data[i];
      w1_parity[i] <= {^wr_data[i][65:33], ^wr_data[i][32:0]};
      for (int j = 0; j < 2; j++) begin
        w1_match_new[i][j] <= in_valid[i] & w1_valid[j] & (wr_chan[i] == w1_chan[j]);
        w1_match_old[i][j] <= in_valid[i] & arr_valid[j] & (wr_chan[i] == arr_chan[j]);
      end
    end
    w1_same <= wr_chan[0] == wr_chan[1];
  end

  // write allocation
  logic [ORDER_COUNT_BITS-1:0] order_count;
  logic [BANKS-1:0]            pair_room;
  logic [ENTRY_BITS-1:0]       tail_in [2];
  logic [2:0]                  alloc_seen [2];
  logic [1:0]                  alloc_ok;
  logic [1:0]                  order_ok;
  logic                        pair_ok;
  logic [ENTRY_BITS-1:0]       tail_use [2];
  logic [ENTRY_BITS-1:0]       tail_after [2];
  logic                        room1;
  logic [1:0]                  accept;
  logic [1:0]                  inject;
  logic                        inject_armed;
  logic [ORDER_COUNT_BITS:0]   order_free;
  logic [ORDER_COUNT_BITS:0]   order_held;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (w1_match_new[i][1]) begin
        tail_in[i] = w2_tail_after[1];
      end else if (w1_match_new[i][0]) begin
        tail_in[i] = w2_tail_after[0];
      end else begin
        tail_in[i] = w1_tail[i];
      end
      alloc_seen[i] = count4({w1_match_new[i][1] & arr_valid[1], w1_match_new[i][0] & arr_valid[0],
                              w1_match_old[i][1], w1_match_old[i][0]});
    end

    order_free = (ORDER_COUNT_BITS + 1)'(ORDER_DEPTH) - order_held
               - (ORDER_COUNT_BITS + 1)'(arr_valid[0]) - (ORDER_COUNT_BITS + 1)'(arr_valid[1]);
    order_ok[0] = order_free != '0;
    order_ok[1] = order_free > (ORDER_COUNT_BITS + 1)'(1);

    alloc_ok[0] = w1_room[0][alloc_seen[0]];
    accept[0] = w1_valid[0] & alloc_ok[0] & order_ok[0];
    tail_use[0] = tail_in[0];
    tail_after[0] = accept[0] ? next_entry(tail_in[0]) : tail_in[0];

    if (w1_valid[0] && w1_same) begin
      tail_use[1] = tail_after[0];
      room1 = accept[0] ? w1_room[0][alloc_seen[0] + 3'd1] : alloc_ok[0];
    end else begin
      tail_use[1] = tail_in[1];
      room1 = w1_room[1][alloc_seen[1]];
    end
    alloc_ok[1] = room1;

    // two receive writes that meet in a full staging queue lose the second
    if (WRITES_WIN != 0 && accept[0] && tail_use[0][1:0] == tail_use[1][1:0]) begin
      pair_ok = pair_room[tail_use[1][1:0]];
    end else begin
      pair_ok = 1'b1;
    end

    accept[1] = w1_valid[1] & alloc_ok[1] & (accept[0] ? order_ok[1] : order_ok[0]) & pair_ok;
    tail_after[1] = accept[1] ? next_entry(tail_use[1]) : tail_use[1];

    inject[0] = inject_armed & accept[0];
    inject[1] = inject_armed & ~accept[0] & accept[1];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (rst) begin
        tail[c] <= '0;
      end else if (w1_valid[1] && w1_chan[1] == 7'(c)) begin
        tail[c] <= tail_after[1];
      end else if (w1_valid[0] && w1_chan[0] == 7'(c)) begin
        tail[c] <= tail_after[0];
      end
    end
  end

  // dropped writes, reported with their channel
  always_ff @(posedge clk) begin
    if (rst) begin
      arr_valid <= '0;
      drop_valid <= '0;
    end else begin
      arr_valid <= accept;
      drop_valid <= w1_valid & ~accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      arr_chan[i] <= w1_chan[i];
      arr_bank[i] <= tail_use[i][1:0];
      arr_row[i] <= tail_use[i][ENTRY_BITS-1:2];
      arr_base[i] <= w1_base[i];
      arr_word[i] <= {w1_parity[i][1] ^ inject[i], w1_data[i][65:33], w1_parity[i][0] ^ inject[i], w1_data[i][32:0]};
      w2_tail_after[i] <= tail_after[i];
    end
  end

  assign drop_chan0 = arr_chan[0];
  assign drop_chan1 = arr_chan[1];

  // banks
  logic [7:0]       arr_addr [2];
  logic [1:0]       arrive [BANKS];
  logic [BANKS-1:0] read_en;
  logic [7:0]       read_addr [BANKS];
  logic [BANKS-1:0] busy;
  logic [2:0]       staged [BANKS];
  logic [BANKS-1:0] commit;
  logic [67:0]      read_word [BANKS];

  assign arr_addr[0] = arr_base[0] + 8'(arr_row[0]);
  assign arr_addr[1] = arr_base[1] + 8'(arr_row[1]);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign arrive[b] = {arr_valid[1] & (arr_bank[1] == 2'(b)), arr_valid[0] & (arr_bank[0] == 2'(b))};

    blk_bank #(.WRITES_WIN(WRITES_WIN)) u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .read_en(read_en[b]),
      .read_addr(read_addr[b]),
      .arrive(arrive[b]),
      .arrive_addr0(arr_addr[0]),
      .arrive_addr1(arr_addr[1]),
      .arrive_word0(arr_word[0]),
      .arrive_word1(arr_word[1]),
      .busy(busy[b]),
      .staged(staged[b]),
      .commit(commit[b]),
      .read_word(read_word[b])
    );
  end

  // receive staging room for the next cycle, after this cycle's write
  logic [2:0] arrivals [BANKS];
  logic [3:0] staged_after [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      arrivals[b] = 3'(arrive[b][0]) + 3'(arrive[b][1]);
      staged_after[b] = 4'(staged[b]) + 4'(arrivals[b]) - 4'(busy[b]);
      pair_room[b] = staged_after[b] < 4'(STAGING_SLOTS);
    end
  end

  // commit order, with the two oldest entries held in flops ahead of the queue
  logic [ORDER_BITS-1:0]       order_head [2];
  logic [1:0]                  order_pop;
  logic [1:0]                  oldest_valid;
  logic [ORDER_BITS-1:0]       oldest [2];
  logic [1:0]                  oldest_bank [2];
  logic [1:0]                  retire;
  logic [5:0]                  commit_wait [BANKS];
  logic [1:0]                  ret_valid;
  logic [6:0]                  ret_chan [2];

  blk_pair_fifo #(.WIDTH(ORDER_BITS), .DEPTH(ORDER_DEPTH)) u_order (
    .clk(clk),
    .rst(rst),
    .push(arr_valid),
    .push_data0({arr_bank[0], arr_chan[0]}),
    .push_data1({arr_bank[1], arr_chan[1]}),
    .pop_count(order_pop),
    .head0(order_head[0]),
    .head1(order_head[1]),
    .count(order_count)
  );

  assign oldest_bank[0] = oldest[0][8:7];
  assign oldest_bank[1] = oldest[1][8:7];
  assign order_held = (ORDER_COUNT_BITS + 1)'(order_count) + (ORDER_COUNT_BITS + 1)'(oldest_valid[0])
                    + (ORDER_COUNT_BITS + 1)'(oldest_valid[1]);

  always_comb begin
    retire[0] = oldest_valid[0] & (commit_wait[oldest_bank[0]] != '0);
    if (oldest_bank[1] == oldest_bank[0]) begin
      retire[1] = retire[0] & oldest_valid[1] & (commit_wait[oldest_bank[1]] > 6'd1);
    end else begin
      retire[1] = retire[0] & oldest_valid[1] & (commit_wait[oldest_bank[1]] != '0);
    end
  end

  logic [1:0]            oldest_valid_next;
  logic [ORDER_BITS-1:0] oldest_next [2];

  always_comb begin
    oldest_next[0] = oldest[0];
    oldest_next[1] = oldest[1];
    oldest_valid_next = oldest_valid;
    order_pop = 2'd0;
    if (oldest_valid[1] && !retire[1] && retire[0]) begin
      oldest_next[0] = oldest[1];
      oldest_next[1] = order_head[0];
      oldest_valid_next = {order_count != '0, 1'b1};
      order_pop = {1'b0, order_count != '0};
    end else if (oldest_valid[0] && !retire[0]) begin
      if (!oldest_valid[1]) begin
        oldest_next[1] = order_head[0];
        oldest_valid_next[1] = order_count != '0;
        order_pop = {1'b0, order_count != '0};
      end
    end else begin
      oldest_next[0] = order_head[0];
      oldest_next[1] = order_head[1];
      oldest_valid_next = {order_count > ORDER_COUNT_BITS'(1), order_count != '0};
      order_pop = (order_count > ORDER_COUNT_BITS'(1)) ? 2'd2 : {1'b0, order_count != '0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_valid <= '0;
      ret_valid <= '0;
    end else begin
      oldest_valid <= oldest_valid_next;
      ret_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    oldest[0] <= oldest_next[0];
    oldest[1] <= oldest_next[1];
    ret_chan[0] <= oldest[0][6:0];
    ret_chan[1] <= oldest[1][6:0];
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        commit_wait[b] <= '0;
      end else begin
        commit_wait[b] <= commit_wait[b] + 6'(commit[b])
                        - 6'(retire[0] && oldest_bank[0] == 2'(b))
                        - 6'(retire[1] && oldest_bank[1] == 2'(b));
      end
    end
  end

  // read requests
  logic [1:0] p0_req;
  logic [6:0] p0_chan [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      p0_req <= '0;
    end else begin
      p0_req <= rd_req;
    end
  end

  always_ff @(posedge clk) begin
    p0_chan[0] <= rd_chan0;
    p0_chan[1] <= rd_chan1;
  end

  // head lookup
  logic [ENTRY_BITS-1:0] head_pick [2];
  logic [COUNT_BITS-1:0] ready_pick [2];
  logic [1:0]            p0_live;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      p0_live[i] = p0_req[i] & (p0_chan[i] < 7'(N_CHANNELS));
      head_pick[i] = '0;
      ready_pick[i] = '0;
      for (int c = 0; c < N_CHANNELS; c++) begin
        head_pick[i] = head_pick[i] | (head[c] & {ENTRY_BITS{p0_chan[i] == 7'(c)}});
        ready_pick[i] = ready_pick[i] | (ready_count[c] & {COUNT_BITS{p0_chan[i] == 7'(c)}});
      end
    end
  end

  logic [1:0]            p1_valid;
  logic [1:0]            p1_live;
  logic [6:0]            p1_chan [2];
  logic [ENTRY_BITS-1:0] p1_head [2];
  logic [LOOKAHEAD-1:0]  p1_avail [2];
  logic                  p1_same;
  logic [1:0]            p1_match_new [2];
  logic [1:0]            p1_match_old [2];

  logic [1:0]            p2_valid;
  logic [1:0]            p2_pop;
  logic [1:0]            p2_empty;
  logic [6:0]            p2_chan [2];
  logic [ENTRY_BITS-1:0] p2_entry [2];
  logic [ENTRY_BITS-1:0] p2_head_after [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= '0;
      p1_live <= '0;
    end else begin
      p1_valid <= p0_req;
      p1_live <= p0_live;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      p1_chan[i] <= p0_chan[i];
      p1_head[i] <= head_pick[i];
      for (int j = 0; j < LOOKAHEAD; j++) begin
        p1_avail[i][j] <= 32'(ready_pick[i]) > j;
      end
      for (int j = 0; j < 2; j++) begin
        p1_match_new[i][j] <= p0_live[i] & p1_live[j] & (p0_chan[i] == p1_chan[j]);
        p1_match_old[i][j] <= p0_live[i] & p2_pop[j] & (p0_chan[i] == p2_chan[j]);
      end
    end
    p1_same <= p0_chan[0] == p0_chan[1];
  end

  // pop
  logic [ENTRY_BITS-1:0] head_in [2];
  logic [2:0]            pop_seen [2];
  logic [ENTRY_BITS-1:0] head_use [2];
  logic [ENTRY_BITS-1:0] head_after [2];
  logic [1:0]            pop;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (p1_match_new[i][1]) begin
        head_in[i] = p2_head_after[1];
      end else if (p1_match_new[i][0]) begin
        head_in[i] = p2_head_after[0];
      end else begin
        head_in[i] = p1_head[i];
      end
      pop_seen[i] = count4({p1_match_new[i][1] & p2_pop[1], p1_match_new[i][0] & p2_pop[0],
                            p1_match_old[i][1], p1_match_old[i][0]});
    end

    pop[0] = p1_live[0] & p1_avail[0][pop_seen[0]];
    head_use[0] = head_in[0];
    head_after[0] = pop[0] ? next_entry(head_in[0]) : head_in[0];

    if (p1_live[0] && p1_same) begin
      head_use[1] = head_after[0];
      pop[1] = p1_live[1] & pop[0] & p1_avail[0][pop_seen[0] + 3'd1];
    end else begin
      head_use[1] = head_in[1];
      pop[1] = p1_live[1] & p1_avail[1][pop_seen[1]];
    end
    head_after[1] = pop[1] ? next_entry(head_use[1]) : head_use[1];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (rst) begin
        head[c] <= '0;
      end else if (p1_live[1] && p1_chan[1] == 7'(c)) begin
        head[c] <= head_after[1];
      end else if (p1_live[0] && p1_chan[0] == 7'(c)) begin
        head[c] <= head_after[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= '0;
      p2_pop <= '0;
      p2_empty <= '0;
    end else begin
      p2_valid <= p1_valid;
      p2_pop <= pop;
      p2_empty <= p1_live & ~pop;
    end
  end

  // reads that found the queue empty, for the transmit count
  assign empty_valid = p2_empty;
  assign empty_chan0 = p2_chan[0];
  assign empty_chan1 = p2_chan[1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      p2_chan[i] <= p1_chan[i];
      p2_entry[i] <= head_use[i];
      p2_head_after[i] <= head_after[i];
    end
  end

  // request queue
  logic [OP_BITS-1:0]       op_in [2];
  logic [OP_BITS-1:0]       op_head [2];
  logic [OP_COUNT_BITS-1:0] op_count;
  logic [1:0]               op_take;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      op_in[i] = {p2_chan[i], ~p2_pop[i], p2_entry[i]};
    end
  end

  blk_pair_fifo #(.WIDTH(OP_BITS), .DEPTH(OP_DEPTH)) u_requests (
    .clk(clk),
    .rst(rst),
    .push(p2_valid),
    .push_data0(op_in[0]),
    .push_data1(op_in[1]),
    .pop_count(op_take),
    .head0(op_head[0]),
    .head1(op_head[1]),
    .count(op_count)
  );

  // issue window, oldest request in slot 0
  logic [1:0]         slot_valid;
  logic [OP_BITS-1:0] slot_op [2];
  logic [6:0]         slot_chan [2];
  logic [1:0]         slot_err;
  logic [1:0]         slot_bank [2];
  logic [7:0]         slot_addr [2];
  logic [1:0]         issue;
  logic [1:0]         slot_busy;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_chan[i] = slot_op[i][OP_BITS-1:OP_BITS-7];
      slot_err[i] = slot_op[i][ENTRY_BITS];
      slot_bank[i] = slot_op[i][1:0];
      slot_addr[i] = channel_base(slot_chan[i]) + 8'(slot_op[i][ENTRY_BITS-1:2]);
      slot_busy[i] = busy[slot_bank[i]];
    end

    // transmit reads always go, receive reads wait for a bank without a write
    if (WRITES_WIN != 0) begin
      issue[0] = slot_valid[0] & (slot_err[0] | ~slot_busy[0]);
      issue[1] = issue[0] & slot_valid[1]
               & (slot_err[1] | (~slot_busy[1] & (slot_err[0] | (slot_bank[0] != slot_bank[1]))));
    end else begin
      issue[0] = slot_valid[0];
      issue[1] = issue[0] & slot_valid[1] & (slot_err[0] | slot_err[1] | (slot_bank[0] != slot_bank[1]));
    end

    for (int b = 0; b < BANKS; b++) begin
      read_en[b] = (issue[0] & ~slot_err[0] & (slot_bank[0] == 2'(b)))
                 | (issue[1] & ~slot_err[1] & (slot_bank[1] == 2'(b)));
      read_addr[b] = (issue[0] & ~slot_err[0] & (slot_bank[0] == 2'(b))) ? slot_addr[0] : slot_addr[1];
    end
  end

  logic               keep_first;
  logic               keep_second;
  logic [1:0]         slot_valid_next;
  logic [OP_BITS-1:0] slot_op_next [2];

  always_comb begin
    keep_first = slot_valid[0] & ~issue[0];
    keep_second = slot_valid[1] & ~issue[1];
    slot_op_next[0] = slot_op[0];
    slot_op_next[1] = slot_op[1];
    slot_valid_next = slot_valid;
    op_take = 2'd0;
    if (keep_first && keep_second) begin
      op_take = 2'd0;
    end else if (keep_first) begin
      slot_op_next[1] = op_head[0];
      slot_valid_next[1] = op_count != '0;
      op_take = {1'b0, op_count != '0};
    end else if (keep_second) begin
      slot_op_next[0] = slot_op[1];
      slot_op_next[1] = op_head[0];
      slot_valid_next = {op_count != '0, 1'b1};
      op_take = {1'b0, op_count != '0};
    end else begin
      slot_op_next[0] = op_head[0];
      slot_op_next[1] = op_head[1];
      slot_valid_next = {op_count > OP_COUNT_BITS'(1), op_count != '0};
      op_take = (op_count > OP_COUNT_BITS'(1)) ? 2'd2 : {1'b0, op_count != '0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    slot_op[0] <= slot_op_next[0];
    slot_op[1] <= slot_op_next[1];
  end

  // responses: macro read, read data register, then parity check
  logic [1:0] s1_valid;
  logic [1:0] s1_err;
  logic [6:0] s1_chan [2];
  logic [1:0] s1_bank [2];
  logic [1:0] s2_valid;
  logic [1:0] s2_err;
  logic [6:0] s2_chan [2];
  logic [1:0] s2_bank [2];
  logic [1:0] release_valid;
  logic [1:0] rsp_parity;

  assign release_valid = s1_valid & ~s1_err;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= '0;
      s2_valid <= '0;
      rsp_valid <= '0;
      rsp_parity <= '0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      rsp_valid <= s2_valid;
      for (int i = 0; i < 2; i++) begin
        rsp_parity[i] <= s2_valid[i] & ~s2_err[i]
                       & ((^read_word[s2_bank[i]][33:0]) | (^read_word[s2_bank[i]][67:34]));
      end
    end
  end

  logic [67:0] rsp_word [2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      s1_err[i] <= slot_err[i];
      s1_chan[i] <= slot_chan[i];
      s1_bank[i] <= slot_bank[i];
      s2_err[i] <= s1_err[i];
      s2_chan[i] <= s1_chan[i];
      s2_bank[i] <= s1_bank[i];
      rsp_word[i] <= read_word[s2_bank[i]];
      rsp_error[i] <= s2_err[i] | (^read_word[s2_bank[i]][33:0]) | (^read_word[s2_bank[i]][67:34]);
    end
    rsp_chan0 <= s2_chan[0];
    rsp_chan1 <= s2_chan[1];
  end

  assign rsp_data0 = {rsp_word[0][66:34], rsp_word[0][32:0]};
  assign rsp_data1 = {rsp_word[1][66:34], rsp_word[1][32:0]};

  // queue counts
  logic [N_CHANNELS-1:0] counter_clear;

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (rst) begin
        alloc_count[c] <= '0;
        ready_count[c] <= '0;
        drops[c] <= '0;
        empties[c] <= '0;
      end else begin
        alloc_count[c] <= alloc_count[c]
                        + COUNT_BITS'(arr_valid[0] && arr_chan[0] == 7'(c))
                        + COUNT_BITS'(arr_valid[1] && arr_chan[1] == 7'(c))
                        - COUNT_BITS'(release_valid[0] && s1_chan[0] == 7'(c))
                        - COUNT_BITS'(release_valid[1] && s1_chan[1] == 7'(c));
        ready_count[c] <= ready_count[c]
                        + COUNT_BITS'(ret_valid[0] && ret_chan[0] == 7'(c))
                        + COUNT_BITS'(ret_valid[1] && ret_chan[1] == 7'(c))
                        - COUNT_BITS'(p2_pop[0] && p2_chan[0] == 7'(c))
                        - COUNT_BITS'(p2_pop[1] && p2_chan[1] == 7'(c));
        drops[c] <= add_saturate8(counter_clear[c] ? 8'd0 : drops[c],
                                  2'(drop_valid[0] && arr_chan[0] == 7'(c))
                                  + 2'(drop_valid[1] && arr_chan[1] == 7'(c)));
        empties[c] <= add_saturate8(counter_clear[c] ? 8'd0 : empties[c],
                                    2'(p2_empty[0] && p2_chan[0] == 7'(c))
                                    + 2'(p2_empty[1] && p2_chan[1] == 7'(c)));
      end
    end
  end

  for (genvar c = 0; c < N_CHANNELS; c++) begin : g_fill
    assign fill[c*FILL_BITS +: FILL_BITS] = FILL_BITS'(ready_count[c]);
  end

  // client flow control
  generate
    if (WRITES_WIN != 0) begin : g_no_ready
      assign wr_ready = 1'b1;
    end else begin : g_ready
      // wr_ready is left unregistered because cli_in registers it at the port. The transfer at
      // the port and the next one count as two blocks in every bank, writes at the tail lookup
      // count by what they hold in every bank, and later writes only in their own bank.
      logic             ready_last;
      logic [1:0]       lookup_bank [2];
      logic [2:0]       known [BANKS];
      logic [2:0]       unknown;
      logic [2:0]       offered;
      logic [BANKS-1:0] bank_ok;
      logic             order_room;

      // the second write of a channel pair is placed after the first without waiting for its
      // accept, which is safe because a dropped first write leaves its own charge to the second
      assign lookup_bank[0] = tail_in[0][1:0];
      assign lookup_bank[1] = (w1_valid[0] && w1_same) ? tail_in[0][1:0] + 2'd1 : tail_in[1][1:0];

      always_comb begin
        unknown = 3'(in_valid[0]) + 3'(in_valid[1]);
        offered = ready_last ? 3'd4 : 3'd2;
        for (int b = 0; b < BANKS; b++) begin
          known[b] = arrivals[b] + 3'(w1_valid[0] && lookup_bank[0] == 2'(b))
                   + 3'(w1_valid[1] && lookup_bank[1] == 2'(b));
          bank_ok[b] = 32'(staged[b]) + 32'(known[b]) + 32'(unknown) + 32'(offered) <= STAGING_SLOTS;
        end
        order_room = 32'(order_held) + 32'(arr_valid[0]) + 32'(arr_valid[1]) + 32'(w1_valid[0])
                   + 32'(w1_valid[1]) + 32'(unknown) + 32'(offered) <= ORDER_DEPTH;
      end

      assign wr_ready = (&bank_ok) & order_room;

      always_ff @(posedge clk) begin
        if (rst) begin
          ready_last <= 1'b0;
        end else begin
          ready_last <= wr_ready;
        end
      end
    end
  endgenerate

  // request room
  logic [REQUEST_BITS-1:0] requests_held;
  logic [1:0]              issued;
  logic [1:0]              entering;

  assign issued = {1'b0, issue[0]} + {1'b0, issue[1]};
  assign entering = {1'b0, p0_req[0]} + {1'b0, p0_req[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      requests_held <= '0;
      rd_room <= 1'b0;
    end else begin
      requests_held <= requests_held + REQUEST_BITS'(entering) - REQUEST_BITS'(issued);
      rd_room <= 32'(requests_held) + 32'(entering) + 2 + ROOM_PLACES <= OP_DEPTH + 2;
    end
  end

  // registers
  logic        reg_pending;
  logic        counters_hit;
  logic        buffer_hit;
  logic        pending_counters;
  logic        pending_write;
  logic        pending_inject;
  logic [6:0]  reg_chan;
  logic        counters_refused;
  logic [15:0] counters_value;
  logic [15:0] parity_count;
  logic        parity_clear;

  assign counters_hit = reg_addr[15:7] == COUNTERS_BASE[15:7];
  assign buffer_hit = reg_addr == BUFFER_ADDR;
  assign counters_refused = pending_write | (reg_chan >= 7'(N_CHANNELS));

  always_ff @(posedge clk) begin
    reg_chan <= reg_addr[6:0];
    pending_counters <= counters_hit;
    pending_write <= reg_write;
    pending_inject <= reg_wdata[0];
  end

  always_comb begin
    counters_value = '0;
    for (int c = 0; c < N_CHANNELS; c++) begin
      counters_value = counters_value | ({empties[c], drops[c]} & {16{reg_chan == 7'(c)}});
    end
    for (int c = 0; c < N_CHANNELS; c++) begin
      counter_clear[c] = reg_pending & pending_counters & ~counters_refused & (reg_chan == 7'(c));
    end
  end

  assign parity_clear = reg_pending & ~pending_counters & ~pending_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_pending <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_err <= 1'b0;
      inject_armed <= 1'b0;
      parity_count <= '0;
    end else begin
      reg_pending <= reg_req & (counters_hit | buffer_hit);
      reg_ack <= reg_pending;
      reg_rdata <= '0;
      reg_err <= 1'b0;
      if (reg_pending && pending_counters) begin
        reg_err <= counters_refused;
        reg_rdata <= counters_refused ? 32'd0 : {16'd0, counters_value};
      end else if (reg_pending && !pending_write) begin
        reg_rdata <= {16'd0, parity_count};
      end
      if (reg_pending && !pending_counters && pending_write && pending_inject) begin
        inject_armed <= 1'b1;
      end else if (|accept) begin
        inject_armed <= 1'b0;
      end
      parity_count <= add_saturate16(parity_clear ? 16'd0 : parity_count,
                                     2'(rsp_parity[0]) + 2'(rsp_parity[1]));
    end
  end

  // assertions wait for the first reset, because a random start can show a clock edge before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // checks
  a_read_pair: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(issue[1] && !slot_err[0] && !slot_err[1] && slot_bank[0] == slot_bank[1]));
  a_read_after_write: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(WRITES_WIN != 0 && |(read_en & busy)));

endmodule

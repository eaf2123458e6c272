`timescale 1ps/1ps

module dmp_rx_tb;

  parameter int N_CHANNELS = 64;
  localparam int Q = 4 * (256 / N_CHANNELS);
  localparam int FILL_BITS = 11;

  // format: 8 FG slots of 48 sub-slots, two frames a multiframe
  localparam int N_SUB = 48;
  localparam int MF_FRAMES = 2;
  localparam int MF_POSITIONS = MF_FRAMES * (N_SUB + 1) * 20;

  // calendar: channel c owns sub-slots c, c + 16 and c + 32 of every FG slot
  localparam int ACTIVE = 16;
  localparam int SUB_PER_CHANNEL = 3 * 8;
  localparam int P = MF_FRAMES * SUB_PER_CHANNEL;

  localparam int CNT_DELAY = 5;
  localparam int WRITE_DELAY = 3;
  localparam int MF_DELAY = 2;

  localparam int MF_TOTAL = 40;
  localparam int SETTLE_MF = 10;
  localparam int STEADY_MF = 20;
  localparam int CHANGE_MF = 24;
  localparam int CHANGE_CHAN = 3;
  localparam int CHANGE_COUNT = 40;

  // this channel gets one block a multiframe more than its count says, which only the integrator can absorb
  localparam int EXTRA_CHAN = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #339 clk = ~clk;

  logic [1:0]  cnt_valid;
  logic [6:0]  cnt_chan0;
  logic [6:0]  cnt_chan1;
  logic [17:0] cnt_value0;
  logic [17:0] cnt_value1;
  logic        mf_start;
  logic [N_CHANNELS*FILL_BITS-1:0] queue_fill;
  logic        freq_we;
  logic [6:0]  freq_chan;
  logic [31:0] freq_value;
  logic        init_done;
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
  logic [1:0]  out_valid;
  logic [6:0]  out_chan0;
  logic [6:0]  out_chan1;
  logic [65:0] out_data0;
  logic [65:0] out_data1;
  logic [65:0] client_out_data0;
  logic [65:0] client_out_data1;
  logic [6:0]  client_out_chan0;
  logic [6:0]  client_out_chan1;
  logic [1:0]  client_out_valid;

  dmp_update #(.N_CHANNELS(N_CHANNELS)) u_update (
    .clk(clk), .rst(rst),
    .cnt_valid(cnt_valid), .cnt_chan0(cnt_chan0), .cnt_chan1(cnt_chan1),
    .cnt_value0(cnt_value0), .cnt_value1(cnt_value1),
    .cnt_pending(1'b0), .mf_start(mf_start), .queue_fill(queue_fill),
    .page_settled(1'b0), .limit_value(18'd0),
    .freq_we(freq_we), .freq_chan(freq_chan), .freq_value(freq_value), .init_done(init_done)
  );

  dmp_nco #(.N_CHANNELS(N_CHANNELS)) u_nco (
    .clk(clk), .rst(rst), .scan_en(1'b0), .init_done(init_done),
    .freq_we(freq_we), .freq_chan(freq_chan), .freq_value(freq_value),
    .mf_start(mf_start), .queue_fill(queue_fill),
    .rd_room(rd_room), .rd_req(rd_req), .rd_chan0(rd_chan0), .rd_chan1(rd_chan1),
    .rsp_valid(rsp_valid), .rsp_chan0(rsp_chan0), .rsp_chan1(rsp_chan1),
    .rsp_data0(rsp_data0), .rsp_data1(rsp_data1), .rsp_error(rsp_error),
    .out_valid(out_valid), .out_chan0(out_chan0), .out_chan1(out_chan1),
    .out_data0(out_data0), .out_data1(out_data1)
  );

  cli_out u_out (
    .clk(clk), .rst(rst),
    .out_valid(out_valid), .out_chan0(out_chan0), .out_chan1(out_chan1),
    .out_data0(out_data0), .out_data1(out_data1),
    .client_out_data0(client_out_data0), .client_out_data1(client_out_data1),
    .client_out_chan0(client_out_chan0), .client_out_chan1(client_out_chan1),
    .client_out_valid(client_out_valid)
  );

  int cycle = 0;
  int errors = 0;

  // scheduled events of the line model
  typedef struct {
    int          due;
    logic [6:0]  chan;
    logic [17:0] value;
  } count_event_t;

  typedef struct {
    int          due;
    logic [6:0]  chan;
    logic [65:0] block;
  } write_event_t;

  count_event_t count_events[$];
  write_event_t write_events[$];
  int           mf_events[$];

  // buffer model: per-channel queues, reads answered in order after 3 to 7 cycles
  logic [65:0] queue_data [N_CHANNELS][64];
  int          queue_head [N_CHANNELS];
  int          queue_size [N_CHANNELS];
  int          drops [N_CHANNELS];
  int          empty_reads = 0;

  typedef struct {
    int          due;
    logic [6:0]  chan;
  } read_event_t;

  read_event_t read_events[$];
  int          last_read_due = 0;

  typedef struct {
    logic [6:0]  chan;
    logic [65:0] block;
    logic        error;
  } response_t;

  response_t responses[$];

  // line model state
  int    position = 0;
  int    mf_index = 0;
  int    rate_acc = 0;
  int    count_now [N_CHANNELS];
  int    count_next [N_CHANNELS];
  int    modulator [N_CHANNELS];
  bit    first_seen [N_CHANNELS];
  int    sent_seq [N_CHANNELS];
  int    arrivals_mf [N_CHANNELS];

  // scoreboard state
  int    expect_seq [N_CHANNELS];
  int    out_mf [N_CHANNELS];
  int    out_total = 0;
  int    fill_low [N_CHANNELS];
  int    fill_high [N_CHANNELS];
  int    rate_errors = 0;
  int    level_errors = 0;
  int    worst_rate = 0;
  int    worst_level = 0;

  function automatic int schedule_count(int mf, int chan);
    if (chan >= ACTIVE) begin
      return 0;
    end
    if (mf == 0) begin
      return 0;
    end
    if (chan == CHANGE_CHAN && mf >= CHANGE_MF) begin
      return CHANGE_COUNT;
    end
    return 20 + chan;
  endfunction

  task automatic line_position();
    int row;
    int slot;
    int frame_row;
    int chan;
    row = (position % MF_POSITIONS) / 20;
    slot = position % 20;
    frame_row = row % (N_SUB + 1);
    if (position % MF_POSITIONS == 0) begin
      for (int c = 0; c < N_CHANNELS; c++) begin
        count_now[c] = count_next[c];
        modulator[c] = 0;
        first_seen[c] = 1'b0;
      end
      mf_events.push_back(cycle + MF_DELAY);
    end
    if (slot < 8 && frame_row != 0) begin
      chan = (frame_row - 1) % 16;
      if (!first_seen[chan]) begin
        first_seen[chan] = 1'b1;
        count_next[chan] = schedule_count(mf_index + 1, chan);
        count_events.push_back('{cycle + CNT_DELAY, 7'(chan), 18'(count_next[chan])});
        if (chan == EXTRA_CHAN && count_now[chan] != 0) begin
          write_events.push_back('{cycle + WRITE_DELAY, 7'(chan),
                                   {25'd0, 7'(chan), 32'(sent_seq[chan]), 2'b01}});
          sent_seq[chan]++;
          arrivals_mf[chan]++;
        end
      end else begin
        modulator[chan] += count_now[chan];
        if (modulator[chan] >= P - 1) begin
          modulator[chan] -= P - 1;
          write_events.push_back('{cycle + WRITE_DELAY, 7'(chan),
                                   {25'd0, 7'(chan), 32'(sent_seq[chan]), 2'b01}});
          sent_seq[chan]++;
          arrivals_mf[chan]++;
        end
      end
    end
    position++;
    if (position % MF_POSITIONS == 0) begin
      mf_index++;
    end
  endtask

  // fill seen by the units, registered as the buffer does
  always @(posedge clk) begin
    for (int c = 0; c < N_CHANNELS; c++) begin
      queue_fill[c*FILL_BITS +: FILL_BITS] <= FILL_BITS'(queue_size[c]);
    end
  end

  // directed count patterns, then the line
  logic        line_on = 1'b0;
  logic [1:0]  drive_valid;
  logic [6:0]  drive_chan0;
  logic [6:0]  drive_chan1;
  logic [17:0] drive_value0;
  logic [17:0] drive_value1;
  logic        directed = 1'b0;

  int          directed_time [N_CHANNELS];
  int          latency_worst = 0;
  int          latency_seen = 0;
  int          latency_single = -1;

  always @(posedge clk) begin
    int n;
    cycle <= cycle + 1;

    // positions at 1.0593 a cycle, two at most
    if (line_on) begin
      rate_acc = rate_acc + 10593;
      n = 0;
      while (rate_acc >= 10000 && n < 2) begin
        rate_acc = rate_acc - 10000;
        line_position();
        n++;
      end
    end

    // counts to the update, two a cycle at most
    cnt_valid <= 2'b00;
    if (directed) begin
      cnt_valid <= drive_valid;
      cnt_chan0 <= drive_chan0;
      cnt_chan1 <= drive_chan1;
      cnt_value0 <= drive_value0;
      cnt_value1 <= drive_value1;
    end else if (count_events.size() > 0 && count_events[0].due <= cycle) begin
      cnt_valid <= 2'b01;
      cnt_chan0 <= count_events[0].chan;
      cnt_value0 <= count_events[0].value;
      void'(count_events.pop_front());
      if (count_events.size() > 0 && count_events[0].due <= cycle) begin
        cnt_valid <= 2'b11;
        cnt_chan1 <= count_events[0].chan;
        cnt_value1 <= count_events[0].value;
        void'(count_events.pop_front());
      end
    end

    mf_start <= 1'b0;
    if (mf_events.size() > 0 && mf_events[0] <= cycle) begin
      mf_start <= 1'b1;
      void'(mf_events.pop_front());
    end

    // writes commit into the queues; a full queue drops
    while (write_events.size() > 0 && write_events[0].due <= cycle) begin
      int chan;
      chan = int'(write_events[0].chan);
      if (queue_size[chan] >= Q) begin
        drops[chan]++;
      end else begin
        queue_data[chan][(queue_head[chan] + queue_size[chan]) % 64] = write_events[0].block;
        queue_size[chan]++;
      end
      void'(write_events.pop_front());
    end

    // read requests: pop at their due cycle, answer one cycle later
    for (int k = 0; k < 2; k++) begin
      if (rd_req[k]) begin
        int due;
        due = cycle + 3 + int'($urandom_range(4));
        if (due < last_read_due) begin
          due = last_read_due;
        end
        last_read_due = due;
        read_events.push_back('{due, k == 0 ? rd_chan0 : rd_chan1});
      end
    end
    rsp_valid <= 2'b00;
    n = 0;
    while (read_events.size() > 0 && read_events[0].due <= cycle && n < 2) begin
      response_t r;
      int chan;
      r.chan = read_events[0].chan;
      chan = int'(r.chan);
      if (queue_size[chan] == 0) begin
        r.error = 1'b1;
        r.block = '0;
        empty_reads++;
      end else begin
        r.error = 1'b0;
        r.block = queue_data[chan][queue_head[chan]];
        queue_head[chan] = (queue_head[chan] + 1) % 64;
        queue_size[chan]--;
      end
      void'(read_events.pop_front());
      if (n == 0) begin
        rsp_chan0 <= r.chan;
        rsp_data0 <= r.block;
        rsp_error[0] <= r.error;
      end else begin
        rsp_chan1 <= r.chan;
        rsp_data1 <= r.block;
        rsp_error[1] <= r.error;
      end
      n++;
    end
    rsp_valid <= (n == 2) ? 2'b11 : (n == 1) ? 2'b01 : 2'b00;

    // read room falls now and then for a few cycles
    if (rd_room) begin
      rd_room <= $urandom_range(63) != 0;
    end else begin
      rd_room <= $urandom_range(3) == 0;
    end
  end

  // no control output unknown once reset is over
  always @(posedge clk) begin
    if (!rst && $isunknown({rd_req, freq_we, init_done, client_out_valid})) begin
      $display("ERROR cycle %0d: control output unknown", cycle);
      errors++;
    end
  end

  // scoreboard at the pins
  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (client_out_valid[k]) begin
        logic [6:0]  chan;
        logic [65:0] block;
        chan = k == 0 ? client_out_chan0 : client_out_chan1;
        block = k == 0 ? client_out_data0 : client_out_data1;
        if (block == fgm_pkg::BLOCK_ERROR) begin
          $display("ERROR cycle %0d: error block on channel %0d", cycle, chan);
          errors++;
        end else if (block[40:34] != chan || int'(block[33:2]) != expect_seq[chan]) begin
          $display("ERROR cycle %0d: channel %0d block %h, expected sequence %0d", cycle, chan, block,
                   expect_seq[chan]);
          errors++;
        end
        expect_seq[chan]++;
        out_mf[chan]++;
        out_total++;
      end
    end
  end

  // per multiframe: blocks out against the count in force, fill range
  always @(posedge clk) begin
    for (int c = 0; c < ACTIVE; c++) begin
      int level;
      level = int'(queue_fill[c*FILL_BITS +: FILL_BITS]);
      if (level < fill_low[c]) fill_low[c] <= level;
      if (level > fill_high[c]) fill_high[c] <= level;
    end
    if (mf_start) begin
      if ($test$plusargs("trace")) begin
        $display("mf %0d: channel %0d in %0d out %0d fill %0d..%0d", mf_index, EXTRA_CHAN, arrivals_mf[EXTRA_CHAN],
                 out_mf[EXTRA_CHAN], fill_low[EXTRA_CHAN], fill_high[EXTRA_CHAN]);
        $display("mf %0d: channel 0 in %0d out %0d fill %0d..%0d, channel %0d in %0d out %0d fill %0d..%0d",
                 mf_index, arrivals_mf[0], out_mf[0], fill_low[0], fill_high[0], CHANGE_CHAN,
                 arrivals_mf[CHANGE_CHAN], out_mf[CHANGE_CHAN], fill_low[CHANGE_CHAN], fill_high[CHANGE_CHAN]);
      end
      if (mf_index >= SETTLE_MF) begin
        for (int c = 0; c < ACTIVE; c++) begin
          int diff;
          int centre;
          diff = out_mf[c] - arrivals_mf[c];
          if (diff < 0) diff = -diff;
          if (diff > worst_rate) worst_rate = diff;
          if (diff > 2) begin
            $display("ERROR mf %0d: channel %0d moved %0d blocks out, %0d in", mf_index, c, out_mf[c],
                     arrivals_mf[c]);
            rate_errors++;
          end
          centre = fill_low[c] + fill_high[c] - Q;
          if (centre < 0) centre = -centre;
          if (centre > worst_level) worst_level = centre;
          if (fill_low[c] < 1 || fill_high[c] > Q || centre > 5 || (mf_index >= STEADY_MF && centre > 3)) begin
            $display("ERROR mf %0d: channel %0d fill ranged %0d to %0d", mf_index, c, fill_low[c],
                     fill_high[c]);
            level_errors++;
          end
        end
      end
      for (int c = 0; c < N_CHANNELS; c++) begin
        out_mf[c] <= 0;
        arrivals_mf[c] = 0;
        fill_low[c] <= 1000;
        fill_high[c] <= 0;
      end
    end
  end

  // frequency writes: latency of the directed counts, and the load at the multiframe start
  logic [31:0] change_freq;
  int          change_write_cycle = -1;
  int          change_mf_checked = 0;

  logic [31:0] probe_next [N_CHANNELS];
  logic [31:0] probe_cur [N_CHANNELS];

  for (genvar c = 0; c < N_CHANNELS; c++) begin : g_probe
    assign probe_next[c] = u_nco.g_chan[c].freq_next;
    assign probe_cur[c] = u_nco.g_chan[c].freq_cur;
  end

  logic [6:0]  written_chan;
  logic [31:0] written_value;
  logic        written = 1'b0;
  int          latency_line_worst = 0;

  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (cnt_valid[k]) begin
        directed_time[k == 0 ? cnt_chan0 : cnt_chan1] <= cycle;
      end
    end
    written <= freq_we;
    written_chan <= freq_chan;
    written_value <= freq_value;
    if (written && probe_next[written_chan] != written_value) begin
      $display("ERROR cycle %0d: channel %0d took frequency %h, written %h", cycle, written_chan,
               probe_next[written_chan], written_value);
      errors++;
    end
    if (freq_we) begin
      if (directed_time[freq_chan] >= 0) begin
        int latency;
        latency = cycle - directed_time[freq_chan];
        if (directed) begin
          latency_seen++;
          if (latency > latency_worst) latency_worst = latency;
          if (latency_single < 0) latency_single = latency;
        end else if (latency > latency_line_worst) begin
          latency_line_worst = latency;
        end
        directed_time[freq_chan] <= -1;
      end
      if (freq_chan == 7'(CHANGE_CHAN) && line_on && mf_index == CHANGE_MF - 1) begin
        change_freq <= freq_value;
        change_write_cycle <= cycle;
      end
    end
    if (change_write_cycle >= 0 && cycle == change_write_cycle + 2) begin
      if (probe_cur[CHANGE_CHAN] == change_freq) begin
        $display("ERROR cycle %0d: new frequency in force before its multiframe", cycle);
        errors++;
      end
    end
    if (mf_start && change_write_cycle >= 0 && change_mf_checked == 0) begin
      change_mf_checked <= 1;
    end
    if (change_mf_checked == 1) begin
      change_mf_checked <= 2;
      if (probe_cur[CHANGE_CHAN] != change_freq) begin
        $display("ERROR cycle %0d: frequency %h not loaded at the multiframe start", cycle, change_freq);
        errors++;
      end
    end
  end

  task automatic drive_pattern(input logic [1:0] pattern [6], input int first_chan);
    int chan;
    chan = first_chan;
    for (int k = 0; k < 6; k++) begin
      @(negedge clk);
      drive_valid = pattern[k];
      if (pattern[k][0]) begin
        drive_chan0 = 7'(chan % N_CHANNELS);
        drive_value0 = 18'(10 + chan % N_CHANNELS);
        chan++;
      end
      if (pattern[k][1]) begin
        drive_chan1 = 7'(chan % N_CHANNELS);
        drive_value1 = 18'(10 + chan % N_CHANNELS);
        chan++;
      end
    end
    @(negedge clk);
    drive_valid = 2'b00;
    repeat (30) @(negedge clk);
  endtask

  initial begin
    logic [1:0] burst [6];
    logic [1:0] row [6];
    int start;
    for (int c = 0; c < N_CHANNELS; c++) begin
      count_now[c] = 0;
      count_next[c] = 0;
      modulator[c] = 0;
      sent_seq[c] = 0;
      expect_seq[c] = 0;
      drops[c] = 0;
      queue_head[c] = 0;
      queue_size[c] = 0;
      directed_time[c] = -1;
      arrivals_mf[c] = 0;
    end
    cnt_valid = 2'b00;
    rsp_valid = 2'b00;
    mf_start = 1'b0;
    rd_room = 1'b1;
    drive_valid = 2'b00;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    start = cycle;

    // register file clear
    wait (init_done);
    if (cycle - start < 128 || cycle - start > 131) begin
      $display("ERROR: init_done after %0d cycles", cycle - start);
      errors++;
    end

    // one count alone, then eight in four cycles, then a row's pattern 2, 2, -, -, 2, 2
    directed = 1'b1;
    burst = '{2'b01, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00};
    drive_pattern(burst, 40);
    if (latency_single != 8) begin
      $display("ERROR: a lone count took %0d cycles to its frequency", latency_single);
      errors++;
    end
    latency_worst = 0;
    burst = '{2'b11, 2'b11, 2'b11, 2'b11, 2'b00, 2'b00};
    drive_pattern(burst, 41);
    $display("eight counts in four cycles: %0d frequencies, worst latency %0d", latency_seen - 1, latency_worst);
    if (latency_seen != 9 || latency_worst > 12) begin
      $display("ERROR: eight counts in four cycles");
      errors++;
    end
    latency_worst = 0;
    row = '{2'b11, 2'b11, 2'b00, 2'b00, 2'b11, 2'b11};
    drive_pattern(row, 49);
    $display("row pattern: %0d frequencies, worst latency %0d", latency_seen - 9, latency_worst);
    if (latency_seen != 17 || latency_worst > 10) begin
      $display("ERROR: row pattern of counts");
      errors++;
    end
    directed = 1'b0;

    // steady line traffic
    line_on = 1'b1;
    wait (mf_index == MF_TOTAL);
    repeat (10) @(negedge clk);

    for (int c = 0; c < ACTIVE; c++) begin
      if (drops[c] != 0) begin
        $display("ERROR: channel %0d dropped %0d blocks", c, drops[c]);
        errors++;
      end
    end
    if (empty_reads != 0) begin
      $display("ERROR: %0d reads of an empty queue", empty_reads);
      errors++;
    end
    if (change_mf_checked != 2) begin
      $display("ERROR: the count change was not seen");
      errors++;
    end
    $display("blocks out %0d, worst rate difference %0d, worst fill centre offset %0d/2", out_total, worst_rate,
             worst_level);
    $display("worst count-to-frequency latency under line traffic: %0d", latency_line_worst);
    if (latency_line_worst > 8) begin
      $display("ERROR: a count without contention took %0d cycles", latency_line_worst);
      errors++;
    end
    errors += rate_errors + level_errors;
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("ERROR: watchdog");
    $finish;
  end

endmodule

// modulator array against a plain model of the rule, both count-write styles
module sdm_array_tb;

  localparam int N = 64;
  localparam int CB = 18;
  localparam int SB = 12;
  localparam int LATENCY = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [2:0]       mf_log2;
  logic [N*SB-1:0]  count_page0;
  logic [N*SB-1:0]  count_page1;
  logic [1:0]       in_valid;
  logic [6:0]       in_chan0;
  logic [6:0]       in_chan1;
  logic             in_page;
  logic             in_page_next;
  logic             in_mf_start;
  logic [15:0]      in_tag;
  logic [1:0]       wr_valid;
  logic [6:0]       wr_chan0;
  logic [6:0]       wr_chan1;
  logic [CB-1:0]    wr_count0;
  logic [CB-1:0]    wr_count1;
  logic [6:0]       force_chan;

  logic [1:0]       out_valid [2];
  logic [1:0]       out_overhead [2];
  logic [1:0]       out_data [2];
  logic [6:0]       out_chan0 [2];
  logic [6:0]       out_chan1 [2];
  logic [CB-1:0]    out_count0 [2];
  logic [CB-1:0]    out_count1 [2];
  logic [CB-1:0]    out_limit0 [2];
  logic [CB-1:0]    out_limit1 [2];
  logic             out_mf_start [2];
  logic [15:0]      out_tag [2];
  logic [CB-1:0]    force_count [2];

  for (genvar d = 0; d < 2; d++) begin : g_dut
    sdm_array #(.N_CHANNELS(N), .STAGED(d), .TAG_BITS(16)) u_dut (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .cfg_mf_log2(mf_log2),
      .count_page0(count_page0),
      .count_page1(count_page1),
      .in_flag(1'b1),
      .in_valid(in_valid),
      .in_chan0(in_chan0),
      .in_chan1(in_chan1),
      .in_page(in_page),
      .in_page_next(in_page_next),
      .in_mf_start(in_mf_start),
      .in_tag(in_tag),
      .out_flag(),
      .out_valid(out_valid[d]),
      .out_overhead(out_overhead[d]),
      .out_data(out_data[d]),
      .out_chan0(out_chan0[d]),
      .out_chan1(out_chan1[d]),
      .out_count0(out_count0[d]),
      .out_count1(out_count1[d]),
      .out_limit0(out_limit0[d]),
      .out_limit1(out_limit1[d]),
      .out_mf_start(out_mf_start[d]),
      .out_tag(out_tag[d]),
      .wr_valid(wr_valid),
      .wr_chan0(wr_chan0),
      .wr_chan1(wr_chan1),
      .wr_count0(wr_count0),
      .wr_count1(wr_count1),
      .force_chan(force_chan),
      .force_count(force_count[d])
    );
  end

  // plain model: acc += Cm, data when acc >= P - 1, which is then subtracted
  int acc [2][N];
  int first [2][N];
  int force_model [2][N];
  int next_model [2][N];
  int staged_model [2][N];
  int data_seen [2][N];
  int positions_seen [2][N];

  function automatic int subslots(int page, int c);
    if (c >= N) return 0;
    return page != 0 ? int'(count_page1[c*SB +: SB]) : int'(count_page0[c*SB +: SB]);
  endfunction

  function automatic int last_position(int s);
    if (s == 0) return 0;
    return (s << mf_log2) - 1;
  endfunction

  typedef struct {
    bit valid;
    bit overhead;
    bit data;
    int chan;
    int count;
    int limit;
  } lane_result;

  typedef struct {
    lane_result lane [2][2];
    bit mf_start;
    int tag;
  } pair_result;

  pair_result expected [$];

  function automatic lane_result step(int d, bit valid, int c, int page, int page_next);
    lane_result result;
    int s;
    int limit;
    int cm;
    result = '{default: 0};
    result.chan = c;
    s = subslots(page, c);
    if (!valid || s == 0) return result;
    result.valid = 1;
    result.count = next_model[d][c];
    result.limit = last_position(subslots(page_next, c));
    if (page != page_next && last_position(s) > result.limit) result.limit = last_position(s);
    positions_seen[d][c]++;
    if (first[d][c] != 0) begin
      first[d][c] = 0;
      result.overhead = 1;
      return result;
    end
    limit = last_position(s);
    cm = force_model[d][c] > limit ? limit : force_model[d][c];
    acc[d][c] += cm;
    if (acc[d][c] >= limit) begin
      acc[d][c] -= limit;
      result.data = 1;
      data_seen[d][c]++;
    end
    return result;
  endfunction

  int errors = 0;
  int checked = 0;
  int counted = 0;
  bit consistent [N];

  // exactly Cm data positions among the P - 1 after the overhead
  task automatic check_counts(int d, int page);
    for (int c = 0; c < N; c++) begin
      int limit;
      int cm;
      if (!consistent[c]) continue;
      limit = last_position(subslots(page, c));
      cm = force_model[d][c] > limit ? limit : force_model[d][c];
      if (positions_seen[d][c] != limit + 1 || data_seen[d][c] != cm) begin
        $display("ERROR count dut %0d chan %0d: %0d positions, %0d data, Cm %0d P-1 %0d", d, c, positions_seen[d][c], data_seen[d][c], cm, limit);
        errors++;
      end
      counted++;
    end
  endtask

  task automatic load_model(int d);
    for (int c = 0; c < N; c++) begin
      force_model[d][c] = first[d][c] != 0 ? 0 : next_model[d][c];
      if (d == 1) next_model[d][c] = staged_model[d][c];
      acc[d][c] = 0;
      first[d][c] = 1;
      data_seen[d][c] = 0;
      positions_seen[d][c] = 0;
    end
  endtask

  function automatic bit lane_matches(int d, int lane, lane_result want);
    bit valid;
    bit overhead;
    bit data;
    int chan;
    int count;
    int limit;
    valid = out_valid[d][lane];
    overhead = out_overhead[d][lane];
    data = out_data[d][lane];
    chan = lane == 0 ? int'(out_chan0[d]) : int'(out_chan1[d]);
    count = lane == 0 ? int'(out_count0[d]) : int'(out_count1[d]);
    limit = lane == 0 ? int'(out_limit0[d]) : int'(out_limit1[d]);
    if (valid != want.valid) return 0;
    if (!want.valid) return overhead == 0 && data == 0;
    return overhead == want.overhead && data == want.data && chan == want.chan && count == want.count && limit == want.limit;
  endfunction

  // stimulus
  int page_now;
  int page_after;
  int cycle = 0;
  int quiet_until = 0;
  int force_check_from = 0;
  int force_pending = -1;
  int last_chan = 0;
  int body_chan0;
  int body_chan1;
  int seed_value;

  function automatic int random_chan(int c_prev);
    int r;
    r = $urandom_range(0, 99);
    if (r < 35) return c_prev;
    if (r < 70) return $urandom_range(0, 7);
    if (r < 73) return $urandom_range(N, 127);
    return $urandom_range(0, N - 1);
  endfunction

  task automatic randomize_page(int page, bit narrow);
    for (int c = 0; c < N; c++) begin
      int s;
      int r;
      r = $urandom_range(0, 99);
      if (r < 10) s = 0;
      else if (narrow || r < 80) s = $urandom_range(1, 8);
      else s = $urandom_range(1, 4095);
      if (page != 0) count_page1[c*SB +: SB] = SB'(s);
      else count_page0[c*SB +: SB] = SB'(s);
    end
  endtask

  // outputs are checked at the falling edge, LATENCY pairs after their input
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    if (expected.size() >= LATENCY) begin
      pair_result want;
      want = expected.pop_front();
      for (int d = 0; d < 2; d++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (!lane_matches(d, lane, want.lane[d][lane])) begin
            $display("ERROR cycle %0d dut %0d lane %0d: got v%0d o%0d d%0d ch%0d count %0d limit %0d want v%0d o%0d d%0d ch%0d count %0d limit %0d", cycle, d, lane,
                     out_valid[d][lane], out_overhead[d][lane], out_data[d][lane],
                     lane == 0 ? out_chan0[d] : out_chan1[d], lane == 0 ? out_count0[d] : out_count1[d], lane == 0 ? out_limit0[d] : out_limit1[d],
                     want.lane[d][lane].valid, want.lane[d][lane].overhead, want.lane[d][lane].data, want.lane[d][lane].chan, want.lane[d][lane].count, want.lane[d][lane].limit);
            errors++;
          end
          checked++;
        end
        if (out_mf_start[d] != want.mf_start || int'(out_tag[d]) != (want.tag & 16'hffff)) begin
          $display("ERROR cycle %0d dut %0d: marker or tag", cycle, d);
          errors++;
        end
      end
    end
    if (force_pending >= 0 && cycle - 1 >= force_check_from) begin
      for (int d = 0; d < 2; d++) begin
        if (int'(force_count[d]) != force_model[d][force_pending]) begin
          $display("ERROR cycle %0d dut %0d: count in force of %0d is %0d, model %0d", cycle, d, force_pending, force_count[d], force_model[d][force_pending]);
          errors++;
        end
      end
    end
    force_chan = 7'($urandom_range(0, N - 1));
    force_pending = int'(force_chan);
    wr_valid = '0;
  endtask

  // one input pair: the model takes it ahead of the count writes of the same cycle
  task automatic issue(bit mf_start, bit [1:0] valid, int c0, int c1);
    pair_result want;
    in_valid = valid;
    in_chan0 = 7'(c0);
    in_chan1 = 7'(c1);
    in_mf_start = mf_start;
    in_page = 1'(page_now);
    in_page_next = 1'(page_after);
    in_tag = 16'(cycle);
    for (int d = 0; d < 2; d++) begin
      want.lane[d][0] = step(d, valid[0], c0, page_now, page_after);
      if (mf_start) load_model(d);
      want.lane[d][1] = step(d, valid[1], c1, page_now, page_after);
    end
    want.mf_start = mf_start;
    want.tag = cycle;
    expected.push_back(want);
  endtask

  task automatic issue_idle();
    issue(1'b0, 2'b00, $urandom_range(0, 127), $urandom_range(0, 127));
  endtask

  task automatic random_writes();
    if (cycle < quiet_until) return;
    if ($urandom_range(0, 99) < 20) begin
      wr_valid = 2'($urandom_range(1, 3));
      wr_chan0 = 7'($urandom_range(0, N - 1));
      wr_chan1 = $urandom_range(0, 3) == 0 ? wr_chan0 : 7'($urandom_range(0, N - 1));
      wr_count0 = $urandom_range(0, 9) == 0 ? CB'($urandom) : CB'($urandom_range(0, 300));
      wr_count1 = $urandom_range(0, 9) == 0 ? CB'($urandom) : CB'($urandom_range(0, 300));
      for (int d = 0; d < 2; d++) begin
        if (wr_valid[0]) begin
          if (d == 1) staged_model[d][wr_chan0] = int'(wr_count0);
          else next_model[d][wr_chan0] = int'(wr_count0);
        end
        if (wr_valid[1]) begin
          if (d == 1) staged_model[d][wr_chan1] = int'(wr_count1);
          else next_model[d][wr_chan1] = int'(wr_count1);
        end
      end
    end
  endtask

  initial begin
    int multiframes;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    if (!$value$plusargs("multiframes=%d", multiframes)) multiframes = 60;
    void'($urandom(seed_value));
    mf_log2 = 3'($urandom_range(1, 5));
    count_page0 = '0;
    count_page1 = '0;
    wr_valid = '0;
    wr_chan0 = '0;
    wr_chan1 = '0;
    wr_count0 = '0;
    wr_count1 = '0;
    force_chan = '0;
    in_valid = '0;
    in_chan0 = '0;
    in_chan1 = '0;
    in_mf_start = 1'b0;
    in_tag = '0;
    page_now = 0;
    page_after = 0;
    in_page = 1'b0;
    in_page_next = 1'b0;
    randomize_page(0, 1'b1);
    randomize_page(1, 1'b0);
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < N; c++) begin
        acc[d][c] = 0;
        first[d][c] = 1;
        force_model[d][c] = 0;
        next_model[d][c] = 0;
        staged_model[d][c] = 0;
        consistent[c] = 0;
      end
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int m = 0; m < multiframes; m++) begin : multiframe
      bit narrow;

      // marker, possibly with the last position of the previous multiframe in lane 0
      next_cycle();
      for (int d = 0; d < 2; d++) check_counts(d, page_now);
      page_now = page_after;
      page_after = $urandom_range(0, 3) == 0 ? 1 - page_now : page_now;
      narrow = (m % 2) == 0;
      if (page_after != page_now) randomize_page(page_after, $urandom_range(0, 1) == 1);
      quiet_until = cycle + 10;
      force_check_from = cycle + 6;
      issue(1'b1, {1'b0, 1'($urandom_range(0, 1))}, random_chan(last_chan), 0);

      // the rest of row 0 carries no channel position
      repeat (9) begin
        next_cycle();
        issue_idle();
      end

      // even multiframes give every channel of narrow S exactly its P positions
      for (int c = 0; c < N; c++) consistent[c] = 0;
      if (narrow) begin : body_exact
        int remaining [N];
        int total;
        total = 0;
        for (int c = 0; c < N; c++) begin
          remaining[c] = subslots(page_now, c) << mf_log2;
          if (remaining[c] > 256) remaining[c] = 0;
          consistent[c] = remaining[c] != 0;
          total += remaining[c];
        end
        while (total > 0) begin : body_pair
          int lanes [2];
          bit [1:0] valid;
          next_cycle();
          valid = '0;
          for (int lane = 0; lane < 2; lane++) begin : body_lane
            int c;
            lanes[lane] = 0;
            if (total == 0 || $urandom_range(0, 9) == 0) continue;
            c = random_chan(last_chan);
            if (c >= N || remaining[c] == 0) begin
              c = $urandom_range(0, N - 1);
              while (remaining[c] == 0) c = (c + 1) % N;
            end
            remaining[c]--;
            total--;
            lanes[lane] = c;
            valid[lane] = 1'b1;
            last_chan = c;
          end
          issue(1'b0, valid, lanes[0], lanes[1]);
          random_writes();
        end
      end else begin
        repeat ($urandom_range(200, 2000)) begin
          next_cycle();
          body_chan0 = random_chan(last_chan);
          body_chan1 = random_chan(body_chan0);
          last_chan = body_chan1;
          issue(1'b0, 2'($urandom_range(0, 3)), body_chan0, body_chan1);
          random_writes();
        end
      end

      // a few quiet cycles ahead of the next marker
      repeat ($urandom_range(2, 6)) begin
        next_cycle();
        issue_idle();
      end
    end

    repeat (LATENCY + 1) begin
      next_cycle();
      issue_idle();
    end

    $display("sdm_array: seed %0d, %0d lane checks, %0d multiframe counts, %0d errors", seed_value, checked, counted, errors);
    if (errors == 0 && counted > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule

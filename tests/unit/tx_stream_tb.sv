`timescale 1ps/1ps

// the whole block, judged at the transmit pins, with the transmit lanes looped to the receive lanes
module tx_stream_tb #(
  parameter int N_CHANNELS = 24
);
  import fgm_pkg::*;

  localparam int Q = 4 * (256 / N_CHANNELS);
  localparam int T = 3 * Q / 8;
  localparam int CORE_PERIOD = 678;

  // format, written over the ring while the core is in reset
  logic [19:0] fg_slots = 20'h000ff;
  int          n_sub = 8;
  int          mf_log2 = 1;
  int          group_rows = 1023;
  int          am_spacing = 16384;

  // clocks
  logic core_clk = 1'b0;
  logic tx_line_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #339 core_clk = ~core_clk;
  always #640 tx_line_clk = ~tx_line_clk;
  always #2500 ring_clk = ~ring_clk;

  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [65:0] client_in_data0 = '0;
  logic [65:0] client_in_data1 = '0;
  logic [6:0]  client_in_chan0 = '0;
  logic [6:0]  client_in_chan1 = '0;
  logic [1:0]  client_in_valid = '0;
  logic        client_in_ready;
  logic [65:0] client_out_data0;
  logic [65:0] client_out_data1;
  logic [6:0]  client_out_chan0;
  logic [6:0]  client_out_chan1;
  logic [1:0]  client_out_valid;
  logic [7:0]  ring_in = 8'h00;
  logic [7:0]  ring_out;
  logic [3:0]  tx_clk;
  logic [32:0] tx_data [4];
  logic [15:0] scan_out;

  fgm #(.N_CHANNELS(N_CHANNELS)) dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .rx_rst_n(rx_rst_n), .tx_rst_n(tx_rst_n),
    .rx_lane0_clk(tx_clk[0]), .rx_lane0_data(tx_data[0]),
    .rx_lane1_clk(tx_clk[1]), .rx_lane1_data(tx_data[1]),
    .rx_lane2_clk(tx_clk[2]), .rx_lane2_data(tx_data[2]),
    .rx_lane3_clk(tx_clk[3]), .rx_lane3_data(tx_data[3]),
    .tx_line_clk(tx_line_clk),
    .tx_lane0_clk(tx_clk[0]), .tx_lane0_data(tx_data[0]),
    .tx_lane1_clk(tx_clk[1]), .tx_lane1_data(tx_data[1]),
    .tx_lane2_clk(tx_clk[2]), .tx_lane2_data(tx_data[2]),
    .tx_lane3_clk(tx_clk[3]), .tx_lane3_data(tx_data[3]),
    .client_in_data0(client_in_data0), .client_in_data1(client_in_data1),
    .client_in_chan0(client_in_chan0), .client_in_chan1(client_in_chan1),
    .client_in_valid(client_in_valid), .client_in_ready(client_in_ready),
    .client_out_data0(client_out_data0), .client_out_data1(client_out_data1),
    .client_out_chan0(client_out_chan0), .client_out_chan1(client_out_chan1),
    .client_out_valid(client_out_valid),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in(ring_in), .ring_out(ring_out),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'h0), .scan_out(scan_out)
  );

  int errors = 0;
  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("%t ERROR %s", $time, what);
  endtask

  // ring master, one request outstanding
  logic [63:0] ring_rx;
  int          ring_rx_count = 0;
  logic [63:0] ring_frames [$];

  always @(posedge ring_clk) begin
    if (ring_rx_count == 0 && ring_out != 8'h00) begin
      ring_rx = {ring_out, 56'd0};
      ring_rx_count = 1;
    end else if (ring_rx_count != 0) begin
      ring_rx[63 - 8 * ring_rx_count -: 8] = ring_out;
      ring_rx_count++;
      if (ring_rx_count == 8) begin
        ring_frames.push_back(ring_rx);
        ring_rx_count = 0;
      end
    end
  end

  task automatic ring_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata, output bit refused);
    logic [63:0] frame;
    int waited;
    frame = {write ? 8'h81 : 8'h80, 8'h00, addr, write ? data : 32'h0};
    @(negedge ring_clk);
    for (int i = 0; i < 8; i++) begin
      ring_in = frame[63 - 8 * i -: 8];
      @(negedge ring_clk);
    end
    ring_in = 8'h00;
    waited = 0;
    while (ring_frames.size() == 0 && waited < 1000) begin
      @(posedge ring_clk);
      waited++;
    end
    rdata = 32'h0;
    refused = 1'b1;
    if (ring_frames.size() == 0) begin
      fail($sformatf("no ring response to an access of %04h", addr));
    end else begin
      frame = ring_frames.pop_front();
      refused = frame[57];
      rdata = frame[31:0];
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit refused;
    ring_access(1'b1, addr, data, rdata, refused);
    if (refused) fail($sformatf("write %08h to %04h refused", data, addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit refused;
    ring_access(1'b0, addr, 32'h0, data, refused);
    if (refused) fail($sformatf("read of %04h refused", addr));
  endtask

  // calendar pages as written, entry (FG slot, sub-slot) -> valid and channel
  int entry [2][8][480];
  int count_s [2][N_CHANNELS];

  function automatic int fg_index_of(input int slot);
    int index;
    index = 0;
    for (int s = 0; s < slot; s++) index += int'(fg_slots[s]);
    return index;
  endfunction

  // standby page p: entries, then the counts, then a switch that is waited for
  task automatic load_standby(input int p);
    for (int f = 0; f < 8; f++) begin
      for (int w = 0; w < 30; w++) begin
        for (int k = 0; k < 4; k++) begin
          logic [31:0] value;
          bit used;
          used = 0;
          for (int j = 0; j < 4; j++) begin
            int e;
            e = entry[p][f][16 * w + 4 * k + j];
            value[8 * j +: 8] = 8'(e);
            if (e != 0) used = 1;
          end
          if (used) reg_write(ADDR_CALENDAR + 16'((30 * f + w) * 4 + k), value);
        end
      end
    end
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (count_s[p][c] != 0) reg_write(ADDR_SUBSLOTS + 16'(c), 32'(count_s[p][c]));
    end
  endtask

  task automatic switch_page(input int p);
    logic [31:0] rdata;
    reg_write(ADDR_TX_PAGE, 32'h1);
    rdata = 32'h1;
    while (rdata[0] || rdata[1] != 1'(p)) begin
      repeat (20) @(posedge ring_clk);
      reg_read(ADDR_TX_PAGE, rdata);
    end
  endtask

  // client: each channel writes the blocks it is given, numbered in order, one a cycle
  int client_due [N_CHANNELS];
  int client_written [N_CHANNELS];
  int client_gap [N_CHANNELS];
  longint client_next [N_CHANNELS];

  function automatic logic [65:0] client_block(input int c, input int seq);
    return {24'(seq), 8'(c), 32'hc0de_5a5a, SYNC_DATA};
  endfunction

  // paced clients: each owes blocks at its own rate and sends one or two a transfer
  bit          paced = 0;
  int          pair_every = 0;
  real         pace [N_CHANNELS];
  real         credit [N_CHANNELS];
  int          owed [N_CHANNELS];
  int          next_channel = 0;
  int          transfers = 0;
  longint      ready_cycles = 0;

  always @(posedge core_clk) begin
    if (client_in_valid[0] && client_in_ready) begin
      client_written[int'(client_in_chan0)]++;
      client_next[int'(client_in_chan0)] = core_cycle + client_gap[int'(client_in_chan0)];
    end
    if (client_in_valid[1] && client_in_ready) client_written[int'(client_in_chan1)]++;
    if (client_in_valid != 2'b00 && client_in_ready) transfers++;
    if (client_in_ready) ready_cycles++;
    if (paced) begin
      for (int c = 0; c < N_CHANNELS; c++) begin
        credit[c] += pace[c];
        if (credit[c] >= 1.0) begin
          credit[c] -= 1.0;
          owed[c]++;
        end
      end
    end
  end

  always @(negedge core_clk) begin
    client_in_valid = 2'b00;
    if (paced) begin
      int first;
      first = next_channel;
      for (int k = 0; k < N_CHANNELS; k++) begin
        int c;
        c = (first + k) % N_CHANNELS;
        if (client_in_valid == 2'b00 && client_written[c] < owed[c]) begin
          client_in_valid = 2'b01;
          client_in_chan0 = 7'(c);
          client_in_data0 = client_block(c, client_written[c]);
          next_channel = (c + 1) % N_CHANNELS;
        end else if (client_in_valid == 2'b01 && pair_every != 0 && transfers % pair_every == pair_every - 1
                     && client_written[c] < owed[c]) begin
          client_in_valid = 2'b11;
          client_in_chan1 = 7'(c);
          client_in_data1 = client_block(c, client_written[c]);
          next_channel = (c + 1) % N_CHANNELS;
        end
      end
    end else begin
      for (int c = 0; c < N_CHANNELS; c++) begin
        if (client_written[c] < client_due[c] && core_cycle >= client_next[c] && client_in_valid == 2'b00) begin
          client_in_valid = 2'b01;
          client_in_chan0 = 7'(c);
          client_in_data0 = client_block(c, client_written[c]);
        end
      end
    end
  end

  // far end: the four lanes, rounds, markers and the group stream with its positions
  logic [32:0] low_word [4];
  bit          lanes_aligned = 0;
  bit          high_half = 0;
  longint      round = 0;
  longint      group_index = 0;
  longint      row = 0;
  int          slot = 0;
  int          multiframe = 0;
  int          page_of [$];
  int          announced = 0;
  int          stream_errors = 0;
  longint      blocks_checked = 0;
  longint      first_bad = -1;
  bit          first_seen [N_CHANNELS];
  int          carried [N_CHANNELS];
  int          in_force [N_CHANNELS];
  bit          had_position [N_CHANNELS];
  int          data_positions [N_CHANNELS];
  int          sent [N_CHANNELS];
  int          last_sent_mf [N_CHANNELS];
  longint      last_sent_cycle [N_CHANNELS];
  longint      mf_start_cycle [$];
  int          error_blocks [N_CHANNELS];
  int          skipped = 0;

  // writes as the transmit buffer settles them, in order for each channel, keeping the numbers of those it drops
  int          settled [N_CHANNELS];
  int          dropped [128][$];

  always @(posedge core_clk) begin
    for (int i = 0; i < 2; i++) begin
      int c;
      c = int'(i == 0 ? dut.u_tx_buffer.drop_chan0 : dut.u_tx_buffer.drop_chan1);
      if (paced && (dut.u_tx_buffer.arr_valid[i] || dut.u_tx_buffer.drop_valid[i])) begin
        if (dut.u_tx_buffer.drop_valid[i]) dropped[c].push_back(settled[c]);
        settled[c]++;
      end
    end
  end
  int          count_log [$];
  bit          group_started = 0;

  function automatic logic [65:0] lane_marker(input int lane);
    return {48'h6996_3cc3_5aa5, 6'd0, 2'(lane), TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] group_overhead();
    return {48'h6996_3cc3_5aa5, TAG_GROUP, TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] fg_overhead(input int index, input int frame, input int page);
    logic [7:0] tag;
    logic [7:0] field;
    tag = TAG_FG + 8'(index);
    field = {1'(page), 2'b00, 5'(frame)};
    return {32'h6996_3cc3, crc8_16({tag, field}), field, tag, TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] channel_overhead(input int c, input int count);
    logic [17:0] value;
    value = 18'(count);
    return {8'h69, crc8_25({value, 7'(c)}), 6'd0, value[17:16], value[15:8], value[7:0], 1'b0, 7'(c), TAG_CHANNEL,
            TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  task automatic stream_fail(input string what);
    stream_errors++;
    if (first_bad < 0) first_bad = group_index;
    fail($sformatf("group position %0d (multiframe %0d, row %0d, slot %0d): %s", group_index, multiframe,
                   row % (n_sub + 1), slot, what));
  endtask

  // multiframe end: each channel moved exactly the count carried in the multiframe before
  task automatic close_multiframe();
    int page;
    page = page_of[multiframe];
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (count_s[page][c] != 0 && first_seen[c] && data_positions[c] != in_force[c]) begin
        stream_fail($sformatf("channel %0d: %0d data positions, count in force %0d", c, data_positions[c], in_force[c]));
      end
      in_force[c] = first_seen[c] ? carried[c] : 0;
      count_log.push_back(first_seen[c] ? carried[c] : -1);
      first_seen[c] = 0;
      data_positions[c] = 0;
    end
    page_of.push_back(announced);
    mf_start_cycle.push_back(core_cycle);
    multiframe++;
  endtask

  task automatic group_position(input logic [65:0] block);
    int fg_row;
    int frame;
    int page;
    blocks_checked++;
    if (slot == 0 && row % group_rows == 0 && !group_started) begin
      if (block != group_overhead()) stream_fail($sformatf("%h where the group overhead is due", block));
      group_started = 1;
      group_index++;
      return;
    end
    fg_row = int'(row % (n_sub + 1));
    frame = int'((row / (n_sub + 1)) % (1 << mf_log2));
    page = page_of[multiframe];
    if (!fg_slots[slot]) begin
      if (block != BLOCK_IDLE) stream_fail($sformatf("%h in a slot that is not fine-grain", block));
    end else if (fg_row == 0) begin
      int index;
      index = fg_index_of(slot);
      if (index == 0 && block[17:2] == {TAG_FG, TYPE_ORDERED}) announced = int'(block[25]);
      if (block != fg_overhead(index, frame, announced)) begin
        stream_fail($sformatf("%h where the FG overhead of FG slot %0d frame %0d is due", block, index, frame));
      end
    end else begin
      int e;
      int c;
      e = entry[page][fg_index_of(slot)][fg_row - 1];
      c = e & 127;
      if (e < 128 || c >= N_CHANNELS || count_s[page][c] == 0) begin
        if (block != BLOCK_IDLE) stream_fail($sformatf("%h in an unused sub-slot", block));
      end else if (!first_seen[c]) begin
        first_seen[c] = 1;
        carried[c] = int'(block[43:26]);
        if (block != channel_overhead(c, carried[c])) stream_fail($sformatf("%h where channel %0d's overhead is due", block, c));
      end else if (block == BLOCK_ERROR) begin
        data_positions[c]++;
        error_blocks[c]++;
        $display("%t channel %0d: error block in multiframe %0d", $time, c, multiframe);
      end else if (block[1:0] == SYNC_DATA) begin
        data_positions[c]++;
        // a paced client's blocks may be dropped at a full queue, but only those that the buffer dropped
        while (paced && block[41:0] == client_block(c, 0) && int'(block[65:42]) > sent[c]) begin
          if (dropped[c].size() == 0 || dropped[c][0] != sent[c]) stream_fail($sformatf("channel %0d's block %0d lost", c, sent[c]));
          else void'(dropped[c].pop_front());
          skipped++;
          sent[c]++;
        end
        if (block != client_block(c, sent[c])) stream_fail($sformatf("%h where channel %0d's block %0d is due", block, c, sent[c]));
        sent[c]++;
        last_sent_mf[c] = multiframe;
        last_sent_cycle[c] = core_cycle;
      end else if (block != BLOCK_IDLE) begin
        stream_fail($sformatf("%h at a position of channel %0d", block, c));
      end
    end
    group_index++;
    slot++;
    if (slot == 20) begin
      slot = 0;
      row++;
      group_started = 0;
      if (row % ((n_sub + 1) << mf_log2) == 0) close_multiframe();
    end
  endtask

  always @(posedge tx_clk[0]) begin
    logic [65:0] blocks [4];
    for (int t = 0; t < 4; t++) blocks[t] = {tx_data[t], low_word[t]};
    if (!lanes_aligned) begin
      if (core_rst_n && tx_rst_n && blocks[0] == lane_marker(0) && blocks[1] == lane_marker(1) && blocks[2] == lane_marker(2)
          && blocks[3] == lane_marker(3)) begin
        lanes_aligned = 1;
        high_half = 0;
        round = 1;
      end
    end else if (high_half) begin
      if (round % am_spacing == 0) begin
        for (int t = 0; t < 4; t++) begin
          if (blocks[t] != lane_marker(t)) fail($sformatf("round %0d lane %0d: %h where the marker is due", round, t, blocks[t]));
        end
      end else begin
        for (int t = 0; t < 4; t++) group_position(blocks[t]);
      end
      round++;
      high_half = 0;
    end else begin
      high_half = 1;
    end
    for (int t = 0; t < 4; t++) low_word[t] = tx_data[t];
  end

  // bring-up with the format under test, whose other fields keep their defaults
  task automatic bring_up(input int subslots);
    logic [31:0] rdata;
    n_sub = subslots;
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #60ns;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    reg_write(ADDR_FG_SLOTS, 32'(fg_slots));
    reg_write(ADDR_FG_FRAME, {13'd0, 3'(mf_log2), 7'd0, 9'(n_sub)});
    reg_write(ADDR_GROUP, {1'b0, 15'(am_spacing), 6'd0, 10'(group_rows)});
    reg_read(ADDR_STATUS, rdata);
    if (!rdata[0]) fail("STATUS does not show the core in reset");
    for (int p = 0; p < 2; p++) begin
      for (int f = 0; f < 8; f++) for (int s = 0; s < 480; s++) entry[p][f][s] = 0;
      for (int c = 0; c < N_CHANNELS; c++) count_s[p][c] = 0;
    end
    page_of.delete();
    page_of.push_back(0);
    mf_start_cycle.delete();
    mf_start_cycle.push_back(0);
    for (int c = 0; c < N_CHANNELS; c++) begin
      client_due[c] = 0;
      client_written[c] = 0;
      client_gap[c] = 0;
      client_next[c] = 0;
      settled[c] = 0;
      dropped[c].delete();
      first_seen[c] = 0;
      carried[c] = 0;
      in_force[c] = 0;
      data_positions[c] = 0;
      sent[c] = 0;
      last_sent_mf[c] = -1;
      last_sent_cycle[c] = 0;
      error_blocks[c] = 0;
    end
    repeat (100) @(posedge core_clk);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    while (!client_in_ready) @(posedge core_clk);
  endtask

  task automatic wait_multiframes(input int count);
    int last;
    last = multiframe + count;
    while (multiframe < last) @(posedge core_clk);
  endtask

  task automatic print_counts(input int c, input int from);
    string text;
    text = "";
    for (int m = from; m < count_log.size() / N_CHANNELS; m++) text = {text, $sformatf(" %0d", count_log[m * N_CHANNELS + c])};
    $display("channel %0d counts carried from multiframe %0d (-1 none):%s", c, from, text);
  endtask

  // The first multiframe start meets the decisions of every channel; the stream must stay as
  // the format defines it, first with empty pages, then with eight channels on each page (the
  // lowest on page B, the highest on page A), the most that a multiframe of one sub-slot row holds
  task automatic run_short_multiframe();
    int empty_errors;
    bring_up(1);
    wait_multiframes(20);
    empty_errors = stream_errors;
    for (int f = 0; f < 8; f++) begin
      entry[1][f][0] = 128 + f;
      count_s[1][f] = 1;
    end
    load_standby(1);
    switch_page(1);
    for (int f = 0; f < 8; f++) begin
      entry[0][f][0] = 128 + N_CHANNELS - 8 + f;
      count_s[0][N_CHANNELS - 8 + f] = 1;
    end
    load_standby(0);
    wait_multiframes(20);
    $display("short multiframe at %0d channels: %0d multiframes, %0d group positions checked, %0d stream errors (%0d with empty pages), first at group position %0d",
             N_CHANNELS, multiframe, blocks_checked, stream_errors, empty_errors, first_bad);
    if (!lanes_aligned || multiframe < 40) fail("the transmit stream did not run");
  endtask

  // mean multiframe length in core cycles over the multiframes seen so far
  function automatic real multiframe_cycles();
    int last;
    last = mf_start_cycle.size() - 1;
    return real'(mf_start_cycle[last] - mf_start_cycle[1]) / real'(last - 1);
  endfunction

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  // Channel 0 is on no page in use while its client writes T + 3 blocks and stops; four
  // multiframes later a switch takes a page with channel 0 on sub-slots 0 to 3 of FG slot 0.
  // Its queue must be sent within ceil(Q / (P - 1)) + 4 multiframes of its first multiframe on
  // the page, with no error block.
  task automatic run_silent_join();
    int stop_mf;
    int switch_mf;
    int bound;
    real took;
    bring_up(8);
    entry[1][1][0] = 128 + 1;
    count_s[1][1] = 1;
    load_standby(1);
    switch_page(1);
    entry[0] = entry[1];
    count_s[0] = count_s[1];
    for (int s = 0; s < 4; s++) entry[0][0][s] = 128 + 0;
    count_s[0][0] = 4;
    load_standby(0);
    client_due[0] = T + 3;
    while (client_written[0] < T + 3) @(posedge core_clk);
    stop_mf = multiframe;
    wait_multiframes(2);
    switch_page(0);
    wait_multiframes(40);
    switch_mf = 0;
    for (int m = 1; m < page_of.size(); m++) begin
      if (switch_mf == 0 && page_of[m - 1] == 1 && page_of[m] == 0) switch_mf = m;
    end
    bound = ceil_div(Q, (count_s[0][0] << mf_log2) - 1) + 4;
    took = real'(last_sent_cycle[0] - mf_start_cycle[switch_mf]) / multiframe_cycles();
    $display("silent client at %0d channels: %0d blocks written by multiframe %0d, switch taken at multiframe %0d, %0d blocks sent, the last in multiframe %0d, %.2f multiframes after the switch, bound %0d; %0d error blocks",
             N_CHANNELS, client_written[0], stop_mf, switch_mf, sent[0], last_sent_mf[0], sent[0] > 0 ? took : -1.0, bound,
             error_blocks[0]);
    print_counts(0, switch_mf);
    if (sent[0] != client_written[0]) fail($sformatf("%0d of %0d blocks sent in 40 multiframes", sent[0], client_written[0]));
    else if (took > real'(bound)) fail("the last block left after the bound");
    if (error_blocks[0] != 0) fail("error blocks on a joining channel");
  endtask

  // Channel 0 on four sub-slots runs at half its capacity and stops. The 10 settled
  // multiframes before the stop carry no error block, and the queue is empty within
  // ceil(Q / (P - 1)) + 6 multiframes of the last write.
  task automatic run_stop();
    int stop_mf;
    longint stop_cycle;
    int left;
    int settled_errors;
    int bound;
    real took;
    bring_up(8);
    entry[1][1][0] = 128 + 1;
    count_s[1][1] = 1;
    for (int s = 0; s < 4; s++) entry[1][0][2 * s] = 128 + 0;
    count_s[1][0] = 4;
    load_standby(1);
    switch_page(1);
    // (P - 1) / 2 = 3.5 blocks a multiframe of about 340 core cycles
    client_gap[0] = 97;
    client_due[0] = 1000000;
    wait_multiframes(20);
    settled_errors = error_blocks[0];
    wait_multiframes(10);
    settled_errors = error_blocks[0] - settled_errors;
    client_due[0] = client_written[0] + 1;
    while (client_written[0] < client_due[0]) @(posedge core_clk);
    stop_mf = multiframe;
    stop_cycle = core_cycle;
    left = client_written[0] - sent[0];
    wait_multiframes(40);
    bound = ceil_div(Q, (count_s[1][0] << mf_log2) - 1) + 6;
    took = real'(last_sent_cycle[0] - stop_cycle) / multiframe_cycles();
    $display("stopped client at %0d channels: %0d blocks written, %0d not yet sent at the stop in multiframe %0d, %0d sent, the last in multiframe %0d, %.2f multiframes after the last write, bound %0d; %0d error blocks, %0d in the 10 multiframes before the stop",
             N_CHANNELS, client_written[0], left, stop_mf, sent[0], last_sent_mf[0], took, bound, error_blocks[0], settled_errors);
    print_counts(0, stop_mf - 4);
    if (settled_errors != 0) fail("error blocks while the client ran settled");
    if (sent[0] != client_written[0]) fail($sformatf("%0d of %0d blocks sent 40 multiframes after the stop", sent[0], client_written[0]));
    else if (took > real'(bound)) fail("the last block left after the bound");
  endtask

  // length of the count decisions' sweep, one core cycle for each channel visited
  int sweep_cycles = 0;
  int longest_sweep = 0;

  always @(posedge core_clk) begin
    if (dut.u_map.u_count.sweeping) begin
      sweep_cycles++;
    end else if (sweep_cycles != 0) begin
      if (sweep_cycles > longest_sweep) longest_sweep = sweep_cycles;
      sweep_cycles = 0;
    end
  end

  // Page B has channels 0 to 7 on the eight FG slots of one sub-slot row and S = 1 written for
  // every other channel as well, without entries. Only channels with entries have positions, so
  // the group stream must keep its form, the far end its lock, and channels 0 to 7 must send all
  // that their clients write. The looped receive side needs two marker periods to lock, which
  // are waited for first.
  task automatic run_bare_counts();
    logic [31:0] status;
    int polls;
    int unlocked;
    int lock_mf;
    int switch_mf;
    int left;
    bring_up(1);

    // far end lock: lanes aligned, group and FG lock
    status = '0;
    while (status[10:8] != 3'b111 && $time < 400us) begin
      #1us;
      reg_read(ADDR_RX_STATUS, status);
    end
    lock_mf = multiframe;
    if (status[10:8] != 3'b111) fail($sformatf("the far end did not lock, RX_STATUS %08h", status));
    longest_sweep = 0;
    for (int f = 0; f < 8; f++) entry[1][f][0] = 128 + f;
    for (int c = 0; c < N_CHANNELS; c++) count_s[1][c] = 1;
    load_standby(1);
    switch_page(1);
    switch_mf = multiframe;
    for (int c = 0; c < 8; c++) begin
      client_gap[c] = 400;
      client_due[c] = 12;
    end

    // far end status, sampled over the ring while the clients write
    polls = 0;
    unlocked = 0;
    while (multiframe < switch_mf + 150 && $time < 4ms) begin
      reg_read(ADDR_RX_STATUS, status);
      polls++;
      if (status[10:8] != 3'b111) begin
        unlocked++;
        if (unlocked <= 3) $display("%t RX_STATUS %08h in multiframe %0d", $time, status, multiframe);
      end
    end
    wait_multiframes(20);

    left = 0;
    for (int c = 0; c < 8; c++) left += client_written[c] - sent[c];
    $display("bare counts at %0d channels: far end locked by multiframe %0d, switch seen by multiframe %0d, %0d multiframes, %0d group positions checked, %0d stream errors, first at group position %0d; %0d of %0d far-end status reads without lanes, group and FG lock; channels 0 to 7: %0d blocks written, %0d not sent; longest sweep %0d cycles",
             N_CHANNELS, lock_mf, switch_mf, multiframe, blocks_checked, stream_errors, first_bad, unlocked, polls,
             client_written[0] + client_written[1] + client_written[2] + client_written[3] + client_written[4]
             + client_written[5] + client_written[6] + client_written[7], left, longest_sweep);
    if (!lanes_aligned || multiframe < switch_mf + 150) fail("the transmit stream did not run");
    if (unlocked != 0) fail("the far end lost lock");
    if (longest_sweep > 8) fail($sformatf("a sweep of %0d cycles, where 8 channels have positions", longest_sweep));
    for (int c = 0; c < 8; c++) begin
      if (client_written[c] != client_due[c]) fail($sformatf("channel %0d: client wrote %0d of %0d blocks", c, client_written[c], client_due[c]));
      if (sent[c] != client_written[c]) fail($sformatf("channel %0d: %0d of %0d blocks sent", c, sent[c], client_written[c]));
    end
  endtask

  // Every sub-slot of eight FG slots of 480 goes to the channels in turn. The clients together offer
  // 0.6 blocks a cycle, shared by capacity and well above the line's 0.42, so the queues stay full
  // and the blocks taken at client_in measure the flow control alone. Over two multiframes of
  // one-block transfers, then of transfers of one and two blocks in turn, then of two-block
  // transfers, at least 418 blocks a kilocycle must be taken.
  localparam real OFFER = 0.6;

  task automatic measure_rate(input string mix);
    real rate;
    longint start_cycle;
    longint start_ready;
    int start_written;
    int written;
    int behind;
    wait_multiframes(1);
    start_cycle = core_cycle;
    start_ready = ready_cycles;
    start_written = 0;
    for (int c = 0; c < N_CHANNELS; c++) start_written += client_written[c];
    wait_multiframes(2);
    written = 0;
    behind = 0;
    for (int c = 0; c < N_CHANNELS; c++) begin
      written += client_written[c];
      behind += owed[c] - client_written[c];
    end
    rate = 1000.0 * real'(written - start_written) / real'(core_cycle - start_cycle);
    $display("client rate at %0d channels, %s transfers: %0d blocks in %0d cycles, %.1f a kilocycle; ready in %0d cycles; %0d blocks behind at the end",
             N_CHANNELS, mix, written - start_written, core_cycle - start_cycle, rate, ready_cycles - start_ready, behind);
    if (rate < 418.0) fail($sformatf("client rate %.1f a kilocycle with %s transfers, below 418", rate, mix));
  endtask

  task automatic run_rate();
    int index;
    int capacity;
    bring_up(480);
    for (int s = 0; s < n_sub; s++) begin
      for (int f = 0; f < 8; f++) begin
        index = (s * 8 + f) % N_CHANNELS;
        entry[1][f][s] = 128 + index;
        count_s[1][index]++;
      end
    end
    load_standby(1);
    switch_page(1);
    capacity = 0;
    for (int c = 0; c < N_CHANNELS; c++) capacity += (count_s[1][c] << mf_log2) - 1;
    for (int c = 0; c < N_CHANNELS; c++) begin
      pace[c] = OFFER * real'((count_s[1][c] << mf_log2) - 1) / real'(capacity);
      credit[c] = 0.0;
      owed[c] = client_written[c];
    end
    paced = 1;
    wait_multiframes(1);
    measure_rate("one-block");
    pair_every = 2;
    measure_rate("mixed");
    pair_every = 1;
    measure_rate("two-block");
    $display("%0d blocks dropped at full queues", skipped);
  endtask

  initial begin
    string name;
    if (!$value$plusargs("case=%s", name)) name = "short";
    case (name)
      "short": run_short_multiframe();
      "silent": run_silent_join();
      "stop": run_stop();
      "bare_counts": run_bare_counts();
      "rate": run_rate();
      default: fail($sformatf("no case %s", name));
    endcase
    if (stream_errors > 0) fail($sformatf("%0d stream errors", stream_errors));
    if (errors == 0) $display("PASS tx_stream %s", name);
    else $display("FAIL tx_stream %s: %0d errors", name, errors);
    $finish;
  end

  initial begin
    #5ms;
    fail("time-out");
    $display("FAIL tx_stream: time-out");
    $finish;
  end

endmodule

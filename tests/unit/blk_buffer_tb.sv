`timescale 1ns/1ps
module blk_buffer_tb #(
  parameter int WRITES_WIN = 0,
  parameter int N_CHANNELS = 64
);

  import fgm_pkg::*;

  localparam int QUEUE_SIZE = 4 * (256 / N_CHANNELS);
  localparam int DIRECTION = WRITES_WIN;
  localparam logic [15:0] COUNTERS_BASE = ADDR_QUEUE_COUNTERS | 16'(DIRECTION << 7);
  localparam logic [15:0] BUFFER_ADDR = (DIRECTION != 0) ? ADDR_RX_BUFFER : ADDR_TX_BUFFER;
  localparam logic [15:0] OTHER_BUFFER_ADDR = (DIRECTION != 0) ? ADDR_TX_BUFFER : ADDR_RX_BUFFER;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // write side as the source drives it
  logic [1:0]  src_valid = '0;
  logic [6:0]  src_chan [2];
  logic [65:0] src_data [2];
  logic        src_ready;

  // buffer ports
  logic [1:0]  wr_valid;
  logic [6:0]  wr_chan0;
  logic [6:0]  wr_chan1;
  logic [65:0] wr_data0;
  logic [65:0] wr_data1;
  logic        wr_ready;
  logic [1:0]  rd_req = '0;
  logic [6:0]  rd_chan [2];
  logic        rd_room;
  logic [1:0]  rsp_valid;
  logic [6:0]  rsp_chan0;
  logic [6:0]  rsp_chan1;
  logic [65:0] rsp_data0;
  logic [65:0] rsp_data1;
  logic [1:0]  rsp_error;
  logic [N_CHANNELS*11-1:0] fill;
  logic [1:0]  drop_valid;
  logic [6:0]  drop_chan0;
  logic [6:0]  drop_chan1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        init_done = 1'b0;

  generate
    if (WRITES_WIN == 0) begin : g_client
      cli_in #(.N_CHANNELS(N_CHANNELS)) u_cli_in (
        .clk(clk),
        .rst(rst),
        .client_in_data0(src_data[0]),
        .client_in_data1(src_data[1]),
        .client_in_chan0(src_chan[0]),
        .client_in_chan1(src_chan[1]),
        .client_in_valid(src_valid),
        .client_in_ready(src_ready),
        .buf_ready(wr_ready),
        .init_done(init_done),
        .wr_valid(wr_valid),
        .wr_chan0(wr_chan0),
        .wr_chan1(wr_chan1),
        .wr_data0(wr_data0),
        .wr_data1(wr_data1)
      );
    end else begin : g_line
      assign src_ready = 1'b1;
      assign wr_valid = src_valid;
      assign wr_chan0 = src_chan[0];
      assign wr_chan1 = src_chan[1];
      assign wr_data0 = src_data[0];
      assign wr_data1 = src_data[1];
    end
  endgenerate

  blk_buffer #(.N_CHANNELS(N_CHANNELS), .WRITES_WIN(WRITES_WIN), .DIRECTION(DIRECTION)) u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .wr_valid(wr_valid),
    .wr_chan0(wr_chan0),
    .wr_chan1(wr_chan1),
    .wr_data0(wr_data0),
    .wr_data1(wr_data1),
    .wr_ready(wr_ready),
    .rd_req(rd_req),
    .rd_chan0(rd_chan[0]),
    .rd_chan1(rd_chan[1]),
    .rd_room(rd_room),
    .rsp_valid(rsp_valid),
    .rsp_chan0(rsp_chan0),
    .rsp_chan1(rsp_chan1),
    .rsp_data0(rsp_data0),
    .rsp_data1(rsp_data1),
    .rsp_error(rsp_error),
    .fill(fill),
    .drop_valid(drop_valid),
    .drop_chan0(drop_chan0),
    .drop_chan1(drop_chan1),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err)
  );

  function automatic int fill_of(input int chan);
    fill_of = int'(fill[chan*11 +: 11]);
  endfunction

  function automatic logic [65:0] make_block(input int chan, input int seq);
    logic [31:0] mix;
    mix = 32'(seq) * 32'h9e37_79b9 ^ 32'(chan) * 32'h85eb_ca6b;
    make_block = {7'(chan), 16'(seq), mix, 9'(seq ^ (chan << 2)), 2'b01};
  endfunction

  // reference queues; the simulator mishandles queue arrays whose size is not a power of two
  logic [65:0] expect_blocks [128][$];
  int          sent [N_CHANNELS];
  int          taken [N_CHANNELS];
  int          ok_count [N_CHANNELS];
  int          empty_count [N_CHANNELS];
  int          port_drops [N_CHANNELS];
  int          parity_seen = 0;
  int          reads_out [N_CHANNELS];
  int          next_seq [N_CHANNELS];
  bit          strict = 1'b1;
  bit          corrupt_next [N_CHANNELS];

  typedef struct {
    int chan;
    bit must_ok;
    bit must_err;
  } read_t;

  read_t pending_reads [$];
  bit    stop_traffic = 1'b0;

  task automatic fail(input string what);
    errors++;
    $error("cycle %0d: %s", cycle, what);
  endtask

  task automatic clear_model();
    for (int c = 0; c < N_CHANNELS; c++) begin
      expect_blocks[c].delete();
      sent[c] = 0;
      taken[c] = 0;
      ok_count[c] = 0;
      empty_count[c] = 0;
      port_drops[c] = 0;
      reads_out[c] = 0;
      corrupt_next[c] = 1'b0;
    end
    parity_seen = 0;
    pending_reads.delete();
  endtask

  // transfers into the model
  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < 2; i++) begin
        if (src_valid[i] && src_ready && 32'(src_chan[i]) < N_CHANNELS) begin
          expect_blocks[src_chan[i]].push_back(src_data[i]);
          sent[src_chan[i]]++;
        end
      end
    end
  end

  // drops reported at the port, checked against the counters
  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < 2; i++) begin
        int chan;
        chan = int'(i == 0 ? drop_chan0 : drop_chan1);
        if (drop_valid[i]) begin
          if (chan >= N_CHANNELS) begin
            fail($sformatf("drop reported for channel %0d", chan));
          end else begin
            port_drops[chan]++;
          end
        end
      end
    end
  end

  // responses against the model
  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < 2; i++) begin
        logic [6:0]  chan;
        logic [65:0] data;
        read_t       request;
        chan = (i == 0) ? rsp_chan0 : rsp_chan1;
        data = (i == 0) ? rsp_data0 : rsp_data1;
        if (rsp_valid[i]) begin
          if (i == 1 && !rsp_valid[0]) begin
            fail("responses not packed");
          end
          if (pending_reads.size() == 0) begin
            fail("response without a request");
          end else begin
            request = pending_reads.pop_front();
            if (32'(chan) != request.chan) begin
              fail($sformatf("response channel %0d, request channel %0d", chan, request.chan));
            end
            reads_out[request.chan]--;
            if (rsp_error[i]) begin
              if (request.must_ok && !corrupt_next[request.chan]) begin
                fail($sformatf("channel %0d read failed with fill available", request.chan));
              end
              if (expect_blocks[request.chan].size() != 0 && corrupt_next[request.chan]) begin
                // the injected block: it leaves the queue and counts as a parity error
                void'(expect_blocks[request.chan].pop_front());
                corrupt_next[request.chan] = 1'b0;
                parity_seen++;
              end else begin
                empty_count[request.chan]++;
              end
            end else begin
              if (request.must_err) begin
                fail($sformatf("channel %0d read gave data from an empty queue", request.chan));
              end
              if (expect_blocks[request.chan].size() == 0) begin
                fail($sformatf("channel %0d gave data %h with nothing sent", request.chan, data));
              end else if (strict && data !== expect_blocks[request.chan][0]) begin
                fail($sformatf("channel %0d data %h, expected %h", request.chan, data,
                               expect_blocks[request.chan][0]));
                void'(expect_blocks[request.chan].pop_front());
              end else if (!strict) begin
                // drops allowed: skip blocks that the buffer dropped
                while (expect_blocks[request.chan].size() != 0 && data !== expect_blocks[request.chan][0]) begin
                  void'(expect_blocks[request.chan].pop_front());
                end
                if (expect_blocks[request.chan].size() == 0) begin
                  fail($sformatf("channel %0d data %h not among the blocks sent", request.chan, data));
                end else begin
                  void'(expect_blocks[request.chan].pop_front());
                end
              end else begin
                void'(expect_blocks[request.chan].pop_front());
              end
              ok_count[request.chan]++;
            end
          end
        end
      end
    end
  end

  // read issue, one cycle
  task automatic read_pair(input int chan0, input int chan1, input bit two);
    read_t request;
    @(negedge clk);
    while (!rd_room && !stop_traffic) begin
      @(negedge clk);
    end
    if (stop_traffic) begin
      return;
    end
    rd_req = two ? 2'b11 : 2'b01;
    rd_chan[0] = 7'(chan0);
    rd_chan[1] = 7'(chan1);
    for (int i = 0; i < (two ? 2 : 1); i++) begin
      request.chan = (i == 0) ? chan0 : chan1;
      request.must_ok = fill_of(request.chan) > reads_out[request.chan] + i * int'(chan0 == chan1);
      request.must_err = (sent[request.chan] - ok_count[request.chan]
                          - ((i == 1 && chan0 == chan1) ? 1 : 0)) <= 0;
      if (!strict) begin
        request.must_err = 1'b0;
      end
      reads_out[request.chan]++;
      pending_reads.push_back(request);
    end
    @(posedge clk);
    #0.1;
    rd_req = 2'b00;
  endtask

  task automatic wait_responses();
    int guard;
    guard = 0;
    while (pending_reads.size() != 0 && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (pending_reads.size() != 0) begin
      fail("responses missing");
    end
  endtask

  // write issue, held until the source sees ready
  int transfers_total = 0;

  always @(posedge clk) begin
    if (!rst && src_ready) begin
      for (int i = 0; i < 2; i++) begin
        if (src_valid[i]) begin
          transfers_total++;
        end
      end
    end
  end

  task automatic write_pair(input int chan0, input int chan1, input bit two);
    int mark;
    @(negedge clk);
    src_valid = two ? 2'b11 : 2'b01;
    src_chan[0] = 7'(chan0);
    src_chan[1] = 7'(chan1);
    src_data[0] = make_block(chan0, next_seq[chan0 % N_CHANNELS]);
    next_seq[chan0 % N_CHANNELS]++;
    src_data[1] = make_block(chan1, next_seq[chan1 % N_CHANNELS]);
    if (two) begin
      next_seq[chan1 % N_CHANNELS]++;
    end
    mark = transfers_total;
    do begin
      @(posedge clk);
      #0.1;
    end while (transfers_total == mark && !stop_traffic);
    src_valid = 2'b00;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // register bus
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output bit acked);
    int guard;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    @(negedge clk);
    reg_req = 1'b0;
    acked = 1'b0;
    guard = 0;
    rdata = '0;
    err = 1'b0;
    while (!acked && guard < 20) begin
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
        err = reg_err;
      end else begin
        if (reg_rdata != '0 || reg_err) begin
          fail("register outputs not zero without an acknowledge");
        end
        @(negedge clk);
        guard++;
      end
    end
    @(negedge clk);
    if (reg_ack) begin
      fail("acknowledge longer than one cycle");
    end
  endtask

  task automatic check_counters(input int chan, input int drops, input int empties);
    logic [31:0] rdata;
    logic        err;
    bit          acked;
    reg_access(1'b0, COUNTERS_BASE | 16'(chan), 32'd0, rdata, err, acked);
    if (!acked || err) begin
      fail($sformatf("counters of channel %0d not read", chan));
    end else if (rdata !== {16'd0, 8'(empties > 255 ? 255 : empties), 8'(drops > 255 ? 255 : drops)}) begin
      fail($sformatf("channel %0d counters %h, expected drops %0d empties %0d", chan, rdata, drops, empties));
    end
    if (port_drops[chan] != drops) begin
      fail($sformatf("channel %0d reported %0d drops at the port, expected %0d", chan, port_drops[chan], drops));
    end
    port_drops[chan] = 0;
  endtask

  task automatic check_fills();
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (fill_of(c) != expect_blocks[c].size()) begin
        fail($sformatf("channel %0d fill %0d, expected %0d", c, fill_of(c), expect_blocks[c].size()));
      end
    end
  endtask

  task automatic do_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    src_valid = '0;
    rd_req = '0;
    repeat (cycles) @(negedge clk);
    clear_model();
    rst = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // bench probes: bank activity
  int bank_reads [4];
  int staged_while_read = 0;
  int paired_bank_cycles = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 4; b++) begin
        if (u_dut.read_en[b]) begin
          bank_reads[b]++;
        end
      end
      if (u_dut.slot_valid == 2'b11 && !u_dut.slot_err[0] && !u_dut.slot_err[1]
          && u_dut.slot_bank[0] == u_dut.slot_bank[1] && u_dut.issue == 2'b01) begin
        paired_bank_cycles++;
      end
    end
  end

  // occupancy seen over the whole run
  int max_staged [4];
  int max_order = 0;
  int max_op = 0;
  int ready_low = 0;
  int room_low = 0;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (int'(u_dut.staged[b]) > max_staged[b]) begin
        max_staged[b] = int'(u_dut.staged[b]);
      end
    end
    if (int'(u_dut.order_count) > max_order) begin
      max_order = int'(u_dut.order_count);
    end
    if (int'(u_dut.op_count) > max_op) begin
      max_op = int'(u_dut.op_count);
    end
    if (!wr_ready) begin
      ready_low++;
    end
    if (!rd_room) begin
      room_low++;
    end
  end

  // tests
  task automatic test_basic();
    for (int k = 0; k < 3; k++) begin
      write_pair(5, 0, 1'b0);
    end
    settle(12);
    if (fill_of(5) != 3) begin
      fail($sformatf("fill of channel 5 is %0d after three writes", fill_of(5)));
    end
    for (int k = 0; k < 4; k++) begin
      read_pair(5, 0, 1'b0);
    end
    wait_responses();
    settle(6);
    check_counters(5, 0, 1);
    check_counters(5, 0, 0);
    check_fills();
  endtask

  task automatic test_full();
    for (int k = 0; k < QUEUE_SIZE + 3; k++) begin
      write_pair(7, 0, 1'b0);
    end
    settle(12);
    if (fill_of(7) != QUEUE_SIZE) begin
      fail($sformatf("fill of a full queue is %0d", fill_of(7)));
    end
    // the last three were dropped
    for (int k = 0; k < 3; k++) begin
      void'(expect_blocks[7].pop_back());
    end
    check_counters(7, 3, 0);
    for (int k = 0; k < QUEUE_SIZE / 2; k++) begin
      read_pair(7, 7, 1'b1);
    end
    read_pair(7, 0, 1'b0);
    wait_responses();
    settle(6);
    check_counters(7, 0, 1);
    // a second lap over the same entries
    for (int k = 0; k < QUEUE_SIZE; k++) begin
      write_pair(7, 7, 1'b1);
    end
    settle(12);
    for (int k = 0; k < QUEUE_SIZE; k++) begin
      void'(expect_blocks[7].pop_back());
    end
    check_counters(7, QUEUE_SIZE, 0);
    for (int k = 0; k < QUEUE_SIZE / 2; k++) begin
      read_pair(7, 7, 1'b1);
    end
    wait_responses();
    settle(6);
    check_fills();
  endtask

  // two full queues of different channels, each dropping one write of a pair
  task automatic test_drop_pair();
    for (int k = 0; k < QUEUE_SIZE; k++) begin
      write_pair(21, 0, 1'b0);
    end
    for (int k = 0; k < QUEUE_SIZE; k++) begin
      write_pair(22, 0, 1'b0);
    end
    settle(12);
    for (int k = 0; k < 2; k++) begin
      write_pair(21, 22, 1'b1);
    end
    settle(12);
    for (int k = 0; k < 2; k++) begin
      void'(expect_blocks[21].pop_back());
      void'(expect_blocks[22].pop_back());
    end
    check_counters(21, 2, 0);
    check_counters(22, 2, 0);
    for (int k = 0; k < QUEUE_SIZE; k++) begin
      read_pair(21, 22, 1'b1);
    end
    wait_responses();
    settle(6);
    check_fills();
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    logic        err;
    bit          acked;
    reg_access(1'b1, COUNTERS_BASE | 16'd3, 32'h1, rdata, err, acked);
    if (!acked || !err) begin
      fail("write to the queue counters not refused");
    end
    if (N_CHANNELS < 128) begin
      reg_access(1'b0, COUNTERS_BASE | 16'(N_CHANNELS), 32'h0, rdata, err, acked);
      if (!acked || !err) begin
        fail("counters of a missing channel not refused");
      end
    end
    reg_access(1'b0, COUNTERS_BASE ^ 16'h0080, 32'h0, rdata, err, acked);
    if (acked) begin
      fail("counters of the other direction answered");
    end
    reg_access(1'b0, OTHER_BUFFER_ADDR, 32'h0, rdata, err, acked);
    if (acked) begin
      fail("buffer register of the other direction answered");
    end
    reg_access(1'b0, BUFFER_ADDR, 32'h0, rdata, err, acked);
    if (!acked || err || rdata != 32'd0) begin
      fail($sformatf("parity count %h mark any error", rdata));
    end
  endtask

  task automatic test_parity();
    logic [31:0] rdata;
    logic        err;
    bit          acked;
    write_pair(9, 0, 1'b0);
    settle(8);
    reg_access(1'b1, BUFFER_ADDR, 32'h1, rdata, err, acked);
    if (!acked || err) begin
      fail("parity injection not acknowledged");
    end
    write_pair(9, 0, 1'b0);
    write_pair(9, 0, 1'b0);
    settle(12);
    corrupt_next[9] = 1'b0;
    read_pair(9, 0, 1'b0);
    wait_responses();
    corrupt_next[9] = 1'b1;
    read_pair(9, 0, 1'b0);
    wait_responses();
    if (corrupt_next[9]) begin
      fail("injected block read without an error");
    end
    read_pair(9, 0, 1'b0);
    wait_responses();
    settle(4);
    reg_access(1'b0, BUFFER_ADDR, 32'h0, rdata, err, acked);
    if (!acked || err || rdata != 32'd1) begin
      fail($sformatf("parity count %h, expected 1", rdata));
    end
    reg_access(1'b0, BUFFER_ADDR, 32'h0, rdata, err, acked);
    if (rdata != 32'd0) begin
      fail("parity count not cleared by its read");
    end
    check_counters(9, 0, 0);
  endtask

  // four channels whose heads share bank 0, read in pairs
  task automatic test_bank_pairs();
    int mark;
    do_reset(6);
    for (int c = 10; c < 14; c++) begin
      write_pair(c, 0, 1'b0);
    end
    settle(12);
    mark = paired_bank_cycles;
    read_pair(10, 11, 1'b1);
    read_pair(12, 13, 1'b1);
    wait_responses();
    if (paired_bank_cycles - mark < 2) begin
      fail("reads meeting in a bank did not take two cycles");
    end
    check_fills();
  endtask

  // a write staged in bank 0 while the next entry of its queue commits in bank 1
  int stale_window = 0;

  task automatic test_staged_order();
    do_reset(6);
    // a first lap leaves old words in the entries of channel 20
    for (int k = 0; k < QUEUE_SIZE / 2; k++) begin
      write_pair(20, 20, 1'b1);
    end
    for (int c = 1; c < 9; c++) begin
      write_pair(c, 0, 1'b0);
    end
    settle(12);
    for (int k = 0; k < QUEUE_SIZE / 2; k++) begin
      read_pair(20, 20, 1'b1);
    end
    wait_responses();
    settle(6);
    // eight reads keep bank 0 busy while X and Y arrive, then channel 20 is polled
    fork
      begin
        for (int c = 1; c < 9; c += 2) begin
          read_pair(c, c + 1, 1'b1);
        end
      end
      begin
        settle(2);
        write_pair(20, 20, 1'b1);
      end
    join
    for (int k = 0; k < 16; k++) begin
      read_pair(20, 0, 1'b0);
    end
    wait_responses();
    if (stale_window == 0) begin
      fail("the trace never had X staged while Y was committed");
    end
    check_fills();
  endtask

  // X still staged in bank 0 a cycle after Y of the same queue committed in bank 1
  logic bank1_committed = 1'b0;

  always @(posedge clk) begin
    bank1_committed <= u_dut.g_bank[1].u_bank.commit;
    if (!rst && u_dut.g_bank[0].u_bank.staged != 0 && bank1_committed) begin
      stale_window++;
    end
  end

  // receive: many channels at bank 0 at two writes a cycle fill its staging
  task automatic test_receive_overflow();
    int accepted;
    int drops_seen;
    logic [31:0] rdata;
    logic        err;
    bit          acked;
    do_reset(6);
    strict = 1'b0;
    for (int k = 0; k < 8; k++) begin
      write_pair(2 * k, 2 * k + 1, 1'b1);
    end
    settle(16);
    accepted = 0;
    drops_seen = 0;
    for (int c = 0; c < 16; c++) begin
      accepted += fill_of(c);
      reg_access(1'b0, COUNTERS_BASE | 16'(c), 32'd0, rdata, err, acked);
      drops_seen += int'(rdata[7:0]);
      if (fill_of(c) + int'(rdata[7:0]) != 1) begin
        fail($sformatf("channel %0d fill %0d and drops %0d after one write", c, fill_of(c), rdata[7:0]));
      end
      if (port_drops[c] != int'(rdata[7:0])) begin
        fail($sformatf("channel %0d reported %0d drops at the port, counter %0d", c, port_drops[c], rdata[7:0]));
      end
      port_drops[c] = 0;
    end
    if (drops_seen == 0) begin
      fail("receive staging never overflowed");
    end
    for (int c = 0; c < 16; c++) begin
      if (fill_of(c) != 0) begin
        read_pair(c, 0, 1'b0);
      end
    end
    wait_responses();
    strict = 1'b1;
    $display("receive overflow: %0d of 16 accepted", accepted);
  endtask

  // transmit: the client offers two blocks a cycle while reads hold one bank
  task automatic test_client_rate();
    int transfers;
    int start;
    do_reset(6);
    init_done = 1'b1;
    transfers = 0;
    start = cycle;
    for (int k = 0; k < 200; k++) begin
      int a;
      int b;
      a = (2 * k) % N_CHANNELS;
      b = (2 * k + 1) % N_CHANNELS;
      if (expect_blocks[a].size() < QUEUE_SIZE - 2 && expect_blocks[b].size() < QUEUE_SIZE - 2) begin
        write_pair(a, b, 1'b1);
        transfers += 2;
      end
    end
    $display("client rate: %0d blocks in %0d cycles", transfers, cycle - start);
    settle(12);
    check_fills();
    for (int c = 0; c < N_CHANNELS; c++) begin
      while (fill_of(c) > reads_out[c]) begin
        read_pair(c, 0, 1'b0);
      end
    end
    wait_responses();
  endtask

  // random traffic with the occupancy kept below full
  task automatic test_random(input int cycles, input int write_pct, input int read_pct);
    fork
      begin
        repeat (cycles) begin
          int a;
          int b;
          if (stop_traffic) begin
            break;
          end
          a = $urandom_range(N_CHANNELS - 1);
          b = ($urandom_range(3) == 0) ? a : $urandom_range(N_CHANNELS - 1);
          if ($urandom_range(99) < write_pct
              && expect_blocks[a].size() + 2 < QUEUE_SIZE - 2 && expect_blocks[b].size() + 2 < QUEUE_SIZE - 2) begin
            write_pair(a, b, $urandom_range(1));
          end else begin
            @(negedge clk);
          end
        end
      end
      begin
        repeat (cycles) begin
          int a;
          int b;
          if (stop_traffic) begin
            break;
          end
          a = $urandom_range(N_CHANNELS - 1);
          b = ($urandom_range(2) == 0) ? a : $urandom_range(N_CHANNELS - 1);
          if ($urandom_range(99) < read_pct) begin
            read_pair(a, b, $urandom_range(1));
          end else begin
            @(negedge clk);
          end
        end
      end
    join
    if (!stop_traffic) begin
      wait_responses();
      settle(16);
      check_fills();
    end
  endtask

  task automatic drain_all();
    for (int c = 0; c < N_CHANNELS; c++) begin
      while (fill_of(c) > reads_out[c]) begin
        read_pair(c, 0, 1'b0);
      end
    end
    wait_responses();
    settle(8);
    check_fills();
  endtask

  task automatic check_all_counters();
    for (int c = 0; c < N_CHANNELS; c++) begin
      check_counters(c, 0, empty_count[c]);
      empty_count[c] = 0;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    src_chan[0] = '0;
    src_chan[1] = '0;
    src_data[0] = '0;
    src_data[1] = '0;
    rd_chan[0] = '0;
    rd_chan[1] = '0;
    for (int c = 0; c < N_CHANNELS; c++) begin
      next_seq[c] = 0;
    end
    clear_model();
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    init_done = 1'b1;
    repeat (2) @(negedge clk);

    test_basic();
    test_full();
    test_drop_pair();
    test_registers();
    test_parity();
    test_bank_pairs();
    if (WRITES_WIN == 0) begin
      test_staged_order();
      test_client_rate();
    end else begin
      test_receive_overflow();
    end

    do_reset(6);
    test_random(3000, 60, 40);
    drain_all();
    check_all_counters();

    // reset in the middle of traffic, then an access in the first cycle after it
    fork
      test_random(400, 80, 30);
      begin
        settle(200);
        @(negedge clk);
        rst = 1'b1;
        stop_traffic = 1'b1;
      end
    join
    stop_traffic = 1'b0;
    @(negedge clk);
    src_valid = '0;
    rd_req = '0;
    repeat (4) @(negedge clk);
    clear_model();
    rst = 1'b0;
    write_pair(3, 4, 1'b1);
    read_pair(3, 4, 1'b1);
    settle(16);
    wait_responses();
    drain_all();
    check_all_counters();

    test_random(3000, 50, 60);
    drain_all();
    check_all_counters();

    $display("stats max staged %0d %0d %0d %0d, order max %0d, op max %0d, paired %0d, ready low %0d, room low %0d",
      max_staged[0], max_staged[1], max_staged[2], max_staged[3], max_order, max_op, paired_bank_cycles, ready_low, room_low);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

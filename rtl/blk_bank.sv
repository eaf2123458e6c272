module blk_bank #(
  parameter int WRITES_WIN = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  input  logic [1:0]  arrive,
  input  logic [7:0]  arrive_addr0,
  input  logic [7:0]  arrive_addr1,
  input  logic [67:0] arrive_word0,
  input  logic [67:0] arrive_word1,
  output logic        busy,
  output logic [2:0]  staged,
  output logic        commit,
  output logic [67:0] read_word
);

  localparam int SLOTS = 4;

  // staging queue
  logic [7:0]  slot_addr [SLOTS];
  logic [67:0] slot_word [SLOTS];
  logic [1:0]  rd_ptr;
  logic [1:0]  wr_ptr;
  logic        pending;
  logic        write;
  logic        drain;
  logic        direct0;
  logic        direct1;
  logic        push0;
  logic        push1;
  logic [1:0]  push_count;
  logic [2:0]  staged_next;

  assign pending = (staged != 3'd0) | (|arrive);
  assign busy = pending;

  // receive writes go ahead of reads, transmit reads go ahead of writes
  generate
    if (WRITES_WIN != 0) begin : g_writes_win
      assign write = pending;
    end else begin : g_reads_win
      assign write = pending & ~read_en;
    end
  endgenerate

  assign drain = write & (staged != 3'd0);
  assign direct0 = write & (staged == 3'd0) & arrive[0];
  assign direct1 = write & (staged == 3'd0) & ~arrive[0] & arrive[1];
  assign push0 = arrive[0] & ~direct0;
  assign push1 = arrive[1] & ~direct1;
  assign push_count = {1'b0, push0} + {1'b0, push1};
  assign staged_next = staged + 3'(push_count) - 3'(drain);
  assign commit = write;

  always_ff @(posedge clk) begin
    if (push0) begin
      slot_addr[wr_ptr] <= arrive_addr0;
      slot_word[wr_ptr] <= arrive_word0;
    end
    if (push1) begin
      slot_addr[wr_ptr + 2'(push0)] <= arrive_addr1;
      slot_word[wr_ptr + 2'(push0)] <= arrive_word1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      staged <= '0;
    end else begin
      rd_ptr <= rd_ptr + 2'(drain);
      wr_ptr <= wr_ptr + push_count;
      staged <= staged_next;
    end
  end

  // macro port
  logic        ce;
  logic [7:0]  addr;
  logic [67:0] wdata;
  logic [67:0] rdata;

  always_comb begin
    if (drain) begin
      addr = slot_addr[rd_ptr];
      wdata = slot_word[rd_ptr];
    end else if (write && arrive[0]) begin
      addr = arrive_addr0;
      wdata = arrive_word0;
    end else if (write) begin
      addr = arrive_addr1;
      wdata = arrive_word1;
    end else begin
      addr = read_addr;
      wdata = arrive_word0;
    end
  end

  assign ce = write | read_en;

  sram_256x34 u_low (
    .clk(clk),
    .ce(ce),
    .we(write),
    .addr(addr),
    .wdata(wdata[33:0]),
    .rdata(rdata[33:0])
  );

  sram_256x34 u_high (
    .clk(clk),
    .ce(ce),
    .we(write),
    .addr(addr),
    .wdata(wdata[67:34]),
    .rdata(rdata[67:34])
  );

  // read data register, clocked only in the cycle after a read
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_en;
    end
  end

  clk_gate u_capture_gate (
    .clk(clk),
    .en(read_done | rst),
    .test_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_word <= rdata;
  end

  // one access per cycle, staging never overflows, and no read reaches a word still waiting
  logic [SLOTS-1:0] slot_live;
  logic             read_staged;

  always_comb begin
    read_staged = (arrive[0] & (arrive_addr0 == read_addr)) | (arrive[1] & (arrive_addr1 == read_addr));
    for (int j = 0; j < SLOTS; j++) begin
      slot_live[j] = {1'b0, 2'(j) - rd_ptr} < staged;
      read_staged = read_staged | (slot_live[j] & (slot_addr[j] == read_addr));
    end
  end

  a_read_not_staged: assert property (@(posedge clk) disable iff (rst) !(read_en && read_staged));
  a_one_access: assert property (@(posedge clk) disable iff (rst) !(write && read_en));
  a_staging_room: assert property (@(posedge clk) disable iff (rst) staged_next <= 3'(SLOTS));

endmodule

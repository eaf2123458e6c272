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

  // staging queue, two halves of two slots so that each half takes one write a cycle
  logic [7:0]  slot_addr [2][2];
  logic [67:0] slot_word [2][2];
  logic        rd_half;
  logic        wr_half;
  logic [1:0]  rd_index;
  logic [1:0]  wr_index;
  logic        pending;
  logic        write;
  logic        drain;
  logic        direct0;
  logic        direct1;
  logic        push0;
  logic        push1;
  logic [1:0]  push_count;
  logic [2:0]  staged_next;
  logic [7:0]  first_addr;
  logic [67:0] first_word;
  logic [1:0]  half_write;
  logic [7:0]  head_addr;
  logic [67:0] head_word;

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

  assign first_addr = push0 ? arrive_addr0 : arrive_addr1;
  assign first_word = push0 ? arrive_word0 : arrive_word1;
  assign half_write[0] = wr_half ? (push_count == 2'd2) : (push_count != 2'd0);
  assign half_write[1] = wr_half ? (push_count != 2'd0) : (push_count == 2'd2);
  assign head_addr = slot_addr[rd_half][rd_index[rd_half]];
  assign head_word = slot_word[rd_half][rd_index[rd_half]];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (half_write[h]) begin
        slot_addr[h][wr_index[h]] <= (wr_half == 1'(h)) ? first_addr : arrive_addr1;
        slot_word[h][wr_index[h]] <= (wr_half == 1'(h)) ? first_word : arrive_word1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_half <= 1'b0;
      wr_half <= 1'b0;
      rd_index <= '0;
      wr_index <= '0;
      staged <= '0;
    end else begin
      rd_half <= rd_half ^ drain;
      wr_half <= wr_half ^ push_count[0];
      rd_index[rd_half] <= rd_index[rd_half] ^ drain;
      wr_index <= wr_index ^ half_write;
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
      addr = head_addr;
      wdata = head_word;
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
  logic             slot_half;
  logic             slot_index;

  always_comb begin
    read_staged = (arrive[0] & (arrive_addr0 == read_addr)) | (arrive[1] & (arrive_addr1 == read_addr));
    for (int age = 0; age < SLOTS; age++) begin
      slot_half = rd_half ^ 1'(age);
      slot_index = rd_index[slot_half] ^ 1'(age >> 1);
      slot_live[age] = 3'(age) < staged;
      read_staged = read_staged | (slot_live[age] & (slot_addr[slot_half][slot_index] == read_addr));
    end
  end

  // assertions wait for the first reset, because a random start can show a clock edge before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  a_read_not_staged: assert property (@(posedge clk) disable iff (rst || !reset_seen) !(read_en && read_staged));
  a_one_access: assert property (@(posedge clk) disable iff (rst || !reset_seen) !(write && read_en));
  a_staging_room: assert property (@(posedge clk) disable iff (rst || !reset_seen) staged_next <= 3'(SLOTS));

endmodule

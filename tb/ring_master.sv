  // ring master: 8-byte frames, hop count 0, one request outstanding
  typedef struct packed {
    logic [63:0] bytes;
    longint at;
  } ring_frame_t;

  typedef enum int {RING_DONE, RING_REFUSED, RING_LOST} ring_result_t;

  ring_frame_t ring_frames[$];
  logic [63:0] ring_rx_bytes = '0;
  int ring_rx_count = 0;
  longint ring_rx_first_at = 0;
  int ring_truncated = 0;
  int ring_reset_cycles = 0;
  bit ring_busy = 1'b0;
  longint ring_cycle = 0;
  longint ring_sent_at = 0;
  longint ring_last_response_at = 0;
  longint ring_access_length = 0;

  // the slave acts on a reset at the edge after it has passed the two plain
  // flops of its synchronizer, so a response can still start at the first two
  // ring edges after the fall; a first flop that resolves late adds one edge,
  // which RTL simulation never shows
  localparam int RESET_SYNC_FLOPS = 2;
  localparam int RESET_SEEN_EDGES = RESET_SYNC_FLOPS;

  // the slave acts at the third edge in ring reset, and a sample at an edge shows what the edge before it drove
  localparam int RESET_IDLE_SAMPLE = RESET_SEEN_EDGES + 2;

  // an access may wait out an abandoned one before its own bus time-out, 1024 core cycles each; the ring
  // cycles cover both synchronizers, a forwarded frame that the response waits for, and the response
  localparam int BUS_TIMEOUT_CYCLES = 1024;
  localparam int RESPONSE_RING_CYCLES = 32;

  function automatic real ring_timeout_ns();
    return 2.0 * BUS_TIMEOUT_CYCLES * core_period_ns
           + RESPONSE_RING_CYCLES * (ring_follows_core ? core_period_ns : ring_period_ns);
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_reset_cycles++;
      if (ring_rx_count != 0) begin
        ring_truncated++;
      end
      ring_rx_count = 0;
      if (ring_reset_cycles >= RESET_IDLE_SAMPLE && ring_out != 8'h00) begin
        fail($sformatf("ring_out is %02h in ring reset, expected idle", ring_out));
      end
    end else begin
      ring_reset_cycles = 0;
      if (ring_rx_count == 0) begin
        if (ring_out != 8'h00) begin
          ring_rx_bytes = {ring_out, 56'd0};
          ring_rx_count = 1;
          ring_rx_first_at = ring_cycle;
        end
      end else begin
        ring_rx_bytes[63 - 8 * ring_rx_count -: 8] = ring_out;
        ring_rx_count++;
        if (ring_rx_count == 8) begin
          ring_frames.push_back('{bytes: ring_rx_bytes, at: ring_rx_first_at});
          ring_last_response_at = ring_cycle;
          ring_rx_count = 0;
        end
      end
    end
  end

  task automatic ring_send(input logic [63:0] frame);
    @(negedge ring_clk);
    ring_sent_at = ring_cycle;
    for (int i = 0; i < 8; i++) begin
      ring_in = frame[63 - 8 * i -: 8];
      @(negedge ring_clk);
    end
    ring_in = 8'h00;
  endtask

  task automatic ring_wait_frame(input int limit, output bit got, output ring_frame_t frame);
    int waited;
    waited = 0;
    while (ring_frames.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    got = ring_frames.size() != 0;
    if (got) begin
      frame = ring_frames.pop_front();
    end
  endtask

  task automatic ring_wait_response(output bit got, output ring_frame_t frame);
    realtime deadline;
    deadline = $realtime + ring_timeout_ns();
    while (ring_frames.size() == 0 && $realtime < deadline) begin
      @(posedge ring_clk);
    end
    got = ring_frames.size() != 0;
    if (got) begin
      frame = ring_frames.pop_front();
    end
  endtask

  task automatic ring_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                             output ring_result_t result, output logic [31:0] rdata);
    ring_frame_t frame;
    bit got;
    logic [7:0] code;
    while (ring_busy) begin
      @(posedge ring_clk);
    end
    ring_busy = 1'b1;
    while (ring_frames.size() != 0) begin
      frame = ring_frames.pop_front();
      fail($sformatf("ring frame %016h arrived with no request outstanding", frame.bytes));
    end
    ring_send({write ? 8'h81 : 8'h80, 8'h00, addr, write ? data : 32'h0});
    ring_wait_response(got, frame);
    rdata = 32'h0;
    if (!got) begin
      result = RING_LOST;
    end else begin
      code = frame.bytes[63:56];
      ring_access_length = ring_cycle - ring_sent_at;
      if (code != (write ? 8'hc1 : 8'hc0) && code != (write ? 8'hc3 : 8'hc2)) begin
        fail($sformatf("ring response %016h to a %s of %04h has code %02h", frame.bytes,
                       write ? "write" : "read", addr, code));
      end
      if (frame.bytes[55:48] != 8'h00 || frame.bytes[47:32] != addr) begin
        fail($sformatf("ring response %016h does not echo hop 0 and address %04h", frame.bytes, addr));
      end
      if (write && frame.bytes[31:0] != data) begin
        fail($sformatf("write response %016h does not echo data %08h", frame.bytes, data));
      end
      result = code[1] ? RING_REFUSED : RING_DONE;
      rdata = frame.bytes[31:0];
    end
    ring_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    ring_result_t result;
    logic [31:0] unused;
    ring_access(1'b1, addr, data, result, unused);
    if (result != RING_DONE) begin
      fail($sformatf("write %08h to %04h: %s, expected done", data, addr, result.name()));
    end
  endtask

  task automatic reg_write_refused(input logic [15:0] addr, input logic [31:0] data);
    ring_result_t result;
    logic [31:0] unused;
    ring_access(1'b1, addr, data, result, unused);
    if (result != RING_REFUSED) begin
      fail($sformatf("write %08h to %04h: %s, expected refused", data, addr, result.name()));
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    ring_result_t result;
    ring_access(1'b0, addr, 32'h0, result, data);
    if (result != RING_DONE) begin
      fail($sformatf("read of %04h: %s, expected done", addr, result.name()));
    end
  endtask

  task automatic reg_read_refused(input logic [15:0] addr);
    ring_result_t result;
    logic [31:0] unused;
    ring_access(1'b0, addr, 32'h0, result, unused);
    if (result != RING_REFUSED) begin
      fail($sformatf("read of %04h: %s, expected refused", addr, result.name()));
    end
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != value) begin
      fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
    end
  endtask

  // register addresses
  function automatic logic [15:0] calendar_addr(int direction, int page, int word, int part);
    return ADDR_CALENDAR + 16'(direction * 16'h800 + page * 16'h400 + word * 4 + part);
  endfunction

  function automatic logic [15:0] subslots_addr(int direction, int page, int channel);
    return ADDR_SUBSLOTS + 16'(direction * 16'h100 + page * 16'h80 + channel);
  endfunction

  function automatic logic [15:0] counters_addr(int direction, int channel);
    return ADDR_QUEUE_COUNTERS + 16'(direction * 16'h80 + channel);
  endfunction

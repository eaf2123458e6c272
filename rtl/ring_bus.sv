module ring_bus (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_rst,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        ack_err,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err,
  input  logic [15:0] rx_status
);

  localparam int TIMEOUT_BITS = 10;

  logic active;
  logic load;
  logic decode;
  logic dispatch;
  logic bus_busy;
  logic req_pulse;
  logic [TIMEOUT_BITS-1:0] timer;

  // a new request waits for the bus, which may still carry an access that a
  // link reset abandoned, so that a late answer is never taken for it
  logic start;

  assign start = (req_toggle != ack_toggle) && !active && !bus_busy && !rst && !link_rst;

  // the copy is taken one cycle after the start, from a flop, to keep the
  // wide enable short
  always_ff @(posedge clk) begin
    if (load) begin
      reg_write <= req_write;
      reg_addr <= req_addr;
      reg_wdata <= req_wdata;
    end
  end

  // address decode, registered for the dispatch cycle
  logic mapped;
  logic status_hit;
  logic mapped_held;
  logic status_held;
  logic issue;
  logic local_finish;
  logic timeout;
  logic bus_done;
  logic finish;

  always_comb begin
    mapped = 1'b0;
    if (reg_addr >= fgm_pkg::ADDR_TX_PAGE && reg_addr <= fgm_pkg::ADDR_RX_BUFFER && reg_addr != fgm_pkg::ADDR_RX_STATUS) begin
      mapped = 1'b1;
    end
    if (reg_addr[15:12] == fgm_pkg::ADDR_CALENDAR[15:12]) begin
      mapped = 1'b1;
    end
    if (reg_addr[15:9] == fgm_pkg::ADDR_SUBSLOTS[15:9]) begin
      mapped = 1'b1;
    end
    if (reg_addr[15:8] == fgm_pkg::ADDR_QUEUE_COUNTERS[15:8]) begin
      mapped = 1'b1;
    end
  end

  assign status_hit = (reg_addr == fgm_pkg::ADDR_RX_STATUS) && !reg_write;

  always_ff @(posedge clk) begin
    if (decode) begin
      mapped_held <= mapped;
      status_held <= status_hit;
    end
  end

  assign issue = dispatch && mapped_held && !link_rst;
  assign local_finish = dispatch && !mapped_held;
  assign timeout = timer == {TIMEOUT_BITS{1'b1}};
  assign bus_done = bus_busy && (reg_ack || timeout);
  assign finish = active && (local_finish || bus_done);

  // handshake half
  always_ff @(posedge clk) begin
    if (link_rst) begin
      active <= 1'b0;
      load <= 1'b0;
      decode <= 1'b0;
      dispatch <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      load <= start;
      decode <= load;
      dispatch <= decode;
      if (start) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
        ack_toggle <= !ack_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish && local_finish) begin
      ack_rdata <= status_held ? {16'd0, rx_status} : 32'd0;
      ack_err <= !status_held;
    end else if (finish) begin
      ack_rdata <= reg_ack ? reg_rdata : 32'd0;
      ack_err <= reg_ack ? reg_err : 1'b1;
    end
  end

  // register bus, with the request held off in the first cycle of a core
  // reset so that no target sees it
  assign reg_req = req_pulse && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_pulse <= 1'b0;
      bus_busy <= 1'b0;
      timer <= '0;
    end else begin
      req_pulse <= issue;
      if (issue) begin
        bus_busy <= 1'b1;
        timer <= '0;
      end else if (bus_busy) begin
        timer <= timer + 1'b1;
        if (bus_done) begin
          bus_busy <= 1'b0;
        end
      end
    end
  end

endmodule

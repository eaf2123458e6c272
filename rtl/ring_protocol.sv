module ring_protocol (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_rst,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err,
  output logic        local_access,
  input  logic [31:0] local_rdata,
  input  logic        local_refused,
  output logic        drop
);

  localparam logic [1:0] MODE_PASS = 2'd0;
  localparam logic [1:0] MODE_HOP = 2'd1;
  localparam logic [1:0] MODE_TAKE = 2'd2;
  localparam logic [1:0] MODE_DROP = 2'd3;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_RECEIVE = 3'd1;
  localparam logic [2:0] STATE_ACCESS = 3'd2;
  localparam logic [2:0] STATE_CORE = 3'd3;
  localparam logic [2:0] STATE_RESULT = 3'd4;
  localparam logic [2:0] STATE_SEND = 3'd5;

  logic [7:0] in_byte;
  logic       in_frame;
  logic [2:0] frame_index;
  logic [1:0] frame_mode;
  logic [2:0] state;
  logic [2:0] send_index;
  logic       rsp_refused;
  logic       ack_seen;
  logic       reset_since_take;

  // byte 1 of a frame is still on ring_in when byte 0 is decided, so the
  // slave forwards with two cycles of delay: in_byte, then ring_out
  always_ff @(posedge clk) begin
    in_byte <= ring_in;
  end

  // third flop on the acknowledge toggle, so that an acknowledge cleared by a
  // core reset reaches this logic no earlier than the handshake reset does
  always_ff @(posedge clk) begin
    ack_seen <= ack_toggle;
  end

  // byte classes
  logic start_request;
  logic start_response;
  logic frame_start;
  logic hop_zero;
  logic forwarding;
  logic send_start;
  logic sending;
  logic take;
  logic drop_frame;
  logic local_address;
  logic link_idle;
  logic refuse_in_reset;
  logic abandon;

  assign start_request = !in_frame && (in_byte[7:1] == 7'b1000000);
  assign start_response = !in_frame && (in_byte[7:2] == 6'b110000);
  assign frame_start = start_request || start_response;
  assign hop_zero = ring_in == 8'h00;
  assign forwarding = in_frame && (frame_mode == MODE_PASS || frame_mode == MODE_HOP);
  assign send_start = (state == STATE_RESULT) && !forwarding && !abandon;
  assign sending = send_start || (state == STATE_SEND);
  assign take = start_request && hop_zero && !sending && (state == STATE_IDLE);
  assign drop_frame = frame_start && !take && (sending || (start_request && hop_zero));
  assign local_address = req_addr[15:8] == 8'h00;
  assign link_idle = ack_seen == req_toggle;
  assign local_access = (state == STATE_ACCESS) && local_address;

  // a core request taken while the link reset is seen is refused here, because
  // the handshake stays in reset and nothing behind it can answer
  assign refuse_in_reset = (state == STATE_ACCESS) && !local_address && link_rst && reset_since_take;

  // a core result that has not started to leave by the time the link reset is
  // seen is dropped, because the core may already have undone the access
  assign abandon = link_rst && !local_address && !reset_since_take;

  // a dropped or taken byte leaves as idle
  logic squash;
  logic [7:0] forward_byte;
  logic [7:0] response_byte;
  logic [2:0] response_index;

  assign squash = take || drop_frame || (in_frame && (frame_mode == MODE_TAKE || frame_mode == MODE_DROP));
  assign drop = (in_byte != 8'h00) && (sending || drop_frame || (in_frame && frame_mode == MODE_DROP));

  always_comb begin
    forward_byte = in_byte;
    if (in_frame && frame_mode == MODE_HOP && frame_index == 3'd1) begin
      forward_byte = in_byte - 8'd1;
    end
    if (squash) begin
      forward_byte = 8'h00;
    end
  end

  assign response_index = send_start ? 3'd0 : send_index;

  always_comb begin
    case (response_index)
      3'd0: response_byte = {6'b110000, rsp_refused, req_write};
      3'd1: response_byte = 8'h00;
      3'd2: response_byte = req_addr[15:8];
      3'd3: response_byte = req_addr[7:0];
      3'd4: response_byte = req_wdata[31:24];
      3'd5: response_byte = req_wdata[23:16];
      3'd6: response_byte = req_wdata[15:8];
      default: response_byte = req_wdata[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out <= 8'h00;
    end else if (sending) begin
      ring_out <= response_byte;
    end else begin
      ring_out <= forward_byte;
    end
  end

  // frame tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      frame_index <= 3'd0;
      frame_mode <= MODE_PASS;
    end else if (in_frame) begin
      frame_index <= frame_index + 3'd1;
      if (frame_index == 3'd7) begin
        in_frame <= 1'b0;
      end
    end else if (frame_start) begin
      in_frame <= 1'b1;
      frame_index <= 3'd1;
      if (take) begin
        frame_mode <= MODE_TAKE;
      end else if (drop_frame) begin
        frame_mode <= MODE_DROP;
      end else if (start_request) begin
        frame_mode <= MODE_HOP;
      end else begin
        frame_mode <= MODE_PASS;
      end
    end
  end

  // link reset held without a break since the request was taken
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_since_take <= 1'b0;
    end else begin
      reset_since_take <= link_rst && (take || reset_since_take);
    end
  end

  // request capture, reused for the response data
  always_ff @(posedge clk) begin
    if (take) begin
      req_write <= in_byte[0];
    end
    if (in_frame && frame_mode == MODE_TAKE) begin
      case (frame_index)
        3'd2: req_addr[15:8] <= in_byte;
        3'd3: req_addr[7:0] <= in_byte;
        3'd4: req_wdata[31:24] <= in_byte;
        3'd5: req_wdata[23:16] <= in_byte;
        3'd6: req_wdata[15:8] <= in_byte;
        3'd7: req_wdata[7:0] <= in_byte;
        default: ;
      endcase
    end
    if (state == STATE_ACCESS && local_address) begin
      rsp_refused <= local_refused;
      if (!req_write) begin
        req_wdata <= local_rdata;
      end
    end
    if (refuse_in_reset) begin
      rsp_refused <= 1'b1;
      if (!req_write) begin
        req_wdata <= 32'd0;
      end
    end
    if (state == STATE_CORE && link_idle) begin
      rsp_refused <= ack_err;
      if (!req_write) begin
        req_wdata <= ack_rdata;
      end
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      send_index <= 3'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_RECEIVE;
          end
        end
        STATE_RECEIVE: begin
          if (frame_index == 3'd7) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (local_address || refuse_in_reset) begin
            state <= STATE_RESULT;
          end else if (link_rst) begin
            state <= STATE_IDLE;
          end else if (link_idle) begin
            state <= STATE_CORE;
          end
        end
        STATE_CORE: begin
          if (link_rst) begin
            state <= STATE_IDLE;
          end else if (link_idle) begin
            state <= STATE_RESULT;
          end
        end
        STATE_RESULT: begin
          if (abandon) begin
            state <= STATE_IDLE;
          end else if (send_start) begin
            state <= STATE_SEND;
            send_index <= 3'd1;
          end
        end
        default: begin
          send_index <= send_index + 3'd1;
          if (send_index == 3'd7) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // request toggle toward the core
  always_ff @(posedge clk) begin
    if (link_rst) begin
      req_toggle <= 1'b0;
    end else if (state == STATE_ACCESS && !local_address && link_idle) begin
      req_toggle <= !req_toggle;
    end
  end

endmodule

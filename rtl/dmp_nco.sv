module dmp_nco #(
  parameter int N_CHANNELS = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        init_done,

  input  logic        freq_we,
  input  logic [6:0]  freq_chan,
  input  logic [31:0] freq_value,
  input  logic        freq_drain,
  input  logic        mf_start,
  input  logic [N_CHANNELS*11-1:0] queue_fill,

  input  logic        rd_room,
  output logic [1:0]  rd_req,
  output logic [6:0]  rd_chan0,
  output logic [6:0]  rd_chan1,
  input  logic [1:0]  rsp_valid,
  input  logic [6:0]  rsp_chan0,
  input  logic [6:0]  rsp_chan1,
  input  logic [65:0] rsp_data0,
  input  logic [65:0] rsp_data1,
  input  logic [1:0]  rsp_error,

  output logic [1:0]  out_valid,
  output logic [6:0]  out_chan0,
  output logic [6:0]  out_chan1,
  output logic [65:0] out_data0,
  output logic [65:0] out_data1
);

  localparam int FILL_BITS = 11;
  localparam int Q = 4 * (256 / N_CHANNELS);
  localparam int HALF_Q = Q / 2;
  localparam int CREDIT_BITS = 4;
  localparam int FLIGHT_BITS = $clog2(Q + 1);
  localparam logic [CREDIT_BITS-1:0] CREDIT_MAX = '1;

  // channels are served by two arbiters, even numbers and odd numbers
  localparam int EVEN_COUNT = (N_CHANNELS + 1) / 2;
  localparam int ODD_COUNT = N_CHANNELS / 2;

  logic [N_CHANNELS-1:0] eligible_one;
  logic [N_CHANNELS-1:0] eligible_two;
  logic [N_CHANNELS-1:0] granted;
  logic [1:0]            returned [N_CHANNELS];

  // shared load value, zero in reset so that every frequency word clears through its gate
  logic [31:0] freq_load;
  logic        drain_load;
  logic        cur_enable;

  assign freq_load = rst ? 32'd0 : freq_value;
  assign drain_load = ~rst & freq_drain;
  assign cur_enable = mf_start | rst;

  // assertions wait for the first reset, because a random start can show a clock edge before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar c = 0; c < N_CHANNELS; c++) begin : g_chan
    logic [FILL_BITS-1:0] fill;
    logic next_enable;
    logic next_clk;
    logic cur_clk;
    logic [31:0] freq_next;
    logic [31:0] freq_cur;
    logic        drain_next;
    logic        drain_cur;
    logic [31:0] phase;
    logic        carry;
    logic [32:0] phase_sum;
    logic [CREDIT_BITS-1:0] credits;
    logic [CREDIT_BITS-1:0] credits_next;
    logic [FLIGHT_BITS-1:0] flight;
    logic [FLIGHT_BITS-1:0] flight_next;
    logic started;
    logic started_next;
    logic earned;

    assign fill = queue_fill[c*FILL_BITS +: FILL_BITS];

    // frequency words, written once a multiframe
    assign next_enable = (freq_we & (freq_chan == 7'(c))) | rst;

    clk_gate u_next_gate (
      .clk(clk),
      .en(next_enable),
      .test_en(scan_en),
      .gclk(next_clk)
    );

    clk_gate u_cur_gate (
      .clk(clk),
      .en(cur_enable),
      .test_en(scan_en),
      .gclk(cur_clk)
    );

    always_ff @(posedge next_clk) begin
      freq_next <= freq_load;
      drain_next <= drain_load;
    end

    always_ff @(posedge cur_clk) begin
      freq_cur <= freq_next;
      drain_cur <= drain_next;
    end

    // phase accumulator
    assign phase_sum = {1'b0, phase} + {1'b0, freq_cur};

    always_ff @(posedge clk) begin
      if (rst) begin
        phase <= 32'd0;
        carry <= 1'b0;
      end else begin
        phase <= phase_sum[31:0];
        carry <= phase_sum[32];
      end
    end

    // credits, reads in flight and the start gate, which a draining word opens below half a queue
    assign earned = carry & started;

    always_comb begin
      flight_next = flight + FLIGHT_BITS'(granted[c]) - FLIGHT_BITS'(returned[c]);
      if ((credits == CREDIT_MAX) & earned & ~granted[c]) begin
        credits_next = credits;
      end else begin
        credits_next = credits + CREDIT_BITS'(earned) - CREDIT_BITS'(granted[c]);
      end
      started_next = started;
      if (~started & ((fill >= FILL_BITS'(HALF_Q)) | (drain_cur & (fill != '0)))) begin
        started_next = 1'b1;
        credits_next = '0;
      end else if (started & (credits != '0) & (fill == '0) & (flight == '0) & ~granted[c]) begin
        // ran empty with output owed: wait for half a queue again
        started_next = 1'b0;
        credits_next = '0;
      end
    end

    // a read needs a credit, and a block comes back only for a read in flight
    assert property (@(posedge clk) disable iff (rst || !reset_seen) granted[c] |-> (credits != '0));
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      ({1'b0, flight} + {{FLIGHT_BITS{1'b0}}, granted[c]}) >= (FLIGHT_BITS+1)'(returned[c]));

    always_ff @(posedge clk) begin
      if (rst) begin
        credits <= '0;
        flight <= '0;
        started <= 1'b0;
        eligible_one[c] <= 1'b0;
        eligible_two[c] <= 1'b0;
      end else begin
        credits <= credits_next;
        flight <= flight_next;
        started <= started_next;
        eligible_one[c] <= started_next & (credits_next != '0) & (fill > FILL_BITS'(flight_next));
        eligible_two[c] <= started_next & (credits_next > CREDIT_BITS'(1)) &
                           (fill > FILL_BITS'(flight_next) + FILL_BITS'(1));
      end
    end
  end

  // pick: a channel picked last cycle needs a second credit and block to go again
  logic pick_enable;
  logic [N_CHANNELS-1:0] request;

  assign pick_enable = rd_room & init_done;

  always_comb begin
    for (int c = 0; c < N_CHANNELS; c++) begin
      request[c] = pick_enable & (granted[c] ? eligible_two[c] : eligible_one[c]);
    end
  end

  logic [EVEN_COUNT-1:0] even_request;
  logic [EVEN_COUNT-1:0] even_pick;
  logic                  even_any;
  logic [ODD_COUNT-1:0]  odd_request;
  logic [ODD_COUNT-1:0]  odd_pick;
  logic                  odd_any;

  for (genvar i = 0; i < EVEN_COUNT; i++) begin : g_even
    assign even_request[i] = request[2*i];
    assign granted[2*i] = even_pick[i];
  end

  for (genvar i = 0; i < ODD_COUNT; i++) begin : g_odd
    assign odd_request[i] = request[2*i+1];
    assign granted[2*i+1] = odd_pick[i];
  end

  rr_arbiter #(.WIDTH(EVEN_COUNT)) u_even_pick (
    .clk(clk),
    .rst(rst),
    .request(even_request),
    .grant(even_pick),
    .any(even_any)
  );

  rr_arbiter #(.WIDTH(ODD_COUNT)) u_odd_pick (
    .clk(clk),
    .rst(rst),
    .request(odd_request),
    .grant(odd_pick),
    .any(odd_any)
  );

  // read requests, even pick first
  logic [6:0] even_chan;
  logic [6:0] odd_chan;

  always_comb begin
    even_chan = '0;
    for (int i = 0; i < EVEN_COUNT; i++) begin
      even_chan = even_chan | (even_pick[i] ? 7'(2*i) : 7'd0);
    end
    odd_chan = '0;
    for (int i = 0; i < ODD_COUNT; i++) begin
      odd_chan = odd_chan | (odd_pick[i] ? 7'(2*i+1) : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= 2'b00;
    end else begin
      rd_req <= {even_any & odd_any, even_any | odd_any};
    end
  end

  always_ff @(posedge clk) begin
    rd_chan0 <= even_any ? even_chan : odd_chan;
    rd_chan1 <= odd_chan;
  end

  // responses to the client, error blocks where the buffer had none or parity failed
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 2'b00;
    end else begin
      out_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_chan0 <= rsp_chan0;
    out_chan1 <= rsp_chan1;
    out_data0 <= rsp_error[0] ? fgm_pkg::BLOCK_ERROR : rsp_data0;
    out_data1 <= rsp_error[1] ? fgm_pkg::BLOCK_ERROR : rsp_data1;
  end

  // returned reads, counted a cycle after they leave so the fill has caught up
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHANNELS; c++) begin
      if (rst) begin
        returned[c] <= 2'd0;
      end else begin
        returned[c] <= {1'b0, out_valid[0] & (out_chan0 == 7'(c))} + {1'b0, out_valid[1] & (out_chan1 == 7'(c))};
      end
    end
  end

endmodule

package fgm_pkg;

  // block layout: [1:0] sync header, byte i of the payload at [9+8i:2+8i]
  localparam int BLOCK_BITS = 66;
  localparam int LANE_BITS = 33;
  localparam int CHAN_BITS = 7;
  localparam int COUNT_BITS = 18;
  localparam int SUBSLOT_COUNT_BITS = 12;

  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;

  // control block types
  localparam logic [7:0] TYPE_IDLE = 8'h1e;
  localparam logic [7:0] TYPE_ORDERED = 8'h4b;

  // second byte of an ordered block
  localparam logic [7:0] TAG_MARKER = 8'h00;
  localparam logic [7:0] TAG_GROUP = 8'h10;
  localparam logic [7:0] TAG_FG = 8'h20;
  localparam logic [7:0] TAG_CHANNEL = 8'h30;

  localparam logic [65:0] BLOCK_IDLE = {56'h0, TYPE_IDLE, SYNC_CONTROL};
  localparam logic [65:0] BLOCK_ERROR = {56'hfe_fefe_fefe_fefe, TYPE_IDLE, SYNC_CONTROL};

  // slots of the group calendar
  localparam int SLOTS = 20;
  localparam int FG_SLOTS = 8;
  localparam int MAX_SUB = 480;

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_FG_SLOTS = 16'h0002;
  localparam logic [15:0] ADDR_FG_FRAME = 16'h0003;
  localparam logic [15:0] ADDR_GROUP = 16'h0004;
  localparam logic [15:0] ADDR_TX_PAGE = 16'h1000;
  localparam logic [15:0] ADDR_RX_PAGE = 16'h1001;
  localparam logic [15:0] ADDR_RX_STATUS = 16'h1002;
  localparam logic [15:0] ADDR_RX_COUNTS = 16'h1003;
  localparam logic [15:0] ADDR_TX_BUFFER = 16'h1004;
  localparam logic [15:0] ADDR_RX_BUFFER = 16'h1005;
  localparam logic [15:0] ADDR_CALENDAR = 16'h2000;
  localparam logic [15:0] ADDR_SUBSLOTS = 16'h3000;
  localparam logic [15:0] ADDR_QUEUE_COUNTERS = 16'h4000;

  // crc-8, x^8 + x^2 + x + 1, zero start, message most significant bit first
  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[7] ^ bit_in;
    crc8_step = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
  endfunction

  function automatic logic [7:0] crc8_16(input logic [15:0] message);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 15; i >= 0; i--) begin
      crc = crc8_step(crc, message[i]);
    end
    crc8_16 = crc;
  endfunction

  function automatic logic [7:0] crc8_25(input logic [24:0] message);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 24; i >= 0; i--) begin
      crc = crc8_step(crc, message[i]);
    end
    crc8_25 = crc;
  endfunction

endpackage

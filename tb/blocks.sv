  // block builders
  localparam logic [47:0] ORDERED_PATTERN = {8'h69, 8'h96, 8'h3c, 8'hc3, 8'h5a, 8'ha5};

  function automatic logic [65:0] marker_block(int lane);
    return {ORDERED_PATTERN, 8'(lane), TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] group_block();
    return {ORDERED_PATTERN, TAG_GROUP, TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] fg_block(int fg_index, int page, int frame);
    logic [7:0] tag;
    logic [7:0] info;
    tag = TAG_FG + 8'(fg_index);
    info = {1'(page), 2'b00, 5'(frame)};
    return {8'h69, 8'h96, 8'h3c, 8'hc3, crc8_16({tag, info}), info, tag, TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] channel_block(int channel, int count);
    logic [17:0] value;
    value = 18'(count);
    return {8'h69, crc8_25({value, 7'(channel)}), {6'd0, value[17:16]}, value[15:8], value[7:0],
            {1'b0, 7'(channel)}, TAG_CHANNEL, TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  function automatic logic [7:0] block_byte(logic [65:0] value, int i);
    return value[2 + 8 * i +: 8];
  endfunction

  function automatic bit is_marker(logic [65:0] value);
    return value[1:0] == SYNC_CONTROL && block_byte(value, 0) == TYPE_ORDERED
        && block_byte(value, 1) < 8'd4 && value[65:18] == ORDERED_PATTERN;
  endfunction

  function automatic bit is_fg_overhead(logic [65:0] value, int fg_index);
    return value[1:0] == SYNC_CONTROL && block_byte(value, 0) == TYPE_ORDERED
        && block_byte(value, 1) == TAG_FG + 8'(fg_index)
        && value[65:34] == {8'h69, 8'h96, 8'h3c, 8'hc3}
        && block_byte(value, 3) == crc8_16({block_byte(value, 1), block_byte(value, 2)});
  endfunction

  function automatic int channel_count_field(logic [65:0] value);
    return {block_byte(value, 5) & 8'h03, block_byte(value, 4), block_byte(value, 3)};
  endfunction

  // client blocks carry their channel, a sequence number and a check word
  function automatic logic [32:0] client_check(int channel, int seq);
    logic [63:0] x;
    x = {32'(seq), 32'(channel)} * 64'h9e3779b97f4a7c15;
    x = x ^ (x >> 29);
    x = x * 64'hbf58476d1ce4e5b9;
    x = x ^ (x >> 32);
    return x[32:0];
  endfunction

  function automatic logic [65:0] client_block(int channel, int seq);
    return {client_check(channel, seq), 24'(seq), 7'(channel), SYNC_DATA};
  endfunction

  function automatic bit is_client(logic [65:0] value);
    return value[1:0] == SYNC_DATA && value[65:33] == client_check(int'(value[8:2]), int'(value[32:9]));
  endfunction

  function automatic int client_channel(logic [65:0] value);
    return int'(value[8:2]);
  endfunction

  function automatic int client_seq(logic [65:0] value);
    return int'(value[32:9]);
  endfunction

  function automatic string block_text(logic [65:0] value);
    if (is_client(value)) begin
      return $sformatf("client block of channel %0d seq %0d", client_channel(value), client_seq(value));
    end
    if (value == BLOCK_IDLE) begin
      return "idle block";
    end
    if (value == BLOCK_ERROR) begin
      return "error block";
    end
    return $sformatf("block %017h", value);
  endfunction

  // receiver count decoding: one error corrected, otherwise the last good
  // count, then limited to p - 1 of the multiframe that it governs
  typedef enum int {COUNT_GOOD, COUNT_CORRECTED, COUNT_UNCORRECTABLE} count_status_t;

  function automatic void decode_count(logic [65:0] value, int expected_channel, int last_good, int limit,
                                       output int taken, output count_status_t status);
    logic [24:0] message;
    logic [7:0] syndrome;
    logic [24:0] single;
    logic [17:0] count_bits;
    logic [7:0] channel_bits;
    int where;
    count_bits = 18'(channel_count_field(value));
    channel_bits = block_byte(value, 2);
    message = {count_bits, channel_bits[6:0]};
    syndrome = crc8_25(message) ^ block_byte(value, 6);
    status = COUNT_GOOD;
    if (syndrome != 8'h00) begin
      where = -1;
      for (int i = 0; i < 25; i++) begin
        single = 25'(1) << i;
        if (crc8_25(single) == syndrome) begin
          where = i;
        end
      end
      for (int j = 0; j < 8; j++) begin
        if (syndrome == 8'(1 << j)) begin
          where = 100 + j;
        end
      end
      if (where < 0) begin
        status = COUNT_UNCORRECTABLE;
      end else begin
        status = COUNT_CORRECTED;
        if (where < 25) begin
          message[where] = ~message[where];
        end
      end
    end
    if (status != COUNT_UNCORRECTABLE && int'(message[6:0]) != expected_channel) begin
      status = COUNT_UNCORRECTABLE;
    end
    taken = status == COUNT_UNCORRECTABLE ? last_good : int'(message[24:7]);
    if (taken > limit) begin
      taken = limit;
    end
    if (taken < 0) begin
      taken = 0;
    end
  endfunction

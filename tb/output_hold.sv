class output_hold;

  // entry k of a channel's receive queue lies in bank k mod 4, and the head restarts at entry 0 with the core
  logic [65:0] bank_value [4];
  bit bank_known [4];
  int taken [128];
  int left_since_reset = 0;
  int data_checked = 0;
  int chan_checked = 0;

  // read requests sit in a 48-place queue that no reset clears, so the channel bits are defined once it has
  // been filled since the last core reset
  localparam int REQUEST_PLACES = 48;

  function new();
    restart();
  endfunction

  function void restart();
    for (int b = 0; b < 4; b++) begin
      bank_known[b] = 1'b0;
    end
    for (int c = 0; c < 128; c++) begin
      taken[c] = 0;
    end
    left_since_reset = 0;
  endfunction

  function void delivered(logic [6:0] chan, logic [65:0] data);
    int bank;
    bank = taken[chan] % 4;
    bank_value[bank] = data;
    bank_known[bank] = 1'b1;
    taken[chan]++;
    left_since_reset++;
  endfunction

  function void idle_lane(int lane, logic [6:0] chan, logic [65:0] data);
    bit all_known;
    bit found;
    all_known = 1'b1;
    found = data == BLOCK_ERROR;
    for (int b = 0; b < 4; b++) begin
      all_known &= bank_known[b];
      found |= bank_known[b] && bank_value[b] == data;
    end
    if (all_known) begin
      data_checked++;
      if (!found) begin
        fail($sformatf("client_out_data%0d shows %s under a low valid bit, which is no bank's last block read (%s, %s, %s, %s)",
                       lane, block_text(data), block_text(bank_value[0]), block_text(bank_value[1]),
                       block_text(bank_value[2]), block_text(bank_value[3])));
      end
    end
    if (left_since_reset >= REQUEST_PLACES) begin
      chan_checked++;
      if (int'(chan) >= n_channels) begin
        fail($sformatf("client_out_chan%0d shows channel %0d under a low valid bit", lane, chan));
      end
    end
  endfunction

  // lane 0 is ahead of lane 1, and both blocks of a cycle count before the idle lanes are judged
  function void output_cycle(bit in_reset, logic [1:0] valid, logic [6:0] chan0, logic [65:0] data0,
                             logic [6:0] chan1, logic [65:0] data1);
    if (in_reset) begin
      restart();
      return;
    end
    if (valid[0]) begin
      delivered(chan0, data0);
    end
    if (valid[1]) begin
      delivered(chan1, data1);
    end
    if (!valid[0]) begin
      idle_lane(0, chan0, data0);
    end
    if (!valid[1]) begin
      idle_lane(1, chan1, data1);
    end
  endfunction

endclass

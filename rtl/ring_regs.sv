module ring_regs #(
  parameter int N_CHANNELS = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_in_reset,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic        drop,
  output logic [31:0] rdata,
  output logic        refused,
  output logic [19:0] fg_slot_mask,
  output logic [8:0]  n_sub,
  output logic [2:0]  mf_log2,
  output logic [9:0]  group_rows,
  output logic [14:0] am_spacing
);

  localparam logic [7:0] N_CHANNELS_BYTE = 8'(N_CHANNELS);

  logic dropped;

  // field checks
  logic [4:0] slot_count;
  logic       slots_ok;
  logic       frame_ok;
  logic       group_ok;

  always_comb begin
    slot_count = '0;
    for (int i = 0; i < fgm_pkg::SLOTS; i++) begin
      slot_count = slot_count + 5'(wdata[i]);
    end
  end

  assign slots_ok = slot_count <= 5'd8;
  assign frame_ok = (wdata[8:0] != 9'd0) && (wdata[8:0] <= 9'(fgm_pkg::MAX_SUB)) && (wdata[18:16] != 3'd0) && (wdata[18:16] <= 3'd5);
  assign group_ok = (wdata[9:0] != 10'd0) && (wdata[30:16] >= 15'd16) && (wdata[30:16] <= 15'd16384);

  logic unused_wdata;
  assign unused_wdata = ^{wdata[31], wdata[15:10]};

  // read data and refusal
  always_comb begin
    rdata = '0;
    refused = 1'b0;
    case (addr)
      fgm_pkg::ADDR_ID[7:0]: begin
        rdata = {24'h46474d, N_CHANNELS_BYTE};
        refused = write;
      end
      fgm_pkg::ADDR_STATUS[7:0]: begin
        rdata = {30'd0, dropped, core_in_reset};
        refused = write;
      end
      fgm_pkg::ADDR_FG_SLOTS[7:0]: begin
        rdata = {12'd0, fg_slot_mask};
        refused = write && !(core_in_reset && slots_ok);
      end
      fgm_pkg::ADDR_FG_FRAME[7:0]: begin
        rdata = {13'd0, mf_log2, 7'd0, n_sub};
        refused = write && !(core_in_reset && frame_ok);
      end
      fgm_pkg::ADDR_GROUP[7:0]: begin
        rdata = {1'b0, am_spacing, 6'd0, group_rows};
        refused = write && !(core_in_reset && group_ok);
      end
      default: begin
        refused = 1'b1;
      end
    endcase
  end

  // dropped-byte flag, a drop in the cycle of the clearing read wins
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= 1'b0;
    end else if (drop) begin
      dropped <= 1'b1;
    end else if (access && !write && addr == fgm_pkg::ADDR_STATUS[7:0]) begin
      dropped <= 1'b0;
    end
  end

  // format registers
  always_ff @(posedge clk) begin
    if (rst) begin
      fg_slot_mask <= 20'h000ff;
      n_sub <= 9'(fgm_pkg::MAX_SUB);
      mf_log2 <= 3'd5;
      group_rows <= 10'd1023;
      am_spacing <= 15'd16384;
    end else if (access && write && !refused) begin
      if (addr == fgm_pkg::ADDR_FG_SLOTS[7:0]) begin
        fg_slot_mask <= wdata[19:0];
      end
      if (addr == fgm_pkg::ADDR_FG_FRAME[7:0]) begin
        n_sub <= wdata[8:0];
        mf_log2 <= wdata[18:16];
      end
      if (addr == fgm_pkg::ADDR_GROUP[7:0]) begin
        group_rows <= wdata[9:0];
        am_spacing <= wdata[30:16];
      end
    end
  end

endmodule

module ring_slave #(
  parameter int N_CHANNELS = 64
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_link_rst,
  input  logic        ring_core_rst,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_link_rst,

  output logic [19:0] cfg_fg_slot_mask,
  output logic [8:0]  cfg_n_sub,
  output logic [2:0]  cfg_mf_log2,
  output logic [9:0]  cfg_group_rows,
  output logic [14:0] cfg_am_spacing,

  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err,

  input  logic [15:0] rx_status
);

  // request held in the ring domain until acknowledged
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;

  // result held in the core domain until the next request
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_err;

  logic        req_toggle_core;
  logic        ack_toggle_ring;

  logic        local_access;
  logic [31:0] local_rdata;
  logic        local_refused;
  logic        drop;

  logic [19:0] fg_slot_mask;
  logic [8:0]  n_sub;
  logic [2:0]  mf_log2;
  logic [9:0]  group_rows;
  logic [14:0] am_spacing;

  // ring half
  ring_protocol u_protocol (
    .clk(ring_clk),
    .rst(ring_rst),
    .link_rst(ring_link_rst),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle_ring),
    .ack_rdata(ack_rdata),
    .ack_err(ack_err),
    .local_access(local_access),
    .local_rdata(local_rdata),
    .local_refused(local_refused),
    .drop(drop)
  );

  ring_regs #(.N_CHANNELS(N_CHANNELS)) u_regs (
    .clk(ring_clk),
    .rst(ring_rst),
    .core_in_reset(ring_core_rst),
    .access(local_access),
    .write(req_write),
    .addr(req_addr[7:0]),
    .wdata(req_wdata),
    .drop(drop),
    .rdata(local_rdata),
    .refused(local_refused),
    .fg_slot_mask(fg_slot_mask),
    .n_sub(n_sub),
    .mf_log2(mf_log2),
    .group_rows(group_rows),
    .am_spacing(am_spacing)
  );

  // toggle synchronizers
  sync_2ff u_req_sync (
    .clk(core_clk),
    .d(req_toggle),
    .q(req_toggle_core)
  );

  sync_2ff u_ack_sync (
    .clk(ring_clk),
    .d(ack_toggle),
    .q(ack_toggle_ring)
  );

  // core half
  ring_bus u_bus (
    .clk(core_clk),
    .rst(core_rst),
    .link_rst(core_link_rst),
    .req_toggle(req_toggle_core),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .ack_err(ack_err),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .rx_status(rx_status)
  );

  // the format registers are static while the core runs, so the core takes
  // them without a synchronizer in every cycle of its reset and holds them
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_fg_slot_mask <= fg_slot_mask;
      cfg_n_sub <= n_sub;
      cfg_mf_log2 <= mf_log2;
      cfg_group_rows <= group_rows;
      cfg_am_spacing <= am_spacing;
    end
  end

endmodule

module fgm #(
  parameter int N_CHANNELS = 24,
  parameter int SCAN_CHAINS = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_rst_n,
  input  logic        tx_rst_n,

  input  logic        rx_lane0_clk,
  input  logic [32:0] rx_lane0_data,
  input  logic        rx_lane1_clk,
  input  logic [32:0] rx_lane1_data,
  input  logic        rx_lane2_clk,
  input  logic [32:0] rx_lane2_data,
  input  logic        rx_lane3_clk,
  input  logic [32:0] rx_lane3_data,

  input  logic        tx_line_clk,
  output logic        tx_lane0_clk,
  output logic [32:0] tx_lane0_data,
  output logic        tx_lane1_clk,
  output logic [32:0] tx_lane1_data,
  output logic        tx_lane2_clk,
  output logic [32:0] tx_lane2_data,
  output logic        tx_lane3_clk,
  output logic [32:0] tx_lane3_data,

  input  logic [65:0] client_in_data0,
  input  logic [65:0] client_in_data1,
  input  logic [6:0]  client_in_chan0,
  input  logic [6:0]  client_in_chan1,
  input  logic [1:0]  client_in_valid,
  output logic        client_in_ready,

  output logic [65:0] client_out_data0,
  output logic [65:0] client_out_data1,
  output logic [6:0]  client_out_chan0,
  output logic [6:0]  client_out_chan1,
  output logic [1:0]  client_out_valid,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int FILL_BITS = 11;

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets, one synchronizer for each clock that a reset reaches
  logic core_rst;
  logic core_rx_rst;
  logic core_tx_rst;
  logic core_ring_rst;
  logic [3:0] rx_lane_rst;
  logic tx_line_rst;
  logic ring_rst;
  logic ring_link_rst;
  logic ring_core_rst;

  logic core_rx_rst_n;
  logic core_tx_rst_n;
  logic core_ring_rst_n;

  assign core_rx_rst_n = core_rst_n & rx_rst_n;
  assign core_tx_rst_n = core_rst_n & tx_rst_n;
  assign core_ring_rst_n = core_rst_n & ring_rst_n;

  rst_sync u_rst_core (.clk(core_clk), .arst_n(core_rst_n), .scan_mode(scan_mode), .rst(core_rst));
  rst_sync u_rst_core_rx (.clk(core_clk), .arst_n(core_rx_rst_n), .scan_mode(scan_mode), .rst(core_rx_rst));
  rst_sync u_rst_core_tx (.clk(core_clk), .arst_n(core_tx_rst_n), .scan_mode(scan_mode), .rst(core_tx_rst));
  rst_sync u_rst_core_ring (.clk(core_clk), .arst_n(core_ring_rst_n), .scan_mode(scan_mode), .rst(core_ring_rst));
  rst_sync u_rst_rx_lane0 (.clk(rx_lane0_clk), .arst_n(core_rx_rst_n), .scan_mode(scan_mode), .rst(rx_lane_rst[0]));
  rst_sync u_rst_rx_lane1 (.clk(rx_lane1_clk), .arst_n(core_rx_rst_n), .scan_mode(scan_mode), .rst(rx_lane_rst[1]));
  rst_sync u_rst_rx_lane2 (.clk(rx_lane2_clk), .arst_n(core_rx_rst_n), .scan_mode(scan_mode), .rst(rx_lane_rst[2]));
  rst_sync u_rst_rx_lane3 (.clk(rx_lane3_clk), .arst_n(core_rx_rst_n), .scan_mode(scan_mode), .rst(rx_lane_rst[3]));
  rst_sync u_rst_tx_line (.clk(tx_line_clk), .arst_n(core_tx_rst_n), .scan_mode(scan_mode), .rst(tx_line_rst));
  rst_sync u_rst_ring (.clk(ring_clk), .arst_n(ring_rst_n), .scan_mode(scan_mode), .rst(ring_rst));
  rst_sync u_rst_ring_link (.clk(ring_clk), .arst_n(core_ring_rst_n), .scan_mode(scan_mode), .rst(ring_link_rst));
  rst_sync u_rst_ring_core (.clk(ring_clk), .arst_n(core_rst_n), .scan_mode(scan_mode), .rst(ring_core_rst));

  // format registers as the core holds them
  logic [19:0] cfg_fg_slot_mask;
  logic [8:0]  cfg_n_sub;
  logic [2:0]  cfg_mf_log2;
  logic [9:0]  cfg_group_rows;
  logic [14:0] cfg_am_spacing;

  // register bus on the core clock
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  logic        map_reg_ack;
  logic [31:0] map_reg_rdata;
  logic        map_reg_err;
  logic        dmp_reg_ack;
  logic [31:0] dmp_reg_rdata;
  logic        dmp_reg_err;
  logic        tx_buffer_reg_ack;
  logic [31:0] tx_buffer_reg_rdata;
  logic        tx_buffer_reg_err;
  logic        rx_buffer_reg_ack;
  logic [31:0] rx_buffer_reg_rdata;
  logic        rx_buffer_reg_err;

  assign reg_ack = map_reg_ack | dmp_reg_ack | tx_buffer_reg_ack | rx_buffer_reg_ack;
  assign reg_rdata = map_reg_rdata | dmp_reg_rdata | tx_buffer_reg_rdata | rx_buffer_reg_rdata;
  assign reg_err = map_reg_err | dmp_reg_err | tx_buffer_reg_err | rx_buffer_reg_err;

  logic [15:0] rx_status;

  ring_slave #(.N_CHANNELS(N_CHANNELS)) u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_link_rst(ring_link_rst),
    .ring_core_rst(ring_core_rst),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_link_rst(core_ring_rst),
    .cfg_fg_slot_mask(cfg_fg_slot_mask),
    .cfg_n_sub(cfg_n_sub),
    .cfg_mf_log2(cfg_mf_log2),
    .cfg_group_rows(cfg_group_rows),
    .cfg_am_spacing(cfg_am_spacing),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .rx_status(rx_status)
  );

  // transmit: client ports, block buffer, mapper, framer, lanes
  logic [1:0]  tx_wr_valid;
  logic [6:0]  tx_wr_chan0;
  logic [6:0]  tx_wr_chan1;
  logic [65:0] tx_wr_data0;
  logic [65:0] tx_wr_data1;
  logic        tx_wr_ready;
  logic        tx_init_done;

  cli_in #(.N_CHANNELS(N_CHANNELS)) u_cli_in (
    .clk(core_clk),
    .rst(core_rst),
    .client_in_data0(client_in_data0),
    .client_in_data1(client_in_data1),
    .client_in_chan0(client_in_chan0),
    .client_in_chan1(client_in_chan1),
    .client_in_valid(client_in_valid),
    .client_in_ready(client_in_ready),
    .buf_ready(tx_wr_ready),
    .init_done(tx_init_done),
    .wr_valid(tx_wr_valid),
    .wr_chan0(tx_wr_chan0),
    .wr_chan1(tx_wr_chan1),
    .wr_data0(tx_wr_data0),
    .wr_data1(tx_wr_data1)
  );

  logic [1:0]  tx_rd_req;
  logic [6:0]  tx_rd_chan0;
  logic [6:0]  tx_rd_chan1;
  logic        tx_rd_room;
  logic [1:0]  tx_rsp_valid;
  logic [6:0]  tx_rsp_chan0;
  logic [6:0]  tx_rsp_chan1;
  logic [65:0] tx_rsp_data0;
  logic [65:0] tx_rsp_data1;
  logic [1:0]  tx_rsp_error;
  logic [N_CHANNELS*FILL_BITS-1:0] tx_fill;
  logic [1:0]  tx_drop_valid;
  logic [6:0]  tx_drop_chan0;
  logic [6:0]  tx_drop_chan1;
  logic [1:0]  tx_empty_valid;
  logic [6:0]  tx_empty_chan0;
  logic [6:0]  tx_empty_chan1;

  blk_buffer #(.N_CHANNELS(N_CHANNELS), .WRITES_WIN(0), .DIRECTION(0)) u_tx_buffer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .wr_valid(tx_wr_valid),
    .wr_chan0(tx_wr_chan0),
    .wr_chan1(tx_wr_chan1),
    .wr_data0(tx_wr_data0),
    .wr_data1(tx_wr_data1),
    .wr_ready(tx_wr_ready),
    .rd_req(tx_rd_req),
    .rd_chan0(tx_rd_chan0),
    .rd_chan1(tx_rd_chan1),
    .rd_room(tx_rd_room),
    .rsp_valid(tx_rsp_valid),
    .rsp_chan0(tx_rsp_chan0),
    .rsp_chan1(tx_rsp_chan1),
    .rsp_data0(tx_rsp_data0),
    .rsp_data1(tx_rsp_data1),
    .rsp_error(tx_rsp_error),
    .fill(tx_fill),
    .drop_valid(tx_drop_valid),
    .drop_chan0(tx_drop_chan0),
    .drop_chan1(tx_drop_chan1),
    .empty_valid(tx_empty_valid),
    .empty_chan0(tx_empty_chan0),
    .empty_chan1(tx_empty_chan1),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(tx_buffer_reg_ack),
    .reg_rdata(tx_buffer_reg_rdata),
    .reg_err(tx_buffer_reg_err)
  );

  logic        tx_pos_room;
  logic [1:0]  tx_pos_valid;
  logic [65:0] tx_pos_block0;
  logic [65:0] tx_pos_block1;

  map_core #(.N_CHANNELS(N_CHANNELS)) u_map (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cfg_fg_slot_mask(cfg_fg_slot_mask),
    .cfg_n_sub(cfg_n_sub),
    .cfg_mf_log2(cfg_mf_log2),
    .pos_room(tx_pos_room),
    .pos_valid(tx_pos_valid),
    .pos_block0(tx_pos_block0),
    .pos_block1(tx_pos_block1),
    .rd_room(tx_rd_room),
    .rd_req(tx_rd_req),
    .rd_chan0(tx_rd_chan0),
    .rd_chan1(tx_rd_chan1),
    .rsp_valid(tx_rsp_valid),
    .rsp_chan0(tx_rsp_chan0),
    .rsp_chan1(tx_rsp_chan1),
    .rsp_data0(tx_rsp_data0),
    .rsp_data1(tx_rsp_data1),
    .rsp_error(tx_rsp_error),
    .queue_fill(tx_fill),
    .drop_valid(tx_drop_valid),
    .drop_chan0(tx_drop_chan0),
    .drop_chan1(tx_drop_chan1),
    .empty_valid(tx_empty_valid),
    .empty_chan0(tx_empty_chan0),
    .empty_chan1(tx_empty_chan1),
    .init_done(tx_init_done),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(map_reg_ack),
    .reg_rdata(map_reg_rdata),
    .reg_err(map_reg_err)
  );

  logic [3:0]  tx_lane_wr;
  logic [65:0] tx_lane_block0;
  logic [65:0] tx_lane_block1;
  logic [65:0] tx_lane_block2;
  logic [65:0] tx_lane_block3;
  logic [3:0]  tx_lane_room;
  logic [3:0]  tx_lane_ready;
  logic        tx_lanes_ready;

  assign tx_lanes_ready = &tx_lane_ready;

  ltx_framer u_tx_framer (
    .clk(core_clk),
    .rst(core_rst),
    .cfg_group_rows(cfg_group_rows),
    .cfg_am_spacing(cfg_am_spacing),
    .pos_room(tx_pos_room),
    .pos_valid(tx_pos_valid),
    .pos_block0(tx_pos_block0),
    .pos_block1(tx_pos_block1),
    .lane_rst(core_tx_rst),
    .lane_room(tx_lane_room),
    .lane_wr(tx_lane_wr),
    .lane_block0(tx_lane_block0),
    .lane_block1(tx_lane_block1),
    .lane_block2(tx_lane_block2),
    .lane_block3(tx_lane_block3)
  );

  ltx_lane u_tx_lane0 (
    .core_clk(core_clk),
    .core_rst(core_tx_rst),
    .wr_en(tx_lane_wr[0]),
    .wr_block(tx_lane_block0),
    .wr_room(tx_lane_room[0]),
    .line_clk(tx_line_clk),
    .line_rst(tx_line_rst),
    .lane_ready(tx_lane_ready[0]),
    .lanes_ready(tx_lanes_ready),
    .lane_data(tx_lane0_data),
    .lane_clk(tx_lane0_clk)
  );

  ltx_lane u_tx_lane1 (
    .core_clk(core_clk),
    .core_rst(core_tx_rst),
    .wr_en(tx_lane_wr[1]),
    .wr_block(tx_lane_block1),
    .wr_room(tx_lane_room[1]),
    .line_clk(tx_line_clk),
    .line_rst(tx_line_rst),
    .lane_ready(tx_lane_ready[1]),
    .lanes_ready(tx_lanes_ready),
    .lane_data(tx_lane1_data),
    .lane_clk(tx_lane1_clk)
  );

  ltx_lane u_tx_lane2 (
    .core_clk(core_clk),
    .core_rst(core_tx_rst),
    .wr_en(tx_lane_wr[2]),
    .wr_block(tx_lane_block2),
    .wr_room(tx_lane_room[2]),
    .line_clk(tx_line_clk),
    .line_rst(tx_line_rst),
    .lane_ready(tx_lane_ready[2]),
    .lanes_ready(tx_lanes_ready),
    .lane_data(tx_lane2_data),
    .lane_clk(tx_lane2_clk)
  );

  ltx_lane u_tx_lane3 (
    .core_clk(core_clk),
    .core_rst(core_tx_rst),
    .wr_en(tx_lane_wr[3]),
    .wr_block(tx_lane_block3),
    .wr_room(tx_lane_room[3]),
    .line_clk(tx_line_clk),
    .line_rst(tx_line_rst),
    .lane_ready(tx_lane_ready[3]),
    .lanes_ready(tx_lanes_ready),
    .lane_data(tx_lane3_data),
    .lane_clk(tx_lane3_clk)
  );

  // receive: lanes, deskew, framer, demapper, block buffer, output pacing
  logic [3:0]  rx_rd_en;
  logic [32:0] rx_rd_data0;
  logic [32:0] rx_rd_data1;
  logic [32:0] rx_rd_data2;
  logic [32:0] rx_rd_data3;
  logic [3:0]  rx_rd_empty;

  lrx_lane u_rx_lane0 (
    .lane_clk(rx_lane0_clk),
    .lane_rst(rx_lane_rst[0]),
    .lane_data(rx_lane0_data),
    .core_clk(core_clk),
    .core_rst(core_rx_rst),
    .rd_en(rx_rd_en[0]),
    .rd_data(rx_rd_data0),
    .rd_empty(rx_rd_empty[0])
  );

  lrx_lane u_rx_lane1 (
    .lane_clk(rx_lane1_clk),
    .lane_rst(rx_lane_rst[1]),
    .lane_data(rx_lane1_data),
    .core_clk(core_clk),
    .core_rst(core_rx_rst),
    .rd_en(rx_rd_en[1]),
    .rd_data(rx_rd_data1),
    .rd_empty(rx_rd_empty[1])
  );

  lrx_lane u_rx_lane2 (
    .lane_clk(rx_lane2_clk),
    .lane_rst(rx_lane_rst[2]),
    .lane_data(rx_lane2_data),
    .core_clk(core_clk),
    .core_rst(core_rx_rst),
    .rd_en(rx_rd_en[2]),
    .rd_data(rx_rd_data2),
    .rd_empty(rx_rd_empty[2])
  );

  lrx_lane u_rx_lane3 (
    .lane_clk(rx_lane3_clk),
    .lane_rst(rx_lane_rst[3]),
    .lane_data(rx_lane3_data),
    .core_clk(core_clk),
    .core_rst(core_rx_rst),
    .rd_en(rx_rd_en[3]),
    .rd_data(rx_rd_data3),
    .rd_empty(rx_rd_empty[3])
  );

  logic [1:0]  rx_grp_valid;
  logic [65:0] rx_grp_block0;
  logic [65:0] rx_grp_block1;
  logic [3:0]  rx_block_lock;
  logic [3:0]  rx_marker_lock;
  logic        rx_aligned;

  lrx_deskew u_rx_deskew (
    .clk(core_clk),
    .rst(core_rx_rst),
    .cfg_am_spacing(cfg_am_spacing),
    .rd_en(rx_rd_en),
    .rd_data0(rx_rd_data0),
    .rd_data1(rx_rd_data1),
    .rd_data2(rx_rd_data2),
    .rd_data3(rx_rd_data3),
    .rd_empty(rx_rd_empty),
    .grp_valid(rx_grp_valid),
    .grp_block0(rx_grp_block0),
    .grp_block1(rx_grp_block1),
    .block_lock(rx_block_lock),
    .marker_lock(rx_marker_lock),
    .aligned(rx_aligned)
  );

  logic [1:0]  rxp_valid;
  logic [65:0] rxp_block0;
  logic [65:0] rxp_block1;
  logic [1:0]  rxp_fg;
  logic [2:0]  rxp_fg_index0;
  logic [2:0]  rxp_fg_index1;
  logic [8:0]  rxp_row0;
  logic [8:0]  rxp_row1;
  logic [4:0]  rxp_frame0;
  logic [4:0]  rxp_frame1;
  logic [1:0]  rxp_mf_start;
  logic        rxp_page_next;
  logic        rx_group_lock;
  logic        rx_fg_lock;

  lrx_framer u_rx_framer (
    .clk(core_clk),
    .rst(core_rx_rst),
    .cfg_fg_slot_mask(cfg_fg_slot_mask),
    .cfg_n_sub(cfg_n_sub),
    .cfg_mf_log2(cfg_mf_log2),
    .cfg_group_rows(cfg_group_rows),
    .grp_valid(rx_grp_valid),
    .grp_block0(rx_grp_block0),
    .grp_block1(rx_grp_block1),
    .rxp_valid(rxp_valid),
    .rxp_block0(rxp_block0),
    .rxp_block1(rxp_block1),
    .rxp_fg(rxp_fg),
    .rxp_fg_index0(rxp_fg_index0),
    .rxp_fg_index1(rxp_fg_index1),
    .rxp_row0(rxp_row0),
    .rxp_row1(rxp_row1),
    .rxp_frame0(rxp_frame0),
    .rxp_frame1(rxp_frame1),
    .rxp_mf_start(rxp_mf_start),
    .rxp_page_next(rxp_page_next),
    .group_lock(rx_group_lock),
    .fg_lock(rx_fg_lock)
  );

  assign rx_status = {5'd0, rx_fg_lock, rx_group_lock, rx_aligned, rx_marker_lock, rx_block_lock};

  logic [1:0]  rx_wr_valid;
  logic [6:0]  rx_wr_chan0;
  logic [6:0]  rx_wr_chan1;
  logic [65:0] rx_wr_data0;
  logic [65:0] rx_wr_data1;
  logic [1:0]  rx_cnt_valid;
  logic [6:0]  rx_cnt_chan0;
  logic [6:0]  rx_cnt_chan1;
  logic [17:0] rx_cnt_value0;
  logic [17:0] rx_cnt_value1;
  logic        rx_cnt_pending;
  logic        rx_page_settled;
  logic [6:0]  rx_limit_chan;
  logic        rx_limit_next;
  logic [17:0] rx_limit_value;
  logic        rx_mf_start;
  logic        rx_fg_lost;

  dmp_core #(.N_CHANNELS(N_CHANNELS)) u_dmp (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cfg_fg_slot_mask(cfg_fg_slot_mask),
    .cfg_n_sub(cfg_n_sub),
    .cfg_mf_log2(cfg_mf_log2),
    .fg_lock(rx_fg_lock),
    .rxp_valid(rxp_valid),
    .rxp_block0(rxp_block0),
    .rxp_block1(rxp_block1),
    .rxp_fg(rxp_fg),
    .rxp_fg_index0(rxp_fg_index0),
    .rxp_fg_index1(rxp_fg_index1),
    .rxp_row0(rxp_row0),
    .rxp_row1(rxp_row1),
    .rxp_frame0(rxp_frame0),
    .rxp_frame1(rxp_frame1),
    .rxp_mf_start(rxp_mf_start),
    .rxp_page_next(rxp_page_next),
    .wr_valid(rx_wr_valid),
    .wr_chan0(rx_wr_chan0),
    .wr_chan1(rx_wr_chan1),
    .wr_data0(rx_wr_data0),
    .wr_data1(rx_wr_data1),
    .cnt_valid(rx_cnt_valid),
    .cnt_chan0(rx_cnt_chan0),
    .cnt_chan1(rx_cnt_chan1),
    .cnt_value0(rx_cnt_value0),
    .cnt_value1(rx_cnt_value1),
    .cnt_pending(rx_cnt_pending),
    .page_settled(rx_page_settled),
    .limit_chan(rx_limit_chan),
    .limit_next(rx_limit_next),
    .limit_value(rx_limit_value),
    .mf_start(rx_mf_start),
    .fg_lost(rx_fg_lost),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(dmp_reg_ack),
    .reg_rdata(dmp_reg_rdata),
    .reg_err(dmp_reg_err)
  );

  logic [1:0]  rx_rd_req;
  logic [6:0]  rx_rd_chan0;
  logic [6:0]  rx_rd_chan1;
  logic        rx_rd_room;
  logic [1:0]  rx_rsp_valid;
  logic [6:0]  rx_rsp_chan0;
  logic [6:0]  rx_rsp_chan1;
  logic [65:0] rx_rsp_data0;
  logic [65:0] rx_rsp_data1;
  logic [1:0]  rx_rsp_error;
  logic [N_CHANNELS*FILL_BITS-1:0] rx_fill;
  logic        rx_wr_ready_unused;
  logic [1:0]  rx_drop_valid_unused;
  logic [6:0]  rx_drop_chan0_unused;
  logic [6:0]  rx_drop_chan1_unused;
  logic [1:0]  rx_empty_valid_unused;
  logic [6:0]  rx_empty_chan0_unused;
  logic [6:0]  rx_empty_chan1_unused;

  blk_buffer #(.N_CHANNELS(N_CHANNELS), .WRITES_WIN(1), .DIRECTION(1)) u_rx_buffer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .wr_valid(rx_wr_valid),
    .wr_chan0(rx_wr_chan0),
    .wr_chan1(rx_wr_chan1),
    .wr_data0(rx_wr_data0),
    .wr_data1(rx_wr_data1),
    .wr_ready(rx_wr_ready_unused),
    .rd_req(rx_rd_req),
    .rd_chan0(rx_rd_chan0),
    .rd_chan1(rx_rd_chan1),
    .rd_room(rx_rd_room),
    .rsp_valid(rx_rsp_valid),
    .rsp_chan0(rx_rsp_chan0),
    .rsp_chan1(rx_rsp_chan1),
    .rsp_data0(rx_rsp_data0),
    .rsp_data1(rx_rsp_data1),
    .rsp_error(rx_rsp_error),
    .fill(rx_fill),
    .drop_valid(rx_drop_valid_unused),
    .drop_chan0(rx_drop_chan0_unused),
    .drop_chan1(rx_drop_chan1_unused),
    .empty_valid(rx_empty_valid_unused),
    .empty_chan0(rx_empty_chan0_unused),
    .empty_chan1(rx_empty_chan1_unused),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(rx_buffer_reg_ack),
    .reg_rdata(rx_buffer_reg_rdata),
    .reg_err(rx_buffer_reg_err)
  );

  logic        rx_freq_we;
  logic [6:0]  rx_freq_chan;
  logic [31:0] rx_freq_value;
  logic        rx_freq_drain;
  logic        rx_init_done;

  dmp_update #(.N_CHANNELS(N_CHANNELS)) u_dmp_update (
    .clk(core_clk),
    .rst(core_rst),
    .cnt_valid(rx_cnt_valid),
    .cnt_chan0(rx_cnt_chan0),
    .cnt_chan1(rx_cnt_chan1),
    .cnt_value0(rx_cnt_value0),
    .cnt_value1(rx_cnt_value1),
    .cnt_pending(rx_cnt_pending),
    .mf_start(rx_mf_start),
    .lock_lost(rx_fg_lost),
    .queue_fill(rx_fill),
    .page_settled(rx_page_settled),
    .limit_chan(rx_limit_chan),
    .limit_next(rx_limit_next),
    .limit_value(rx_limit_value),
    .freq_we(rx_freq_we),
    .freq_chan(rx_freq_chan),
    .freq_value(rx_freq_value),
    .freq_drain(rx_freq_drain),
    .init_done(rx_init_done)
  );

  logic [1:0]  rx_out_valid;
  logic [6:0]  rx_out_chan0;
  logic [6:0]  rx_out_chan1;
  logic [65:0] rx_out_data0;
  logic [65:0] rx_out_data1;

  dmp_nco #(.N_CHANNELS(N_CHANNELS)) u_dmp_nco (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .init_done(rx_init_done),
    .freq_we(rx_freq_we),
    .freq_chan(rx_freq_chan),
    .freq_value(rx_freq_value),
    .freq_drain(rx_freq_drain),
    .mf_start(rx_mf_start),
    .queue_fill(rx_fill),
    .rd_room(rx_rd_room),
    .rd_req(rx_rd_req),
    .rd_chan0(rx_rd_chan0),
    .rd_chan1(rx_rd_chan1),
    .rsp_valid(rx_rsp_valid),
    .rsp_chan0(rx_rsp_chan0),
    .rsp_chan1(rx_rsp_chan1),
    .rsp_data0(rx_rsp_data0),
    .rsp_data1(rx_rsp_data1),
    .rsp_error(rx_rsp_error),
    .out_valid(rx_out_valid),
    .out_chan0(rx_out_chan0),
    .out_chan1(rx_out_chan1),
    .out_data0(rx_out_data0),
    .out_data1(rx_out_data1)
  );

  cli_out u_cli_out (
    .clk(core_clk),
    .rst(core_rst),
    .out_valid(rx_out_valid),
    .out_chan0(rx_out_chan0),
    .out_chan1(rx_out_chan1),
    .out_data0(rx_out_data0),
    .out_data1(rx_out_data1),
    .client_out_data0(client_out_data0),
    .client_out_data1(client_out_data1),
    .client_out_chan0(client_out_chan0),
    .client_out_chan1(client_out_chan1),
    .client_out_valid(client_out_valid)
  );

endmodule

// Always-on top of the tile writer with its eight slices.
module rfc_top (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  // INGEST, CONTEXT 0
  input  logic         enc_valid,
  output logic         enc_ready,
  input  logic [159:0] enc_data,
  input  logic [20:0]  enc_tag,

  // INGEST, CONTEXT 1
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [159:0] dec_data,
  input  logic [20:0]  dec_tag,

  // STATUS QUERY
  input  logic         st_req_valid,
  input  logic         st_req_ctx,
  input  logic [3:0]   st_req_frame,
  input  logic [7:0]   st_req_tile_x,
  input  logic [7:0]   st_req_tile_y,
  output logic         st_rsp_valid,
  output logic         st_rsp_released,

  // AXI WRITE ADDRESS
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [5:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,

  // AXI WRITE DATA
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,

  // AXI WRITE RESPONSE
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:2]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]  scan_in,         // [55:48] feed the top chains stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [55:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic port_rst_n;

  rfc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n)
  );

  rfc_reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .sync_rst_n (port_rst_n)
  );

  // POWER CONTROL
  logic       ctrl_write;
  logic [1:0] ctrl_wdata;
  logic       iso;
  logic       slice_reset;
  logic       slice_rst_n;
  logic [7:0] clamp_enable_n;
  logic       slices_on;

  rfc_top_power u_power (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .ctrl_write       (ctrl_write),
    .ctrl_iso         (ctrl_wdata[0]),
    .ctrl_slice_reset (ctrl_wdata[1]),
    .iso              (iso),
    .slice_reset      (slice_reset),
    .slice_rst_n      (slice_rst_n),
    .clamp_enable_n   (clamp_enable_n),
    .slices_on        (slices_on)
  );

  // LANDED SLICE OUTPUTS
  logic [7:0]          blk0_credit;
  logic [7:0]          blk1_credit;
  logic [7:0]          desc_valid;
  logic [7:0]          desc_ctx;
  logic [7:0]          desc_frame;
  logic [7:0][7:0]     desc_tile_y;
  logic [7:0][4:0]     desc_tile_col;
  logic [7:0][63:0]    desc_width;
  logic [7:0]          pk_valid;
  logic [7:0][127:0]   pk_data;
  logic [7:0]          pk_last;
  logic [7:0]          slice_err;
  logic [7:0]          slice_idle;
  logic [7:0]          merge_holding;
  logic [7:0]          transit_err;
  logic [7:0][5:0]     slice_scan_out;

  // SLICE INPUTS
  logic [7:0]          desc_ready;
  logic [7:0]          pk_ready;
  logic [7:0]          desc_permit;
  logic [7:0]          pk_permit;
  logic [4:0]          share0;
  logic [7:0]          blk0_valid;
  logic [1:0]          blk0_purge;       // by die half, west and east
  logic [1:0][159:0]   blk0_data;
  logic [1:0][17:0]    blk0_tag;
  logic [7:0]          blk1_valid;
  logic [1:0]          blk1_purge;       // by die half, west and east
  logic [1:0][159:0]   blk1_data;
  logic [1:0][17:0]    blk1_tag;

  // INGEST PORTS
  logic         enc_head_valid;
  logic [159:0] enc_head_data;
  logic [17:0]  enc_head_tag;
  logic [3:0]   enc_head_route;
  logic         enc_head_pop;
  logic         enc_accept_direct;
  logic         dec_head_valid;
  logic [159:0] dec_head_data;
  logic [17:0]  dec_head_tag;
  logic [3:0]   dec_head_route;
  logic         dec_head_pop;
  logic         dec_accept_direct;

  rfc_top_ingest u_enc_ingest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .slices_on     (slices_on),
    .in_valid      (enc_valid),
    .in_ready      (enc_ready),
    .in_data       (enc_data),
    .in_tag        (enc_tag),
    .head_valid    (enc_head_valid),
    .head_data     (enc_head_data),
    .head_tag      (enc_head_tag),
    .head_route    (enc_head_route),
    .head_pop      (enc_head_pop),
    .accept_direct (enc_accept_direct)
  );

  rfc_top_ingest u_dec_ingest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .slices_on     (slices_on),
    .in_valid      (dec_valid),
    .in_ready      (dec_ready),
    .in_data       (dec_data),
    .in_tag        (dec_tag),
    .head_valid    (dec_head_valid),
    .head_data     (dec_head_data),
    .head_tag      (dec_head_tag),
    .head_route    (dec_head_route),
    .head_pop      (dec_head_pop),
    .accept_direct (dec_accept_direct)
  );

  // ROUTERS
  logic [1:0]      retiring_complete;
  logic [3:0]      armed;
  logic [1:0]      frame_start;
  logic [1:0]      frame_start_parity;
  logic [1:0][3:0] router_frame;
  logic [1:0]      frame_wait;

  rfc_top_router u_enc_router (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .slices_on          (slices_on),
    .slice_rst_n        (slice_rst_n),
    .accept_direct      (enc_accept_direct),
    .accept_tag         (enc_tag),
    .head_valid         (enc_head_valid),
    .head_data          (enc_head_data),
    .head_tag           (enc_head_tag),
    .head_route         (enc_head_route),
    .head_pop           (enc_head_pop),
    .credit_return      (blk0_credit),
    .retiring_complete  (retiring_complete[0]),
    .armed              (armed[1:0]),
    .frame_start        (frame_start[0]),
    .frame_start_parity (frame_start_parity[0]),
    .frame_number       (router_frame[0]),
    .frame_wait         (frame_wait[0]),
    .blk_valid          (blk0_valid),
    .blk_purge          (blk0_purge),
    .blk_data           (blk0_data),
    .blk_tag            (blk0_tag)
  );

  rfc_top_router u_dec_router (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .slices_on          (slices_on),
    .slice_rst_n        (slice_rst_n),
    .accept_direct      (dec_accept_direct),
    .accept_tag         (dec_tag),
    .head_valid         (dec_head_valid),
    .head_data          (dec_head_data),
    .head_tag           (dec_head_tag),
    .head_route         (dec_head_route),
    .head_pop           (dec_head_pop),
    .credit_return      (blk1_credit),
    .retiring_complete  (retiring_complete[1]),
    .armed              (armed[3:2]),
    .frame_start        (frame_start[1]),
    .frame_start_parity (frame_start_parity[1]),
    .frame_number       (router_frame[1]),
    .frame_wait         (frame_wait[1]),
    .blk_valid          (blk1_valid),
    .blk_purge          (blk1_purge),
    .blk_data           (blk1_data),
    .blk_tag            (blk1_tag)
  );

  // REGISTER PORT AND CROSSING
  logic        request_level;
  logic        hold_we;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge_level;
  logic [31:0] core_rdata;

  rfc_top_regport u_regport (
    .reg_clk           (reg_clk),
    .reg_rst_n         (port_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .hold_we           (hold_we),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .acknowledge_level (acknowledge_level),
    .core_rdata        (core_rdata)
  );

  // REGISTERS
  logic [1:0][3:0] bitmap_frame;
  logic            frame_write;
  logic [1:0]  frame_set;
  logic [2:0]  frame_field;
  logic [31:0] frame_wdata;
  logic [31:0] frame_rdata;
  logic        axi_error;
  logic        release_valid;
  logic        release_ctx;
  logic        release_parity;
  logic [7:0]  release_x;
  logic [7:0]  release_y;
  logic [3:0]  awcache;
  logic [2:0]  awprot;
  logic [3:0]  awqos;

  rfc_top_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request_level      (request_level),
    .hold_we            (hold_we),
    .hold_addr          (hold_addr),
    .hold_wdata         (hold_wdata),
    .acknowledge_level  (acknowledge_level),
    .core_rdata         (core_rdata),
    .ctrl_write         (ctrl_write),
    .ctrl_wdata         (ctrl_wdata),
    .iso                (iso),
    .slice_reset        (slice_reset),
    .slices_on          (slices_on),
    .frame_write        (frame_write),
    .frame_set          (frame_set),
    .frame_field        (frame_field),
    .frame_wdata        (frame_wdata),
    .frame_rdata        (frame_rdata),
    .frame_start        (frame_start),
    .frame_start_parity (frame_start_parity),
    .armed              (armed),
    .slice_idle         (slice_idle & ~merge_holding),
    .slice_err          (transit_err),
    .frame_wait         (frame_wait),
    .frame_number       (router_frame),
    .axi_error          (axi_error),
    .axi_error_ctx      (release_ctx),
    .axi_error_parity   (release_parity),
    .bitmap_frame       (bitmap_frame),
    .axi_error_x        (release_x),
    .axi_error_y        (release_y),
    .share0             (share0),
    .awcache            (awcache),
    .awprot             (awprot),
    .awqos              (awqos)
  );

  // FRAME SETS
  logic [3:0][39:6] active_base;
  logic [3:0][39:3] active_header;
  logic [3:0][8:0]  active_cols;
  logic [3:0][8:0]  active_rows;

  rfc_top_frames u_frames (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .write              (frame_write),
    .write_set          (frame_set),
    .write_field        (frame_field),
    .write_data         (frame_wdata),
    .read_set           (frame_set),
    .read_field         (frame_field),
    .read_data          (frame_rdata),
    .frame_start        (frame_start),
    .frame_start_parity (frame_start_parity),
    .active_base        (active_base),
    .active_header      (active_header),
    .active_cols        (active_cols),
    .active_rows        (active_rows)
  );

  // BITMAPS AND STATUS
  logic [3:0]      query_frame;
  logic [7:0]      query_x;
  logic [7:0]      query_y;
  logic [1:0]      query_released;

  rfc_top_status u_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .st_req_valid    (st_req_valid),
    .st_req_ctx      (st_req_ctx),
    .st_req_frame    (st_req_frame),
    .st_req_tile_x   (st_req_tile_x),
    .st_req_tile_y   (st_req_tile_y),
    .st_rsp_valid    (st_rsp_valid),
    .st_rsp_released (st_rsp_released),
    .query_frame     (query_frame),
    .query_x         (query_x),
    .query_y         (query_y),
    .query_released  (query_released)
  );

  for (genvar c = 0; c < 2; c++) begin : g_context
    rfc_top_bitmap u_bitmap (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .frame_start       (frame_start[c]),
      .active_cols       (active_cols[2*c +: 2]),
      .active_rows       (active_rows[2*c +: 2]),
      .release_valid     (release_valid && release_ctx == 1'(c)),
      .release_parity    (release_parity),
      .release_x         (release_x),
      .release_y         (release_y),
      .query_frame       (query_frame),
      .query_x           (query_x),
      .query_y           (query_y),
      .query_released    (query_released[c]),
      .frame_number      (bitmap_frame[c]),
      .retiring_complete (retiring_complete[c])
    );
  end

  // TRACKING TABLE
  logic       free_valid;
  logic [4:0] free_index;
  logic       reserve;
  logic       track_load;
  logic [4:0] track_index;
  logic [2:0] track_writes;
  logic       track_ctx;
  logic       track_parity;
  logic [7:0] track_x;
  logic [7:0] track_y;

  rfc_top_track u_track (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .free_valid    (free_valid),
    .free_index    (free_index),
    .reserve       (reserve),
    .load          (track_load),
    .load_index    (track_index),
    .load_writes   (track_writes),
    .load_ctx      (track_ctx),
    .load_parity   (track_parity),
    .load_x        (track_x),
    .load_y        (track_y),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .release_valid (release_valid),
    .release_ctx   (release_ctx),
    .release_parity (release_parity),
    .release_x     (release_x),
    .release_y     (release_y),
    .error_valid   (axi_error)
  );

  // WRITE MERGE
  rfc_top_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .slice_rst_n   (slice_rst_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_ctx      (desc_ctx),
    .desc_frame    (desc_frame),
    .desc_tile_y   (desc_tile_y),
    .desc_tile_col (desc_tile_col),
    .desc_width    (desc_width),
    .desc_permit   (desc_permit),
    .pk_valid      (pk_valid),
    .pk_data       (pk_data),
    .pk_last       (pk_last),
    .pk_permit     (pk_permit),
    .holding       (merge_holding),
    .active_base   (active_base),
    .active_header (active_header),
    .active_cols   (active_cols),
    .free_valid    (free_valid),
    .free_index    (free_index),
    .reserve       (reserve),
    .track_load    (track_load),
    .track_index   (track_index),
    .track_writes  (track_writes),
    .track_ctx     (track_ctx),
    .track_parity  (track_parity),
    .track_x       (track_x),
    .track_y       (track_y),
    .awcache       (awcache),
    .awprot        (awprot),
    .awqos         (awqos),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awlock    (axi_awlock),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_awqos     (axi_awqos),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast)
  );

  // SHARE COPIES
  // share0 is registered again for each half of the die, so the copy can sit between the
  // register block and its four slices.
  logic [1:0][4:0] share0_half;

  always_ff @(posedge clk) begin
    share0_half <= {2{share0}};
  end

  // SLICES
  // Each slice output passes its own clamp row, placed just outside the slice pins.
  logic [219:0] slice0_out;
  logic [219:0] slice0_clamped;

  rfc_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .blk0_valid    (blk0_valid[0]),
    .blk0_purge    (blk0_purge[0]),
    .blk0_data     (blk0_data[0]),
    .blk0_tag      (blk0_tag[0]),
    .blk1_valid    (blk1_valid[0]),
    .blk1_purge    (blk1_purge[0]),
    .blk1_data     (blk1_data[0]),
    .blk1_tag      (blk1_tag[0]),
    .share0        (share0_half[0]),
    .desc_ready    (desc_ready[0]),
    .pk_ready      (pk_ready[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:0]),
    .blk0_credit   (slice0_out[0]),
    .blk1_credit   (slice0_out[1]),
    .desc_valid    (slice0_out[2]),
    .desc_ctx      (slice0_out[3]),
    .desc_frame    (slice0_out[4]),
    .desc_tile_y   (slice0_out[12:5]),
    .desc_tile_col (slice0_out[17:13]),
    .desc_width    (slice0_out[81:18]),
    .pk_valid      (slice0_out[82]),
    .pk_data       (slice0_out[210:83]),
    .pk_last       (slice0_out[211]),
    .err           (slice0_out[212]),
    .idle          (slice0_out[213]),
    .scan_out      (slice0_out[219:214])
  );

  rfc_clamp #(
    .WIDTH(220)
  ) u_clamp0 (
    .in       (slice0_out),
    .enable_n (clamp_enable_n[0]),
    .out      (slice0_clamped)
  );

  logic [219:0] slice1_out;
  logic [219:0] slice1_clamped;

  rfc_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .blk0_valid    (blk0_valid[1]),
    .blk0_purge    (blk0_purge[0]),
    .blk0_data     (blk0_data[0]),
    .blk0_tag      (blk0_tag[0]),
    .blk1_valid    (blk1_valid[1]),
    .blk1_purge    (blk1_purge[0]),
    .blk1_data     (blk1_data[0]),
    .blk1_tag      (blk1_tag[0]),
    .share0        (share0_half[0]),
    .desc_ready    (desc_ready[1]),
    .pk_ready      (pk_ready[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:6]),
    .blk0_credit   (slice1_out[0]),
    .blk1_credit   (slice1_out[1]),
    .desc_valid    (slice1_out[2]),
    .desc_ctx      (slice1_out[3]),
    .desc_frame    (slice1_out[4]),
    .desc_tile_y   (slice1_out[12:5]),
    .desc_tile_col (slice1_out[17:13]),
    .desc_width    (slice1_out[81:18]),
    .pk_valid      (slice1_out[82]),
    .pk_data       (slice1_out[210:83]),
    .pk_last       (slice1_out[211]),
    .err           (slice1_out[212]),
    .idle          (slice1_out[213]),
    .scan_out      (slice1_out[219:214])
  );

  rfc_clamp #(
    .WIDTH(220)
  ) u_clamp1 (
    .in       (slice1_out),
    .enable_n (clamp_enable_n[1]),
    .out      (slice1_clamped)
  );

  logic [219:0] slice2_out;
  logic [219:0] slice2_clamped;

  rfc_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .blk0_valid    (blk0_valid[2]),
    .blk0_purge    (blk0_purge[1]),
    .blk0_data     (blk0_data[1]),
    .blk0_tag      (blk0_tag[1]),
    .blk1_valid    (blk1_valid[2]),
    .blk1_purge    (blk1_purge[1]),
    .blk1_data     (blk1_data[1]),
    .blk1_tag      (blk1_tag[1]),
    .share0        (share0_half[1]),
    .desc_ready    (desc_ready[2]),
    .pk_ready      (pk_ready[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:12]),
    .blk0_credit   (slice2_out[0]),
    .blk1_credit   (slice2_out[1]),
    .desc_valid    (slice2_out[2]),
    .desc_ctx      (slice2_out[3]),
    .desc_frame    (slice2_out[4]),
    .desc_tile_y   (slice2_out[12:5]),
    .desc_tile_col (slice2_out[17:13]),
    .desc_width    (slice2_out[81:18]),
    .pk_valid      (slice2_out[82]),
    .pk_data       (slice2_out[210:83]),
    .pk_last       (slice2_out[211]),
    .err           (slice2_out[212]),
    .idle          (slice2_out[213]),
    .scan_out      (slice2_out[219:214])
  );

  rfc_clamp #(
    .WIDTH(220)
  ) u_clamp2 (
    .in       (slice2_out),
    .enable_n (clamp_enable_n[2]),
    .out      (slice2_clamped)
  );

  logic [219:0] slice3_out;
  logic [219:0] slice3_clamped;

  rfc_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .blk0_valid    (blk0_valid[3]),
    .blk0_purge    (blk0_purge[1]),
    .blk0_data     (blk0_data[1]),
    .blk0_tag      (blk0_tag[1]),
    .blk1_valid    (blk1_valid[3]),
    .blk1_purge    (blk1_purge[1]),
    .blk1_data     (blk1_data[1]),
    .blk1_tag      (blk1_tag[1]),
    .share0        (share0_half[1]),
    .desc_ready    (desc_ready[3]),
    .pk_ready      (pk_ready[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:18]),
    .blk0_credit   (slice3_out[0]),
    .blk1_credit   (slice3_out[1]),
    .desc_valid    (slice3_out[2]),
    .desc_ctx      (slice3_out[3]),
    .desc_frame    (slice3_out[4]),
    .desc_tile_y   (slice3_out[12:5]),
    .desc_tile_col (slice3_out[17:13]),
    .desc_width    (slice3_out[81:18]),
    .pk_valid      (slice3_out[82]),
    .pk_data       (slice3_out[210:83]),
    .pk_last       (slice3_out[211]),
    .err           (slice3_out[212]),
    .idle          (slice3_out[213]),
    .scan_out      (slice3_out[219:214])
  );

  rfc_clamp #(
    .WIDTH(220)
  ) u_clamp3 (
    .in       (slice3_out),
    .enable_n (clamp_enable_n[3]),
    .out      (slice3_clamped)
  );

  logic [219:0] slice4_out;
  logic [219:0] slice4_clamped;

  rfc_slice u_slice4 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .blk0_valid    (blk0_valid[4]),
    .blk0_purge    (blk0_purge[0]),
    .blk0_data     (blk0_data[0]),
    .blk0_tag      (blk0_tag[0]),
    .blk1_valid    (blk1_valid[4]),
    .blk1_purge    (blk1_purge[0]),
    .blk1_data     (blk1_data[0]),
    .blk1_tag      (blk1_tag[0]),
    .share0        (share0_half[0]),
    .desc_ready    (desc_ready[4]),
    .pk_ready      (pk_ready[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[29:24]),
    .blk0_credit   (slice4_out[0]),
    .blk1_credit   (slice4_out[1]),
    .desc_valid    (slice4_out[2]),
    .desc_ctx      (slice4_out[3]),
    .desc_frame    (slice4_out[4]),
    .desc_tile_y   (slice4_out[12:5]),
    .desc_tile_col (slice4_out[17:13]),
    .desc_width    (slice4_out[81:18]),
    .pk_valid      (slice4_out[82]),
    .pk_data       (slice4_out[210:83]),
    .pk_last       (slice4_out[211]),
    .err           (slice4_out[212]),
    .idle          (slice4_out[213]),
    .scan_out      (slice4_out[219:214])
  );

  rfc_clamp #(
    .WIDTH(220)
  ) u_clamp4 (
    .in       (slice4_out),
    .enable_n (clamp_enable_n[4]),
    .out      (slice4_clamped)
  );

  logic [219:0] slice5_out;
  logic [219:0] slice5_clamped;

  rfc_slice u_slice5 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .blk0_valid    (blk0_valid[5]),
    .blk0_purge    (blk0_purge[0]),
    .blk0_data     (blk0_data[0]),
    .blk0_tag      (blk0_tag[0]),
    .blk1_valid    (blk1_valid[5]),
    .blk1_purge    (blk1_purge[0]),
    .blk1_data     (blk1_data[0]),
    .blk1_tag      (blk1_tag[0]),
    .share0        (share0_half[0]),
    .desc_ready    (desc_ready[5]),
    .pk_ready      (pk_ready[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[35:30]),
    .blk0_credit   (slice5_out[0]),
    .blk1_credit   (slice5_out[1]),
    .desc_valid    (slice5_out[2]),
    .desc_ctx      (slice5_out[3]),
    .desc_frame    (slice5_out[4]),
    .desc_tile_y   (slice5_out[12:5]),
    .desc_tile_col (slice5_out[17:13]),
    .desc_width    (slice5_out[81:18]),
    .pk_valid      (slice5_out[82]),
    .pk_data       (slice5_out[210:83]),
    .pk_last       (slice5_out[211]),
    .err           (slice5_out[212]),
    .idle          (slice5_out[213]),
    .scan_out      (slice5_out[219:214])
  );

  rfc_clamp #(
    .WIDTH(220)
  ) u_clamp5 (
    .in       (slice5_out),
    .enable_n (clamp_enable_n[5]),
    .out      (slice5_clamped)
  );

  logic [219:0] slice6_out;
  logic [219:0] slice6_clamped;

  rfc_slice u_slice6 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .blk0_valid    (blk0_valid[6]),
    .blk0_purge    (blk0_purge[1]),
    .blk0_data     (blk0_data[1]),
    .blk0_tag      (blk0_tag[1]),
    .blk1_valid    (blk1_valid[6]),
    .blk1_purge    (blk1_purge[1]),
    .blk1_data     (blk1_data[1]),
    .blk1_tag      (blk1_tag[1]),
    .share0        (share0_half[1]),
    .desc_ready    (desc_ready[6]),
    .pk_ready      (pk_ready[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[41:36]),
    .blk0_credit   (slice6_out[0]),
    .blk1_credit   (slice6_out[1]),
    .desc_valid    (slice6_out[2]),
    .desc_ctx      (slice6_out[3]),
    .desc_frame    (slice6_out[4]),
    .desc_tile_y   (slice6_out[12:5]),
    .desc_tile_col (slice6_out[17:13]),
    .desc_width    (slice6_out[81:18]),
    .pk_valid      (slice6_out[82]),
    .pk_data       (slice6_out[210:83]),
    .pk_last       (slice6_out[211]),
    .err           (slice6_out[212]),
    .idle          (slice6_out[213]),
    .scan_out      (slice6_out[219:214])
  );

  rfc_clamp #(
    .WIDTH(220)
  ) u_clamp6 (
    .in       (slice6_out),
    .enable_n (clamp_enable_n[6]),
    .out      (slice6_clamped)
  );

  logic [219:0] slice7_out;
  logic [219:0] slice7_clamped;

  rfc_slice u_slice7 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .blk0_valid    (blk0_valid[7]),
    .blk0_purge    (blk0_purge[1]),
    .blk0_data     (blk0_data[1]),
    .blk0_tag      (blk0_tag[1]),
    .blk1_valid    (blk1_valid[7]),
    .blk1_purge    (blk1_purge[1]),
    .blk1_data     (blk1_data[1]),
    .blk1_tag      (blk1_tag[1]),
    .share0        (share0_half[1]),
    .desc_ready    (desc_ready[7]),
    .pk_ready      (pk_ready[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:42]),
    .blk0_credit   (slice7_out[0]),
    .blk1_credit   (slice7_out[1]),
    .desc_valid    (slice7_out[2]),
    .desc_ctx      (slice7_out[3]),
    .desc_frame    (slice7_out[4]),
    .desc_tile_y   (slice7_out[12:5]),
    .desc_tile_col (slice7_out[17:13]),
    .desc_width    (slice7_out[81:18]),
    .pk_valid      (slice7_out[82]),
    .pk_data       (slice7_out[210:83]),
    .pk_last       (slice7_out[211]),
    .err           (slice7_out[212]),
    .idle          (slice7_out[213]),
    .scan_out      (slice7_out[219:214])
  );

  rfc_clamp #(
    .WIDTH(220)
  ) u_clamp7 (
    .in       (slice7_out),
    .enable_n (clamp_enable_n[7]),
    .out      (slice7_clamped)
  );

  // CLAMPED FIELDS
  logic [7:0][219:0] clamped;

  assign clamped = {slice7_clamped, slice6_clamped, slice5_clamped, slice4_clamped,
                     slice3_clamped, slice2_clamped, slice1_clamped, slice0_clamped};

  // LANDING REGISTERS
  // Every clamped output except scan is registered next to its clamp row, which leaves the
  // wire to the router and the merge a whole cycle. Scan outputs go straight to the ports.
  for (genvar k = 0; k < 8; k++) begin : g_landing
    rfc_top_landing u_landing (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .slice_rst_n      (slice_rst_n),
      .scan_en          (scan_en),
      .in_blk0_credit   (clamped[k][0]),
      .in_blk1_credit   (clamped[k][1]),
      .in_desc_valid    (clamped[k][2]),
      .in_desc_ctx      (clamped[k][3]),
      .in_desc_frame    (clamped[k][4]),
      .in_desc_tile_y   (clamped[k][12:5]),
      .in_desc_tile_col (clamped[k][17:13]),
      .in_desc_width    (clamped[k][81:18]),
      .in_pk_valid      (clamped[k][82]),
      .in_pk_data       (clamped[k][210:83]),
      .in_pk_last       (clamped[k][211]),
      .in_err           (clamped[k][212]),
      .in_idle          (clamped[k][213]),
      .desc_permit      (desc_permit[k]),
      .pk_permit        (pk_permit[k]),
      .desc_ready       (desc_ready[k]),
      .pk_ready         (pk_ready[k]),
      .blk0_credit      (blk0_credit[k]),
      .blk1_credit      (blk1_credit[k]),
      .desc_valid       (desc_valid[k]),
      .desc_ctx         (desc_ctx[k]),
      .desc_frame       (desc_frame[k]),
      .desc_tile_y      (desc_tile_y[k]),
      .desc_tile_col    (desc_tile_col[k]),
      .desc_width       (desc_width[k]),
      .pk_valid         (pk_valid[k]),
      .pk_data          (pk_data[k]),
      .pk_last          (pk_last[k]),
      .err              (slice_err[k]),
      .idle             (slice_idle[k])
    );

    assign slice_scan_out[k] = clamped[k][219:214];
  end

  // ERROR TRANSIT
  // The err pulses pass a second register in the slice's transit band on their way to the
  // error counter, which splits the flight from the clamp band into two cycles. Each pulse
  // is counted one cycle later.
  for (genvar k = 0; k < 8; k++) begin : g_error
    logic transit_pulse;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        transit_pulse <= 1'b0;
      end else begin
        transit_pulse <= slice_err[k];
      end
    end

    assign transit_err[k] = transit_pulse;
  end

  // SCAN OUTPUTS
  // The top's own chains are stitched in layout, so their outputs are tied here.
  assign scan_out = {8'd0, slice_scan_out};

endmodule

module zcull (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           axi_clk_en,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  input  logic [7:0]     rast_valid,
  output logic [7:0]     rast_ready,
  input  logic [47:0]    rast_pos,
  input  logic [511:0]   rast_cov,
  input  logic [127:0]   rast_prim,
  input  logic [255:0]   rast_z0,
  input  logic [255:0]   rast_dzdx,
  input  logic [255:0]   rast_dzdy,

  output logic [7:0]     sc_valid,
  input  logic [7:0]     sc_ready,
  output logic [31:0]    sc_mask,
  output logic [127:0]   sc_idx,
  output logic [127:0]   sc_cov,
  output logic [47:0]    sc_pos,
  output logic [127:0]   sc_prim,

  output logic           tm_req_valid,
  input  logic           tm_req_ready,
  output logic           tm_req_write,
  output logic [31:0]    tm_req_addr,
  output logic [255:0]   tm_req_wdata,
  input  logic           tm_rsp_valid,
  input  logic [255:0]   tm_rsp_rdata,

  input  logic           s_axi_aresetn,
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [11:0]    s_axi_awaddr,
  input  logic [2:0]     s_axi_awprot,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [11:0]    s_axi_araddr,
  input  logic [2:0]     s_axi_arprot,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,

  input  logic           tck,
  input  logic           tms,
  input  logic           tdi,
  output logic           tdo,
  input  logic           trst_n
);

  // chains are stitched in the layout
  assign scan_out = 16'b0;

  // clocks and resets
  logic       axi_clk;
  logic       test_mode;
  logic       rst_sync_n;
  logic       core_rst;
  logic [7:0] tile_rst;

  clock_divider u_clock_divider (
    .clk        (clk),
    .axi_clk_en (axi_clk_en),
    .scan_en    (scan_en),
    .axi_clk    (axi_clk)
  );

  reset_ctrl u_reset_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n),
    .core_rst   (core_rst),
    .tile_rst   (tile_rst)
  );

  // TAP
  logic        bist_start;
  logic        bist_done;
  logic        bist_pass;
  logic [31:0] bist_fail;

  tap_ctrl u_tap (
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .trst_n     (trst_n),
    .tdo        (tdo),
    .clk        (clk),
    .core_rst_n (rst_sync_n),
    .bist_done  (bist_done),
    .bist_pass  (bist_pass),
    .bist_fail  (bist_fail),
    .test_mode  (test_mode),
    .bist_start (bist_start)
  );

  // AXI4-Lite registers
  logic           ops_busy;
  logic           ops_init;
  logic           ops_done_pulse;
  logic           bist_running;
  logic [1535:0]  cnt_value;
  logic [7:0]     cull_en;
  logic [31:0]    base_addr;
  logic           cmd_save;
  logic           cmd_restore;
  logic           cmd_clear;
  logic [47:0]    cnt_clear;

  axi_regs u_axi_regs (
    .axi_clk        (axi_clk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .rst_sync_n     (rst_sync_n),
    .ops_busy       (ops_busy),
    .ops_init       (ops_init),
    .ops_done_pulse (ops_done_pulse),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_running   (bist_running),
    .bist_fail      (bist_fail),
    .cnt_value      (cnt_value),
    .cull_en        (cull_en),
    .base_addr      (base_addr),
    .cmd_save       (cmd_save),
    .cmd_restore    (cmd_restore),
    .cmd_clear      (cmd_clear),
    .cnt_clear      (cnt_clear)
  );

  // save, restore, clear and the quiesce gate
  logic          hold;
  logic          bist_go;
  logic          bist_busy;
  logic [7:0]    path_idle;
  logic [255:0]  mnt_rdata;
  logic          ops_active;
  logic [7:0]    ops_ren;
  logic [5:0]    ops_raddr;
  logic [7:0]    ops_wen;
  logic [5:0]    ops_waddr;
  logic [255:0]  ops_wdata;

  record_ops u_record_ops (
    .clk            (clk),
    .rst            (core_rst),
    .rst_sync_n     (rst_sync_n),
    .cmd_save       (cmd_save),
    .cmd_restore    (cmd_restore),
    .cmd_clear      (cmd_clear),
    .base_addr      (base_addr),
    .bist_request   (bist_start),
    .bist_busy      (bist_busy),
    .path_idle      (path_idle),
    .mnt_rdata      (mnt_rdata),
    .hold           (hold),
    .ops_busy       (ops_busy),
    .ops_init       (ops_init),
    .ops_done_pulse (ops_done_pulse),
    .bist_go        (bist_go),
    .ops_active     (ops_active),
    .ops_ren        (ops_ren),
    .ops_raddr      (ops_raddr),
    .ops_wen        (ops_wen),
    .ops_waddr      (ops_waddr),
    .ops_wdata      (ops_wdata),
    .tm_req_valid   (tm_req_valid),
    .tm_req_ready   (tm_req_ready),
    .tm_req_write   (tm_req_write),
    .tm_req_addr    (tm_req_addr),
    .tm_req_wdata   (tm_req_wdata),
    .tm_rsp_valid   (tm_rsp_valid),
    .tm_rsp_rdata   (tm_rsp_rdata)
  );

  // BIST
  logic        bist_active;
  logic        bist_ren;
  logic [5:0]  bist_raddr;
  logic        bist_wen;
  logic [5:0]  bist_waddr;
  logic        bist_wdata_bit;
  logic        bist_cmp_en;
  logic        bist_expect;
  logic        bist_clear_fails;

  bist_ctrl u_bist_ctrl (
    .clk              (clk),
    .rst              (core_rst),
    .bist_go          (bist_go),
    .bist_fail_all    (bist_fail),
    .bist_busy        (bist_busy),
    .bist_active      (bist_active),
    .bist_ren         (bist_ren),
    .bist_raddr       (bist_raddr),
    .bist_wen         (bist_wen),
    .bist_waddr       (bist_waddr),
    .bist_wdata_bit   (bist_wdata_bit),
    .bist_cmp_en      (bist_cmp_en),
    .bist_expect      (bist_expect),
    .bist_clear_fails (bist_clear_fails),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_running     (bist_running)
  );

  // record paths and counters, one per tile
  logic [7:0]          blk_valid;
  logic [7:0][5:0]     blk_pos;
  logic [7:0][63:0]    blk_cov;
  logic [7:0][15:0]    blk_prim;
  logic [7:0][31:0]    blk_z0;
  logic [7:0][31:0]    blk_dzdx;
  logic [7:0][31:0]    blk_dzdy;
  logic [7:0][255:0]   blk_record;
  logic [7:0]          blk_cull_en;
  logic [7:0]          blk_credit;
  logic [7:0]          upd_valid;
  logic [7:0][5:0]     upd_pos;
  logic [7:0]          upd_changed;
  logic [7:0][1:0]     upd_class;
  logic [7:0][255:0]   upd_record;
  logic [7:0]          quad_valid;
  logic [7:0][3:0]     quad_mask;
  logic [7:0][15:0]    quad_idx;
  logic [7:0][15:0]    quad_cov;
  logic [7:0][5:0]     quad_pos;
  logic [7:0][15:0]    quad_prim;
  logic [7:0]          quad_credit;
  logic [7:0][1:0]     tile_scan_out;
  logic [7:0]          sram_ren;
  logic [7:0][5:0]     sram_raddr;
  logic [7:0][255:0]   sram_rdata;
  logic [7:0]          sram_wen;
  logic [7:0][5:0]     sram_waddr;
  logic [7:0][255:0]   sram_wdata;
  logic [7:0][255:0]   chain_in;
  logic [7:0][255:0]   chain_out;

  // The maintenance read chain runs from west to east through tiles 0 4 5 1 2 6 7 3, so that it
  // changes between the sram rows only within a column. It is registered after tile 1, and
  // record_ops registers its end.
  localparam int CHAIN_FROM [8] = '{-1, 5, 1, 7, 0, 4, 2, 6};
  localparam int CHAIN_LAST = 3;
  localparam logic [7:0] CHAIN_REGISTERED = 8'b0000_0010;

  assign mnt_rdata = chain_out[CHAIN_LAST];

  for (genvar i = 0; i < 8; i++) begin : g_path
    logic       ev_block_in;
    logic [1:0] ev_class;
    logic [2:0] ev_quads;
    logic       ev_hazard;

    if (CHAIN_FROM[i] < 0) begin : g_chain_start
      assign chain_in[i] = '0;
    end else begin : g_chain_link
      assign chain_in[i] = chain_out[CHAIN_FROM[i]];
    end

    record_path #(
      .CHAIN_REGISTER (CHAIN_REGISTERED[i])
    ) u_record_path (
      .clk              (clk),
      .rst              (core_rst),
      .rst_sync_n       (rst_sync_n),
      .hold             (hold),
      .cull_en          (cull_en[i]),
      .path_idle        (path_idle[i]),
      .rast_valid       (rast_valid[i]),
      .rast_ready       (rast_ready[i]),
      .rast_pos         (rast_pos[6*i +: 6]),
      .rast_cov         (rast_cov[64*i +: 64]),
      .rast_prim        (rast_prim[16*i +: 16]),
      .rast_z0          (rast_z0[32*i +: 32]),
      .rast_dzdx        (rast_dzdx[32*i +: 32]),
      .rast_dzdy        (rast_dzdy[32*i +: 32]),
      .sc_valid         (sc_valid[i]),
      .sc_ready         (sc_ready[i]),
      .sc_mask          (sc_mask[4*i +: 4]),
      .sc_idx           (sc_idx[16*i +: 16]),
      .sc_cov           (sc_cov[16*i +: 16]),
      .sc_pos           (sc_pos[6*i +: 6]),
      .sc_prim          (sc_prim[16*i +: 16]),
      .blk_valid        (blk_valid[i]),
      .blk_pos          (blk_pos[i]),
      .blk_cov          (blk_cov[i]),
      .blk_prim         (blk_prim[i]),
      .blk_z0           (blk_z0[i]),
      .blk_dzdx         (blk_dzdx[i]),
      .blk_dzdy         (blk_dzdy[i]),
      .blk_record       (blk_record[i]),
      .blk_cull_en      (blk_cull_en[i]),
      .blk_credit       (blk_credit[i]),
      .upd_valid        (upd_valid[i]),
      .upd_pos          (upd_pos[i]),
      .upd_changed      (upd_changed[i]),
      .upd_class        (upd_class[i]),
      .upd_record       (upd_record[i]),
      .quad_valid       (quad_valid[i]),
      .quad_mask        (quad_mask[i]),
      .quad_idx         (quad_idx[i]),
      .quad_cov         (quad_cov[i]),
      .quad_pos         (quad_pos[i]),
      .quad_prim        (quad_prim[i]),
      .quad_credit      (quad_credit[i]),
      .sram_ren         (sram_ren[i]),
      .sram_raddr       (sram_raddr[i]),
      .sram_rdata       (sram_rdata[i]),
      .sram_wen         (sram_wen[i]),
      .sram_waddr       (sram_waddr[i]),
      .sram_wdata       (sram_wdata[i]),
      .ops_active       (ops_active),
      .ops_ren          (ops_ren[i]),
      .ops_raddr        (ops_raddr),
      .ops_wen          (ops_wen[i]),
      .ops_waddr        (ops_waddr),
      .ops_wdata        (ops_wdata),
      .chain_in         (chain_in[i]),
      .chain_out        (chain_out[i]),
      .bist_active      (bist_active),
      .bist_ren         (bist_ren),
      .bist_raddr       (bist_raddr),
      .bist_wen         (bist_wen),
      .bist_waddr       (bist_waddr),
      .bist_wdata_bit   (bist_wdata_bit),
      .bist_cmp_en      (bist_cmp_en),
      .bist_expect      (bist_expect),
      .bist_clear_fails (bist_clear_fails),
      .bist_fail        (bist_fail[4*i +: 4]),
      .ev_block_in      (ev_block_in),
      .ev_class         (ev_class),
      .ev_quads         (ev_quads),
      .ev_hazard        (ev_hazard)
    );

    // The counters belong at the east end beside their read multiplexer, so only the seven
    // registered event bits of each tile run along the spine.
    tile_counters u_counters (
      .clk         (clk),
      .rst         (core_rst),
      .ev_block_in (ev_block_in),
      .ev_class    (ev_class),
      .ev_quads    (ev_quads),
      .ev_hazard   (ev_hazard),
      .clear       (cnt_clear[6*i +: 6]),
      .value       (cnt_value[192*i +: 192])
    );
  end

  // tiles, whose scan outputs are joined to the chains in the layout
  zcull_tile u_tile0 (
    .clk         (clk),
    .rst         (tile_rst[0]),
    .blk_valid   (blk_valid[0]),
    .blk_pos     (blk_pos[0]),
    .blk_cov     (blk_cov[0]),
    .blk_prim    (blk_prim[0]),
    .blk_z0      (blk_z0[0]),
    .blk_dzdx    (blk_dzdx[0]),
    .blk_dzdy    (blk_dzdy[0]),
    .blk_record  (blk_record[0]),
    .blk_cull_en (blk_cull_en[0]),
    .blk_credit  (blk_credit[0]),
    .upd_valid   (upd_valid[0]),
    .upd_pos     (upd_pos[0]),
    .upd_changed (upd_changed[0]),
    .upd_class   (upd_class[0]),
    .upd_record  (upd_record[0]),
    .quad_valid  (quad_valid[0]),
    .quad_mask   (quad_mask[0]),
    .quad_idx    (quad_idx[0]),
    .quad_cov    (quad_cov[0]),
    .quad_pos    (quad_pos[0]),
    .quad_prim   (quad_prim[0]),
    .quad_credit (quad_credit[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (tile_scan_out[0])
  );

  zcull_tile u_tile1 (
    .clk         (clk),
    .rst         (tile_rst[1]),
    .blk_valid   (blk_valid[1]),
    .blk_pos     (blk_pos[1]),
    .blk_cov     (blk_cov[1]),
    .blk_prim    (blk_prim[1]),
    .blk_z0      (blk_z0[1]),
    .blk_dzdx    (blk_dzdx[1]),
    .blk_dzdy    (blk_dzdy[1]),
    .blk_record  (blk_record[1]),
    .blk_cull_en (blk_cull_en[1]),
    .blk_credit  (blk_credit[1]),
    .upd_valid   (upd_valid[1]),
    .upd_pos     (upd_pos[1]),
    .upd_changed (upd_changed[1]),
    .upd_class   (upd_class[1]),
    .upd_record  (upd_record[1]),
    .quad_valid  (quad_valid[1]),
    .quad_mask   (quad_mask[1]),
    .quad_idx    (quad_idx[1]),
    .quad_cov    (quad_cov[1]),
    .quad_pos    (quad_pos[1]),
    .quad_prim   (quad_prim[1]),
    .quad_credit (quad_credit[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (tile_scan_out[1])
  );

  zcull_tile u_tile2 (
    .clk         (clk),
    .rst         (tile_rst[2]),
    .blk_valid   (blk_valid[2]),
    .blk_pos     (blk_pos[2]),
    .blk_cov     (blk_cov[2]),
    .blk_prim    (blk_prim[2]),
    .blk_z0      (blk_z0[2]),
    .blk_dzdx    (blk_dzdx[2]),
    .blk_dzdy    (blk_dzdy[2]),
    .blk_record  (blk_record[2]),
    .blk_cull_en (blk_cull_en[2]),
    .blk_credit  (blk_credit[2]),
    .upd_valid   (upd_valid[2]),
    .upd_pos     (upd_pos[2]),
    .upd_changed (upd_changed[2]),
    .upd_class   (upd_class[2]),
    .upd_record  (upd_record[2]),
    .quad_valid  (quad_valid[2]),
    .quad_mask   (quad_mask[2]),
    .quad_idx    (quad_idx[2]),
    .quad_cov    (quad_cov[2]),
    .quad_pos    (quad_pos[2]),
    .quad_prim   (quad_prim[2]),
    .quad_credit (quad_credit[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (tile_scan_out[2])
  );

  zcull_tile u_tile3 (
    .clk         (clk),
    .rst         (tile_rst[3]),
    .blk_valid   (blk_valid[3]),
    .blk_pos     (blk_pos[3]),
    .blk_cov     (blk_cov[3]),
    .blk_prim    (blk_prim[3]),
    .blk_z0      (blk_z0[3]),
    .blk_dzdx    (blk_dzdx[3]),
    .blk_dzdy    (blk_dzdy[3]),
    .blk_record  (blk_record[3]),
    .blk_cull_en (blk_cull_en[3]),
    .blk_credit  (blk_credit[3]),
    .upd_valid   (upd_valid[3]),
    .upd_pos     (upd_pos[3]),
    .upd_changed (upd_changed[3]),
    .upd_class   (upd_class[3]),
    .upd_record  (upd_record[3]),
    .quad_valid  (quad_valid[3]),
    .quad_mask   (quad_mask[3]),
    .quad_idx    (quad_idx[3]),
    .quad_cov    (quad_cov[3]),
    .quad_pos    (quad_pos[3]),
    .quad_prim   (quad_prim[3]),
    .quad_credit (quad_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (tile_scan_out[3])
  );

  zcull_tile u_tile4 (
    .clk         (clk),
    .rst         (tile_rst[4]),
    .blk_valid   (blk_valid[4]),
    .blk_pos     (blk_pos[4]),
    .blk_cov     (blk_cov[4]),
    .blk_prim    (blk_prim[4]),
    .blk_z0      (blk_z0[4]),
    .blk_dzdx    (blk_dzdx[4]),
    .blk_dzdy    (blk_dzdy[4]),
    .blk_record  (blk_record[4]),
    .blk_cull_en (blk_cull_en[4]),
    .blk_credit  (blk_credit[4]),
    .upd_valid   (upd_valid[4]),
    .upd_pos     (upd_pos[4]),
    .upd_changed (upd_changed[4]),
    .upd_class   (upd_class[4]),
    .upd_record  (upd_record[4]),
    .quad_valid  (quad_valid[4]),
    .quad_mask   (quad_mask[4]),
    .quad_idx    (quad_idx[4]),
    .quad_cov    (quad_cov[4]),
    .quad_pos    (quad_pos[4]),
    .quad_prim   (quad_prim[4]),
    .quad_credit (quad_credit[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (tile_scan_out[4])
  );

  zcull_tile u_tile5 (
    .clk         (clk),
    .rst         (tile_rst[5]),
    .blk_valid   (blk_valid[5]),
    .blk_pos     (blk_pos[5]),
    .blk_cov     (blk_cov[5]),
    .blk_prim    (blk_prim[5]),
    .blk_z0      (blk_z0[5]),
    .blk_dzdx    (blk_dzdx[5]),
    .blk_dzdy    (blk_dzdy[5]),
    .blk_record  (blk_record[5]),
    .blk_cull_en (blk_cull_en[5]),
    .blk_credit  (blk_credit[5]),
    .upd_valid   (upd_valid[5]),
    .upd_pos     (upd_pos[5]),
    .upd_changed (upd_changed[5]),
    .upd_class   (upd_class[5]),
    .upd_record  (upd_record[5]),
    .quad_valid  (quad_valid[5]),
    .quad_mask   (quad_mask[5]),
    .quad_idx    (quad_idx[5]),
    .quad_cov    (quad_cov[5]),
    .quad_pos    (quad_pos[5]),
    .quad_prim   (quad_prim[5]),
    .quad_credit (quad_credit[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (tile_scan_out[5])
  );

  zcull_tile u_tile6 (
    .clk         (clk),
    .rst         (tile_rst[6]),
    .blk_valid   (blk_valid[6]),
    .blk_pos     (blk_pos[6]),
    .blk_cov     (blk_cov[6]),
    .blk_prim    (blk_prim[6]),
    .blk_z0      (blk_z0[6]),
    .blk_dzdx    (blk_dzdx[6]),
    .blk_dzdy    (blk_dzdy[6]),
    .blk_record  (blk_record[6]),
    .blk_cull_en (blk_cull_en[6]),
    .blk_credit  (blk_credit[6]),
    .upd_valid   (upd_valid[6]),
    .upd_pos     (upd_pos[6]),
    .upd_changed (upd_changed[6]),
    .upd_class   (upd_class[6]),
    .upd_record  (upd_record[6]),
    .quad_valid  (quad_valid[6]),
    .quad_mask   (quad_mask[6]),
    .quad_idx    (quad_idx[6]),
    .quad_cov    (quad_cov[6]),
    .quad_pos    (quad_pos[6]),
    .quad_prim   (quad_prim[6]),
    .quad_credit (quad_credit[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (tile_scan_out[6])
  );

  zcull_tile u_tile7 (
    .clk         (clk),
    .rst         (tile_rst[7]),
    .blk_valid   (blk_valid[7]),
    .blk_pos     (blk_pos[7]),
    .blk_cov     (blk_cov[7]),
    .blk_prim    (blk_prim[7]),
    .blk_z0      (blk_z0[7]),
    .blk_dzdx    (blk_dzdx[7]),
    .blk_dzdy    (blk_dzdy[7]),
    .blk_record  (blk_record[7]),
    .blk_cull_en (blk_cull_en[7]),
    .blk_credit  (blk_credit[7]),
    .upd_valid   (upd_valid[7]),
    .upd_pos     (upd_pos[7]),
    .upd_changed (upd_changed[7]),
    .upd_class   (upd_class[7]),
    .upd_record  (upd_record[7]),
    .quad_valid  (quad_valid[7]),
    .quad_mask   (quad_mask[7]),
    .quad_idx    (quad_idx[7]),
    .quad_cov    (quad_cov[7]),
    .quad_pos    (quad_pos[7]),
    .quad_prim   (quad_prim[7]),
    .quad_credit (quad_credit[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (tile_scan_out[7])
  );

  // record srams, u_rec_i_k holding bits [64k+63:64k] of the records of tile i
  record_ram u_rec_0_0 (
    .clk   (clk),
    .ren   (sram_ren[0]),
    .raddr (sram_raddr[0]),
    .rdata (sram_rdata[0][63:0]),
    .wen   (sram_wen[0]),
    .waddr (sram_waddr[0]),
    .wdata (sram_wdata[0][63:0])
  );

  record_ram u_rec_0_1 (
    .clk   (clk),
    .ren   (sram_ren[0]),
    .raddr (sram_raddr[0]),
    .rdata (sram_rdata[0][127:64]),
    .wen   (sram_wen[0]),
    .waddr (sram_waddr[0]),
    .wdata (sram_wdata[0][127:64])
  );

  record_ram u_rec_0_2 (
    .clk   (clk),
    .ren   (sram_ren[0]),
    .raddr (sram_raddr[0]),
    .rdata (sram_rdata[0][191:128]),
    .wen   (sram_wen[0]),
    .waddr (sram_waddr[0]),
    .wdata (sram_wdata[0][191:128])
  );

  record_ram u_rec_0_3 (
    .clk   (clk),
    .ren   (sram_ren[0]),
    .raddr (sram_raddr[0]),
    .rdata (sram_rdata[0][255:192]),
    .wen   (sram_wen[0]),
    .waddr (sram_waddr[0]),
    .wdata (sram_wdata[0][255:192])
  );

  record_ram u_rec_1_0 (
    .clk   (clk),
    .ren   (sram_ren[1]),
    .raddr (sram_raddr[1]),
    .rdata (sram_rdata[1][63:0]),
    .wen   (sram_wen[1]),
    .waddr (sram_waddr[1]),
    .wdata (sram_wdata[1][63:0])
  );

  record_ram u_rec_1_1 (
    .clk   (clk),
    .ren   (sram_ren[1]),
    .raddr (sram_raddr[1]),
    .rdata (sram_rdata[1][127:64]),
    .wen   (sram_wen[1]),
    .waddr (sram_waddr[1]),
    .wdata (sram_wdata[1][127:64])
  );

  record_ram u_rec_1_2 (
    .clk   (clk),
    .ren   (sram_ren[1]),
    .raddr (sram_raddr[1]),
    .rdata (sram_rdata[1][191:128]),
    .wen   (sram_wen[1]),
    .waddr (sram_waddr[1]),
    .wdata (sram_wdata[1][191:128])
  );

  record_ram u_rec_1_3 (
    .clk   (clk),
    .ren   (sram_ren[1]),
    .raddr (sram_raddr[1]),
    .rdata (sram_rdata[1][255:192]),
    .wen   (sram_wen[1]),
    .waddr (sram_waddr[1]),
    .wdata (sram_wdata[1][255:192])
  );

  record_ram u_rec_2_0 (
    .clk   (clk),
    .ren   (sram_ren[2]),
    .raddr (sram_raddr[2]),
    .rdata (sram_rdata[2][63:0]),
    .wen   (sram_wen[2]),
    .waddr (sram_waddr[2]),
    .wdata (sram_wdata[2][63:0])
  );

  record_ram u_rec_2_1 (
    .clk   (clk),
    .ren   (sram_ren[2]),
    .raddr (sram_raddr[2]),
    .rdata (sram_rdata[2][127:64]),
    .wen   (sram_wen[2]),
    .waddr (sram_waddr[2]),
    .wdata (sram_wdata[2][127:64])
  );

  record_ram u_rec_2_2 (
    .clk   (clk),
    .ren   (sram_ren[2]),
    .raddr (sram_raddr[2]),
    .rdata (sram_rdata[2][191:128]),
    .wen   (sram_wen[2]),
    .waddr (sram_waddr[2]),
    .wdata (sram_wdata[2][191:128])
  );

  record_ram u_rec_2_3 (
    .clk   (clk),
    .ren   (sram_ren[2]),
    .raddr (sram_raddr[2]),
    .rdata (sram_rdata[2][255:192]),
    .wen   (sram_wen[2]),
    .waddr (sram_waddr[2]),
    .wdata (sram_wdata[2][255:192])
  );

  record_ram u_rec_3_0 (
    .clk   (clk),
    .ren   (sram_ren[3]),
    .raddr (sram_raddr[3]),
    .rdata (sram_rdata[3][63:0]),
    .wen   (sram_wen[3]),
    .waddr (sram_waddr[3]),
    .wdata (sram_wdata[3][63:0])
  );

  record_ram u_rec_3_1 (
    .clk   (clk),
    .ren   (sram_ren[3]),
    .raddr (sram_raddr[3]),
    .rdata (sram_rdata[3][127:64]),
    .wen   (sram_wen[3]),
    .waddr (sram_waddr[3]),
    .wdata (sram_wdata[3][127:64])
  );

  record_ram u_rec_3_2 (
    .clk   (clk),
    .ren   (sram_ren[3]),
    .raddr (sram_raddr[3]),
    .rdata (sram_rdata[3][191:128]),
    .wen   (sram_wen[3]),
    .waddr (sram_waddr[3]),
    .wdata (sram_wdata[3][191:128])
  );

  record_ram u_rec_3_3 (
    .clk   (clk),
    .ren   (sram_ren[3]),
    .raddr (sram_raddr[3]),
    .rdata (sram_rdata[3][255:192]),
    .wen   (sram_wen[3]),
    .waddr (sram_waddr[3]),
    .wdata (sram_wdata[3][255:192])
  );

  record_ram u_rec_4_0 (
    .clk   (clk),
    .ren   (sram_ren[4]),
    .raddr (sram_raddr[4]),
    .rdata (sram_rdata[4][63:0]),
    .wen   (sram_wen[4]),
    .waddr (sram_waddr[4]),
    .wdata (sram_wdata[4][63:0])
  );

  record_ram u_rec_4_1 (
    .clk   (clk),
    .ren   (sram_ren[4]),
    .raddr (sram_raddr[4]),
    .rdata (sram_rdata[4][127:64]),
    .wen   (sram_wen[4]),
    .waddr (sram_waddr[4]),
    .wdata (sram_wdata[4][127:64])
  );

  record_ram u_rec_4_2 (
    .clk   (clk),
    .ren   (sram_ren[4]),
    .raddr (sram_raddr[4]),
    .rdata (sram_rdata[4][191:128]),
    .wen   (sram_wen[4]),
    .waddr (sram_waddr[4]),
    .wdata (sram_wdata[4][191:128])
  );

  record_ram u_rec_4_3 (
    .clk   (clk),
    .ren   (sram_ren[4]),
    .raddr (sram_raddr[4]),
    .rdata (sram_rdata[4][255:192]),
    .wen   (sram_wen[4]),
    .waddr (sram_waddr[4]),
    .wdata (sram_wdata[4][255:192])
  );

  record_ram u_rec_5_0 (
    .clk   (clk),
    .ren   (sram_ren[5]),
    .raddr (sram_raddr[5]),
    .rdata (sram_rdata[5][63:0]),
    .wen   (sram_wen[5]),
    .waddr (sram_waddr[5]),
    .wdata (sram_wdata[5][63:0])
  );

  record_ram u_rec_5_1 (
    .clk   (clk),
    .ren   (sram_ren[5]),
    .raddr (sram_raddr[5]),
    .rdata (sram_rdata[5][127:64]),
    .wen   (sram_wen[5]),
    .waddr (sram_waddr[5]),
    .wdata (sram_wdata[5][127:64])
  );

  record_ram u_rec_5_2 (
    .clk   (clk),
    .ren   (sram_ren[5]),
    .raddr (sram_raddr[5]),
    .rdata (sram_rdata[5][191:128]),
    .wen   (sram_wen[5]),
    .waddr (sram_waddr[5]),
    .wdata (sram_wdata[5][191:128])
  );

  record_ram u_rec_5_3 (
    .clk   (clk),
    .ren   (sram_ren[5]),
    .raddr (sram_raddr[5]),
    .rdata (sram_rdata[5][255:192]),
    .wen   (sram_wen[5]),
    .waddr (sram_waddr[5]),
    .wdata (sram_wdata[5][255:192])
  );

  record_ram u_rec_6_0 (
    .clk   (clk),
    .ren   (sram_ren[6]),
    .raddr (sram_raddr[6]),
    .rdata (sram_rdata[6][63:0]),
    .wen   (sram_wen[6]),
    .waddr (sram_waddr[6]),
    .wdata (sram_wdata[6][63:0])
  );

  record_ram u_rec_6_1 (
    .clk   (clk),
    .ren   (sram_ren[6]),
    .raddr (sram_raddr[6]),
    .rdata (sram_rdata[6][127:64]),
    .wen   (sram_wen[6]),
    .waddr (sram_waddr[6]),
    .wdata (sram_wdata[6][127:64])
  );

  record_ram u_rec_6_2 (
    .clk   (clk),
    .ren   (sram_ren[6]),
    .raddr (sram_raddr[6]),
    .rdata (sram_rdata[6][191:128]),
    .wen   (sram_wen[6]),
    .waddr (sram_waddr[6]),
    .wdata (sram_wdata[6][191:128])
  );

  record_ram u_rec_6_3 (
    .clk   (clk),
    .ren   (sram_ren[6]),
    .raddr (sram_raddr[6]),
    .rdata (sram_rdata[6][255:192]),
    .wen   (sram_wen[6]),
    .waddr (sram_waddr[6]),
    .wdata (sram_wdata[6][255:192])
  );

  record_ram u_rec_7_0 (
    .clk   (clk),
    .ren   (sram_ren[7]),
    .raddr (sram_raddr[7]),
    .rdata (sram_rdata[7][63:0]),
    .wen   (sram_wen[7]),
    .waddr (sram_waddr[7]),
    .wdata (sram_wdata[7][63:0])
  );

  record_ram u_rec_7_1 (
    .clk   (clk),
    .ren   (sram_ren[7]),
    .raddr (sram_raddr[7]),
    .rdata (sram_rdata[7][127:64]),
    .wen   (sram_wen[7]),
    .waddr (sram_waddr[7]),
    .wdata (sram_wdata[7][127:64])
  );

  record_ram u_rec_7_2 (
    .clk   (clk),
    .ren   (sram_ren[7]),
    .raddr (sram_raddr[7]),
    .rdata (sram_rdata[7][191:128]),
    .wen   (sram_wen[7]),
    .waddr (sram_waddr[7]),
    .wdata (sram_wdata[7][191:128])
  );

  record_ram u_rec_7_3 (
    .clk   (clk),
    .ren   (sram_ren[7]),
    .raddr (sram_raddr[7]),
    .rdata (sram_rdata[7][255:192]),
    .wen   (sram_wen[7]),
    .waddr (sram_waddr[7]),
    .wdata (sram_wdata[7][255:192])
  );

endmodule

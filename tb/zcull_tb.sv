module zcull_tb;
  import zcull_ref::*;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_VERSION     = 12'h004;
  localparam logic [11:0] REG_CONTROL     = 12'h008;
  localparam logic [11:0] REG_COMMAND     = 12'h00C;
  localparam logic [11:0] REG_STATUS      = 12'h010;
  localparam logic [11:0] REG_BASE        = 12'h014;
  localparam logic [11:0] REG_BIST_STATUS = 12'h018;
  localparam logic [11:0] REG_BIST_FAIL   = 12'h01C;

  localparam logic [31:0] ID_VALUE      = 32'h5A43_554C;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [31:0] CONTROL_MASK  = 32'h0000_FF01;
  localparam logic [31:0] CONTROL_ALL   = 32'h0000_FF01;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1A7C_E0F1;

  localparam logic [3:0] IR_IDCODE      = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE   = 4'h2;
  localparam logic [3:0] IR_BIST_RUN    = 4'h3;
  localparam logic [3:0] IR_BIST_STATUS = 4'h4;
  localparam logic [3:0] IR_BYPASS      = 4'hF;

  localparam int C_BLOCKS    = 0;
  localparam int C_CULLED    = 1;
  localparam int C_ACCEPTED  = 2;
  localparam int C_STRADDLED = 3;
  localparam int C_QUADS     = 4;
  localparam int C_HAZARD    = 5;
  localparam int COUNTERS    = 6;
  localparam longint COUNT_TOP = 64'hFFFF_FFFF;

  localparam int STATUS_BUSY     = 0;
  localparam int STATUS_DONE     = 1;
  localparam int STATUS_REJECTED = 2;
  localparam int STATUS_INIT     = 3;

  localparam int HOLD_CYCLES = 40;
  localparam int INIT_CYCLES = 64;

  typedef enum {GEN_DIRECT, GEN_RANDOM, GEN_CULL, GEN_ACCEPT, GEN_STRADDLE, GEN_NEUTRAL,
                GEN_STALE, GEN_WILD} gen_kind_e;

  typedef enum {COV_FULL, COV_DENSE, COV_SPARSE, COV_RANDOM, COV_SINGLE} cov_kind_e;

  typedef struct {
    gen_kind_e kind;
    cov_kind_e cov;
    int        gap;
    int        pos;
    bit        after_hold;
    block_t    b;
  } request_t;

  typedef enum {OP_SAVE, OP_RESTORE, OP_CLEAR, OP_BIST} op_e;

  typedef struct {
    op_e         kind;
    logic [31:0] base;
  } op_t;

  typedef enum {SC_READY, SC_RANDOM, SC_BURST, SC_TOGGLE} sc_mode_e;

  // clocks and resets

  real    period_ns = 0.690;
  real    skew;
  logic   clk = 1'b0;
  bit     clk_running = 1'b1;
  logic   axi_clk_en = 1'b0;
  logic   rst_n = 1'b0;
  logic   s_axi_aresetn = 1'b0;
  longint cycle = 0;
  realtime edge_time = 0;
  bit     axi_edge_next = 1'b0;

  // ports

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic [7:0]   rast_valid = '0;
  wire  [7:0]   rast_ready;
  logic [47:0]  rast_pos = '0;
  logic [511:0] rast_cov = '0;
  logic [127:0] rast_prim = '0;
  logic [255:0] rast_z0 = '0;
  logic [255:0] rast_dzdx = '0;
  logic [255:0] rast_dzdy = '0;
  wire  [7:0]   sc_valid;
  logic [7:0]   sc_ready = '0;
  wire  [31:0]  sc_mask;
  wire  [127:0] sc_idx;
  wire  [127:0] sc_cov;
  wire  [47:0]  sc_pos;
  wire  [127:0] sc_prim;
  wire          tm_req_valid;
  wire          tm_req_ready;
  wire          tm_req_write;
  wire  [31:0]  tm_req_addr;
  wire  [255:0] tm_req_wdata;
  wire          tm_rsp_valid;
  wire  [255:0] tm_rsp_rdata;
  wire          s_axi_awvalid;
  wire          s_axi_awready;
  wire  [11:0]  s_axi_awaddr;
  wire  [2:0]   s_axi_awprot;
  wire          s_axi_wvalid;
  wire          s_axi_wready;
  wire  [31:0]  s_axi_wdata;
  wire  [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  wire          s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arvalid;
  wire          s_axi_arready;
  wire  [11:0]  s_axi_araddr;
  wire  [2:0]   s_axi_arprot;
  wire          s_axi_rvalid;
  wire          s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          tck;
  wire          tms;
  wire          tdi;
  wire          tdo;
  wire          trst_n;

  zcull dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk_en    (axi_clk_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rast_valid    (rast_valid),
    .rast_ready    (rast_ready),
    .rast_pos      (rast_pos),
    .rast_cov      (rast_cov),
    .rast_prim     (rast_prim),
    .rast_z0       (rast_z0),
    .rast_dzdx     (rast_dzdx),
    .rast_dzdy     (rast_dzdy),
    .sc_valid      (sc_valid),
    .sc_ready      (sc_ready),
    .sc_mask       (sc_mask),
    .sc_idx        (sc_idx),
    .sc_cov        (sc_cov),
    .sc_pos        (sc_pos),
    .sc_prim       (sc_prim),
    .tm_req_valid  (tm_req_valid),
    .tm_req_ready  (tm_req_ready),
    .tm_req_write  (tm_req_write),
    .tm_req_addr   (tm_req_addr),
    .tm_req_wdata  (tm_req_wdata),
    .tm_rsp_valid  (tm_rsp_valid),
    .tm_rsp_rdata  (tm_rsp_rdata),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n)
  );

  zcull_axi_master u_axi (
    .clk        (clk),
    .axi_clk_en (axi_clk_en),
    .aresetn    (s_axi_aresetn),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .awaddr     (s_axi_awaddr),
    .awprot     (s_axi_awprot),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .bresp      (s_axi_bresp),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .araddr     (s_axi_araddr),
    .arprot     (s_axi_arprot),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp)
  );

  zcull_tile_memory u_mem (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (tm_req_valid),
    .req_ready (tm_req_ready),
    .req_write (tm_req_write),
    .req_addr  (tm_req_addr),
    .req_wdata (tm_req_wdata),
    .rsp_valid (tm_rsp_valid),
    .rsp_rdata (tm_rsp_rdata)
  );

  zcull_tap_master u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .trst_n (trst_n)
  );

  event sampled;
  event pins_changed;

  class zcull_bench;

    // bench state

    logic [7:0]   d_rast_valid = '0;
    logic [47:0]  d_rast_pos = '0;
    logic [511:0] d_rast_cov = '0;
    logic [127:0] d_rast_prim = '0;
    logic [255:0] d_rast_z0 = '0;
    logic [255:0] d_rast_dzdx = '0;
    logic [255:0] d_rast_dzdy = '0;
    logic [7:0]   d_sc_ready = '0;
    logic [15:0]  d_scan_in = '0;
    logic         want_rst_n = 1'b0;
    logic         want_aresetn = 1'b0;
    bit           want_clk_running = 1'b1;

    record_model model;
    string  test_name = "workload";
    int     seed = 1;
    int     errors = 0;
    int     repeats [4];
    bit     stopping = 1'b0;
    int     scale = 100;

    request_t source [TILES][$];
    bit       offer [TILES];
    block_t   offered [TILES];
    bit       accept_next [TILES];
    bit       has_next [TILES];
    request_t next_request [TILES];
    int       wait_left [TILES];
    int       pos_stride [TILES];
    int       pos_offset [TILES];
    int       pos_count [TILES];
    bit       hold_seen [TILES];
    bit       pos_random = 1'b0;
    int       pos_span = 64;
    bit       enable_window = 1'b0;
    bit       offered_neutral [TILES];
    logic [255:0] stale_records [TILES][POSITIONS];

    transfer_t expected [TILES][$];
    bit        sc_hold [TILES];
    transfer_t sc_held [TILES];
    sc_mode_e  sc_mode [TILES];
    int        sc_pct [TILES];
    int        sc_burst_high [TILES];
    int        sc_burst_low [TILES];
    int        sc_phase [TILES];

    longint count_lo [TILES][COUNTERS];
    longint count_hi [TILES][COUNTERS];
    bit     log_events = 1'b0;
    int     log_tile = 0;
    int     log_counter = 0;
    longint event_edges [$];
    longint event_sizes [$];
    logic [31:0] counters_held [TILES][COUNTERS];

    logic [31:0] control_mirror = '0;
    logic [31:0] base_mirror = '0;

    op_t    ops[$];
    bit     op_started = 1'b0;
    int     op_low_cycles = 0;
    bit     op_seen [RECORDS];
    int     op_seen_count = 0;
    int     saves_done = 0;
    int     restores_done = 0;
    int     clears_done = 0;
    int     bists_done = 0;

    bit     in_core_reset = 1'b0;
    bit     init_wait = 1'b0;
    longint release_cycle = 0;
    bit     outputs_known = 1'b0;
    int     core_resets = 0;
    bit     ready_low = 1'b0;
    int     ready_rises = 0;
    bit     bist_follows = 1'b0;
    bit     hold_gap = 1'b0;
    bit     scan_quiet = 1'b0;
    realtime rst_fall_time = 0;

    longint accept_edge [TILES];
    bit     tracing = 1'b0;
    longint accept_trace [TILES][$];
    longint quad_trace [TILES][$];
    bit     ready_fell [TILES];
    longint fall_edge [TILES];
    bit     measuring [TILES];
    longint first_accept [TILES];
    longint last_accept [TILES];
    longint first_quad [TILES];
    longint last_quad [TILES];
    longint stated [TILES];
    longint measured_blocks [TILES];
    realtime first_accept_time;
    realtime last_quad_time;

    // reporting

    function automatic void fail(string text);
      if (stopping)
        return;
      errors++;
      $display("error: %s (cycle %0d, %0t)", text, cycle, $time);
      if (errors >= 25) begin
        stopping = 1'b1;
        $display("too many errors");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // a fault that repeats at every reset is printed three times and then only counted
    function automatic void fail_repeated(int kind, string text);
      repeats[kind]++;
      if (repeats[kind] <= 3)
        fail(text);
    endfunction

    function automatic int total_errors();
      return errors + u_axi.errors + u_mem.errors + u_tap.errors;
    endfunction

    // pins are changed by module processes, since a change made here would not reach the design
    function automatic void set_rst_n(logic value);
      if (value === 1'b0 && want_rst_n === 1'b1)
        rst_fall_time = $realtime;
      want_rst_n = value;
      ->pins_changed;
    endfunction

    function automatic void set_aresetn(logic value);
      want_aresetn = value;
      ->pins_changed;
    endfunction

    function automatic void set_clk_running(bit value);
      want_clk_running = value;
      ->pins_changed;
    endfunction

    task automatic tick();
      @(sampled);
    endtask

    task automatic ticks(int n);
      repeat (n)
        @(sampled);
    endtask

    // drivers

    function automatic void drive_all();
      for (int i = 0; i < TILES; i++) begin
        if (accept_next[i]) begin
          offer[i] = 1'b0;
          accept_next[i] = 1'b0;
        end
        if (!offer[i]) begin
          if (!has_next[i] && source[i].size() > 0) begin
            next_request[i] = source[i].pop_front();
            has_next[i] = 1'b1;
            hold_seen[i] = 1'b0;
            wait_left[i] = next_request[i].gap;
          end
          if (has_next[i]) begin
            if (wait_left[i] > 0) begin
              wait_left[i]--;
            end else if (next_request[i].after_hold && !hold_seen[i] && ops.size() > 0) begin
              // offered once the streams are held, so that it is taken just after the operation
            end else begin
              offered[i] = make_block(i, next_request[i]);
              offered_neutral[i] = enable_window;
              offer[i] = 1'b1;
              has_next[i] = 1'b0;
            end
          end
        end
        d_rast_valid[i] = offer[i];
        if (offer[i]) begin
          d_rast_pos[6*i +: 6] = offered[i].pos;
          d_rast_cov[64*i +: 64] = offered[i].cov;
          d_rast_prim[16*i +: 16] = offered[i].prim;
          d_rast_z0[32*i +: 32] = offered[i].z0;
          d_rast_dzdx[32*i +: 32] = offered[i].dzdx;
          d_rast_dzdy[32*i +: 32] = offered[i].dzdy;
        end else begin
          d_rast_pos[6*i +: 6] = 6'($urandom());
          d_rast_cov[64*i +: 64] = {$urandom(), $urandom()};
          d_rast_prim[16*i +: 16] = 16'($urandom());
          d_rast_z0[32*i +: 32] = $urandom();
          d_rast_dzdx[32*i +: 32] = $urandom();
          d_rast_dzdy[32*i +: 32] = $urandom();
        end
        d_sc_ready[i] = next_sc_ready(i);
      end
      d_scan_in = scan_quiet ? '0 : 16'($urandom());
    endfunction

    function automatic logic next_sc_ready(int i);
      sc_phase[i]++;
      case (sc_mode[i])
        SC_READY:
          return 1'b1;
        SC_RANDOM:
          return $urandom_range(0, 99) < sc_pct[i];
        SC_BURST: begin
          if (sc_phase[i] >= sc_burst_high[i] + sc_burst_low[i])
            sc_phase[i] = 0;
          return sc_phase[i] < sc_burst_high[i];
        end
        SC_TOGGLE:
          return sc_phase[i][0];
        default:
          return 1'b0;
      endcase
    endfunction

    // stimulus

    function automatic logic [63:0] make_coverage(cov_kind_e kind);
      logic [63:0] cov;
      logic [3:0] qc;
      int q;
      int n;
      cov = '0;
      case (kind)
        COV_FULL:
          cov = '1;
        COV_RANDOM:
          cov = {$urandom(), $urandom()};
        COV_SINGLE: begin
          q = $urandom_range(0, 15);
          cov = set_quad(cov, q, 4'($urandom_range(1, 15)));
        end
        COV_SPARSE: begin
          n = $urandom_range(1, 4);
          for (int k = 0; k < n; k++) begin
            q = $urandom_range(0, 15);
            cov = set_quad(cov, q, ($urandom_range(0, 1) == 1) ? 4'hF : 4'($urandom_range(1, 15)));
          end
        end
        default:
          for (q = 0; q < QUADS; q++) begin
            n = $urandom_range(0, 99);
            if (n < 70)
              qc = 4'hF;
            else if (n < 90)
              qc = 4'($urandom_range(1, 14));
            else
              qc = 4'h0;
            cov = set_quad(cov, q, qc);
          end
      endcase
      if (cov == '0)
        cov[0] = 1'b1;
      return cov;
    endfunction

    function automatic logic [63:0] set_quad(logic [63:0] cov, int q, logic [3:0] qc);
      int qx;
      int qy;
      qx = q % 4;
      qy = q / 4;
      for (int dy = 0; dy < 2; dy++)
        for (int dx = 0; dx < 2; dx++)
          cov[(2*qy+dy)*8 + 2*qx+dx] = qc[2*dy+dx];
      return cov;
    endfunction

    // no quad fully covered, so the record never changes
    function automatic logic [63:0] partial_coverage();
      logic [63:0] cov;
      cov = '0;
      for (int q = 0; q < QUADS; q++)
        if ($urandom_range(0, 3) != 0)
          cov = set_quad(cov, q, 4'($urandom_range(1, 14)));
      if (cov == '0)
        cov[0] = 1'b1;
      return cov;
    endfunction

    function automatic block_t flat_block(logic [5:0] pos, logic [15:0] depth_bucket, logic [63:0] cov);
      block_t b;
      b.pos = pos;
      b.cov = cov;
      b.prim = 16'($urandom());
      b.z0 = {4'h0, depth_bucket, 12'($urandom())};
      b.dzdx = '0;
      b.dzdy = '0;
      return b;
    endfunction

    function automatic int next_position(int i);
      int p;
      if (pos_random)
        return $urandom_range(0, pos_span - 1);
      p = (pos_offset[i] + pos_count[i] * pos_stride[i]) % 64;
      pos_count[i]++;
      return p;
    endfunction

    function automatic logic [31:0] small_slope(int max_buckets, bit negative);
      longint s;
      s = longint'($urandom_range(0, max_buckets * 4096));
      if (negative)
        s = -s;
      return s[31:0];
    endfunction

    function automatic block_t make_block(int i, request_t r);
      block_t b;
      logic [255:0] rec;
      logic [15:0] low;
      logic [15:0] high;
      logic [15:0] t;
      outcome_t o;
      gen_kind_e kind;
      int pos;
      kind = enable_window ? GEN_NEUTRAL : r.kind;
      if (kind == GEN_DIRECT)
        return r.b;
      pos = (r.pos >= 0) ? r.pos : next_position(i);
      rec = model.records[i][pos];
      low = record_low(rec);
      high = record_high(rec);
      b = flat_block(6'(pos), 16'h8000, make_coverage(r.cov));
      if (kind == GEN_RANDOM) begin
        case ($urandom_range(0, 9))
          0, 1: kind = GEN_CULL;
          2, 3: kind = GEN_ACCEPT;
          4, 5, 6: kind = GEN_STRADDLE;
          7: kind = GEN_NEUTRAL;
          default: kind = GEN_WILD;
        endcase
        if (kind != GEN_NEUTRAL)
          b.cov = make_coverage(cov_kind_e'($urandom_range(0, 4)));
      end
      case (kind)
        GEN_NEUTRAL: begin
          b.cov = partial_coverage();
          b.z0 = '0;
        end
        GEN_CULL: begin
          if (high == 16'hFFFF)
            t = 16'hFFFF;
          else
            t = 16'(int'(high) + 1 + int'($urandom_range(0, (int'(high) < 32'hF7FE) ? 32'h800 : 32'hFFFE - int'(high))));
          b.z0 = {4'h0, t, 12'($urandom())};
          b.dzdx = small_slope(4, 1'b0);
          b.dzdy = small_slope(4, 1'b0);
        end
        GEN_ACCEPT: begin
          t = 16'(int'(low) - int'($urandom_range(0, (int'(low) > 32'h400) ? 32'h400 : int'(low))));
          b.z0 = {4'h0, t, 12'($urandom())};
          b.dzdx = small_slope(4, 1'b1);
          b.dzdy = small_slope(4, 1'b1);
        end
        GEN_STRADDLE: begin
          for (int attempt = 0; attempt < 8; attempt++) begin
            b = straddle_plane(b, low, high);
            o = evaluate(b, rec, 1'b1);
            if (o.klass == CLASS_STRADDLING)
              break;
          end
        end
        GEN_STALE: begin
          t = record_high(stale_records[i][pos]);
          if (t != 16'hFFFF)
            t = t + 16'd1;
          else
            t = 16'h8000;
          b.cov = '1;
          b.z0 = {4'h0, t, 12'($urandom())};
        end
        GEN_WILD:
          b = wild_plane(b);
        default: ;
      endcase
      return b;
    endfunction

    // a plane through the record's range, sloped so that it crosses the maxima
    function automatic block_t straddle_plane(block_t b, logic [15:0] low, logic [15:0] high);
      longint centre;
      longint sx;
      longint sy;
      longint z0;
      centre = longint'($urandom_range(int'(low), int'(high))) * 4096 + longint'($urandom_range(0, 4095));
      sx = longint'($urandom_range(16, 96)) * 4096 + longint'($urandom_range(0, 4095));
      sy = longint'($urandom_range(16, 96)) * 4096 + longint'($urandom_range(0, 4095));
      if ($urandom_range(0, 1) == 1)
        sx = -sx;
      if ($urandom_range(0, 1) == 1)
        sy = -sy;
      if ($urandom_range(0, 5) == 0)
        sy = 0;
      z0 = centre - (7 * sx + 7 * sy) / 2;
      b.z0 = z0[31:0];
      b.dzdx = sx[31:0];
      b.dzdy = sy[31:0];
      return b;
    endfunction

    function automatic block_t wild_plane(block_t b);
      longint z;
      int shift;
      case ($urandom_range(0, 5))
        0: begin
          b.z0 = $urandom();
          b.dzdx = $urandom();
          b.dzdy = $urandom();
        end
        1: begin
          z = longint'($urandom_range(0, 32'h1800_0000)) - 64'h0400_0000;
          b.z0 = z[31:0];
          shift = $urandom_range(0, 30);
          b.dzdx = 32'($signed($urandom()) >>> shift);
          shift = $urandom_range(0, 30);
          b.dzdy = 32'($signed($urandom()) >>> shift);
        end
        2: begin
          b.z0 = 32'h1000_0000 + 32'($urandom_range(0, 32'h6FFF_FFFF));
          b.dzdx = small_slope(64, 1'b0);
          b.dzdy = small_slope(64, 1'b0);
        end
        3: begin
          b.z0 = 32'h8000_0000 | 32'($urandom());
          b.dzdx = 32'h7FFF_FFFF;
          b.dzdy = 32'($urandom_range(0, 32'h7FFF_FFFF));
        end
        4: begin
          b.z0 = ($urandom_range(0, 1) == 1) ? 32'h7FFF_FFFF : 32'h8000_0000;
          b.dzdx = ($urandom_range(0, 1) == 1) ? 32'h7FFF_FFFF : 32'h8000_0000;
          b.dzdy = ($urandom_range(0, 1) == 1) ? 32'h7FFF_FFFF : 32'h8000_0000;
        end
        default: begin
          b.z0 = 32'h0FFF_F000 + 32'($urandom_range(0, 32'h2000));
          b.dzdx = 32'($signed(32'($urandom_range(0, 32'h3FF))) - 32'sh200);
          b.dzdy = 32'($signed(32'($urandom_range(0, 32'h3FF))) - 32'sh200);
        end
      endcase
      return b;
    endfunction

    function automatic request_t request(gen_kind_e kind, cov_kind_e cov = COV_DENSE, int pos = -1, int gap = 0);
      request_t r;
      r.kind = kind;
      r.cov = cov;
      r.pos = pos;
      r.gap = gap;
      r.after_hold = 1'b0;
      r.b = flat_block(6'(pos < 0 ? 0 : pos), 16'h8000, '1);
      return r;
    endfunction

    function automatic request_t direct(block_t b, int gap = 0);
      request_t r;
      r = request(GEN_DIRECT, COV_FULL, int'(b.pos), gap);
      r.b = b;
      return r;
    endfunction

    task automatic feed(int i, gen_kind_e kind, int n, cov_kind_e cov = COV_DENSE);
      for (int k = 0; k < n; k++)
        source[i].push_back(request(kind, cov));
    endtask

    task automatic feed_all(gen_kind_e kind, int n, cov_kind_e cov = COV_DENSE);
      for (int i = 0; i < TILES; i++)
        feed(i, kind, n, cov);
    endtask

    function automatic void positions_rotating();
      pos_random = 1'b0;
      for (int i = 0; i < TILES; i++) begin
        pos_stride[i] = 2 * $urandom_range(0, 31) + 1;
        pos_offset[i] = $urandom_range(0, 63);
        pos_count[i] = 0;
      end
    endfunction

    function automatic void set_sc_mode(int i, sc_mode_e mode, int pct = 100, int high = 1, int low = 0);
      sc_mode[i] = mode;
      sc_pct[i] = pct;
      sc_burst_high[i] = high;
      sc_burst_low[i] = low;
      sc_phase[i] = 0;
    endfunction

    function automatic void all_sc_ready();
      for (int i = 0; i < TILES; i++)
        set_sc_mode(i, SC_READY);
    endfunction

    // monitors

    function automatic bit cull_enabled(int i);
      return control_mirror[0] && control_mirror[8 + i];
    endfunction

    function automatic void count_event(int i, int c, longint n);
      count_lo[i][c] += n;
      count_hi[i][c] += n;
      if (log_events && i == log_tile && c == log_counter) begin
        event_edges.push_back(cycle + 1);
        event_sizes.push_back(n);
      end
    endfunction

    function automatic void on_accept(int i, block_t b);
      outcome_t o;
      outcome_t other;
      bit enabled;
      enabled = cull_enabled(i);
      if (ops.size() > 0 && op_started)
        fail($sformatf("tile %0d took a block while records were being saved or restored", i));
      other = evaluate(b, model.records[i][b.pos], !enabled);
      o = model.accept(i, b, enabled);
      accept_edge[i] = cycle + 1;
      if (tracing)
        accept_trace[i].push_back(cycle + 1);
      count_event(i, C_BLOCKS, 1);
      if (offered_neutral[i]) begin
        if (other.survivors != o.survivors || other.record != o.record)
          fail("bench: a block that depends on the enable was sent while the enable was changing");
        count_hi[i][C_ACCEPTED] += (o.klass == CLASS_ACCEPTED || other.klass == CLASS_ACCEPTED) ? 1 : 0;
        count_hi[i][C_CULLED] += (o.klass == CLASS_CULLED || other.klass == CLASS_CULLED) ? 1 : 0;
        count_hi[i][C_STRADDLED] += (o.klass == CLASS_STRADDLING || other.klass == CLASS_STRADDLING) ? 1 : 0;
      end else begin
        case (o.klass)
          CLASS_CULLED: count_event(i, C_CULLED, 1);
          CLASS_ACCEPTED: count_event(i, C_ACCEPTED, 1);
          CLASS_STRADDLING: count_event(i, C_STRADDLED, 1);
          default: ;
        endcase
      end
      for (int n = 0; n < transfer_count(o.survivors); n++)
        expected[i].push_back(nth_transfer(b, o.survivors, n));
      if (measuring[i]) begin
        if (first_accept[i] < 0) begin
          first_accept[i] = cycle + 1;
          if (first_accept_time == 0 || $realtime < first_accept_time)
            first_accept_time = $realtime;
        end
        last_accept[i] = cycle + 1;
        stated[i] += longint'(stated_cycles(b, o));
        measured_blocks[i]++;
      end
    endfunction

    function automatic void on_transfer(int i, transfer_t got);
      transfer_t want;
      int n;
      if (expected[i].size() == 0) begin
        fail($sformatf("tile %0d sent quads (pos %0d, mask %b, idx %h) that no block left", i, got.pos, got.mask, got.idx));
        return;
      end
      want = expected[i].pop_front();
      n = count_ones({12'b0, want.mask});
      if (got.mask !== want.mask || got.pos !== want.pos || got.prim !== want.prim ||
          !slots_equal(got, want, n))
        fail($sformatf("tile %0d quads: got pos %0d prim %h mask %b idx %h cov %h, expected pos %0d prim %h mask %b idx %h cov %h",
                       i, got.pos, got.prim, got.mask, got.idx, got.cov,
                       want.pos, want.prim, want.mask, want.idx, want.cov));
      count_event(i, C_QUADS, longint'(count_ones({12'b0, got.mask})));
      if (tracing)
        quad_trace[i].push_back(cycle + 1);
      if (measuring[i]) begin
        if (first_quad[i] < 0)
          first_quad[i] = cycle + 1;
        last_quad[i] = cycle + 1;
        last_quad_time = $realtime;
      end
    endfunction

    function automatic bit slots_equal(transfer_t a, transfer_t b, int n);
      for (int k = 0; k < n; k++)
        if (a.idx[4*k +: 4] !== b.idx[4*k +: 4] || a.cov[4*k +: 4] !== b.cov[4*k +: 4])
          return 1'b0;
      return 1'b1;
    endfunction

    function automatic void on_memory_request(logic write, logic [31:0] addr, logic [255:0] data);
      longint offset;
      int index;
      int tile;
      int pos;
      offset = (ops.size() > 0) ? longint'(addr) - longint'({ops[0].base[31:5], 5'b0}) : -1;
      if (offset < 0 || offset >= 32 * RECORDS || offset % 32 != 0) begin
        fail($sformatf("tile memory %s at 0x%08x is outside the records of BASE 0x%08x", write ? "write" : "read", addr,
                       (ops.size() > 0) ? ops[0].base : base_mirror));
        return;
      end
      index = int'(offset / 32);
      tile = index / 64;
      pos = index % 64;
      if (ops[0].kind != (write ? OP_SAVE : OP_RESTORE)) begin
        fail($sformatf("tile memory %s at 0x%08x with no %s pending", write ? "write" : "read", addr,
                       write ? "save" : "restore"));
        return;
      end
      if (!op_started) begin
        op_started = 1'b1;
        op_seen_count = 0;
        for (int k = 0; k < RECORDS; k++)
          op_seen[k] = 1'b0;
      end
      if (write) begin
        if (data !== model.saved(tile, pos))
          fail($sformatf("save of tile %0d position %0d wrote %h, expected %h", tile, pos, data, model.saved(tile, pos)));
      end else begin
        model.restore(tile, pos, u_mem.peek(addr));
      end
      if (!op_seen[index]) begin
        op_seen[index] = 1'b1;
        op_seen_count++;
      end
      if (op_seen_count == RECORDS) begin
        if (write)
          saves_done++;
        else
          restores_done++;
        void'(ops.pop_front());
        op_started = 1'b0;
        op_low_cycles = 0;
        gap_check();
      end
    endfunction

    // a BIST run requested during an operation follows it with the streams held in between
    function automatic void gap_check();
      if (bist_follows && ops.size() > 0 && ops[0].kind == OP_BIST) begin
        hold_gap = 1'b1;
        bist_follows = 1'b0;
      end
    endfunction

    // clear and BIST show only as a long hold of every stream, and take effect within it
    function automatic void watch_holds();
      if (ops.size() == 0 || !(ops[0].kind == OP_CLEAR || ops[0].kind == OP_BIST)) begin
        op_low_cycles = 0;
        return;
      end
      if (rast_ready === 8'h00)
        op_low_cycles++;
      else
        op_low_cycles = 0;
      if (op_low_cycles >= HOLD_CYCLES) begin
        model.clear();
        if (ops[0].kind == OP_CLEAR)
          clears_done++;
        else begin
          bists_done++;
          hold_gap = 1'b0;
        end
        void'(ops.pop_front());
        op_low_cycles = 0;
        gap_check();
      end
    endfunction

    function automatic void core_reset_begin();
      in_core_reset = 1'b1;
      core_resets++;
      model.clear();
      for (int i = 0; i < TILES; i++) begin
        expected[i].delete();
        source[i].delete();
        offer[i] = 1'b0;
        has_next[i] = 1'b0;
        accept_next[i] = 1'b0;
        sc_hold[i] = 1'b0;
        for (int c = 0; c < COUNTERS; c++) begin
          count_lo[i][c] = 0;
          count_hi[i][c] = (c == C_HAZARD) ? COUNT_TOP : 0;
        end
      end
      if (ops.size() > 0 && op_started) begin
        void'(ops.pop_front());
        op_started = 1'b0;
      end
      op_low_cycles = 0;
      ready_low = 1'b0;
      hold_gap = 1'b0;
      bist_follows = 1'b0;
    endfunction

    // the outputs may still be high in the cycle in which rst_n falls, and a transfer at the edge
    // that ends it is lost with the rest of the work in flight
    function automatic void sample_all();
      transfer_t got;
      if (rst_n === 1'b0) begin
        if (!in_core_reset)
          core_reset_begin();
        if (rst_fall_time < edge_time && (rast_ready !== 8'h00 || sc_valid !== 8'h00 || tm_req_valid !== 1'b0))
          fail_repeated(0, $sformatf("rast_ready %b, sc_valid %b or tm_req_valid %b is not low after the first edge of rst_n",
                                     rast_ready, sc_valid, tm_req_valid));
      end else if (in_core_reset) begin
        in_core_reset = 1'b0;
        init_wait = 1'b1;
        release_cycle = cycle;
      end
      if (init_wait && rast_ready !== 8'h00) begin
        init_wait = 1'b0;
        outputs_known = 1'b1;
        ready_rises++;
        if (cycle - release_cycle < longint'(INIT_CYCLES))
          fail($sformatf("rast_ready rose %0d cycles after rst_n, before the records can be cleared",
                         cycle - release_cycle));
      end
      if (init_wait && (sc_valid !== 8'h00 || (tm_req_valid !== 1'b0 && cycle - release_cycle < longint'(INIT_CYCLES))))
        fail_repeated(1, $sformatf("sc_valid %b or tm_req_valid %b is high before the records are cleared after rst_n",
                                   sc_valid, tm_req_valid));
      if (!init_wait && rst_n === 1'b1) begin
        if (rast_ready === 8'h00)
          ready_low = 1'b1;
        else if (ready_low) begin
          ready_low = 1'b0;
          ready_rises++;
        end
        if (hold_gap && rast_ready !== 8'h00)
          fail_repeated(2, $sformatf("rast_ready %b between an operation and the BIST run that waits for it", rast_ready));
      end
      if (scan_en === 1'b0 && scan_out !== 16'h0000)
        fail($sformatf("scan_out is %h while scan_en is low", scan_out));
      if (outputs_known && (^rast_ready === 1'bx || ^sc_valid === 1'bx || ^tm_req_valid === 1'bx))
        fail("a valid or ready output is unknown after reset");
      axi_edge_next = axi_clk_en;

      // nothing transfers while rst_n is low
      if (rst_n === 1'b0) begin
        for (int i = 0; i < TILES; i++) begin
          accept_next[i] = 1'b0;
          sc_hold[i] = 1'b0;
        end
        return;
      end

      for (int i = 0; i < TILES; i++) begin
        if (rast_ready[i] === 1'b0) begin
          hold_seen[i] = 1'b1;
          if (!ready_fell[i]) begin
            ready_fell[i] = 1'b1;
            fall_edge[i] = cycle;
          end
        end
        accept_next[i] = offer[i] && rast_ready[i] === 1'b1;
        if (accept_next[i])
          on_accept(i, offered[i]);
        if (sc_valid[i] === 1'b1) begin
          got.mask = sc_mask[4*i +: 4];
          got.idx = sc_idx[16*i +: 16];
          got.cov = sc_cov[16*i +: 16];
          got.pos = sc_pos[6*i +: 6];
          got.prim = sc_prim[16*i +: 16];
          if (sc_hold[i] && (got.mask !== sc_held[i].mask || got.pos !== sc_held[i].pos ||
                             got.prim !== sc_held[i].prim ||
                             !slots_equal(got, sc_held[i], count_ones({12'b0, sc_held[i].mask}))))
            fail($sformatf("tile %0d changed an offered quad transfer before it was taken", i));
          if (sc_ready[i]) begin
            on_transfer(i, got);
            sc_hold[i] = 1'b0;
          end else begin
            sc_hold[i] = 1'b1;
            sc_held[i] = got;
          end
        end else begin
          if (sc_hold[i] && rst_n === 1'b1)
            fail($sformatf("tile %0d withdrew an offered quad transfer", i));
          sc_hold[i] = 1'b0;
        end
      end
      if (tm_req_valid === 1'b1 && tm_req_ready === 1'b1)
        on_memory_request(tm_req_write, tm_req_addr, tm_req_wdata);
      watch_holds();
    endfunction

    // register access

    task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
      int id;
      id = u_axi.write_start(addr, data, strb);
      write_finish(id, addr, data, strb);
    endtask

    function automatic bit timed_register(logic [11:0] addr);
      return {addr[11:2], 2'b00} == REG_COMMAND || (addr >= 12'h100 && addr < 12'h200 && addr[4:2] < 3'd6);
    endfunction

    task automatic write_finish(int id, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      bit aborted;
      logic [1:0] resp;
      u_axi.write_wait(id, aborted, resp);
      if (aborted)
        fail($sformatf("write to 0x%03x was dropped", addr));
      else if (resp !== 2'b00)
        fail($sformatf("write to 0x%03x answered %b", addr, resp));
      if (!aborted) begin
        mirror_write(addr, data, strb);
        if (timed_register(addr))
          void'(write_edge(id));
      end
    endtask

    // a COMMAND or counter write takes effect where bvalid rises, one axi_clk cycle after the
    // later of its address and data handshakes
    function automatic longint write_edge(int id);
      longint later;
      later = (u_axi.aw_cycle[id] > u_axi.w_cycle[id]) ? u_axi.aw_cycle[id] : u_axi.w_cycle[id];
      if (u_axi.b_rise_cycle[id] != later + 2)
        fail($sformatf("bvalid rose at edge %0d, expected %0d (address at %0d, data at %0d)", u_axi.b_rise_cycle[id],
                       later + 2, u_axi.aw_cycle[id], u_axi.w_cycle[id]));
      return u_axi.b_rise_cycle[id];
    endfunction

    function automatic void mirror_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      logic [31:0] bytes;
      bytes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
      case ({addr[11:2], 2'b00})
        REG_CONTROL:
          control_mirror = ((control_mirror & ~bytes) | (data & bytes)) & CONTROL_MASK;
        REG_BASE:
          base_mirror = ((base_mirror & ~bytes) | (data & bytes)) & 32'hFFFF_FFE0;
        default:
          if (addr >= 12'h100 && addr < 12'h200 && addr[4:2] < 3'd6) begin
            count_lo[addr[7:5]][addr[4:2]] = 0;
            count_hi[addr[7:5]][addr[4:2]] = (addr[4:2] == 3'(C_HAZARD)) ? COUNT_TOP : 0;
          end
      endcase
    endfunction

    task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
      int id;
      bit aborted;
      logic [1:0] resp;
      id = u_axi.read_start(addr);
      u_axi.read_wait(id, aborted, data, resp);
      if (aborted)
        fail($sformatf("read of 0x%03x was dropped", addr));
      else if (resp !== 2'b00)
        fail($sformatf("read of 0x%03x answered %b", addr, resp));
    endtask

    task automatic reg_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = '1, string what = "");
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("register 0x%03x %s read %h, expected %h (mask %h)", addr, what, data, value, mask));
    endtask

    function automatic logic [11:0] counter_addr(int i, int c);
      return 12'h100 + 12'(32 * i + 4 * c);
    endfunction

    task automatic check_counters();
      logic [31:0] value;
      for (int i = 0; i < TILES; i++)
        for (int c = 0; c < COUNTERS; c++) begin
          reg_read(counter_addr(i, c), value);
          if (longint'(value) < count_lo[i][c] || longint'(value) > (count_hi[i][c] > COUNT_TOP ? COUNT_TOP : count_hi[i][c]))
            fail($sformatf("tile %0d counter %0d reads %0d, expected %0d to %0d", i, c, value,
                           count_lo[i][c], count_hi[i][c]));
          else if (c != C_HAZARD || count_hi[i][c] != COUNT_TOP) begin
            count_lo[i][c] = longint'(value);
            count_hi[i][c] = longint'(value);
          end
        end
    endtask

    task automatic clear_counters();
      for (int i = 0; i < TILES; i++)
        for (int c = 0; c < COUNTERS; c++)
          reg_write(counter_addr(i, c), $urandom(), 4'($urandom()));
    endtask

    task automatic set_control(logic [31:0] value);
      reg_write(REG_CONTROL, value);
      ticks(8);
    endtask

    // blocks taken around a change of enable give the same quads and records either way. The window
    // covers the longest wait at issue (a full tile buffer of four-cycle blocks).
    task automatic open_enable_window();
      enable_window = 1'b1;
      ticks(100);
    endtask

    task automatic close_enable_window();
      ticks(100);
      enable_window = 1'b0;
    endtask

    // a change of enable while blocks flow
    task automatic control_in_traffic(logic [31:0] value);
      open_enable_window();
      reg_write(REG_CONTROL, value);
      close_enable_window();
    endtask

    task automatic status_wait_idle(int limit = 20000, bit quiet = 1'b0);
      logic [31:0] status;
      int waited;
      waited = 0;
      forever begin
        reg_read(REG_STATUS, status);
        if (!status[STATUS_BUSY])
          break;
        ticks(16);
        waited += 16;
        if (waited > limit) begin
          if (!quiet)
            fail("STATUS.busy stays set");
          break;
        end
      end
    endtask

    // done is set in the cycle in which busy falls
    task automatic status_wait_op(int limit = 20000);
      logic [31:0] status;
      int waited;
      waited = 0;
      forever begin
        reg_read(REG_STATUS, status);
        if (status[STATUS_BUSY] && status[STATUS_DONE])
          fail($sformatf("STATUS %h: done is set while the operation is busy", status));
        if (!status[STATUS_BUSY]) begin
          if (!status[STATUS_DONE])
            fail($sformatf("STATUS %h: busy fell without done at the end of an operation", status));
          break;
        end
        ticks(8);
        waited += 8;
        if (waited > limit) begin
          fail("STATUS.busy stays set");
          break;
        end
      end
    endtask

    function automatic bit bist_queued();
      foreach (ops[k])
        if (ops[k].kind == OP_BIST)
          return 1'b1;
      return 1'b0;
    endfunction

    // done may still show an earlier run, so a run that the model still expects is waited for
    task automatic bist_wait_done(int limit = 20000);
      logic [31:0] status;
      int waited;
      waited = 0;
      forever begin
        reg_read(REG_BIST_STATUS, status);
        if (status[0] && !status[2] && !bist_queued())
          break;
        ticks(32);
        waited += 32;
        if (waited > limit) begin
          fail("BIST_STATUS.done never set");
          break;
        end
      end
    endtask

    task automatic ops_settle(int limit, bit may_drop);
      int waited;
      waited = 0;
      while (ops.size() > 0 && waited < limit) begin
        tick();
        waited++;
      end
      if (ops.size() > 0) begin
        if (!may_drop)
          fail($sformatf("%0d record operation(s) did not take place (head %s, started %0d)", ops.size(),
                         ops[0].kind.name(), op_started));
        ops.delete();
        op_started = 1'b0;
      end
    endtask

    // an operation keeps the BASE of the cycle in which its command was taken
    function automatic void push_op(op_e kind);
      op_t op;
      op.kind = kind;
      op.base = base_mirror;
      ops.push_back(op);
    endfunction

    function automatic op_e op_of(logic [2:0] bits);
      case (bits)
        3'b001: return OP_SAVE;
        3'b010: return OP_RESTORE;
        default: return OP_CLEAR;
      endcase
    endfunction

    // a command expected to be accepted is queued before it is written, since the engine may
    // start before the write response returns
    task automatic command(logic [2:0] bits, bit reject = 1'b0, logic [3:0] strb = 4'hF);
      bit takes;
      takes = !reject && strb[0] && $onehot(bits);
      if (takes)
        push_op(op_of(bits));
      reg_write(REG_COMMAND, {29'b0, bits}, strb);
    endtask

    task automatic run_command(logic [2:0] bits, bit check_done = 1'b1);
      logic [31:0] status;
      reg_write(REG_STATUS, 32'h6);
      command(bits);
      status_wait_op();
      ops_settle(200, 1'b0);
      if (check_done) begin
        reg_read(REG_STATUS, status);
        if (!status[STATUS_DONE] || status[STATUS_REJECTED])
          fail($sformatf("STATUS %h after command %b, expected done and not rejected", status, bits));
        reg_write(REG_STATUS, 32'h6);
        reg_expect(REG_STATUS, 32'h0, 32'h6, "after clearing done and rejected");
      end
    endtask

    task automatic save_check();
      int saves_before;
      saves_before = saves_done;
      run_command(3'b001);
      if (saves_done != saves_before + 1)
        fail("the save did not write every record");
    endtask

    task automatic restore_from(logic [31:0] base);
      reg_write(REG_BASE, base);
      run_command(3'b010);
    endtask

    task automatic clear_records();
      run_command(3'b100);
    endtask

    // traffic

    function automatic bit traffic_pending();
      for (int i = 0; i < TILES; i++)
        if (offer[i] || has_next[i] || source[i].size() > 0)
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic bit quads_pending();
      for (int i = 0; i < TILES; i++)
        if (expected[i].size() > 0)
          return 1'b1;
      return 1'b0;
    endfunction

    task automatic wait_sources(int limit = 200000);
      int waited;
      waited = 0;
      while (traffic_pending()) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail("blocks offered on rast_ were not taken");
          for (int i = 0; i < TILES; i++) begin
            source[i].delete();
            has_next[i] = 1'b0;
          end
          break;
        end
      end
    endtask

    task automatic drain(bit ready = 1'b1, int limit = 20000);
      int waited;
      wait_sources();
      if (ready)
        all_sc_ready();
      waited = 0;
      while (quads_pending()) begin
        tick();
        waited++;
        if (waited > limit) begin
          for (int i = 0; i < TILES; i++)
            if (expected[i].size() > 0)
              fail($sformatf("tile %0d: %0d expected quad transfers never came, next pos %0d mask %b",
                             i, expected[i].size(), expected[i][0].pos, expected[i][0].mask));
          for (int i = 0; i < TILES; i++)
            expected[i].delete();
          break;
        end
      end
      ticks(48);
    endtask

    task automatic prime(logic [15:0] depth_lo, logic [15:0] depth_hi);
      for (int k = 0; k < RECORDS; k++)
        source[k / POSITIONS].push_back(direct(flat_block(6'(k % POSITIONS),
                                                          16'($urandom_range(int'(depth_lo), int'(depth_hi))), '1)));
      drain();
    endtask

    // resets

    task automatic core_reset(int length_cycles);
      tick();
      @(posedge clk);
      #(skew + $urandom_range(1, 100) * period_ns / 500.0);
      set_rst_n(1'b0);
      repeat (length_cycles)
        @(posedge clk);
      #(skew + $urandom_range(1, 100) * period_ns / 500.0);
      set_rst_n(1'b1);
    endtask

    task automatic core_reset_assert();
      tick();
      @(posedge clk);
      #(skew + $urandom_range(1, 100) * period_ns / 500.0);
      set_rst_n(1'b0);
    endtask

    task automatic core_reset_release();
      @(posedge clk);
      #(skew + $urandom_range(1, 100) * period_ns / 500.0);
      set_rst_n(1'b1);
    endtask

    // s_axi_aresetn changes just after an axi_clk edge, so it is low at exactly n edges
    task automatic axi_reset(int n);
      axi_reset_assert();
      repeat (2 * n - 1)
        @(posedge clk);
      @(posedge clk);
      #(2.0 * skew);
      set_aresetn(1'b1);
    endtask

    task automatic axi_reset_assert();
      do
        tick();
      while (!axi_edge_next);
      @(posedge clk);
      #(2.0 * skew);
      set_aresetn(1'b0);
      control_mirror = '0;
      base_mirror = '0;
    endtask

    task automatic wait_ready(int limit = 2000);
      int waited;
      waited = 0;
      while (rast_ready !== 8'hFF || init_wait) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail($sformatf("rast_ready is %b long after reset", rast_ready));
          break;
        end
      end
    endtask

    function automatic void snapshot_stale();
      for (int k = 0; k < RECORDS; k++)
        stale_records[k / POSITIONS][k % POSITIONS] = model.records[k / POSITIONS][k % POSITIONS];
    endfunction

    // blocks that the old records would cull, which must all pass after a reset
    task automatic stale_probe(int n = 8);
      for (int i = 0; i < TILES; i++)
        for (int k = 0; k < n; k++)
          source[i].push_back(request(GEN_STALE, COV_FULL, (k * 9 + i) % 64));
    endtask

    // rst_n is low from time 0, so the first edge stands for its fall
    task automatic power_on_reset();
      rst_fall_time = 0.75 * period_ns;
      set_rst_n(1'b0);
      set_aresetn(1'b0);
      fork
        u_tap.pulse_trst(20.0, 1'b0);
      join_none
      repeat (8)
        @(posedge clk);
      #(2.0 * skew);
      set_aresetn(1'b1);
      set_rst_n(1'b1);
      wait_ready();
      set_control(CONTROL_ALL);
    endtask

    // TAP access

    task automatic tap_ir(logic [3:0] value);
      logic [3:0] captured;
      u_tap.scan_ir(value, captured);
      if (captured[1:0] !== 2'b01)
        fail($sformatf("instruction register captured %b, the low bits must be 01", captured));
    endtask

    task automatic tap_dr(int length, logic [63:0] value, output logic [63:0] captured);
      u_tap.scan_dr(length, value, captured);
    endtask

    task automatic tap_idcode_check(string when);
      logic [63:0] captured;
      tap_dr(32, {32'b0, $urandom()}, captured);
      if (captured[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE %s read %h", when, captured[31:0]));
    endtask

    task automatic tap_bist_status(output logic [33:0] status);
      logic [63:0] captured;
      tap_ir(IR_BIST_STATUS);
      tap_dr(34, '0, captured);
      status = captured[33:0];
    endtask

    task automatic tap_bist_run();
      logic [63:0] captured;
      tap_ir(IR_BIST_RUN);
      push_op(OP_BIST);
      tap_dr(1, 64'h1, captured);
    endtask

    // done, with pass set only when no fail bit is
    task automatic bist_check(string when, logic [31:0] fail_bits);
      logic [33:0] tap_status;
      logic        pass = fail_bits == '0;
      reg_expect(REG_BIST_STATUS, {30'h0, pass, 1'b1}, 32'h7, {"BIST_STATUS ", when});
      reg_expect(REG_BIST_FAIL, fail_bits, '1, {"BIST_FAIL ", when});
      tap_bist_status(tap_status);
      if (tap_status !== {fail_bits, pass, 1'b1})
        fail($sformatf("TAP BIST_STATUS %s read %h, expected %h", when, tap_status, {fail_bits, pass, 1'b1}));
    endtask

    task automatic bist_check_pass(string when);
      bist_check(when, '0);
    endtask

    // tests

    task automatic test_workload();
      int blocks;
      real pct;
      real slowest;
      int slow_tile;
      blocks = 12 * scale;
      all_sc_ready();
      prime(16'h6000, 16'hC000);
      positions_rotating();
      for (int i = 0; i < TILES; i++) begin
        measuring[i] = 1'b1;
        first_accept[i] = -1;
        stated[i] = 0;
        measured_blocks[i] = 0;
      end
      first_accept_time = 0;
      feed_all(GEN_STRADDLE, blocks, COV_DENSE);
      wait_sources();
      drain();
      for (int i = 0; i < TILES; i++)
        measuring[i] = 1'b0;
      slowest = 1000.0;
      slow_tile = 0;
      for (int i = 0; i < TILES; i++) begin
        pct = 100.0 * real'(stated[i]) / real'(last_quad[i] - first_accept[i]);
        $display("tile %0d: %0d blocks, %0d stated cycles, %0d measured, %.2f%%", i, measured_blocks[i],
                 stated[i], last_quad[i] - first_accept[i], pct);
        if (pct < slowest) begin
          slowest = pct;
          slow_tile = i;
        end
      end
      $display("slowest tile %0d", slow_tile);
      $display("slowest tile %0d", slow_tile);
      $display("FIGURE throughput_pct %.1f", slowest);
      $display("FIGURE workload_from_ns %.1f", first_accept_time);
      $display("FIGURE workload_to_ns %.1f", last_quad_time);
      check_counters();
      for (int i = 0; i < TILES; i++)
        if (count_lo[i][C_STRADDLED] < longint'(blocks) * 9 / 10)
          fail($sformatf("tile %0d: only %0d of %0d workload blocks straddled", i, count_lo[i][C_STRADDLED], blocks));
      save_check();
    endtask

    // culled blocks are timed by acceptance, others by the quads leaving, so latency is not counted
    task automatic measure_rate(gen_kind_e kind, cov_kind_e cov, int blocks, string name, bit by_accept);
      real pct;
      real slowest;
      longint span;
      for (int i = 0; i < TILES; i++) begin
        measuring[i] = 1'b1;
        first_accept[i] = -1;
        first_quad[i] = -1;
        stated[i] = 0;
        measured_blocks[i] = 0;
      end
      feed_all(kind, blocks, cov);
      drain();
      slowest = 1000.0;
      for (int i = 0; i < TILES; i++) begin
        measuring[i] = 1'b0;
        span = by_accept ? last_accept[i] - first_accept[i] + 1 : last_quad[i] - first_quad[i] + 1;
        pct = 100.0 * real'(stated[i]) / real'(span);
        if (pct < slowest)
          slowest = pct;
      end
      $display("FIGURE %s_pct %.1f", name, slowest);
      if (slowest < 97.0)
        fail($sformatf("%s blocks ran at %.1f%% of the stated rate", name, slowest));
    endtask

    task automatic test_rates();
      all_sc_ready();
      prime(16'h7000, 16'h9000);
      positions_rotating();
      measure_rate(GEN_CULL, COV_DENSE, 3 * scale, "culled", 1'b1);
      check_counters();
      for (int i = 0; i < TILES; i++)
        if (count_lo[i][C_CULLED] < longint'(3 * scale))
          fail($sformatf("tile %0d counted %0d culled blocks", i, count_lo[i][C_CULLED]));
      positions_rotating();
      measure_rate(GEN_ACCEPT, COV_FULL, 2 * scale, "accepted", 1'b0);
      positions_rotating();
      measure_rate(GEN_ACCEPT, COV_RANDOM, 2 * scale, "accepted_partial", 1'b0);
      positions_rotating();
      measure_rate(GEN_ACCEPT, COV_SPARSE, 2 * scale, "accepted_sparse", 1'b0);
      positions_rotating();
      prime(16'h7000, 16'h9000);
      measure_rate(GEN_STRADDLE, COV_RANDOM, 2 * scale, "straddling", 1'b0);
      check_counters();
    endtask

    // same position again after k other blocks, for every k up to 10
    task automatic test_order();
      logic [31:0] stalls;
      int p;
      int free_spacing;
      all_sc_ready();
      positions_rotating();
      free_spacing = -1;
      for (int k = 0; k <= 10; k++) begin
        bit stall_free;
        stall_free = 1'b1;
        for (int i = 0; i < TILES; i++)
          reg_write(counter_addr(i, C_HAZARD), 32'h0);
        for (int i = 0; i < TILES; i++)
          for (int rep = 0; rep < 4; rep++) begin
            p = (rep * 16 + k * 3 + i) % 64;
            for (int visit = 0; visit < 4; visit++) begin
              case (visit)
                0: source[i].push_back(request(GEN_ACCEPT, COV_FULL, p));
                1: source[i].push_back(request(GEN_STRADDLE, COV_FULL, p));
                2: source[i].push_back(request(GEN_CULL, COV_DENSE, p));
                default: source[i].push_back(request(GEN_RANDOM, COV_DENSE, p));
              endcase
              for (int other = 0; other < k; other++)
                source[i].push_back(request(($urandom_range(0, 1) == 1) ? GEN_CULL : GEN_ACCEPT, COV_SPARSE,
                                            (p + 1 + (visit * k + other) % 15) % 64));
            end
          end
        drain();
        for (int i = 0; i < TILES; i++) begin
          reg_read(counter_addr(i, C_HAZARD), stalls);
          if (i == 0)
            $display("spacing %0d: tile 0 hazard_stalls %0d", k, stalls);
          if (k == 0 && stalls == 0)
            fail($sformatf("tile %0d: back-to-back blocks at one position counted no hazard stall", i));
          if (stalls != 0)
            stall_free = 1'b0;
        end
        if (stall_free && free_spacing < 0)
          free_spacing = k;
      end
      $display("FIGURE stall_free_spacing %0d", free_spacing);
      check_counters();

      // R4: A at 5, X at 9, then B at 5 after 0 to 15 idle cycles
      clear_records();
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < TILES; i++) begin
          source[i].push_back(request(GEN_ACCEPT, COV_FULL, 5));
          source[i].push_back(request(GEN_RANDOM, COV_DENSE, 9));
          source[i].push_back(request(GEN_STRADDLE, COV_FULL, 5, round * 8 + i));
          source[i].push_back(request(GEN_CULL, COV_DENSE, 5));
          source[i].push_back(request(GEN_ACCEPT, COV_FULL, 9));
          source[i].push_back(request(GEN_STRADDLE, COV_FULL, 5, 7));
          source[i].push_back(request(GEN_STRADDLE, COV_FULL, 5, 8));
        end
        drain();
      end

      order_r4_directed();
      order_burst();
      order_pair_figures();

      // idle spacing between blocks at one position
      for (int i = 0; i < TILES; i++)
        for (int gap = 0; gap <= 12; gap++) begin
          source[i].push_back(request(GEN_STRADDLE, COV_FULL, 20 + i, gap));
          source[i].push_back(request(GEN_ACCEPT, COV_FULL, 20 + i, gap));
        end
      drain();

      // random blocks on a few positions, with some backpressure
      pos_random = 1'b1;
      pos_span = 4;
      for (int i = 0; i < TILES; i++)
        set_sc_mode(i, SC_RANDOM, 60 + 5 * i);
      feed_all(GEN_RANDOM, 3 * scale);
      drain();
      pos_random = 1'b0;
      pos_span = 64;
      check_counters();
      save_check();
    endtask

    function automatic void trace_start();
      tracing = 1'b1;
      for (int i = 0; i < TILES; i++) begin
        accept_trace[i].delete();
        quad_trace[i].delete();
      end
    endfunction

    // R4 with planes that tell the record sources apart: B is culled by A's record and passes
    // every other, and is taken 1 to 16 edges after X
    task automatic order_r4_directed();
      string line;
      for (int round = 0; round < 2; round++) begin
        clear_records();
        for (int i = 0; i < TILES; i++) begin
          source[i].push_back(direct(flat_block(6'd5, 16'h4000, '1)));
          source[i].push_back(direct(flat_block(6'd9, 16'h2000, '1)));
          source[i].push_back(direct(flat_block(6'd5, 16'h6000, '1), 8 * round + i));
        end
        trace_start();
        drain();
        tracing = 1'b0;
        line = "";
        for (int i = 0; i < TILES; i++) begin
          if (accept_trace[i].size() != 3)
            fail($sformatf("bench: tile %0d took %0d blocks of the R4 case", i, accept_trace[i].size()));
          else
            line = {line, $sformatf(" %0d/%0d", accept_trace[i][1] - accept_trace[i][0],
                                    accept_trace[i][2] - accept_trace[i][0])};
        end
        $display("R4 round %0d: X/B taken after A by%s edges", round, line);
      end
    endtask

    // A, B, C (and D, E) at one position taken on consecutive edges: C is culled by B's record and
    // passes A's, E is culled by D's record and passes B's
    task automatic order_burst();
      for (int round = 0; round < 2; round++) begin
        clear_records();
        for (int i = 0; i < TILES; i++) begin
          source[i].push_back(direct(flat_block(6'(12 + i), 16'h8000, '1)));
          source[i].push_back(direct(flat_block(6'(12 + i), 16'h4000, '1), (round == 0) ? 0 : i));
          source[i].push_back(direct(flat_block(6'(12 + i), 16'h6000, '1)));
          source[i].push_back(direct(flat_block(6'(12 + i), 16'h3000, '1)));
          source[i].push_back(direct(flat_block(6'(12 + i), 16'h3800, '1)));
        end
        trace_start();
        drain();
        tracing = 1'b0;
        if (round == 0)
          for (int i = 0; i < TILES; i++)
            if (accept_trace[i].size() != 5 || accept_trace[i][2] - accept_trace[i][0] != 2)
              fail($sformatf("bench: tile %0d did not take the burst on consecutive edges", i));
      end
    endtask

    // issue is not seen at the ports, so the stalls and quad spacing of a pair are only printed
    // two blocks at one position, back to back, on every tile
    task automatic push_hazard_pair();
      logic [63:0] cov = set_quad('0, 5, 4'hF);
      for (int i = 0; i < TILES; i++) begin
        source[i].push_back(direct(flat_block(6'd30, 16'h4000, cov)));
        source[i].push_back(direct(flat_block(6'd30, 16'h3000, cov)));
      end
    endtask

    task automatic order_pair_figures();
      logic [31:0] stalls;
      clear_records();
      for (int i = 0; i < TILES; i++)
        reg_write(counter_addr(i, C_HAZARD), 32'h0);
      push_hazard_pair();
      trace_start();
      drain();
      tracing = 1'b0;
      reg_read(counter_addr(0, C_HAZARD), stalls);
      $display("FIGURE pair_hazard_stalls %0d", stalls);
      if (quad_trace[0].size() == 2)
        $display("FIGURE pair_quad_spacing %0d", quad_trace[0][1] - quad_trace[0][0]);
      else
        fail($sformatf("bench: tile 0 sent %0d transfers for the pair", quad_trace[0].size()));

      // no stall at 64 different positions
      for (int i = 0; i < TILES; i++) begin
        reg_write(counter_addr(i, C_HAZARD), 32'h0);
        for (int k = 0; k < POSITIONS; k++)
          source[i].push_back(request(($urandom_range(0, 1) == 1) ? GEN_CULL : GEN_ACCEPT, COV_SPARSE, (k * 37 + i) % 64));
      end
      drain();
      for (int i = 0; i < TILES; i++) begin
        reg_read(counter_addr(i, C_HAZARD), stalls);
        if (stalls != 0)
          fail($sformatf("tile %0d counted %0d hazard stalls for blocks at 64 different positions", i, stalls));
      end
    endtask

    task automatic test_backpressure();
      positions_rotating();
      set_sc_mode(0, SC_RANDOM, 50);
      set_sc_mode(1, SC_RANDOM, 10);
      set_sc_mode(2, SC_BURST, 100, 10, 30);
      set_sc_mode(3, SC_READY);
      set_sc_mode(4, SC_RANDOM, 90);
      set_sc_mode(5, SC_TOGGLE);
      set_sc_mode(6, SC_BURST, 100, 24, 120);
      set_sc_mode(7, SC_RANDOM, 30);
      feed_all(GEN_ACCEPT, 2 * scale, COV_FULL);
      feed_all(GEN_RANDOM, 2 * scale, COV_DENSE);
      wait_sources();
      for (int i = 0; i < TILES; i++)
        set_sc_mode(i, SC_RANDOM, $urandom_range(20, 80));
      feed_all(GEN_STRADDLE, scale, COV_FULL);
      drain();
      check_counters();
      save_check();
    endtask

    task automatic test_resets();
      logic [31:0] value;
      int id;
      bit aborted;
      logic [1:0] resp;
      all_sc_ready();
      prime(16'h5000, 16'h9000);

      // rst_n alone in mid-traffic, AXI served during and just after it
      reg_write(REG_BASE, 32'h0001_2340);
      for (int i = 0; i < TILES; i++)
        set_sc_mode(i, SC_RANDOM, 70);
      feed_all(GEN_RANDOM, scale);
      ticks($urandom_range(60, 160));
      snapshot_stale();
      core_reset_assert();
      reg_expect(REG_CONTROL, CONTROL_ALL, '1, "during rst_n");
      reg_write(REG_BASE, 32'h0004_5660);
      reg_expect(REG_BASE, 32'h0004_5660, '1, "during rst_n");
      value_while_reset(REG_STATUS, 32'h9, 32'h9, "while rst_n is low");
      ticks($urandom_range(8, 20));
      stale_probe();
      feed_all(GEN_RANDOM, scale / 2);
      core_reset_release();
      id = u_axi.read_start(REG_STATUS, 0);
      u_axi.read_wait(id, aborted, value, resp);
      if (aborted || resp !== 2'b00)
        fail("a STATUS read in the first cycle after rst_n failed");
      ticks(12);
      value = (32'h1 << STATUS_INIT) | (32'h1 << STATUS_BUSY);
      reg_expect(REG_STATUS, value, value, "while the records are cleared after rst_n");
      command(3'b001, 1'b1);
      reg_expect(REG_STATUS, 32'h4, 32'h4, "after a command during the clear that follows rst_n");
      reg_write(REG_STATUS, 32'h4);
      drain();
      check_counters();
      reg_expect(REG_BIST_STATUS, 32'h0, 32'h3, "after rst_n");

      // s_axi_aresetn alone in mid-traffic: a write whose address was taken is dropped
      command(3'b100);
      status_wait_idle();
      ops_settle(200, 1'b0);
      command(3'b011, 1'b1);
      reg_expect(REG_STATUS, 32'h6, 32'h6, "after a clear and a rejected command");
      for (int i = 0; i < TILES; i++)
        set_sc_mode(i, SC_READY);
      feed_all(GEN_RANDOM, scale);
      open_enable_window();
      id = u_axi.write_start(REG_BASE, 32'hFFFF_FFFF, 4'hF, 0, 12);
      wait (u_axi.aw_cycle.exists(id));
      fork
        axi_reset(4 + $urandom_range(0, 3));
      join_none
      u_axi.write_wait(id, aborted, resp);
      if (!aborted)
        fail("a write in flight completed across s_axi_aresetn");
      wait (s_axi_aresetn === 1'b1);
      id = u_axi.read_start(REG_CONTROL, 0);
      u_axi.read_wait(id, aborted, value, resp);
      if (aborted || value !== 32'h0)
        fail($sformatf("CONTROL read in the first cycle after s_axi_aresetn is %h", value));
      reg_expect(REG_BASE, 32'h0, '1, "after s_axi_aresetn");
      reg_expect(REG_STATUS, 32'h0, 32'h6, "after s_axi_aresetn");
      id = u_axi.write_start(REG_COMMAND, 32'hFFFF_FFF8, 4'hF, 4, 0);
      u_axi.write_wait(id, aborted, resp);
      reg_expect(REG_BASE, 32'h0, '1, "after a write that follows a dropped one");
      close_enable_window();
      feed_all(GEN_RANDOM, scale / 2);
      drain();
      check_counters();
      set_control(CONTROL_ALL);

      // trst_n alone in mid-traffic and mid-shift
      feed_all(GEN_RANDOM, scale);
      tap_ir(IR_BYPASS);
      u_tap.scan_dr_partial($urandom_range(1, 20));
      u_tap.pulse_trst(20.0 + $urandom_range(0, 40), 1'b1);
      tap_idcode_check("in the first cycle after trst_n");
      drain();

      init_cases();

      // each reset at its minimum length, then all three together, from random states
      for (int round = 0; round < 6; round++)
        reset_round(round);
      check_counters();
      save_check();
    endtask

    // a BIST request during the clear after rst_n and a COMMAND as soon as STATUS.init falls, then
    // two COMMAND writes back to back after the clear
    task automatic init_cases();
      logic [31:0] status;
      logic [63:0] captured;
      int updates;
      int rises;
      int polls;
      int id;
      bit scan_done;
      $display("BIST requested during the clear after rst_n, COMMAND as STATUS.init falls");
      all_sc_ready();
      drain();
      tap_ir(IR_BIST_RUN);
      reg_write(REG_STATUS, 32'h6);
      core_reset_assert();
      ticks(8);
      updates = u_tap.updates;
      scan_done = 1'b0;
      fork
        begin
          tap_dr(1, 64'h1, captured);
          scan_done = 1'b1;
        end
      join_none
      wait (u_tap.updates != updates);
      core_reset_release();
      rises = ready_rises;
      push_op(OP_BIST);
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (status[STATUS_INIT] && polls < 100);
      if (status[STATUS_INIT] || !status[STATUS_BUSY])
        fail($sformatf("STATUS %h at the end of the clear after rst_n with a BIST run requested, expected busy", status));
      id = u_axi.write_start(REG_COMMAND, 32'h1, 4'hF, 0, 0);
      write_finish(id, REG_COMMAND, 32'h1, 4'hF);
      ticks(24);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_REJECTED])
        fail($sformatf("STATUS %h after a COMMAND at the end of the clear after rst_n with BIST requested, expected rejected", status));
      wait (scan_done);
      status_wait_idle();
      bist_wait_done();
      ops_settle(1000, 1'b0);
      bist_check_pass("after a run requested during the clear after rst_n");
      reg_expect(REG_STATUS, 32'h4, 32'hF, "after BIST and a rejected COMMAND");
      reg_write(REG_STATUS, 32'h6);
      wait_ready();
      ticks(16);
      if (ready_rises != rises + 1)
        fail($sformatf("rast_ready rose %0d times between rst_n and the end of the BIST run that waited for the clear",
                       ready_rises - rises));
      stale_probe(4);
      drain();

      core_reset(8);
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (status[STATUS_INIT] && polls < 100);
      command_pair(3'b100, 3'b001);
      wait_ready();
      stale_probe(4);
      drain();
    endtask

    // a random start: traffic and one of a save, a restore of tight records, a BIST or nothing,
    // interrupted at a random point
    task automatic reset_round(int round);
      int which;
      int activity;
      logic [63:0] captured;
      case (round)
        0: activity = 2;
        1: activity = 1;
        2: activity = 3;
        3: activity = 3;
        4: activity = 2;
        default: activity = $urandom_range(0, 3);
      endcase
      which = (round < 3) ? round : 3;
      all_sc_ready();
      set_control(CONTROL_ALL);
      reg_write(REG_STATUS, 32'h6);
      prime(16'h3000, 16'h6000);
      snapshot_stale();
      for (int i = 0; i < TILES; i++)
        set_sc_mode(i, SC_RANDOM, 80);
      feed_all(GEN_RANDOM, scale);
      if (which != 2) begin
        case (activity)
          1: command(3'b001);
          2: begin
            for (int k = 0; k < RECORDS; k++)
              u_mem.poke(record_address(32'h0008_0000, k / 64, k % 64), '0);
            reg_write(REG_BASE, 32'h0008_0000);
            command(3'b010);
          end
          3: begin
            tap_ir(IR_BIST_RUN);
            push_op(OP_BIST);
            tap_dr(1, 64'h1, captured);
          end
          default: ;
        endcase
      end
      ticks($urandom_range(20, 400));
      if (activity == 2)
        snapshot_restored(32'h0008_0000);
      $display("reset round %0d: %s from activity %0d", round,
               which == 0 ? "rst_n" : which == 1 ? "s_axi_aresetn" : which == 2 ? "trst_n" : "all", activity);
      if (which == 1 || which == 3) begin
        open_enable_window();
      end
      if (which == 2) begin
        tap_ir(IR_IDCODE);
        u_tap.scan_dr_partial($urandom_range(1, 30));
      end
      fork
        if (which == 0 || which == 3) begin
          core_reset(8);
        end
        if (which == 1 || which == 3) begin
          axi_reset(4);
        end
        if (which == 2 || which == 3) begin
          u_tap.pulse_trst(20.0, 1'b1);
        end
      join
      if (which == 2 || which == 3)
        tap_idcode_check("after trst_n at its minimum length");
      if (which == 1 || which == 3) begin
        reg_expect(REG_CONTROL, 32'h0, '1, "after s_axi_aresetn at its minimum length");
        reg_expect(REG_BASE, 32'h0, '1, "after s_axi_aresetn at its minimum length");
        reg_write(REG_CONTROL, CONTROL_ALL);
        close_enable_window();
      end
      if (which == 0 || which == 3) begin
        wait_ready();
        stale_probe();
        reg_expect(REG_BIST_STATUS, 32'h0, 32'h7, "after rst_n at its minimum length");
        reg_expect(REG_STATUS, 32'h0, 32'h2, "after rst_n abandoned an operation");
      end
      drain();
      status_wait_idle(20000, which == 1);
      ops_settle(3000, 1'b1);
      drain();
    endtask

    function automatic void snapshot_restored(logic [31:0] base);
      logic [255:0] rec;
      for (int k = 0; k < RECORDS; k++) begin
        rec = u_mem.peek(record_address(base, k / POSITIONS, k % POSITIONS));
        if (record_high(rec) < record_high(stale_records[k / POSITIONS][k % POSITIONS]))
          stale_records[k / POSITIONS][k % POSITIONS] = rec;
      end
    endfunction

    // resets in every cycle of a transfer between clocks
    task automatic test_crossing();
      logic [31:0] value;
      logic [31:0] count_before;
      logic [63:0] captured;
      int id;
      bit aborted;
      logic [1:0] resp;
      logic [2:0] bits;
      bit scan_done;
      all_sc_ready();
      // restores read cleared records at BASE 0, which s_axi_aresetn leaves unchanged
      for (int k = 0; k < RECORDS; k++)
        u_mem.poke(record_address(32'h0, k / 64, k % 64), CLEARED_RECORD);

      // COMMAND from axi_clk to clk, rst_n at each offset
      for (int offset = 0; offset < 12; offset++) begin
        crossing_prime();
        bits = (offset % 3 == 0) ? 3'b100 : (offset % 3 == 1) ? 3'b001 : 3'b010;
        reg_write(REG_BASE, (bits == 3'b010) ? 32'h0 : 32'h0020_0000);
        push_op(op_of(bits));
        do
          tick();
        while (!axi_edge_next);
        id = u_axi.write_start(REG_COMMAND, {29'b0, bits}, 4'hF, 0, 0);
        ticks(offset);
        core_reset(8);
        u_axi.write_wait(id, aborted, resp);
        if (aborted || resp !== 2'b00)
          fail("a COMMAND write did not complete across rst_n");
        crossing_after();
      end

      // COMMAND with s_axi_aresetn at each offset
      for (int offset = 0; offset < 10; offset++) begin
        crossing_prime();
        reg_write(REG_BASE, 32'h0);
        bits = (offset % 2 == 0) ? 3'b100 : 3'b010;
        push_op(op_of(bits));
        do
          tick();
        while (!axi_edge_next);
        id = u_axi.write_start(REG_COMMAND, {29'b0, bits}, 4'hF, 0, 0);
        ticks(offset);
        axi_reset(4);
        u_axi.write_wait(id, aborted, resp);
        ticks(16);
        set_control(CONTROL_ALL);
        ops_settle(3000, 1'b1);
        status_wait_idle();
        crossing_probe();
      end

      // BIST_RUN from tck to clk, rst_n or trst_n at each offset after Update-DR
      tap_ir(IR_BIST_RUN);
      for (int offset = 0; offset < 12; offset++) begin
        int updates;
        crossing_prime();
        push_op(OP_BIST);
        updates = u_tap.updates;
        scan_done = 1'b0;
        fork
          begin
            tap_dr(1, 64'h1, captured);
            scan_done = 1'b1;
          end
        join_none
        wait (u_tap.updates != updates);
        ticks(offset * 3);
        if (offset % 2 == 0)
          core_reset(8);
        else
          u_tap.pulse_trst(20.0, 1'b0);
        wait (scan_done);
        if (offset % 2 == 1)
          tap_ir(IR_BIST_RUN);
        bist_settle();
        crossing_after();
      end

      // BIST_STATUS from clk to tck with rst_n during the capture
      tap_ir(IR_BIST_RUN);
      push_op(OP_BIST);
      tap_dr(1, 64'h1, captured);
      bist_wait_done();
      ops_settle(200, 1'b0);
      tap_ir(IR_BIST_STATUS);
      for (int offset = 0; offset < 6; offset++) begin
        int captures;
        real lead_ns;
        case (offset)
          0: lead_ns = 15.0;
          1: lead_ns = 6.0;
          2: lead_ns = 2.1;
          3: lead_ns = 0.9;
          4: lead_ns = 0.25;
          default: lead_ns = -4.0;
        endcase
        captures = u_tap.captures;
        scan_done = 1'b0;
        fork
          begin
            tap_dr(34, '0, captured);
            scan_done = 1'b1;
          end
        join_none
        wait (u_tap.captures != captures);
        #(u_tap.last_rise + 20.0 - lead_ns - $realtime);
        set_rst_n(1'b0);
        repeat (10)
          @(posedge clk);
        core_reset_release();
        wait (scan_done);
        if (captured[33:0] !== ((rst_fall_time < u_tap.capture_time) ? 34'h0 : 34'h3))
          fail($sformatf("BIST_STATUS captured %h with rst_n falling %.3f ns before the capture", captured[33:0],
                         u_tap.capture_time - rst_fall_time));
        wait_ready();
        if (offset < 5) begin
          tap_ir(IR_BIST_RUN);
          push_op(OP_BIST);
          tap_dr(1, 64'h1, captured);
          bist_wait_done();
          ops_settle(200, 1'b0);
          tap_ir(IR_BIST_STATUS);
        end
      end

      // a counter read from clk to axi_clk with rst_n at each offset
      for (int offset = 0; offset < 8; offset++) begin
        crossing_prime();
        reg_read(counter_addr(offset, C_BLOCKS), count_before);
        do
          tick();
        while (!axi_edge_next);
        id = u_axi.read_start(counter_addr(offset, C_BLOCKS), 0);
        ticks(offset);
        core_reset(8);
        u_axi.read_wait(id, aborted, value, resp);
        if (aborted || resp !== 2'b00)
          fail("a counter read did not complete across rst_n");
        else if (value !== count_before && value !== 32'h0)
          fail($sformatf("a counter read across rst_n gave %0d, expected %0d or 0", value, count_before));
        wait_ready();
        crossing_probe();
      end
      check_counters();
    endtask

    task automatic crossing_prime();
      for (int i = 0; i < TILES; i++)
        for (int k = 0; k < 8; k++)
          source[i].push_back(direct(flat_block(6'((k * 9 + i) % 64), 16'h4000, '1)));
      drain();
      snapshot_stale();
    endtask

    task automatic crossing_after();
      wait_ready();
      ops_settle(3000, 1'b1);
      status_wait_idle();
      crossing_probe();
    endtask

    task automatic crossing_probe();
      stale_probe(4);
      drain();
      reg_expect(REG_ID, ID_VALUE);
    endtask

    task automatic bist_settle();
      logic [31:0] status;
      int waited;
      waited = 0;
      forever begin
        reg_read(REG_BIST_STATUS, status);
        if (!status[2])
          break;
        ticks(32);
        waited += 32;
        if (waited > 20000) begin
          fail("BIST_STATUS.running stays set");
          break;
        end
      end
      if (status[0] && !status[1])
        fail($sformatf("BIST_STATUS %h: a BIST run that finished did not pass", status));
    endtask

    task automatic test_registers();
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int wid;
      int rid;
      bit aborted;
      logic [1:0] resp;
      u_axi.random_timing = 1'b1;
      reg_expect(REG_ID, ID_VALUE, '1, "ID");
      reg_expect(REG_VERSION, VERSION_VALUE, '1, "VERSION");
      reg_expect(12'h001, ID_VALUE, '1, "ID at a byte offset");
      reg_expect(12'h007, VERSION_VALUE, '1, "VERSION at a byte offset");
      reg_write(REG_ID, 32'hFFFF_FFFF);
      reg_write(REG_VERSION, 32'h0);
      reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
      reg_expect(REG_VERSION, VERSION_VALUE, '1, "VERSION after a write");
      reg_expect(REG_COMMAND, 32'h0, '1, "COMMAND");
      for (int k = 0; k < 9; k++) begin
        logic [11:0] hole;
        case (k)
          0: hole = 12'h020;
          1: hole = 12'h024;
          2: hole = 12'h0FC;
          3: hole = 12'h118;
          4: hole = 12'h11C;
          5: hole = 12'h200;
          6: hole = 12'h2FC;
          7: hole = 12'h800;
          default: hole = 12'hFFC;
        endcase
        reg_write(hole, $urandom());
        reg_expect(hole, 32'h0, '1, "with no register");
      end

      // CONTROL and BASE with strobes
      reg_write(REG_CONTROL, 32'hFFFF_FFFF);
      reg_expect(REG_CONTROL, 32'h0000_FF01, '1, "after writing ones");
      reg_write(REG_CONTROL, 32'h0, 4'b0010);
      reg_expect(REG_CONTROL, 32'h0000_0001, '1, "after a write to byte 1");
      reg_write(12'h00A, 32'h0000_A500, 4'b0010);
      reg_expect(REG_CONTROL, 32'h0000_A501, '1, "after a write at byte offset 2");
      reg_write(REG_CONTROL, 32'h0000_FF00, 4'b0001);
      reg_expect(REG_CONTROL, 32'h0000_A500, '1, "after a write to byte 0");
      reg_write(REG_BASE, 32'hFFFF_FFFF);
      reg_expect(REG_BASE, 32'hFFFF_FFE0, '1, "after writing ones");
      reg_write(REG_BASE, 32'h1234_5678, 4'b0101);
      reg_expect(REG_BASE, 32'hFF34_FF60, '1, "after a write to bytes 0 and 2");
      reg_write(REG_BASE, 32'h0, 4'b0000);
      reg_expect(REG_BASE, 32'hFF34_FF60, '1, "after a write with no strobe");

      // address and data in either order, and a read beside a write
      for (int k = 0; k < 24; k++) begin
        old_value = base_mirror;
        new_value = $urandom() & 32'hFFFF_FFE0;
        wid = u_axi.write_start(REG_BASE, new_value, 4'hF, $urandom_range(0, 4), $urandom_range(0, 4));
        rid = u_axi.read_start(REG_BASE, $urandom_range(0, 4));
        u_axi.read_wait(rid, aborted, value, resp);
        if (value !== old_value && value !== new_value)
          fail($sformatf("BASE read beside a write gave %h, neither %h nor %h", value, old_value, new_value));
        u_axi.write_wait(wid, aborted, resp);
        if (aborted || resp !== 2'b00)
          fail("a BASE write failed");
        base_mirror = new_value;
        reg_expect(REG_BASE, new_value, '1, "after a write beside a read");
      end
      reg_write(REG_BASE, 32'h0);
      set_control(CONTROL_ALL);

      // STATUS: rejected, done and write-one-to-clear
      command(3'b110, 1'b1);
      reg_expect(REG_STATUS, 32'h4, 32'hF, "after a command with two bits");
      reg_write(REG_STATUS, 32'h4, 4'b0000);
      reg_expect(REG_STATUS, 32'h4, 32'hF, "after a clearing write with no strobe");
      reg_write(REG_STATUS, 32'hFFFF_FFFB);
      reg_expect(REG_STATUS, 32'h4, 32'hF, "after writing ones except rejected");
      reg_write(REG_STATUS, 32'h4);
      reg_expect(REG_STATUS, 32'h0, 32'hF, "after clearing rejected");
      command(3'b000);
      command(3'b100, 1'b0, 4'b1110);
      ticks(100);
      reg_expect(REG_STATUS, 32'h0, 32'hF, "after commands with no bit or no strobe");
      if (ops.size() != 0)
        fail("bench: a command was queued");
      command(3'b111, 1'b1);
      reg_expect(REG_STATUS, 32'h4, 32'hF, "after a command with three bits");
      reg_write(REG_STATUS, 32'h4);
      run_command(3'b100);

      // R5: class counters against the model
      all_sc_ready();
      clear_counters();
      check_counters();
      prime(16'h6000, 16'hA000);
      positions_rotating();
      for (int i = 0; i < TILES; i++) begin
        feed(i, GEN_CULL, 20 + 3 * i, COV_DENSE);
        feed(i, GEN_STRADDLE, 25 + 2 * i, COV_RANDOM);
        feed(i, GEN_ACCEPT, 15 + i, COV_SPARSE);
        feed(i, GEN_STRADDLE, 5, COV_SINGLE);
        feed(i, GEN_RANDOM, 30, COV_DENSE);
      end
      drain();
      check_counters();

      // a counter written while its events flow, for blocks_in and quads_sent
      u_axi.random_timing = 1'b0;
      counter_write_in_traffic(C_BLOCKS, GEN_CULL);
      counter_write_in_traffic(C_QUADS, GEN_ACCEPT);
      counter_event_sweep(0);
      counter_event_sweep(3);
      u_axi.random_timing = 1'b1;

      // counters keep their values across s_axi_aresetn
      axi_reset(4);
      set_control(CONTROL_ALL);
      check_counters();
      save_check();
    endtask

    // a port event is counted two edges after its handshake, and counts landing at the clearing
    // edge W or in the two cycles after it are lost, so exactly the events after W remain
    task automatic counter_write_in_traffic(int c, gen_kind_e kind);
      int wid;
      longint clear_edge;
      longint want;
      logic [31:0] value;
      int tile;
      tile = $urandom_range(0, TILES - 1);
      prime(16'h4000, 16'h8000);
      positions_rotating();
      event_edges.delete();
      event_sizes.delete();
      log_tile = tile;
      log_counter = c;
      log_events = 1'b1;
      feed_all(kind, 160, (c == C_QUADS) ? COV_FULL : COV_DENSE);
      ticks(60);
      wid = u_axi.write_start(counter_addr(tile, c), $urandom(), 4'($urandom()), 0, 0);
      write_finish(wid, counter_addr(tile, c), 32'h0, 4'h0);
      clear_edge = u_axi.b_rise_cycle[wid];
      drain();
      log_events = 1'b0;
      want = 0;
      for (int k = 0; k < event_edges.size(); k++)
        if (event_edges[k] > clear_edge)
          want += event_sizes[k];
      reg_read(counter_addr(tile, c), value);
      if (longint'(value) != want)
        fail($sformatf("tile %0d counter %0d written at edge %0d in traffic reads %0d, expected %0d", tile, c,
                       clear_edge, value, want));
      count_lo[tile][c] = longint'(value);
      count_hi[tile][c] = longint'(value);
    endtask

    // one block taken at each offset from a blocks_in write: it counts only when taken after edge W
    task automatic counter_event_sweep(int b_delay);
      int wid;
      logic [31:0] value;
      longint clear_edge;
      longint taken;
      bit seen [2];
      seen[0] = 1'b0;
      seen[1] = 1'b0;
      count_lo[0][C_BLOCKS] = 0;
      count_hi[0][C_BLOCKS] = 0;
      for (int offset = -6; offset <= 10; offset++) begin
        do
          tick();
        while (!axi_edge_next);
        if (offset < 0) begin
          ticks(-offset - 1);
          source[0].push_back(request(GEN_CULL, COV_DENSE));
          tick();
          wid = u_axi.write_start(counter_addr(0, C_BLOCKS), 32'h0, 4'hF, 0, 0, b_delay);
        end else begin
          wid = u_axi.write_start(counter_addr(0, C_BLOCKS), 32'h0, 4'hF, 0, 0, b_delay);
          ticks(offset);
          source[0].push_back(request(GEN_CULL, COV_DENSE));
        end
        write_finish(wid, counter_addr(0, C_BLOCKS), 32'h0, 4'hF);
        clear_edge = u_axi.b_rise_cycle[wid];
        drain();
        taken = accept_edge[0];
        reg_read(counter_addr(0, C_BLOCKS), value);
        if (value !== ((taken > clear_edge) ? 32'd1 : 32'd0))
          fail($sformatf("blocks_in reads %0d with a block taken at edge %0d and the clearing write at edge %0d",
                         value, taken, clear_edge));
        seen[(taken > clear_edge) ? 1 : 0] = 1'b1;
        count_lo[0][C_BLOCKS] = longint'(value);
        count_hi[0][C_BLOCKS] = longint'(value);
        $display("counter sweep: block at W + %0d, blocks_in %0d, bready after %0d, B at W + %0d", taken - clear_edge, value, b_delay, u_axi.b_cycle[wid] - clear_edge);
      end
      if (!seen[0] || !seen[1])
        fail("bench: the counter sweep did not place blocks on both sides of the clearing edge");
    endtask

    // A at position 5 taken on an edge around the hold of an operation and B at 5 just after it.
    // B is culled by A's record alone, and a save must write A's record.
    task automatic hold_sweep(op_e kind, int rounds, int lead);
      request_t r;
      int id;
      int updates;
      bit scan_done;
      logic [63:0] captured;
      string line;
      if (kind == OP_RESTORE)
        for (int k = 0; k < RECORDS; k++)
          u_mem.poke(record_address(32'h00A0_0000, k / POSITIONS, k % POSITIONS), {16{16'hF000}});
      for (int round = 0; round < rounds; round++) begin
        if (kind == OP_RESTORE)
          reg_write(REG_BASE, 32'h00A0_0000);
        if (kind == OP_BIST)
          tap_ir(IR_BIST_RUN);
        reg_write(REG_STATUS, 32'h6);
        drain();
        for (int i = 0; i < TILES; i++)
          ready_fell[i] = 1'b0;
        trace_start();
        if (kind == OP_BIST) begin
          updates = u_tap.updates;
          scan_done = 1'b0;
          push_op(OP_BIST);
          fork
            begin
              tap_dr(1, 64'h1, captured);
              scan_done = 1'b1;
            end
          join_none
          wait (u_tap.updates != updates);
        end
        for (int i = 0; i < TILES; i++) begin
          source[i].push_back(direct(flat_block(6'd5, 16'h2000, '1), 8 * round + i));
          r = direct(flat_block(6'd5, 16'h5000, '1));
          r.after_hold = 1'b1;
          source[i].push_back(r);
        end
        ticks(lead);
        do
          tick();
        while (!axi_edge_next);
        if (kind == OP_BIST) begin
          wait (scan_done);
          bist_wait_done();
          ops_settle(500, 1'b0);
          bist_check_pass("after a run with a block at the edge of its hold");
        end else begin
          push_op(kind);
          id = u_axi.write_start(REG_COMMAND, (kind == OP_SAVE) ? 32'h1 : (kind == OP_RESTORE) ? 32'h2 : 32'h4, 4'hF, 0, 0);
          write_finish(id, REG_COMMAND, 32'h0, 4'hF);
          status_wait_op();
          ops_settle(500, 1'b0);
        end
        drain();
        tracing = 1'b0;
        line = "";
        for (int i = 0; i < TILES; i++)
          if (accept_trace[i].size() == 2 && ready_fell[i] && fall_edge[i] >= accept_trace[i][0])
            line = {line, $sformatf(" %0d", fall_edge[i] - accept_trace[i][0])};
          else
            line = {line, " after"};
        $display("%s: A taken this many edges before rast_ready fell:%s", kind.name(), line);
      end
    endtask

    // an operation keeps the BASE of the edge at which its command took effect
    task automatic base_held();
      logic [31:0] status;
      reg_write(REG_BASE, 32'h0123_4560);
      command(3'b001);
      reg_write(REG_BASE, 32'h0765_4320);
      reg_expect(REG_BASE, 32'h0765_4320, '1, "written during a save");
      status_wait_idle();
      ops_settle(200, 1'b0);
      reg_write(REG_BASE, 32'h0234_5600);
      reg_write(REG_STATUS, 32'h6);
      command(3'b001);
      ticks(40);
      axi_reset(4);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BUSY])
        fail($sformatf("STATUS %h after s_axi_aresetn during a save, expected busy", status));
      reg_expect(REG_BASE, 32'h0, '1, "after s_axi_aresetn during a save");
      status_wait_op();
      ops_settle(200, 1'b0);
      set_control(CONTROL_ALL);
      reg_write(REG_STATUS, 32'h6);
    endtask

    // two COMMAND writes back to back: the second finds STATUS.busy set and is rejected
    task automatic command_pair(logic [2:0] first, logic [2:0] second);
      int id [2];
      logic [31:0] status;
      push_op(op_of(first));
      id[0] = u_axi.write_start(REG_COMMAND, {29'b0, first}, 4'hF, 0, 0);
      id[1] = u_axi.write_start(REG_COMMAND, {29'b0, second}, 4'hF, 0, 0);
      write_finish(id[0], REG_COMMAND, 32'h0, 4'hF);
      write_finish(id[1], REG_COMMAND, 32'h0, 4'hF);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_REJECTED])
        fail($sformatf("STATUS %h after two COMMAND writes back to back, expected rejected", status));
      status_wait_op();
      ops_settle(200, 1'b0);
      reg_expect(REG_STATUS, 32'h6, 32'hF, "after two COMMAND writes back to back");
      reg_write(REG_STATUS, 32'h6);
    endtask

    task automatic test_saverestore();
      logic [31:0] status;
      u_mem.ready_pct = 60;
      u_mem.latency_min = 1;
      u_mem.latency_max = 30;
      all_sc_ready();
      positions_rotating();
      feed_all(GEN_ACCEPT, 64, COV_FULL);
      feed_all(GEN_RANDOM, scale);
      drain();
      reg_write(REG_BASE, 32'h0040_0000 + 32'($urandom_range(0, 255)) * 32);
      save_check();

      // rejected commands: two bits, and any command while busy
      command(3'b011, 1'b1);
      reg_expect(REG_STATUS, 32'h4, 32'h7, "after save and restore at once");
      reg_write(REG_STATUS, 32'h4);
      command(3'b001);
      reg_expect(REG_STATUS, 32'h1, 32'h1, "just after an accepted save");
      command(3'b010, 1'b1);
      command(3'b100, 1'b1);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BUSY] || !status[STATUS_REJECTED])
        fail($sformatf("STATUS %h after commands during a save, expected busy and rejected", status));
      status_wait_idle();
      ops_settle(200, 1'b0);
      reg_expect(REG_STATUS, 32'h6, 32'h7, "after the save");
      reg_write(REG_STATUS, 32'h6);

      // restore from contents never written, then from a copy
      restore_from(32'h0080_0000);
      feed_all(GEN_RANDOM, scale);
      drain();
      reg_write(REG_BASE, 32'h00C0_0000);
      save_check();
      restore_from(32'h0040_0000 + 32'h20 * 32'($urandom_range(0, 63)));
      reg_write(REG_BASE, 32'h0100_0000);
      save_check();

      // clear, then every block passes at first
      clear_records();
      feed_all(GEN_RANDOM, scale / 2);
      drain();

      // commands during traffic
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < TILES; i++)
          set_sc_mode(i, SC_RANDOM, 85);
        feed_all(GEN_RANDOM, scale);
        ticks($urandom_range(10, 100));
        case (round % 3)
          0: begin
            reg_write(REG_BASE, 32'h0200_0000 + 32'($urandom_range(0, 1023)) * 32);
            command(3'b001);
          end
          1: begin
            reg_write(REG_BASE, 32'h0080_0000);
            command(3'b010);
          end
          default:
            command(3'b100);
        endcase
        status_wait_idle();
        ops_settle(200, 1'b0);
        reg_expect(REG_STATUS, 32'h2, 32'h7, "after a command during traffic");
        reg_write(REG_STATUS, 32'h2);
        drain();
      end

      // blocks around the hold, and commands back to back
      u_mem.ready_pct = 100;
      u_mem.latency_min = 1;
      u_mem.latency_max = 4;
      all_sc_ready();
      hold_sweep(OP_RESTORE, 2, 8);
      hold_sweep(OP_CLEAR, 2, 8);
      hold_sweep(OP_SAVE, 2, 8);
      base_held();
      reg_write(REG_STATUS, 32'h6);
      command_pair(3'b100, 3'b001);
      command_pair(3'b001, 3'b010);

      // long read latency: no more than 16 reads outstanding
      u_mem.ready_pct = 100;
      u_mem.latency_min = 40;
      u_mem.latency_max = 60;
      restore_from(32'h0100_0000);
      if (u_mem.peak_outstanding < 16)
        $display("note: at most %0d reads were outstanding", u_mem.peak_outstanding);
      u_mem.latency_min = 1;
      u_mem.latency_max = 8;
      reg_write(REG_BASE, 32'h0300_0000);
      save_check();
      check_counters();
    endtask

    task automatic test_bist();
      logic [31:0] status;
      logic [33:0] tap_status;
      logic [63:0] captured;
      bit saw_running;
      bit rejected_once;
      all_sc_ready();

      // status before the first run
      reg_expect(REG_BIST_STATUS, 32'h0, 32'h7, "before any BIST run");
      tap_bist_status(tap_status);
      if (tap_status[1:0] !== 2'b00)
        fail($sformatf("TAP BIST_STATUS before any run is %h", tap_status));

      // R8: BIST in mid-traffic, a command during it is rejected
      prime(16'h0000, 16'h0400);
      tap_ir(IR_BIST_RUN);
      for (int i = 0; i < TILES; i++)
        set_sc_mode(i, SC_RANDOM, 90);
      feed_all(GEN_RANDOM, 2 * scale);
      reg_write(REG_STATUS, 32'h6);
      ticks(100);
      push_op(OP_BIST);
      tap_dr(1, 64'h1, captured);
      saw_running = 1'b0;
      rejected_once = 1'b0;
      for (int k = 0; k < 400; k++) begin
        reg_read(REG_BIST_STATUS, status);
        if (status[2] && !rejected_once) begin
          saw_running = 1'b1;
          reg_write(REG_STATUS, 32'h6);
          command(3'b001, 1'b1);
          reg_expect(REG_STATUS, 32'h4, 32'h4, "after a command during BIST");
          reg_write(REG_STATUS, 32'h4);
          rejected_once = 1'b1;
        end
        if (status[0] && !status[2])
          break;
        ticks(16);
      end
      if (!saw_running)
        fail("BIST_STATUS.running was never seen");
      bist_wait_done();
      ops_settle(200, 1'b0);
      bist_check_pass("after a run in mid-traffic");
      reg_expect(REG_STATUS, 32'h0, 32'h3, "after a BIST run");
      feed_all(GEN_STRADDLE, 32, COV_FULL);
      drain();
      check_counters();
      save_check();

      // R8: BIST during a save, which completes with the old records
      prime(16'h1000, 16'h2000);
      u_mem.ready_pct = 50;
      u_mem.latency_max = 12;
      reg_write(REG_BASE, 32'h0020_0000);
      tap_ir(IR_BIST_RUN);
      command(3'b001);
      wait (op_started || ops.size() == 0);
      push_op(OP_BIST);
      tap_dr(1, 64'h1, captured);
      status_wait_idle();
      bist_wait_done();
      ops_settle(500, 1'b0);
      if (saves_done == 0)
        fail("the save did not finish before BIST");
      bist_check_pass("after a run during a save");
      reg_write(REG_STATUS, 32'h6);
      reg_write(REG_BASE, 32'h0040_0000);
      save_check();
      for (int k = 0; k < RECORDS; k++)
        if (u_mem.peek(record_address(32'h0040_0000, k / 64, k % 64)) !== CLEARED_RECORD)
          fail($sformatf("record %0d is not 0xFFFF after BIST", k));

      // BIST_RUN with bit 0 clear starts nothing
      prime(16'h2000, 16'h3000);
      tap_ir(IR_BIST_RUN);
      tap_dr(1, 64'h0, captured);
      ticks(200);
      reg_expect(REG_BIST_STATUS, 32'h3, 32'h7, "after BIST_RUN with bit 0 clear");
      feed_all(GEN_RANDOM, scale / 2);
      drain();

      // trst_n during a run: it goes on
      feed_all(GEN_RANDOM, scale);
      tap_bist_run();
      ticks(80);
      u_tap.pulse_trst(20.0, 1'b1);
      tap_idcode_check("after trst_n during BIST");
      bist_wait_done();
      ops_settle(500, 1'b0);
      bist_check_pass("after trst_n during the run");
      drain();

      // blocks around the hold, a COMMAND against the request, status across rst_n
      all_sc_ready();
      hold_sweep(OP_BIST, 4, 0);
      command_bist_race();
      bist_status_across_reset();

      // rst_n during a run: status returns to 0 and March data never reaches a block
      prime(16'h2000, 16'h3000);
      snapshot_stale();
      tap_bist_run();
      saw_running = 1'b0;
      for (int k = 0; k < 200 && !saw_running; k++) begin
        reg_read(REG_BIST_STATUS, status);
        saw_running = status[2];
      end
      ticks($urandom_range(50, 300));
      for (int k = 0; k < RECORDS; k++)
        stale_records[k / POSITIONS][k % POSITIONS] = '0;
      core_reset(8 + $urandom_range(0, 8));
      stale_probe(16);
      wait_ready();
      ops.delete();
      reg_expect(REG_BIST_STATUS, 32'h0, 32'h7, "after rst_n during BIST");
      tap_bist_status(tap_status);
      if (tap_status[1:0] !== 2'b00)
        fail($sformatf("TAP BIST_STATUS after rst_n during BIST is %h", tap_status));
      drain();
      check_counters();
      save_check();
    endtask

    // a save written on edges around a BIST request: accepted, it runs first and BIST follows
    task automatic command_bist_race();
      int updates;
      int id;
      bit scan_done;
      bit rejected;
      int taken;
      int refused;
      int saves_before;
      logic [31:0] status;
      logic [63:0] captured;
      taken = 0;
      refused = 0;
      u_mem.ready_pct = 100;
      all_sc_ready();
      for (int offset = 2; offset < 18 && refused < 3; offset++) begin
        prime(16'h2000, 16'h6000);
        tap_ir(IR_BIST_RUN);
        reg_write(REG_STATUS, 32'h6);
        reg_write(REG_BASE, 32'h0070_0000);
        saves_before = saves_done;
        updates = u_tap.updates;
        scan_done = 1'b0;
        fork
          begin
            tap_dr(1, 64'h1, captured);
            scan_done = 1'b1;
          end
        join_none
        wait (u_tap.updates != updates);
        ticks(2 * offset + 4);
        do
          tick();
        while (!axi_edge_next);
        push_op(OP_SAVE);
        push_op(OP_BIST);
        bist_follows = 1'b1;
        id = u_axi.write_start(REG_COMMAND, 32'h1, 4'hF, 0, 0);
        write_finish(id, REG_COMMAND, 32'h0, 4'hF);
        ticks(24);
        reg_read(REG_STATUS, status);
        rejected = status[STATUS_REJECTED];
        $display("COMMAND %0d cycles after Update-DR of BIST_RUN: %s", 2 * offset + 4, rejected ? "rejected" : "accepted");
        if (rejected) begin
          refused++;
          if (op_started)
            fail("a rejected COMMAND started a save");
          else if (ops.size() > 0 && ops[0].kind == OP_SAVE)
            void'(ops.pop_front());
          bist_follows = 1'b0;
        end else begin
          taken++;
        end
        wait (scan_done);
        status_wait_idle();
        bist_wait_done();
        ops_settle(1000, 1'b0);
        hold_gap = 1'b0;
        bist_follows = 1'b0;
        reg_read(REG_STATUS, status);
        if (status[STATUS_BUSY] || status[STATUS_DONE] !== !rejected)
          fail($sformatf("STATUS %h after a %s COMMAND and BIST", status, rejected ? "rejected" : "accepted"));
        if (saves_done != saves_before + (rejected ? 0 : 1))
          fail("the save before BIST did not write every record");
        bist_check_pass("after a run that met a COMMAND");
        stale_probe(4);
        drain();
      end
      $display("COMMAND against BIST request: %0d accepted and run first, %0d rejected", taken, refused);
      if (taken == 0 || refused == 0)
        fail("bench: the COMMAND sweep did not reach both sides of the BIST request");
      reg_write(REG_STATUS, 32'h6);
    endtask

    // BIST_STATUS reads 0 from the assertion of rst_n until the first BIST run after it ends
    task automatic bist_status_across_reset();
      logic [33:0] tap_status;
      logic [31:0] status;
      bist_check_pass("before rst_n");
      reg_write(REG_STATUS, 32'h6);
      tap_ir(IR_BIST_STATUS);
      core_reset_assert();
      reg_expect(REG_BIST_STATUS, 32'h0, 32'h3, "while rst_n is low");
      reg_expect(REG_BIST_FAIL, 32'h0, '1, "while rst_n is low");
      value_while_reset(REG_STATUS, 32'h9, 32'h9, "while rst_n is low");
      tap_bist_status(tap_status);
      if (tap_status !== 34'h0)
        fail($sformatf("TAP BIST_STATUS while rst_n is low is %h", tap_status));
      ticks(4);
      core_reset_release();
      reg_expect(REG_BIST_STATUS, 32'h0, 32'h3, "after rst_n, before a BIST run");
      wait_ready();
      reg_expect(REG_STATUS, 32'h0, 32'hF, "after the clear that follows rst_n");
      tap_bist_status(tap_status);
      if (tap_status !== 34'h0)
        fail($sformatf("TAP BIST_STATUS after rst_n, before a BIST run, is %h", tap_status));
      tap_bist_run();
      for (int k = 0; k < 100; k++) begin
        reg_read(REG_BIST_STATUS, status);
        if (status[2]) begin
          if (status[1:0] !== 2'b00)
            fail($sformatf("BIST_STATUS %h during the first run after rst_n", status));
          break;
        end
      end
      bist_wait_done();
      ops_settle(500, 1'b0);
      bist_check_pass("after the first run after rst_n");
      reg_expect(REG_STATUS, 32'h0, 32'h2, "after a BIST run");
    endtask

    task automatic value_while_reset(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string what);
      reg_expect(addr, value, mask, what);
      if (rst_n !== 1'b0)
        fail("bench: rst_n rose before a read meant for its low time");
    endtask

    task automatic test_tap();
      logic [63:0] captured;
      logic [3:0] code;
      logic [63:0] pattern;
      logic [33:0] tap_status;

      // IDCODE straight after Test-Logic-Reset
      set_clk_running(1'b0);
      u_tap.reset_by_tms();
      tap_idcode_check("after Test-Logic-Reset");
      tap_ir(IR_IDCODE);
      tap_idcode_check("by instruction");

      // BYPASS, and every unused code acts as BYPASS
      for (int k = 0; k < 16; k++) begin
        code = 4'(k);
        if (code == IR_IDCODE || code == IR_SCAN_MODE || code == IR_BIST_RUN || code == IR_BIST_STATUS)
          continue;
        tap_ir(code);
        pattern = {32'b0, $urandom()};
        tap_dr(33, pattern, captured);
        if (captured[0] !== 1'b0 || captured[32:1] !== pattern[31:0])
          fail($sformatf("instruction %h: bypass shifted %h for %h", code, captured[32:0], pattern[31:0]));
      end

      // SCAN_MODE is written and read back with the core clock stopped
      tap_ir(IR_SCAN_MODE);
      tap_dr(1, 64'h1, captured);
      if (captured[0] !== 1'b0)
        fail("SCAN_MODE is not 0 after reset");
      tap_dr(1, 64'h0, captured);
      if (captured[0] !== 1'b1)
        fail("SCAN_MODE did not keep a 1");
      tap_dr(1, 64'h1, captured);
      u_tap.pulse_trst(20.0, 1'b1);
      tap_idcode_check("after trst_n");
      tap_ir(IR_SCAN_MODE);
      tap_dr(1, 64'h0, captured);
      if (captured[0] !== 1'b0)
        fail("test_mode did not fall with trst_n");

      // Test-Logic-Reset by tms clears test_mode, and Capture-DR loads it
      tap_ir(IR_SCAN_MODE);
      tap_dr(1, 64'h1, captured);
      tap_dr(1, 64'h1, captured);
      if (captured[0] !== 1'b1)
        fail("SCAN_MODE capture did not load test_mode");
      u_tap.reset_by_tms();
      tap_ir(IR_SCAN_MODE);
      tap_dr(1, 64'h0, captured);
      if (captured[0] !== 1'b0)
        fail("test_mode did not fall in Test-Logic-Reset entered by tms");

      // Test-Logic-Reset by tms from within a scan
      tap_ir(IR_BYPASS);
      u_tap.scan_dr_partial(5);
      u_tap.reset_by_tms();
      tap_idcode_check("after five cycles of tms high");
      set_clk_running(1'b1);
      ticks(4);

      // BIST through the TAP, read on both sides
      tap_bist_status(tap_status);
      if (tap_status[1:0] !== 2'b00)
        fail($sformatf("TAP BIST_STATUS before any run is %h", tap_status));
      prime(16'h3000, 16'h3000);
      tap_bist_run();
      bist_wait_done();
      ops_settle(500, 1'b0);
      bist_check_pass("after a TAP run");
      all_sc_ready();
      feed_all(GEN_STRADDLE, 16, COV_FULL);
      drain();
      check_counters();
    endtask

    task automatic test_bypass();
      all_sc_ready();
      prime(16'h3000, 16'h5000);
      positions_rotating();

      // odd tiles bypass, even tiles cull
      set_control(32'h0000_5501);
      feed_all(GEN_RANDOM, scale);
      feed_all(GEN_CULL, scale / 2);
      drain();
      check_counters();

      // global enable off with every tile bit set
      set_control(32'h0000_FF00);
      feed_all(GEN_CULL, scale / 2);
      feed_all(GEN_RANDOM, scale / 2);
      drain();
      check_counters();

      // set again: the records are as they were
      set_control(CONTROL_ALL);
      feed_all(GEN_RANDOM, scale);
      drain();
      check_counters();

      // enables changed while blocks flow and wait for the shader cores
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < TILES; i++)
          set_sc_mode(i, SC_RANDOM, 40);
        feed_all(GEN_RANDOM, scale);
        ticks(100);
        all_sc_ready();
        control_in_traffic({16'b0, 8'($urandom()), 7'b0, 1'($urandom_range(0, 3) != 0)});
        feed_all(GEN_RANDOM, scale / 2);
        drain();
      end
      set_control(CONTROL_ALL);
      check_counters();
      save_check();
    endtask

    // R1 and R2: bucket edges, far and negative depths, extreme slopes
    task automatic test_depth();
      logic [15:0] maxima [5];
      logic [255:0] rec;
      block_t b;
      int p;
      all_sc_ready();
      maxima[0] = 16'h0000;
      maxima[1] = 16'h0001;
      maxima[2] = 16'h7FFF;
      maxima[3] = 16'hFFFE;
      maxima[4] = 16'hFFFF;
      for (int k = 0; k < RECORDS; k++) begin
        p = k % POSITIONS;
        if (p < 40)
          rec = {16{maxima[p % 5]}};
        else if (p < 52)
          for (int q = 0; q < QUADS; q++)
            rec[16*q +: 16] = maxima[(q + p) % 5];
        else
          rec = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        u_mem.poke(record_address(32'h0050_0000, k / POSITIONS, p), rec);
      end
      restore_from(32'h0050_0000);

      // flat planes one bucket below, at and above each maximum
      for (int k = 0; k < 3 * 40 * TILES; k++) begin
        int i;
        int t;
        i = k / 120;
        p = (k % 120) / 3;
        t = int'(maxima[p % 5]) + (k % 3) - 1 + (i % 2);
        if (t < 0 || t > 16'hFFFF)
          continue;
        b = flat_block(6'(p), 16'(t), ($urandom_range(0, 1) == 1) ? '1 : partial_coverage());
        source[i].push_back(direct(b));
      end
      drain();

      // the R1 primitive at 0xFFFF8000 against cleared records, and 1 - 2^-28 exactly
      clear_records();
      for (int i = 0; i < TILES; i++)
        for (int k = 0; k < 8; k++) begin
          b = flat_block(6'(k), 16'hFFFF, '1);
          b.z0 = (k % 2 == 0) ? 32'h0FFF_F800 : 32'h0FFF_FFFF;
          source[i].push_back(direct(b));
          source[i].push_back(direct(b));
          b.z0 = 32'h1000_0000;
          source[i].push_back(direct(b));
        end
      drain();

      // R2: a primitive at 0.75, then one at 0.5 behind nothing nearer
      for (int i = 0; i < TILES; i++) begin
        b = flat_block(6'(20), 16'h0, '1);
        b.z0 = 32'h0C00_0000;
        source[i].push_back(direct(b));
        b.z0 = 32'h0800_0000;
        source[i].push_back(direct(b));
        b.z0 = 32'h0C00_0000;
        source[i].push_back(direct(b));
      end

      // planes reaching outside [0, 1) at uncovered pixels, and extreme slopes
      for (int i = 0; i < TILES; i++) begin
        p = 24 + i;
        b = flat_block(6'(p), 16'h0, 64'hFF00_0000_0000_0000);
        b.z0 = 32'hF000_0000;
        b.dzdx = 32'h0;
        b.dzdy = 32'h0260_0000;
        source[i].push_back(direct(b));
        b.cov = 64'h0000_0000_0000_0001;
        b.z0 = 32'h0FFF_FFFF;
        b.dzdx = 32'h7FFF_FFFF;
        b.dzdy = 32'h7FFF_FFFF;
        source[i].push_back(direct(b));
        b.cov = 64'h8000_0000_0000_0000;
        b.z0 = 32'h8000_0000;
        b.dzdx = 32'h7FFF_FFFF;
        b.dzdy = 32'h7FFF_FFFF;
        source[i].push_back(direct(b));
        b.cov = '1;
        b.z0 = 32'h7FFF_FFFF;
        b.dzdx = 32'h8000_0000;
        b.dzdy = 32'h8000_0000;
        source[i].push_back(direct(b));
        b.z0 = 32'h8000_0000;
        b.dzdx = 32'h8000_0000;
        b.dzdy = 32'h8000_0000;
        source[i].push_back(direct(b));
        b.z0 = 32'h0800_0000;
        b.dzdx = 32'hFFFF_FFFF;
        b.dzdy = 32'h0000_0001;
        source[i].push_back(direct(b));
        b.z0 = 32'h0000_0000;
        b.dzdx = 32'hFFFF_FFFF;
        b.dzdy = 32'hFFFF_FFFF;
        source[i].push_back(direct(b));
      end
      drain();

      // random planes of every size against random records
      for (int k = 0; k < RECORDS; k++)
        u_mem.poke(record_address(32'h0060_0000, k / POSITIONS, k % POSITIONS),
                   {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
      restore_from(32'h0060_0000);
      pos_random = 1'b1;
      pos_span = 64;
      for (int i = 0; i < TILES; i++)
        for (int k = 0; k < 3 * scale; k++)
          source[i].push_back(request(($urandom_range(0, 1) == 1) ? GEN_WILD : GEN_RANDOM, COV_RANDOM));
      drain();
      pos_random = 1'b0;
      check_counters();
      save_check();
    endtask

    // counters, each cleared alone

    task automatic counters_compare(string when);
      logic [31:0] value;
      for (int i = 0; i < TILES; i++)
        for (int c = 0; c < COUNTERS; c++) begin
          reg_read(counter_addr(i, c), value);
          if (value !== counters_held[i][c])
            fail($sformatf("tile %0d counter %0d reads %0d %s, expected %0d", i, c, value, when, counters_held[i][c]));
        end
    endtask

    // traffic that raises every counter of every tile
    task automatic counters_fill();
      positions_rotating();
      for (int i = 0; i < TILES; i++) begin
        feed(i, GEN_CULL, 2 + i);
        feed(i, GEN_ACCEPT, 3 + i, COV_FULL);
        feed(i, GEN_STRADDLE, 4 + i, COV_FULL);
      end
      drain();

      // a back-to-back pair at one position stalls at issue
      push_hazard_pair();
      drain();
      check_counters();

      for (int i = 0; i < TILES; i++)
        for (int c = 0; c < COUNTERS; c++) begin
          reg_read(counter_addr(i, c), counters_held[i][c]);
          if (counters_held[i][c] == 0)
            fail($sformatf("bench: tile %0d counter %0d is still 0 after the traffic meant to raise it", i, c));
        end
    endtask

    task automatic counter_clear_one(int i, int c);
      reg_write(counter_addr(i, c), $urandom(), 4'($urandom()));
      counters_held[i][c] = '0;
      counters_compare($sformatf("after the clear of tile %0d counter %0d", i, c));
    endtask

    // a clear that also hits a counter already cleared would not show, so the second pass runs
    // in the opposite order
    task automatic test_counters();
      logic [11:0] addr;
      all_sc_ready();
      prime(16'h4000, 16'h8000);
      counters_fill();

      // the unused words 6 and 7 of each tile
      for (int i = 0; i < TILES; i++)
        for (int c = COUNTERS; c < 8; c++) begin
          addr = 12'h100 + 12'(32 * i + 4 * c);
          reg_write(addr, $urandom(), 4'hF);
          reg_expect(addr, 32'h0, '1, "(an unused counter word)");
          counters_compare($sformatf("after a write to unused word %0d of tile %0d", c, i));
        end

      for (int i = 0; i < TILES; i++)
        for (int c = 0; c < COUNTERS; c++)
          counter_clear_one(i, c);

      counters_fill();
      for (int i = TILES - 1; i >= 0; i--)
        for (int c = COUNTERS - 1; c >= 0; c--)
          counter_clear_one(i, c);
      check_counters();
    endtask

    // faulty macros

    // the macros' model inverts the bits of +sram_fault in every word read, so March C- fails
    // on every macro
    task automatic test_bistfault();
      logic [63:0] mask;
      if (!$value$plusargs("sram_fault=%h", mask) || mask == '0)
        fail("bench: the bistfault run needs +sram_fault with a nonzero mask");
      reg_expect(REG_BIST_STATUS, 32'h0, 32'h7, "before any BIST run");
      tap_bist_run();
      bist_wait_done();
      ops_settle(500, 1'b0);
      bist_check("after a run on faulty macros", 32'hFFFF_FFFF);

      tap_bist_run();
      bist_wait_done();
      ops_settle(500, 1'b0);
      bist_check("after a second run on faulty macros", 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h0, 32'h3, "after BIST runs");
    endtask

    // reset in test mode

    // test_mode changes only while clk is stopped
    task automatic set_scan_mode(bit value);
      logic [63:0] captured;
      set_clk_running(1'b0);
      tap_ir(IR_SCAN_MODE);
      tap_dr(1, {63'b0, value}, captured);
      tap_dr(1, {63'b0, value}, captured);
      if (captured[0] !== value)
        fail($sformatf("SCAN_MODE reads %b after a write of %b", captured[0], value));
      set_clk_running(1'b1);
      ticks(4);
    endtask

    // clk edges from the release of a minimum-length rst_n to the edge at which rast_ready rises
    task automatic release_to_ready(output int edges);
      longint released;
      core_reset(8);
      released = cycle;
      while (rast_ready !== 8'hFF) begin
        tick();
        if (cycle - released > 400) begin
          fail("rast_ready did not rise after rst_n");
          break;
        end
      end
      edges = int'(cycle - released);
      ticks(8);
    endtask

    // the synchronizer is bypassed in test mode, which takes its two stages off the release
    task automatic test_testreset();
      int func_edges;
      int test_edges;
      int again_edges;
      logic [63:0] captured;
      ticks(4);
      release_to_ready(func_edges);
      set_scan_mode(1'b1);
      release_to_ready(test_edges);
      set_scan_mode(1'b0);
      release_to_ready(again_edges);
      $display("rst_n release to rast_ready: %0d edges in functional mode, %0d in test mode, %0d after it",
               func_edges, test_edges, again_edges);
      $display("FIGURE release_to_ready %0d", func_edges);
      $display("FIGURE release_to_ready_test %0d", test_edges);
      if (test_edges != func_edges - 2)
        fail($sformatf("test mode shortens the release by %0d edges, expected 2", func_edges - test_edges));
      if (again_edges != func_edges)
        fail($sformatf("release takes %0d edges after test mode was cleared, %0d before it", again_edges, func_edges));

      // trst_n ends test mode too
      set_scan_mode(1'b1);
      release_to_ready(test_edges);
      if (test_edges != func_edges - 2)
        fail($sformatf("release takes %0d edges in the second spell of test mode, expected %0d", test_edges,
                       func_edges - 2));
      set_clk_running(1'b0);
      u_tap.pulse_trst(20.0, 1'b1);
      tap_ir(IR_SCAN_MODE);
      tap_dr(1, 64'h0, captured);
      if (captured[0] !== 1'b0)
        fail("test_mode did not fall with trst_n");
      set_clk_running(1'b1);
      ticks(4);
      release_to_ready(again_edges);
      if (again_edges != func_edges)
        fail($sformatf("release takes %0d edges after trst_n, %0d before test mode", again_edges, func_edges));
    endtask

    function new();
      model = new();
      for (int k = 0; k < 4; k++)
        repeats[k] = 0;
      for (int i = 0; i < TILES; i++) begin
        offer[i] = 1'b0;
        offered_neutral[i] = 1'b0;
        has_next[i] = 1'b0;
        accept_next[i] = 1'b0;
        sc_hold[i] = 1'b0;
        measuring[i] = 1'b0;
        first_accept[i] = -1;
        first_quad[i] = -1;
        last_accept[i] = 0;
        last_quad[i] = 0;
        stated[i] = 0;
        pos_stride[i] = 1;
        pos_offset[i] = 0;
        pos_count[i] = 0;
        set_sc_mode(i, SC_READY);
        for (int c = 0; c < COUNTERS; c++) begin
          count_lo[i][c] = 0;
          count_hi[i][c] = (c == C_HAZARD) ? COUNT_TOP : 0;
        end
      end
    endfunction

    // several names, separated by commas, run in turn after one reset
    task automatic run();
      string names [$];
      int start;
      $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
      start = 0;
      for (int k = 0; k <= test_name.len(); k++)
        if (k == test_name.len() || test_name[k] == ",") begin
          names.push_back(test_name.substr(start, k - 1));
          start = k + 1;
        end
      foreach (names[n])
        if (names[n] == "testreset")
          scan_quiet = 1'b1;
      power_on_reset();
      foreach (names[n])
        run_one(names[n]);
      drain();
      if (ops.size() != 0)
        fail($sformatf("%0d record operation(s) never took place", ops.size()));
      if (repeats[0] > 3)
        $display("error: %0d cycles in all with an output high after the first edge of rst_n", repeats[0]);
      $display("%0d cycles, %0d core resets, %0d saves, %0d restores, %0d clears, %0d BIST runs, %0d errors",
               cycle, core_resets, saves_done, restores_done, clears_done, bists_done, total_errors());
      $display("FIGURE cycles %0d", cycle);
      if (total_errors() == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
    endtask

    task automatic run_one(string name);
      case (name)
        "workload": test_workload();
        "rates": test_rates();
        "order": test_order();
        "backpressure": test_backpressure();
        "resets": test_resets();
        "crossing": test_crossing();
        "registers": test_registers();
        "saverestore": test_saverestore();
        "bist": test_bist();
        "tap": test_tap();
        "bypass": test_bypass();
        "depth": test_depth();
        "counters": test_counters();
        "bistfault": test_bistfault();
        "testreset": test_testreset();
        default: fail($sformatf("no test named %s", name));
      endcase
    endtask

  endclass

  zcull_bench bench;

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.690;
    skew = period_ns / 8.0;
    u_axi.skew = skew;
    u_mem.skew = skew;
    forever begin
      #(period_ns / 2.0);
      if (clk_running || clk)
        clk = ~clk;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      edge_time = $realtime;
      #(skew);
      axi_clk_en = ~axi_clk_en;
      bench.drive_all();
      rast_valid = bench.d_rast_valid;
      rast_pos = bench.d_rast_pos;
      rast_cov = bench.d_rast_cov;
      rast_prim = bench.d_rast_prim;
      rast_z0 = bench.d_rast_z0;
      rast_dzdx = bench.d_rast_dzdx;
      rast_dzdy = bench.d_rast_dzdy;
      sc_ready = bench.d_sc_ready;
      scan_in = bench.d_scan_in;
      @(negedge clk);
      bench.sample_all();
      ->sampled;
    end
  end

  always @(pins_changed) begin
    rst_n = bench.want_rst_n;
    s_axi_aresetn = bench.want_aresetn;
    clk_running = bench.want_clk_running;
  end

  // main

  initial begin
    int watchdog_us;
    bench = new();
    void'($value$plusargs("test=%s", bench.test_name));
    void'($value$plusargs("seed=%d", bench.seed));
    void'($value$plusargs("scale=%d", bench.scale));
    void'($urandom(bench.seed));
    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        bench.fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    bench.run();
    $finish;
  end

endmodule

`timescale 1ns / 1ps

// The tile's minimum rst length. Two tiles start from drawn states: tile "short" runs from its
// state with random inputs for a while and then gets +pulse cycles of rst (1, the stated
// minimum), and tile "long" is held in rst for LONG_CYCLES (the top's functional length), both
// released at the same edge. From then on both get the same random blocks and quad credits,
// sent as the top sends them, on credits, and their credits, updates and quad transfers must
// agree in every cycle. +pulse=0 leaves the short tile without a reset, which must fail.
module zcull_tile_reset_tb;

  parameter int L = 16;

  localparam real CLK_PERIOD  = 0.690;
  localparam int  LONG_CYCLES = 10;
  localparam int  DIRTY_CYCLES = 9;
  localparam int  BLOCK_CREDITS = 8;
  localparam int  MIN_UPDATES = 500;
  localparam int  MIN_TRANSFERS = 1000;

  int pulse = 1;
  int cycles = 4000;
  int errors = 0;
  int updates = 0;
  int transfers = 0;
  int blocks = 0;
  int credits = 0;
  int pending = 0;
  bit checking = 1'b0;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  // inputs shared by both tiles
  logic         rst_short = 1'b0;
  logic         rst_long = 1'b1;
  logic         blk_valid = 1'b0;
  logic [5:0]   blk_pos = '0;
  logic [63:0]  blk_cov = '0;
  logic [15:0]  blk_prim = '0;
  logic [31:0]  blk_z0 = '0;
  logic [31:0]  blk_dzdx = '0;
  logic [31:0]  blk_dzdy = '0;
  logic [255:0] blk_record = '0;
  logic         blk_cull_en = 1'b0;
  logic         quad_credit = 1'b0;

  // outputs of each tile
  typedef struct packed {
    logic         blk_credit;
    logic         upd_valid;
    logic [5:0]   upd_pos;
    logic         upd_changed;
    logic [1:0]   upd_class;
    logic [255:0] upd_record;
    logic         quad_valid;
    logic [3:0]   quad_mask;
    logic [15:0]  quad_idx;
    logic [15:0]  quad_cov;
    logic [5:0]   quad_pos;
    logic [15:0]  quad_prim;
  } tile_out_t;

  // tile 0 is the short one, tile 1 the long one
  localparam int SHORT = 0;
  localparam int LONG = 1;

  tile_out_t  tile_out [2];
  logic [1:0] scan_out [2];
  logic       tile_rst [2];

  assign tile_rst[SHORT] = rst_short;
  assign tile_rst[LONG] = rst_long;

  tile_out_t short_out;
  tile_out_t long_out;

  assign short_out = tile_out[SHORT];
  assign long_out = tile_out[LONG];

  for (genvar k = 0; k < 2; k++) begin : g_tile
    zcull_tile #(.L(L)) u_tile (
      .clk         (clk),
      .rst         (tile_rst[k]),
      .blk_valid   (blk_valid),
      .blk_pos     (blk_pos),
      .blk_cov     (blk_cov),
      .blk_prim    (blk_prim),
      .blk_z0      (blk_z0),
      .blk_dzdx    (blk_dzdx),
      .blk_dzdy    (blk_dzdy),
      .blk_record  (blk_record),
      .blk_cull_en (blk_cull_en),
      .blk_credit  (tile_out[k].blk_credit),
      .upd_valid   (tile_out[k].upd_valid),
      .upd_pos     (tile_out[k].upd_pos),
      .upd_changed (tile_out[k].upd_changed),
      .upd_class   (tile_out[k].upd_class),
      .upd_record  (tile_out[k].upd_record),
      .quad_valid  (tile_out[k].quad_valid),
      .quad_mask   (tile_out[k].quad_mask),
      .quad_idx    (tile_out[k].quad_idx),
      .quad_cov    (tile_out[k].quad_cov),
      .quad_pos    (tile_out[k].quad_pos),
      .quad_prim   (tile_out[k].quad_prim),
      .quad_credit (quad_credit),
      .scan_en     (1'b0),
      .scan_in     (2'b00),
      .scan_out    (scan_out[k])
    );
  end

  // a random block: depths in [0, 1), slopes up to 2^-8 a pixel, positions now and then on four
  // positions so that blocks wait for each other's updates
  task automatic draw_block();
    blk_pos = 6'($urandom);
    if ($urandom_range(2) == 0) begin
      blk_pos = 6'($urandom_range(3));
    end
    blk_cov = {$urandom, $urandom};
    blk_prim = 16'($urandom);
    blk_z0 = $urandom & 32'h0FFF_FFFF;
    blk_dzdx = $signed($urandom) >>> 12;
    blk_dzdy = $signed($urandom) >>> 12;
    for (int word = 0; word < 8; word++) begin
      blk_record[32*word +: 32] = $urandom;
    end
    blk_cull_en = $urandom_range(7) != 0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("pulse=%d", pulse));
    void'($value$plusargs("cycles=%d", cycles));
    $display("tile reset: L = %0d, short rst %0d cycles, long rst %0d cycles", L, pulse,
             LONG_CYCLES);
    // the short tile runs from its drawn state with random inputs, then gets its pulse; the long
    // tile is held in rst from time 0, which the first rising edge follows, and both are released
    // at the same edge
    if (pulse < 0 || pulse >= LONG_CYCLES) begin
      $fatal(1, "pulse must lie in 0 to %0d", LONG_CYCLES - 1);
    end
    repeat (LONG_CYCLES - 1 - pulse) begin
      @(negedge clk);
      blk_valid = 1'($urandom);
      quad_credit = 1'($urandom);
      draw_block();
    end
    repeat (pulse) begin
      @(negedge clk);
      rst_short = 1'b1;
      blk_valid = 1'($urandom);
      quad_credit = 1'($urandom);
      draw_block();
    end
    @(negedge clk);
    rst_short = 1'b0;
    rst_long = 1'b0;
    blk_valid = 1'b0;
    quad_credit = 1'b0;
    credits = BLOCK_CREDITS;
    checking = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      #(CLK_PERIOD / 8);
      if (long_out.blk_credit) begin
        credits++;
      end
      if (long_out.quad_valid) begin
        pending++;
      end
      @(negedge clk);
      blk_valid = 1'b0;
      quad_credit = 1'b0;
      if (credits > 0 && $urandom_range(3) != 0) begin
        blk_valid = 1'b1;
        credits--;
        blocks++;
        draw_block();
      end
      if (pending > 0 && $urandom_range(2) != 0) begin
        quad_credit = 1'b1;
        pending--;
      end
    end
    $display("tile reset: %0d blocks, %0d updates, %0d quad transfers, %0d mismatches", blocks,
             updates, transfers, errors);
    if (updates < MIN_UPDATES || transfers < MIN_TRANSFERS) begin
      $display("error: too little traffic to judge");
      errors++;
    end
    if (errors == 0) begin
      $display("TILE RESET PASS");
    end else begin
      $display("TILE RESET FAIL");
    end
    $finish;
  end

  // valids and credits must agree in every cycle, and the fields wherever their valid is high
  always @(posedge clk) begin
    if (checking) begin
      #(CLK_PERIOD / 4);
      if ({short_out.blk_credit, short_out.upd_valid, short_out.quad_valid}
          !== {long_out.blk_credit, long_out.upd_valid, long_out.quad_valid}) begin
        report("valid or credit");
      end
      if (long_out.upd_valid) begin
        updates++;
        if ({short_out.upd_pos, short_out.upd_changed, short_out.upd_class, short_out.upd_record}
            !== {long_out.upd_pos, long_out.upd_changed, long_out.upd_class, long_out.upd_record}) begin
          report("update");
        end
      end
      if (long_out.quad_valid) begin
        transfers++;
        if ({short_out.quad_mask, short_out.quad_idx, short_out.quad_cov, short_out.quad_pos,
             short_out.quad_prim} !== {long_out.quad_mask, long_out.quad_idx, long_out.quad_cov,
             long_out.quad_pos, long_out.quad_prim}) begin
          report("quad transfer");
        end
      end
    end
  end

  function automatic void report(string what);
    errors++;
    if (errors <= 5) begin
      $display("error: %s differs at %0t", what, $time);
    end
  endfunction

endmodule

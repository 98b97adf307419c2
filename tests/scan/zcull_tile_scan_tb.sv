`timescale 1ns / 1ps

module zcull_tile_scan_tb;

  logic       clk;
  logic       scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  zcull_tile dut (
    .clk         (clk),
    .rst         (1'b1),
    .blk_valid   (1'b0),
    .blk_pos     (6'd0),
    .blk_cov     (64'd0),
    .blk_prim    (16'd0),
    .blk_z0      (32'd0),
    .blk_dzdx    (32'd0),
    .blk_dzdy    (32'd0),
    .blk_record  (256'd0),
    .blk_cull_en (1'b0),
    .blk_credit  (),
    .upd_valid   (),
    .upd_pos     (),
    .upd_changed (),
    .upd_class   (),
    .upd_record  (),
    .quad_valid  (),
    .quad_mask   (),
    .quad_idx    (),
    .quad_cov    (),
    .quad_pos    (),
    .quad_prim   (),
    .quad_credit (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_chain_check #(.CHAINS(2)) u_check (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .start    (1'b1)
  );

endmodule

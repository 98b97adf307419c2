module record_path #(
  parameter bit CHAIN_REGISTER = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_sync_n,
  input  logic         hold,
  input  logic         cull_en,
  output logic         path_idle,

  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic [5:0]   rast_pos,
  input  logic [63:0]  rast_cov,
  input  logic [15:0]  rast_prim,
  input  logic [31:0]  rast_z0,
  input  logic [31:0]  rast_dzdx,
  input  logic [31:0]  rast_dzdy,

  output logic         sc_valid,
  input  logic         sc_ready,
  output logic [3:0]   sc_mask,
  output logic [15:0]  sc_idx,
  output logic [15:0]  sc_cov,
  output logic [5:0]   sc_pos,
  output logic [15:0]  sc_prim,

  output logic         blk_valid,
  output logic [5:0]   blk_pos,
  output logic [63:0]  blk_cov,
  output logic [15:0]  blk_prim,
  output logic [31:0]  blk_z0,
  output logic [31:0]  blk_dzdx,
  output logic [31:0]  blk_dzdy,
  output logic [255:0] blk_record,
  output logic         blk_cull_en,
  input  logic         blk_credit,
  input  logic         upd_valid,
  input  logic [5:0]   upd_pos,
  input  logic         upd_changed,
  input  logic [1:0]   upd_class,
  input  logic [255:0] upd_record,
  input  logic         quad_valid,
  input  logic [3:0]   quad_mask,
  input  logic [15:0]  quad_idx,
  input  logic [15:0]  quad_cov,
  input  logic [5:0]   quad_pos,
  input  logic [15:0]  quad_prim,
  output logic         quad_credit,

  output logic         sram_ren,
  output logic [5:0]   sram_raddr,
  input  logic [255:0] sram_rdata,
  output logic         sram_wen,
  output logic [5:0]   sram_waddr,
  output logic [255:0] sram_wdata,

  input  logic         ops_active,
  input  logic         ops_ren,
  input  logic [5:0]   ops_raddr,
  input  logic         ops_wen,
  input  logic [5:0]   ops_waddr,
  input  logic [255:0] ops_wdata,
  input  logic [255:0] chain_in,
  output logic [255:0] chain_out,

  input  logic         bist_active,
  input  logic         bist_ren,
  input  logic [5:0]   bist_raddr,
  input  logic         bist_wen,
  input  logic [5:0]   bist_waddr,
  input  logic         bist_wdata_bit,
  input  logic         bist_cmp_en,
  input  logic         bist_expect,
  input  logic         bist_clear_fails,
  output logic [3:0]   bist_fail,

  output logic         ev_block_in,
  output logic [1:0]   ev_class,
  output logic [2:0]   ev_quads,
  output logic         ev_hazard
);

  localparam int CREDITS = 8;

  typedef struct packed {
    logic [5:0]  pos;
    logic [63:0] cov;
    logic [15:0] prim;
    logic [31:0] z0;
    logic [31:0] dzdx;
    logic [31:0] dzdy;
  } block_t;

  // rasterizer port register and skid
  block_t rast_block;
  logic   head_valid;
  block_t head;
  logic   skid_valid;
  logic   issue;
  logic   block_taken;

  assign rast_block = '{pos: rast_pos, cov: rast_cov, prim: rast_prim, z0: rast_z0, dzdx: rast_dzdx,
                        dzdy: rast_dzdy};

  port_input #(
    .WIDTH ($bits(block_t))
  ) u_port (
    .clk        (clk),
    .rst        (rst),
    .rst_sync_n (rst_sync_n),
    .hold       (hold),
    .in_valid   (rast_valid),
    .in_ready   (rast_ready),
    .in_data    (rast_block),
    .take       (block_taken),
    .pop        (issue),
    .head_valid (head_valid),
    .head_data  (head),
    .skid_valid (skid_valid)
  );

  // issue stage
  // A position leaves the scoreboard in the cycle in which its update sits in the tile's update
  // register, so a waiting block issues at the edge at which that update enters the top.
  logic [63:0] in_flight;
  logic [3:0]  credits;
  logic        credit_back;
  logic        returning;
  logic        waiting;
  logic        hazard;

  assign returning = upd_valid && (upd_pos == head.pos);
  assign waiting   = in_flight[head.pos] && !returning;
  assign issue     = head_valid && (credits != 4'd0) && !waiting;
  assign hazard    = head_valid && waiting;

  // a set and a clear of one bit at one edge leave it set
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      for (int p = 0; p < 64; p++) begin
        if (issue && head.pos == 6'(p)) begin
          in_flight[p] <= 1'b1;
        end else if (upd_valid && upd_pos == 6'(p)) begin
          in_flight[p] <= 1'b0;
        end
      end
    end
  end

  // A credit returned in the cycle of an issue is counted at the next edge. Both counts are
  // formed ahead, so the late issue only selects one.
  logic [3:0] credits_up;
  logic [3:0] credits_down;

  assign credits_up   = credits + 4'd1;
  assign credits_down = credits - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits     <= 4'(CREDITS);
      credit_back <= 1'b0;
    end else begin
      if (credit_back && !issue) begin
        credits <= credits_up;
      end else if (!credit_back && issue) begin
        credits <= credits_down;
      end
      credit_back <= blk_credit;
    end
  end

  // block during the sram read
  logic   read_valid;
  block_t read_block;
  logic   read_cull_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_block   <= head;
    read_cull_en <= cull_en;
  end

  // maintenance and bist requests
  logic         mnt_select;
  logic         mnt_ren;
  logic [5:0]   mnt_raddr;
  logic         mnt_wen;
  logic         mnt_write;
  logic [5:0]   mnt_write_addr;
  logic [255:0] mnt_write_data;

  assign mnt_write      = bist_active ? bist_wen : ops_wen;
  assign mnt_write_addr = bist_active ? bist_waddr : ops_waddr;
  assign mnt_write_data = bist_active ? {256{bist_wdata_bit}} : ops_wdata;

  // A read of record_ops reaches the sram at the second edge after its request and the top
  // record register at the third. The sram reads the same word again one edge later, so that
  // the record register shows it for a second cycle and its sram input keeps a single mux
  // level. The slice of the read chain is selected in both cycles, which lines it up with the
  // register of the chain.
  logic       ops_read;
  logic       ops_read_sram;
  logic       ops_read_again;
  logic [3:0] chain_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      mnt_select <= 1'b0;
      mnt_ren    <= 1'b0;
      mnt_wen    <= 1'b0;
    end else begin
      mnt_select <= ops_active || bist_active;
      mnt_ren    <= bist_active ? bist_ren : (ops_ren || ops_read);
      mnt_wen    <= mnt_write;
    end
  end

  always_ff @(posedge clk) begin
    mnt_raddr <= bist_active ? bist_raddr : ops_raddr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ops_read       <= 1'b0;
      ops_read_sram  <= 1'b0;
      ops_read_again <= 1'b0;
      chain_select   <= '0;
    end else begin
      ops_read       <= ops_ren && !bist_active;
      ops_read_sram  <= ops_read;
      ops_read_again <= ops_read_sram;
      chain_select   <= {4{ops_read_sram || ops_read_again}};
    end
  end

  // top update register
  // A maintenance write takes the same address and data registers, because no update is
  // in flight while the maintenance bus owns the srams. The sram write port then needs no mux.
  // The registers load in every cycle and only the valid bits qualify them.
  logic         update_valid;
  logic [5:0]   update_pos;
  logic [1:0]   update_class;
  logic [255:0] update_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_pos    <= upd_valid ? upd_pos : mnt_write_addr;
    update_class  <= upd_class;
    update_record <= upd_valid ? upd_record : mnt_write_data;
  end

  // write register, the record written at the last edge
  logic         written_valid;
  logic [5:0]   written_pos;
  logic [255:0] written_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_pos    <= update_pos;
    written_record <= update_record;
  end

  // sram ports
  assign sram_ren   = mnt_select ? mnt_ren : head_valid;
  assign sram_raddr = mnt_select ? mnt_raddr : head.pos;
  assign sram_wen   = update_valid || mnt_wen;
  assign sram_waddr = update_pos;
  assign sram_wdata = update_record;

  // top record register: update register, then write register, then sram
  // The sources are matched at the issue edge, against the update that enters the update register
  // and the one that moves on to the write register at that edge. The selects are kept once per
  // macro, beside its part of the mux, and the sram data meets a single mux level.
  logic [3:0]   from_update;
  logic [3:0]   from_written;
  logic [255:0] record;

  always_ff @(posedge clk) begin
    if (rst) begin
      from_update  <= '0;
      from_written <= '0;
    end else begin
      from_update  <= {4{issue && returning}};
      from_written <= {4{issue && update_valid && (update_pos == head.pos)}};
    end
  end

  // the top record register also returns maintenance reads
  for (genvar k = 0; k < 4; k++) begin : g_forward
    always_ff @(posedge clk) begin
      if (from_update[k]) begin
        record[64*k +: 64] <= update_record[64*k +: 64];
      end else if (from_written[k]) begin
        record[64*k +: 64] <= written_record[64*k +: 64];
      end else begin
        record[64*k +: 64] <= sram_rdata[64*k +: 64];
      end
    end
  end

  assign blk_record = record;

  // maintenance read chain, one record wide, towards record_ops
  logic [255:0] chain_merge;

  for (genvar k = 0; k < 4; k++) begin : g_chain
    assign chain_merge[64*k +: 64] = chain_in[64*k +: 64]
                                     | (record[64*k +: 64] & {64{chain_select[k]}});
  end

  if (CHAIN_REGISTER) begin : g_chain_register
    always_ff @(posedge clk) begin
      chain_out <= chain_merge;
    end
  end else begin : g_chain_through
    assign chain_out = chain_merge;
  end

  // block to the tile
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    blk_pos     <= read_block.pos;
    blk_cov     <= read_block.cov;
    blk_prim    <= read_block.prim;
    blk_z0      <= read_block.z0;
    blk_dzdx    <= read_block.dzdx;
    blk_dzdy    <= read_block.dzdy;
    blk_cull_en <= read_cull_en;
  end

  // bist compare, delayed to meet the read data in the top record register
  logic [2:0] compare_delay;
  logic [2:0] expect_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_delay <= '0;
    end else begin
      compare_delay <= {compare_delay[1:0], bist_cmp_en};
    end
  end

  always_ff @(posedge clk) begin
    expect_delay <= {expect_delay[1:0], bist_expect};
  end

  for (genvar k = 0; k < 4; k++) begin : g_macro
    bist_compare u_compare (
      .clk      (clk),
      .rst      (rst),
      .clear    (bist_clear_fails),
      .cmp_en   (compare_delay[2]),
      .expected (expect_delay[2]),
      .rdata    (record[64*k +: 64]),
      .fail     (bist_fail[k])
    );
  end

  // counter events, registered at the edge of the event so that only registers cross the spine
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_block_in <= 1'b0;
      ev_class    <= '0;
      ev_hazard   <= 1'b0;
    end else begin
      ev_block_in <= block_taken;
      ev_class    <= (update_valid && update_class != 2'd3) ? update_class + 2'd1 : 2'd0;
      ev_hazard   <= hazard;
    end
  end

  // idle once every block taken has returned its update and that update is written
  always_ff @(posedge clk) begin
    if (rst) begin
      path_idle <= 1'b1;
    end else begin
      path_idle <= !head_valid && !skid_valid && (in_flight == '0) && !update_valid
                   && (credits == 4'(CREDITS));
    end
  end

  // quad buffer and shader core port
  quad_buffer u_quads (
    .clk         (clk),
    .rst         (rst),
    .rst_sync_n  (rst_sync_n),
    .quad_valid  (quad_valid),
    .quad_mask   (quad_mask),
    .quad_idx    (quad_idx),
    .quad_cov    (quad_cov),
    .quad_pos    (quad_pos),
    .quad_prim   (quad_prim),
    .quad_credit (quad_credit),
    .sc_valid    (sc_valid),
    .sc_ready    (sc_ready),
    .sc_mask     (sc_mask),
    .sc_idx      (sc_idx),
    .sc_cov      (sc_cov),
    .sc_pos      (sc_pos),
    .sc_prim     (sc_prim),
    .quads_sent  (ev_quads)
  );

endmodule

module zcull_tile #(
  parameter int L = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         blk_valid,
  input  logic [5:0]   blk_pos,
  input  logic [63:0]  blk_cov,
  input  logic [15:0]  blk_prim,
  input  logic [31:0]  blk_z0,
  input  logic [31:0]  blk_dzdx,
  input  logic [31:0]  blk_dzdy,
  input  logic [255:0] blk_record,
  input  logic         blk_cull_en,
  output logic         blk_credit,
  output logic         upd_valid,
  output logic [5:0]   upd_pos,
  output logic         upd_changed,
  output logic [1:0]   upd_class,
  output logic [255:0] upd_record,
  output logic         quad_valid,
  output logic [3:0]   quad_mask,
  output logic [15:0]  quad_idx,
  output logic [15:0]  quad_cov,
  output logic [5:0]   quad_pos,
  output logic [15:0]  quad_prim,
  input  logic         quad_credit,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int PASSES = 16 / L;
  localparam int QUEUE  = (L == 16) ? 4 : 6;
  localparam int OW     = $clog2(QUEUE + 1);

  // block fields, with coverage in quad order
  typedef struct packed {
    logic             cull_en;
    logic [5:0]       pos;
    logic [15:0]      prim;
    logic [15:0][3:0] cov;
    logic [255:0]     record;
  } side_t;

  typedef struct packed {
    side_t       side;
    logic [31:0] z0;
    logic [31:0] dzdx;
    logic [31:0] dzdy;
  } block_t;

  typedef struct packed {
    logic [3:0][34:0] column_min;
    logic [3:0][34:0] column_max;
    logic [3:0][34:0] row_min;
    logic [3:0][34:0] row_max;
    logic             negative_x;
    logic             negative_y;
  } plane_t;

  assign scan_out = 2'b00;

  // input registers
  logic   reset;
  logic   in_valid;
  block_t in_block;
  logic   credit_in;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // The valid inputs are cleared by rst itself, not by its register, so that a block or a credit
  // in the first cycle after rst falls is taken, as the logic behind leaves reset on that edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid  <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      in_valid  <= blk_valid;
      credit_in <= quad_credit;
    end
  end

  // bit 2*dy+dx of quad q is pixel (2*qx+dx, 2*qy+dy)
  function automatic logic [15:0][3:0] quad_order(input logic [63:0] cov);
    for (int q = 0; q < 16; q++) begin
      for (int p = 0; p < 4; p++) begin
        quad_order[q][p] = cov[(2*(q/4) + p/2)*8 + 2*(q%4) + p%2];
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    in_block.side.cull_en <= blk_cull_en;
    in_block.side.pos     <= blk_pos;
    in_block.side.prim    <= blk_prim;
    in_block.side.cov     <= quad_order(blk_cov);
    in_block.side.record  <= blk_record;
    in_block.z0           <= blk_z0;
    in_block.dzdx         <= blk_dzdx;
    in_block.dzdy         <= blk_dzdy;
  end

  // input buffer
  logic   head_valid;
  block_t head_block;
  logic   take;
  logic   hold;

  block_buffer #(
    .WIDTH ($bits(block_t)),
    .DEPTH (8)
  ) u_buffer (
    .clk        (clk),
    .rst        (reset),
    .in_valid   (in_valid),
    .in_data    (in_block),
    .take       (take),
    .head_valid (head_valid),
    .head_data  (head_block)
  );

  // plane setup
  plane_t setup_next;
  logic   setup_valid;
  plane_t setup_plane;
  side_t  setup_side;

  plane_setup u_setup (
    .z0         (head_block.z0),
    .dzdx       (head_block.dzdx),
    .dzdy       (head_block.dzdy),
    .column_min (setup_next.column_min),
    .column_max (setup_next.column_max),
    .row_min    (setup_next.row_min),
    .row_max    (setup_next.row_max)
  );

  assign setup_next.negative_x = head_block.dzdx[31];
  assign setup_next.negative_y = head_block.dzdy[31];

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_valid <= 1'b0;
    end else if (!hold) begin
      setup_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      setup_plane <= setup_next;
      setup_side  <= head_block.side;
    end
  end

  // lane results, one slot per quad
  logic              lane_valid;
  side_t             lane_side;
  logic [15:0][15:0] lane_min;
  logic [15:0][15:0] lane_max;
  logic              lane_culled;
  logic              lane_accepted;
  logic [2:0]        inflight;

  if (L == 16) begin : g_single

    logic [15:0][15:0] eval_min;
    logic [15:0][15:0] eval_max;
    logic              lane_negative_x;
    logic              lane_negative_y;

    assign hold = 1'b0;

    plane_eval #(
      .L (L)
    ) u_eval (
      .column_min (setup_plane.column_min),
      .column_max (setup_plane.column_max),
      .row_min    (setup_plane.row_min),
      .row_max    (setup_plane.row_max),
      .min_bucket (eval_min),
      .max_bucket (eval_max)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid <= 1'b0;
      end else begin
        lane_valid <= setup_valid;
      end
    end

    always_ff @(posedge clk) begin
      lane_side       <= setup_side;
      lane_min        <= eval_min;
      lane_max        <= eval_max;
      lane_negative_x <= setup_plane.negative_x;
      lane_negative_y <= setup_plane.negative_y;
    end

    // block extremes are those of the corner quads that the slopes point to
    logic [3:0] min_corner;
    logic [3:0] max_corner;

    assign min_corner = {lane_negative_y ? 2'd3 : 2'd0, lane_negative_x ? 2'd3 : 2'd0};
    assign max_corner = {lane_negative_y ? 2'd0 : 2'd3, lane_negative_x ? 2'd0 : 2'd3};

    coarse_test u_coarse (
      .block_min (lane_min[min_corner]),
      .block_max (lane_max[max_corner]),
      .record    (lane_side.record),
      .culled    (lane_culled),
      .accepted  (lane_accepted)
    );

    assign inflight = 3'(setup_valid) + 3'(lane_valid);

  end else begin : g_passes

    // block extremes
    logic [15:0] corner_min_next;
    logic [15:0] corner_max_next;

    depth_bucket u_block_min (
      .column (setup_plane.negative_x ? setup_plane.column_min[3] : setup_plane.column_min[0]),
      .row    (setup_plane.negative_y ? setup_plane.row_min[3]    : setup_plane.row_min[0]),
      .bucket (corner_min_next)
    );

    depth_bucket u_block_max (
      .column (setup_plane.negative_x ? setup_plane.column_max[0] : setup_plane.column_max[3]),
      .row    (setup_plane.negative_y ? setup_plane.row_max[0]    : setup_plane.row_max[3]),
      .bucket (corner_max_next)
    );

    logic        corner_valid;
    plane_t      corner_plane;
    side_t       corner_side;
    logic [15:0] corner_min;
    logic [15:0] corner_max;

    always_ff @(posedge clk) begin
      if (reset) begin
        corner_valid <= 1'b0;
      end else if (!hold) begin
        corner_valid <= setup_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (!hold) begin
        corner_plane <= setup_plane;
        corner_side  <= setup_side;
        corner_min   <= corner_min_next;
        corner_max   <= corner_max_next;
      end
    end

    // class, registered ahead of the passes so that a culled block takes one cycle
    logic corner_culled;
    logic corner_accepted;

    coarse_test u_coarse (
      .block_min (corner_min),
      .block_max (corner_max),
      .record    (corner_side.record),
      .culled    (corner_culled),
      .accepted  (corner_accepted)
    );

    // An accepted block needs lanes only for its full quads, whose maxima update the record.
    // A straddling block needs them for every covered quad.
    logic [PASSES-1:0] corner_groups;

    for (genvar g = 0; g < PASSES; g++) begin : g_group
      logic [L-1:0] covered_quads;
      logic [L-1:0] full_quads;

      for (genvar j = 0; j < L; j++) begin : g_lane
        assign covered_quads[j] = |corner_side.cov[g*L + j];
        assign full_quads[j]    = &corner_side.cov[g*L + j];
      end

      assign corner_groups[g] = corner_accepted ? |full_quads : |covered_quads;
    end

    // Passes over those groups. The current group, the rows that its lanes read and
    // whether another pass follows are registered, so that neither the lanes nor the
    // hold of the earlier stages wait for the sequencer's logic.
    localparam int ROWS = L / 4;

    logic                  pass_valid;
    plane_t                pass_plane;
    side_t                 pass_side;
    logic                  pass_culled;
    logic                  pass_accepted;
    logic [PASSES-1:0]     pass_left;
    logic [1:0]            pass_group;
    logic                  pass_more;
    logic [ROWS-1:0][34:0] pass_row_min;
    logic [ROWS-1:0][34:0] pass_row_max;
    logic [PASSES-1:0]     pass_rest;
    logic [1:0]            first_group;
    logic [1:0]            next_group;

    function automatic logic [1:0] lowest(input logic [PASSES-1:0] groups);
      lowest = 2'd0;
      for (int g = PASSES - 1; g >= 0; g--) begin
        if (groups[g]) begin
          lowest = 2'(g);
        end
      end
    endfunction

    function automatic logic several(input logic [PASSES-1:0] groups);
      return (groups & (groups - 1'b1)) != '0;
    endfunction

    assign pass_rest   = pass_left & ~(PASSES'(1) << pass_group);
    assign first_group = lowest(corner_groups);
    assign next_group  = lowest(pass_rest);

    assign hold = pass_valid & pass_more;

    always_ff @(posedge clk) begin
      if (reset) begin
        pass_valid <= 1'b0;
      end else if (!hold) begin
        pass_valid <= corner_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (!hold) begin
        pass_plane    <= corner_plane;
        pass_side     <= corner_side;
        pass_culled   <= corner_culled;
        pass_accepted <= corner_accepted;
        pass_left     <= corner_groups;
        pass_group    <= first_group;
        pass_more     <= corner_side.cull_en & ~corner_culled & several(corner_groups);
        for (int r = 0; r < ROWS; r++) begin
          pass_row_min[r] <= corner_plane.row_min[int'(first_group) * ROWS + r];
          pass_row_max[r] <= corner_plane.row_max[int'(first_group) * ROWS + r];
        end
      end else begin
        pass_left     <= pass_rest;
        pass_group    <= next_group;
        pass_more     <= several(pass_rest);
        for (int r = 0; r < ROWS; r++) begin
          pass_row_min[r] <= pass_plane.row_min[int'(next_group) * ROWS + r];
          pass_row_max[r] <= pass_plane.row_max[int'(next_group) * ROWS + r];
        end
      end
    end

    logic [L-1:0][15:0] eval_min;
    logic [L-1:0][15:0] eval_max;

    plane_eval #(
      .L (L)
    ) u_eval (
      .column_min (pass_plane.column_min),
      .column_max (pass_plane.column_max),
      .row_min    (pass_row_min),
      .row_max    (pass_row_max),
      .min_bucket (eval_min),
      .max_bucket (eval_max)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid <= 1'b0;
      end else begin
        lane_valid <= pass_valid & ~hold;
      end
    end

    always_ff @(posedge clk) begin
      lane_side     <= pass_side;
      lane_culled   <= pass_culled;
      lane_accepted <= pass_accepted;
    end

    // Slots of groups that a block skips keep stale values. quad_cull and update_merge ignore
    // them, because the block is culled or bypassed, or those quads are uncovered or, in an
    // accepted block, not full.
    for (genvar g = 0; g < PASSES; g++) begin : g_slot
      always_ff @(posedge clk) begin
        if (pass_group == 2'(g)) begin
          lane_min[g*L +: L] <= eval_min;
          lane_max[g*L +: L] <= eval_max;
        end
      end
    end

    assign inflight = 3'(setup_valid) + 3'(corner_valid) + 3'(pass_valid) + 3'(lane_valid);

  end

  // admission
  // A block leaves the buffer only while the quad queue has room for it and for every block
  // ahead of it, so that a push never finds the queue full.
  logic [OW-1:0] occupancy;

  assign take = head_valid & ~hold & ((4'(inflight) + 4'(occupancy)) < 4'(QUEUE));

  // cull and update
  logic [15:0]       covered;
  logic [15:0]       full;
  logic [15:0]       survive;
  logic [15:0][15:0] record_next;
  logic              changed;
  logic [1:0]        block_class;

  for (genvar q = 0; q < 16; q++) begin : g_quad
    assign covered[q] = |lane_side.cov[q];
    assign full[q]    = &lane_side.cov[q];
  end

  quad_cull u_cull (
    .min_bucket (lane_min),
    .record     (lane_side.record),
    .covered    (covered),
    .cull_en    (lane_side.cull_en),
    .culled     ((L == 16) ? 1'b0 : lane_culled),
    .accepted   ((L == 16) ? 1'b0 : lane_accepted),
    .survive    (survive)
  );

  update_merge u_merge (
    .max_bucket  (lane_max),
    .record      (lane_side.record),
    .survive     (survive),
    .full        (full),
    .cull_en     (lane_side.cull_en),
    .culled      (lane_culled),
    .accepted    (lane_accepted),
    .record_next (record_next),
    .changed     (changed),
    .block_class (block_class)
  );

  // quad stream
  logic            send;
  logic [3:0]      send_slots;
  logic [3:0][3:0] send_idx;
  logic [3:0][3:0] send_cov;
  logic [5:0]      send_pos;
  logic [15:0]     send_prim;

  recompactor #(
    .DEPTH   (QUEUE),
    .CREDITS (8)
  ) u_recompactor (
    .clk           (clk),
    .rst           (reset),
    .push          (lane_valid & (|survive)),
    .push_mask     (survive),
    .push_cov      (lane_side.cov),
    .push_pos      (lane_side.pos),
    .push_prim     (lane_side.prim),
    .credit_return (credit_in),
    .occupancy     (occupancy),
    .send          (send),
    .send_slots    (send_slots),
    .send_idx      (send_idx),
    .send_cov      (send_cov),
    .send_pos      (send_pos),
    .send_prim     (send_prim)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      blk_credit <= 1'b0;
      upd_valid  <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      blk_credit <= take;
      upd_valid  <= lane_valid;
      quad_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    upd_pos     <= lane_side.pos;
    upd_changed <= changed;
    upd_class   <= block_class;
    upd_record  <= record_next;
    quad_mask   <= send_slots;
    quad_idx    <= send_idx;
    quad_cov    <= send_cov;
    quad_pos    <= send_pos;
    quad_prim   <= send_prim;
  end

endmodule

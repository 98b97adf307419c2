module quad_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_sync_n,
  input  logic        quad_valid,
  input  logic [3:0]  quad_mask,
  input  logic [15:0] quad_idx,
  input  logic [15:0] quad_cov,
  input  logic [5:0]  quad_pos,
  input  logic [15:0] quad_prim,
  output logic        quad_credit,
  output logic        sc_valid,
  input  logic        sc_ready,
  output logic [3:0]  sc_mask,
  output logic [15:0] sc_idx,
  output logic [15:0] sc_cov,
  output logic [5:0]  sc_pos,
  output logic [15:0] sc_prim,
  output logic [2:0]  quads_sent
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [3:0]  mask;
    logic [15:0] idx;
    logic [15:0] cov;
    logic [5:0]  pos;
    logic [15:0] prim;
  } transfer_t;

  // tile port register
  logic      in_valid;
  transfer_t in_transfer;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_transfer <= '{mask: quad_mask, idx: quad_idx, cov: quad_cov, pos: quad_pos, prim: quad_prim};
  end

  // Eight transfers are held: seven in the queue and one in the shader core port register.
  // A credit goes back as the shader core takes a transfer, so the tile never overfills them.
  localparam int SLOTS = DEPTH - 1;

  transfer_t  slot [SLOTS];
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [2:0] head_ptr;
  logic [3:0] stored;
  logic       moved;
  logic       available;
  logic       load;
  logic       taken;

  function automatic logic [2:0] advance(input logic [2:0] ptr);
    return (ptr == 3'(SLOTS - 1)) ? 3'd0 : ptr + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot[write_ptr] <= in_transfer;
    end
  end

  // The read pointer and the count follow a move into the port register one edge late, so
  // that sc_ready reaches only the port register and a few flops. Until they catch up, moved
  // marks the slot already copied, and stored may count eight.
  assign head_ptr  = moved ? advance(read_ptr) : read_ptr;
  assign available = (stored > 4'd1) || (stored == 4'd1 && !moved);
  assign taken     = sc_valid && sc_ready;
  assign load      = available && (!sc_valid || sc_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
      moved     <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= advance(write_ptr);
      end
      read_ptr <= head_ptr;
      stored   <= stored + 4'(in_valid) - 4'(moved);
      moved    <= load;
    end
  end

  // shader core port register, valid cleared one edge ahead of the buffer by the synchronized reset
  transfer_t out_transfer;
  transfer_t head;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || rst) begin
      sc_valid <= 1'b0;
    end else begin
      sc_valid <= available || (sc_valid && !sc_ready);
    end
  end

  // pointer values past the last slot never occur
  always_comb begin
    head = slot[0];
    for (int i = 1; i < SLOTS; i++) begin
      if (head_ptr == 3'(i)) begin
        head = slot[i];
      end
    end
  end

  // both values of the port register are formed ahead, so that sc_ready is its last select
  transfer_t offered;
  transfer_t kept;

  always_comb begin
    offered = available ? head : out_transfer;
    kept    = (available && !sc_valid) ? head : out_transfer;
    if (rst) begin
      offered.mask = '0;
      kept.mask    = '0;
    end
  end

  always_ff @(posedge clk) begin
    out_transfer <= sc_ready ? offered : kept;
  end

  assign sc_mask = out_transfer.mask;
  assign sc_idx  = out_transfer.idx;
  assign sc_cov  = out_transfer.cov;
  assign sc_pos  = out_transfer.pos;
  assign sc_prim = out_transfer.prim;

  // slots fill from 0 upwards, so the mask's ones are the quads of the transfer
  logic [2:0] mask_count;

  assign mask_count = 3'(sc_mask[0]) + 3'(sc_mask[1]) + 3'(sc_mask[2]) + 3'(sc_mask[3]);

  // credit and quads sent, registered at the edge of the transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      quad_credit <= 1'b0;
      quads_sent  <= '0;
    end else begin
      quad_credit <= taken;
      quads_sent  <= taken ? mask_count : 3'd0;
    end
  end

endmodule

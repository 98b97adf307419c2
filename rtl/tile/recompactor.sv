module recompactor #(
  parameter int DEPTH   = 4,
  parameter int CREDITS = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       push,
  input  logic [15:0]                push_mask,
  input  logic [15:0][3:0]           push_cov,
  input  logic [5:0]                 push_pos,
  input  logic [15:0]                push_prim,
  input  logic                       credit_return,
  output logic [$clog2(DEPTH+1)-1:0] occupancy,
  output logic                       send,
  output logic [3:0]                 send_slots,
  output logic [3:0][3:0]            send_idx,
  output logic [3:0][3:0]            send_cov,
  output logic [5:0]                 send_pos,
  output logic [15:0]                send_prim
);

  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int OW = $clog2(DEPTH + 1);
  localparam int CW = $clog2(CREDITS + 1);

  typedef struct packed {
    logic [15:0]      mask;
    logic [15:0][3:0] cov;
    logic [5:0]       pos;
    logic [15:0]      prim;
  } entry_t;

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] ptr);
    return (ptr == PW'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // block queue
  entry_t        queue [DEPTH];
  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  entry_t        head;

  // pointer values past the last entry never occur
  always_comb begin
    head = queue[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr == PW'(i)) begin
        head = queue[i];
      end
    end
  end

  // The entry at write_ptr is written in every cycle in which it is free, so that the late
  // push moves only the pointer.
  always_ff @(posedge clk) begin
    if (occupancy != OW'(DEPTH)) begin
      queue[write_ptr] <= '{mask: push_mask, cov: push_cov, pos: push_pos, prim: push_prim};
    end
  end

  // active block
  logic             active_valid;
  logic [15:0]      active_mask;
  logic [15:0][3:0] active_cov;
  logic [5:0]       active_pos;
  logic [15:0]      active_prim;
  logic [2:0]       active_left;

  logic [CW-1:0] credits;
  logic          done;
  logic          load;

  assign send = active_valid & (credits != '0);
  assign done = send & (active_left == 3'd1);
  assign load = (~active_valid | done) & (occupancy != '0);

  // selection of the next four survivors
  // The survivors below each quad are counted up to four as a thermometer code (bit k: more
  // than k) by a parallel prefix, so that the select and clear close in one cycle.
  function automatic logic [3:0] count_add(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    for (int n = 0; n < 4; n++) begin
      sum[n] = a[n] | b[n];
      for (int j = 0; j < n; j++) begin
        sum[n] = sum[n] | (a[j] & b[n-1-j]);
      end
    end
    return sum;
  endfunction

  logic [15:0][3:0] prefix [5];
  logic [15:0][3:0] below;
  logic [15:0]      taken;
  logic [3:0][15:0] slot_hit;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      prefix[0][i] = {3'b000, active_mask[i]};
    end
    for (int d = 0; d < 4; d++) begin
      for (int i = 0; i < 16; i++) begin
        if (i >= (1 << d)) begin
          prefix[d+1][i] = count_add(prefix[d][i], prefix[d][i-(1<<d)]);
        end else begin
          prefix[d+1][i] = prefix[d][i];
        end
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_quad
    if (i == 0) begin : g_first
      assign below[i] = 4'b0000;
    end else begin : g_rest
      assign below[i] = prefix[4][i-1];
    end
    assign taken[i]       = active_mask[i] & ~below[i][3];
    assign slot_hit[0][i] = active_mask[i] & ~below[i][0];
    assign slot_hit[1][i] = active_mask[i] & below[i][0] & ~below[i][1];
    assign slot_hit[2][i] = active_mask[i] & below[i][1] & ~below[i][2];
    assign slot_hit[3][i] = active_mask[i] & below[i][2] & ~below[i][3];
  end

  // transfer
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      send_idx[k] = 4'd0;
      send_cov[k] = 4'd0;
      for (int i = 0; i < 16; i++) begin
        send_idx[k] = send_idx[k] | ({4{slot_hit[k][i]}} & 4'(i));
        send_cov[k] = send_cov[k] | ({4{slot_hit[k][i]}} & active_cov[i]);
      end
    end
  end

  assign send_slots = prefix[4][15];
  assign send_pos   = active_pos;
  assign send_prim  = active_prim;

  // transfers needed by the head block
  logic [4:0] head_count;
  logic [2:0] head_left;

  always_comb begin
    head_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      head_count = head_count + 5'(head.mask[i]);
    end
  end

  assign head_left = 3'((head_count + 5'd3) >> 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
    end else begin
      active_valid <= load | (active_valid & ~done);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      active_mask <= head.mask;
      active_cov  <= head.cov;
      active_pos  <= head.pos;
      active_prim <= head.prim;
      active_left <= head_left;
    end else if (send) begin
      active_mask <= active_mask & ~taken;
      active_left <= active_left - 3'd1;
    end
  end

  // pointers and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      occupancy <= '0;
      credits   <= CW'(CREDITS);
    end else begin
      if (push) begin
        write_ptr <= advance(write_ptr);
      end
      if (load) begin
        read_ptr <= advance(read_ptr);
      end
      occupancy <= occupancy + OW'(push) - OW'(load);
      credits   <= credits - CW'(send) + CW'(credit_return);
    end
  end

endmodule

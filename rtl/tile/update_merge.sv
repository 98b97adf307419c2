module update_merge (
  input  logic [15:0][15:0] max_bucket,
  input  logic [15:0][15:0] record,
  input  logic [15:0]       survive,
  input  logic [15:0]       full,
  input  logic              cull_en,
  input  logic              culled,
  input  logic              accepted,
  output logic [15:0][15:0] record_next,
  output logic              changed,
  output logic [1:0]        block_class
);

  logic [15:0] lower;

  for (genvar q = 0; q < 16; q++) begin : g_quad
    assign lower[q] = cull_en & survive[q] & full[q] & (max_bucket[q] < record[q]);
    assign record_next[q] = lower[q] ? max_bucket[q] : record[q];
  end

  assign changed = |lower;

  // 0 culled, 1 accepted, 2 straddling, 3 bypassed
  always_comb begin
    if (!cull_en) begin
      block_class = 2'd3;
    end else if (culled) begin
      block_class = 2'd0;
    end else if (accepted) begin
      block_class = 2'd1;
    end else begin
      block_class = 2'd2;
    end
  end

endmodule

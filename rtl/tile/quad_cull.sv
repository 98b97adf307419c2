module quad_cull (
  input  logic [15:0][15:0] min_bucket,
  input  logic [15:0][15:0] record,
  input  logic [15:0]       covered,
  input  logic              cull_en,
  input  logic              culled,
  input  logic              accepted,
  output logic [15:0]       survive
);

  // The class flags are needed only where lanes skip the passes of culled and accepted blocks.
  for (genvar q = 0; q < 16; q++) begin : g_quad
    assign survive[q] = covered[q] & (~cull_en | accepted | (~culled & (min_bucket[q] <= record[q])));
  end

endmodule

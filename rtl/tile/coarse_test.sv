module coarse_test (
  input  logic [15:0]       block_min,
  input  logic [15:0]       block_max,
  input  logic [15:0][15:0] record,
  output logic              culled,
  output logic              accepted
);

  // Comparing each extreme with all sixteen maxima gives the result of comparing it with
  // the record's high and low, without a min/max tree in front of the compare.
  logic [15:0] beyond;
  logic [15:0] at_or_below;

  for (genvar q = 0; q < 16; q++) begin : g_quad
    assign beyond[q]      = block_min > record[q];
    assign at_or_below[q] = block_max <= record[q];
  end

  assign culled   = &beyond;
  assign accepted = ~culled & (&at_or_below);

endmodule

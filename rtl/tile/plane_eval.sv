module plane_eval #(
  parameter int L = 16
) (
  input  logic [3:0][34:0]     column_min,
  input  logic [3:0][34:0]     column_max,
  input  logic [L/4-1:0][34:0] row_min,
  input  logic [L/4-1:0][34:0] row_max,
  output logic [L-1:0][15:0]   min_bucket,
  output logic [L-1:0][15:0]   max_bucket
);

  // lane j takes quad column j % 4 of the quad row j / 4 among the rows given
  for (genvar j = 0; j < L; j++) begin : g_lane
    depth_bucket u_min (
      .column (column_min[j % 4]),
      .row    (row_min[j / 4]),
      .bucket (min_bucket[j])
    );

    depth_bucket u_max (
      .column (column_max[j % 4]),
      .row    (row_max[j / 4]),
      .bucket (max_bucket[j])
    );
  end

endmodule

// the test-mode reset bypass as one fixed cell, so that case analysis on test_mode stops rst_n
// at a pin that constraints can name. released is low whenever rst_n is, so in test mode the
// OR with it passes rst_n unchanged
module reset_bypass (
  input  logic test_mode,
  input  logic rst_n,
  input  logic released,
  output logic rst_sync_n
);

  AO21x2_ASAP7_75t_R u_cell (
    .A1 (rst_n),
    .A2 (test_mode),
    .B  (released),
    .Y  (rst_sync_n)
  );

endmodule

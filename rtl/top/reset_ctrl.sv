module reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       rst_sync_n,
  output logic       core_rst,
  output logic [7:0] tile_rst
);

  logic released;

  sync_cell u_rst_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (released)
  );

  // the synchronizer is bypassed in test mode so the tester drives the reset directly
  reset_bypass u_reset_bypass (
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .released   (released),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst <= !rst_sync_n;
    tile_rst <= {8{!rst_sync_n}};
  end

endmodule

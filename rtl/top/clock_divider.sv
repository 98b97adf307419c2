module clock_divider (
  input  logic clk,
  input  logic axi_clk_en,
  input  logic scan_en,
  output logic axi_clk
);

  clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule

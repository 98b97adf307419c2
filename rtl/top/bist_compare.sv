module bist_compare (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        cmp_en,
  input  logic        expected,
  input  logic [63:0] rdata,
  output logic        fail
);

  logic mismatch;

  assign mismatch = |(rdata ^ {64{expected}});

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fail <= 1'b0;
    end else if (cmp_en && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule

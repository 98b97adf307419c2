module depth_bucket (
  input  logic [34:0] column,
  input  logic [34:0] row,
  output logic [15:0] bucket
);

  // The integer part is added apart from the fraction, so that the clamp decision
  // waits only for the fraction's carry rather than for the top bits of a 36-bit sum.
  logic [28:0] fraction;
  logic [7:0]  whole;

  assign fraction = {1'b0, column[27:0]} + {1'b0, row[27:0]};
  assign whole    = {column[34], column[34:28]} + {row[34], row[34:28]};

  // clamp to [0, 1 - 2^-28]
  logic carry;
  logic below;
  logic above;

  assign carry = fraction[28];
  assign below = whole[7] & ~(carry & (whole == 8'hFF));
  assign above = ~whole[7] & (carry | (whole != 8'h00));

  assign bucket = below ? 16'h0000 : above ? 16'hFFFF : fraction[27:12];

endmodule

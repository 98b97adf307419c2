// a fixed buffer instance, so that constraints can name its output pin in every mode
module fixed_buf (
  input  logic a,
  output logic y
);

  BUFx4_ASAP7_75t_R u_buf (
    .A (a),
    .Y (y)
  );

endmodule

module zcull_tile (clk,
    scan_en,
    a,
    b,
    y,
    z,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input a;
 input b;
 output y;
 output z;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire both;
 wire either;
 wire state0;
 wire state1;
 wire enable;

 AND2x2_ASAP7_75t_R u_both (.A(a),
    .B(b),
    .Y(both));
 OR2x2_ASAP7_75t_R u_either (.A(a),
    .B(both),
    .Y(either));
 BUFx2_ASAP7_75t_R u_enable (.A(scan_en),
    .Y(enable));
 SDFHx1_ASAP7_75t_R u_first (.CLK(clk),
    .D(either),
    .SE(enable),
    .SI(scan_in[0]),
    .QN(state0));
 SDFHx1_ASAP7_75t_R u_second (.CLK(clk),
    .D(state0),
    .SE(enable),
    .SI(scan_in[1]),
    .QN(state1));
 BUFx2_ASAP7_75t_R u_scan_out0 (.A(state0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R u_scan_out1 (.A(state1),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_R u_output (.A(state1),
    .Y(y));
 AND2x2_ASAP7_75t_R u_gated (.A(state1),
    .B(b),
    .Y(z));
endmodule

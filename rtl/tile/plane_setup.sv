module plane_setup (
  input  logic [31:0]      z0,
  input  logic [31:0]      dzdx,
  input  logic [31:0]      dzdy,
  output logic [3:0][34:0] column_min,
  output logic [3:0][34:0] column_max,
  output logic [3:0][34:0] row_min,
  output logic [3:0][34:0] row_max
);

  // z0 + x*dzdx and y*dzdy for x, y in 0..7 need 35 bits, their sum 36
  logic [34:0] z;
  logic [34:0] dx;
  logic [34:0] dy;

  assign z  = {{3{z0[31]}}, z0};
  assign dx = {{3{dzdx[31]}}, dzdx};
  assign dy = {{3{dzdy[31]}}, dzdy};

  // The slope's sign picks the lower or upper pixel of each quad column and row.
  // It selects an addend rather than a sum, to keep the mux off the adders' outputs.
  logic negative_x;
  logic negative_y;

  assign negative_x = dzdx[31];
  assign negative_y = dzdy[31];

  logic [34:0] dx_min;
  logic [34:0] dx_max;
  logic [34:0] dy_min;
  logic [34:0] dy_max;
  logic [34:0] dx_last_min;
  logic [34:0] dx_last_max;
  logic [34:0] dy_last_min;
  logic [34:0] dy_last_max;

  assign dx_min      = negative_x ? dx : '0;
  assign dx_max      = negative_x ? '0 : dx;
  assign dy_min      = negative_y ? dy : '0;
  assign dy_max      = negative_y ? '0 : dy;
  assign dx_last_min = negative_x ? dx : dx << 1;
  assign dx_last_max = negative_x ? dx << 1 : dx;
  assign dy_last_min = negative_y ? dy : dy << 1;
  assign dy_last_max = negative_y ? dy << 1 : dy;

  // columns x = 0..7 as z0 + x*dzdx
  assign column_min[0] = z + dx_min;
  assign column_max[0] = z + dx_max;
  assign column_min[1] = z + (dx << 1) + dx_min;
  assign column_max[1] = z + (dx << 1) + dx_max;
  assign column_min[2] = z + (dx << 2) + dx_min;
  assign column_max[2] = z + (dx << 2) + dx_max;
  assign column_min[3] = z + (dx << 3) - dx_last_min;
  assign column_max[3] = z + (dx << 3) - dx_last_max;

  // rows y = 0..7 as y*dzdy
  assign row_min[0] = dy_min;
  assign row_max[0] = dy_max;
  assign row_min[1] = (dy << 1) + dy_min;
  assign row_max[1] = (dy << 1) + dy_max;
  assign row_min[2] = (dy << 2) + dy_min;
  assign row_max[2] = (dy << 2) + dy_max;
  assign row_min[3] = (dy << 3) - dy_last_min;
  assign row_max[3] = (dy << 3) - dy_last_max;

endmodule

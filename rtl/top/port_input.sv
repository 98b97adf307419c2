module port_input #(
  parameter int WIDTH = 182
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_sync_n,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             take,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             skid_valid
);

  logic             skid_next;
  logic             head_load;
  logic [WIDTH-1:0] skid_data;

  assign take      = in_valid && in_ready;
  assign head_load = pop || !head_valid;
  assign skid_next = !pop && (skid_valid || (take && head_valid));

  // port register, the head of the issue stage
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid || take;
      end
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : in_data;
    end
  end

  // skid, loaded whenever it is free so that its enable stays off the issue path
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // Ready is cleared by the synchronized reset, one edge before the registers behind it,
  // so that no block is taken while they are in reset.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !hold && !skid_next;
    end
  end

endmodule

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

  logic [1:0]            slot_valid;
  logic [1:0][WIDTH-1:0] slot_data;
  logic                  read_slot;
  logic                  write_slot;
  logic                  skid_next;

  assign take       = in_valid && in_ready;
  assign head_valid = slot_valid[read_slot];
  assign head_data  = slot_data[read_slot];
  assign skid_valid = &slot_valid;
  assign skid_next  = !pop && (skid_valid || (take && head_valid));

  // Two slots, written and read in turn. The issue decision arrives late from the tiles'
  // updates, so it moves only the read pointer and the valid bits and drives no wide enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      if (take) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot             <= !write_slot;
      end
      if (pop) begin
        slot_valid[read_slot] <= 1'b0;
        read_slot             <= !read_slot;
      end
    end
  end

  // each slot loads whenever it is free, so that its enable stays off the issue path
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!slot_valid[slot]) begin
        slot_data[slot] <= in_data;
      end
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

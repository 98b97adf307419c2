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

  localparam int GROUPS      = 4;
  localparam int GROUP_WIDTH = (WIDTH + GROUPS - 1) / GROUPS;

  logic [1:0]              slot_valid;
  logic [1:0]              slot_valid_next;
  logic [1:0][WIDTH-1:0]   slot_data;
  logic                    read_slot;
  logic                    read_slot_next;
  logic                    write_slot;
  logic                    skid_next;
  logic [GROUPS-1:0]       select_copy;
  logic [1:0][GROUPS-1:0]  free_copy;

  assign take       = in_valid && in_ready;
  assign head_valid = slot_valid[read_slot];
  assign skid_valid = &slot_valid;
  assign skid_next  = !pop && (skid_valid || (take && head_valid));

  // Two slots, written and read in turn. The issue decision arrives late from the tiles'
  // updates, so it moves only the read pointer and the valid bits and drives no wide enable.
  always_comb begin
    slot_valid_next = slot_valid;
    read_slot_next  = read_slot;
    if (take) begin
      slot_valid_next[write_slot] = 1'b1;
    end
    if (pop) begin
      slot_valid_next[read_slot] = 1'b0;
      read_slot_next             = !read_slot;
    end
  end

  // The pointer and the free flags are copied once for each quarter of the bits, so that no
  // copy selects or enables more than 46 of them.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid  <= '0;
      read_slot   <= 1'b0;
      write_slot  <= 1'b0;
      select_copy <= '0;
      free_copy   <= '1;
    end else begin
      slot_valid  <= slot_valid_next;
      read_slot   <= read_slot_next;
      select_copy <= {GROUPS{read_slot_next}};
      free_copy   <= {{GROUPS{!slot_valid_next[1]}}, {GROUPS{!slot_valid_next[0]}}};
      if (take) begin
        write_slot <= !write_slot;
      end
    end
  end

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    localparam int GROUP = bit_index / GROUP_WIDTH;

    assign head_data[bit_index] = slot_data[select_copy[GROUP]][bit_index];

    // each slot loads whenever it is free, so that its enable stays off the issue path
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (free_copy[slot][GROUP]) begin
          slot_data[slot][bit_index] <= in_data[bit_index];
        end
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

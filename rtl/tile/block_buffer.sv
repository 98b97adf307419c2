module block_buffer #(
  parameter int WIDTH = 439,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             take,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // the head register is one of the DEPTH entries, so the first stage reads a flop
  localparam int SLOTS = DEPTH - 1;
  localparam int PW = $clog2(SLOTS);

  logic [WIDTH-1:0] slot [SLOTS];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic [PW:0]      stored;

  logic [WIDTH-1:0] slot_out;

  // pointer values past the last slot never occur
  always_comb begin
    slot_out = slot[0];
    for (int i = 1; i < SLOTS; i++) begin
      if (read_ptr == PW'(i)) begin
        slot_out = slot[i];
      end
    end
  end

  logic head_free;
  logic from_slot;
  logic from_input;
  logic push;

  assign head_free  = take | ~head_valid;
  assign from_slot  = head_free & (stored != '0);
  assign from_input = head_free & (stored == '0) & in_valid;
  assign push       = in_valid & ~from_input;

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] ptr);
    return (ptr == PW'(SLOTS - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // head
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~take) | from_slot | from_input;
    end
  end

  always_ff @(posedge clk) begin
    if (from_slot) begin
      head_data <= slot_out;
    end else if (from_input) begin
      head_data <= in_data;
    end
  end

  // storage
  // A slot is written whenever a block arrives, even one that goes to the head,
  // because the slot at write_ptr is free then and the enable stays off the take path.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot[write_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
    end else begin
      if (push) begin
        write_ptr <= advance(write_ptr);
      end
      if (from_slot) begin
        read_ptr <= advance(read_ptr);
      end
      stored <= stored + (PW+1)'(push) - (PW+1)'(from_slot);
    end
  end

endmodule

// simulation model of the kit's 64x64 register file, with the pins of its LEF and Liberty.
// A read and a write on one edge at one address return the old word.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

  // +sram_fault=MASK (hex) inverts those bits of every word read, a stuck fault in every macro for BIST runs
  logic [63:0] fault_mask = '0;

  initial begin
    if (!$value$plusargs("sram_fault=%h", fault_mask))
      fault_mask = '0;
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] ^ fault_mask;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

`timescale 1ns / 1ps

module zcull_scan_tb;

  localparam real TCK_PERIOD = 20.0;

  logic        clk;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        trst_n = 1'b1;
  logic        start = 1'b0;

  zcull dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_clk_en    (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rast_valid    (8'h00),
    .rast_ready    (),
    .rast_pos      ('0),
    .rast_cov      ('0),
    .rast_prim     ('0),
    .rast_z0       ('0),
    .rast_dzdx     ('0),
    .rast_dzdy     ('0),
    .sc_valid      (),
    .sc_ready      (8'h00),
    .sc_mask       (),
    .sc_idx        (),
    .sc_cov        (),
    .sc_pos        (),
    .sc_prim       (),
    .tm_req_valid  (),
    .tm_req_ready  (1'b0),
    .tm_req_write  (),
    .tm_req_addr   (),
    .tm_req_wdata  (),
    .tm_rsp_valid  (1'b0),
    .tm_rsp_rdata  ('0),
    .s_axi_aresetn (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'h000),
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'h0000_0000),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'h000),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n)
  );

  scan_chain_check #(.CHAINS(16)) u_check (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .start    (start)
  );

  // one tck cycle: tms and tdi change while tck is low, tdo is read before the rising edge
  task automatic tap_step(bit next_tms, bit next_tdi, output logic out);
    tms = next_tms;
    tdi = next_tdi;
    #(TCK_PERIOD / 2);
    out = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  task automatic tap_moves(string moves);
    logic out;
    foreach (moves[i]) begin
      tap_step(moves[i] == "1", 1'b0, out);
    end
  endtask

  // shifts the bits from bit 0 in Shift-IR or Shift-DR and leaves through Exit1
  task automatic tap_shift(logic [3:0] bits, int count, output logic [3:0] captured);
    for (int i = 0; i < count; i++) begin
      tap_step(i == count - 1, bits[i], captured[i]);
    end
  endtask

  // test_mode through the TAP's SCAN_MODE register, with clk stopped
  initial begin
    logic [3:0] captured;

    #(TCK_PERIOD / 4) trst_n = 1'b0;
    #(TCK_PERIOD) trst_n = 1'b1;
    #(TCK_PERIOD / 4);

    tap_moves("01100");
    tap_shift(4'h2, 4, captured);
    tap_moves("10100");
    tap_shift(4'h1, 1, captured);
    tap_moves("10");
    if (captured[0] !== 1'b0) begin
      $fatal(1, "SCAN_MODE reads %b after trst_n", captured[0]);
    end

    // read back, shifting the same 1 in again
    tap_moves("100");
    tap_shift(4'h1, 1, captured);
    tap_moves("10");
    if (captured[0] !== 1'b1) begin
      $fatal(1, "SCAN_MODE reads %b after it was written 1", captured[0]);
    end
    $display("test_mode set through the TAP at %0t", $realtime);

    start = 1'b1;
  end

endmodule

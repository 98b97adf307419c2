`timescale 1ns / 1ps

module zcull_xprop_tb;

  localparam real CLK_PERIOD = 0.690;
  localparam real TCK_PERIOD = 20.0;
  localparam real TCK_START  = 7.377;
  localparam int  RST_CYCLES = 8;
  localparam int  AXI_RST_CYCLES = 4;

  int    cycles = 600;
  int    errors = 0;
  string trace_name;
  int    trace = 0;

  // clocks
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic axi_clk_en = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(TCK_START);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2) tck = 1'b0;
      #(TCK_PERIOD / 2);
    end
  end

  always @(posedge clk) begin
    axi_clk_en <= #(CLK_PERIOD / 8) !axi_clk_en;
  end

  // The resets start high and fall together just after an axi_clk edge, so that the
  // asynchronous ones see an edge and each spans whole cycles of its clock. An axi_clk edge is
  // a clk edge after a cycle with axi_clk_en high.
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
  logic trst_n = 1'b1;

  task automatic axi_clk_edge();
    do begin
      @(posedge clk);
    end while (!axi_clk_en);
  endtask

  initial begin
    axi_clk_edge();
    #(CLK_PERIOD / 8);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 8) rst_n = 1'b1;
      end
      begin
        repeat (AXI_RST_CYCLES) axi_clk_edge();
        #(CLK_PERIOD / 8) s_axi_aresetn = 1'b1;
      end
      begin
        #(TCK_PERIOD) trst_n = 1'b1;
      end
    join
  end

  // design
  logic [7:0]   rast_ready;
  logic [7:0]   sc_valid;
  logic [31:0]  sc_mask;
  logic [127:0] sc_idx;
  logic [127:0] sc_cov;
  logic [47:0]  sc_pos;
  logic [127:0] sc_prim;
  logic         tm_req_valid;
  logic         tm_req_write;
  logic [31:0]  tm_req_addr;
  logic [255:0] tm_req_wdata;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         tdo;
  logic [15:0]  scan_out;

  zcull dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk_en    (axi_clk_en),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .rast_valid    (8'h00),
    .rast_ready    (rast_ready),
    .rast_pos      ('0),
    .rast_cov      ('0),
    .rast_prim     ('0),
    .rast_z0       ('0),
    .rast_dzdx     ('0),
    .rast_dzdy     ('0),
    .sc_valid      (sc_valid),
    .sc_ready      (8'hFF),
    .sc_mask       (sc_mask),
    .sc_idx        (sc_idx),
    .sc_cov        (sc_cov),
    .sc_pos        (sc_pos),
    .sc_prim       (sc_prim),
    .tm_req_valid  (tm_req_valid),
    .tm_req_ready  (1'b1),
    .tm_req_write  (tm_req_write),
    .tm_req_addr   (tm_req_addr),
    .tm_req_wdata  (tm_req_wdata),
    .tm_rsp_valid  (1'b0),
    .tm_rsp_rdata  ('0),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'h000),
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h0000_0000),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'h000),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tck           (tck),
    .tms           (1'b0),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (trst_n)
  );

  // Each output is judged from the release of the reset of its own logic, sampled at the
  // falling edge of clk.
  int unknown_count [string];
  int unknown_first [string];
  int unknown_last [string];

  task automatic judge(string name, logic [31:0] value, logic released, int cycle);
    if (released && $isunknown(value)) begin
      errors++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_first[name] = cycle;
        $display("error: %s is %0h in cycle %0d after rst_n", name, value, cycle);
      end
      unknown_count[name]++;
      unknown_last[name] = cycle;
    end
  endtask

  int rast_ready_rise = -1;
  bit core_released = 1'b0;
  bit axi_released  = 1'b0;
  bit tap_released  = 1'b0;

  always @(posedge rst_n) core_released = 1'b1;
  always @(posedge s_axi_aresetn) axi_released = 1'b1;
  always @(posedge trst_n) tap_released = 1'b1;

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) begin
      $display("running %0d cycles", cycles);
    end
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace = $fopen(trace_name, "w");
      if (trace == 0) begin
        $fatal(1, "cannot write %s", trace_name);
      end
      $fdisplay(trace, "cycle rast_ready sc_valid sc_mask tm_req_valid tm_req_write scan_out s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid tdo");
    end
    @(posedge rst_n);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      judge("rast_ready", rast_ready, core_released, cycle);
      judge("sc_valid", sc_valid, core_released, cycle);
      judge("sc_mask", sc_mask, core_released, cycle);
      judge("tm_req_valid", tm_req_valid, core_released, cycle);
      judge("tm_req_write", tm_req_write, core_released, cycle);
      judge("scan_out", scan_out, core_released, cycle);
      judge("s_axi_awready", s_axi_awready, axi_released, cycle);
      judge("s_axi_wready", s_axi_wready, axi_released, cycle);
      judge("s_axi_bvalid", s_axi_bvalid, axi_released, cycle);
      judge("s_axi_arready", s_axi_arready, axi_released, cycle);
      judge("s_axi_rvalid", s_axi_rvalid, axi_released, cycle);
      judge("tdo", tdo, tap_released, cycle);
      if (trace != 0) begin
        $fdisplay(trace, "%0d %b %b %b %b %b %b %b %b %b %b %b %b", cycle, rast_ready, sc_valid, sc_mask,
                  tm_req_valid, tm_req_write, scan_out, s_axi_awready, s_axi_wready, s_axi_bvalid,
                  s_axi_arready, s_axi_rvalid, tdo);
      end
      if (rast_ready_rise < 0 && rast_ready === 8'hFF) begin
        rast_ready_rise = cycle;
      end
    end

    // the streams open once the records are cleared, so a run too short to see it proves less
    if (rast_ready_rise < 0) begin
      errors++;
      $display("error: rast_ready did not rise within %0d cycles of rst_n", cycles);
    end else begin
      $display("rast_ready rose %0d cycles after rst_n", rast_ready_rise);
    end
    if (!axi_released || !tap_released) begin
      errors++;
      $display("error: a reset was still asserted at the end");
    end

    if (trace != 0) begin
      $fclose(trace);
    end
    foreach (unknown_count[name]) begin
      $display("unknown: %s in %0d samples, cycles %0d to %0d", name, unknown_count[name],
               unknown_first[name], unknown_last[name]);
    end
    if (errors != 0) begin
      $error("%0d unknown control output samples", errors);
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS after %0d cycles", cycles);
    end
    $finish;
  end

endmodule

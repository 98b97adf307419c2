`timescale 1ns / 1ps

module zcull_bist_tb;

  localparam real CLK_PERIOD = 2.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int  RST_CYCLES = 16;
  localparam int  AXI_RST_CYCLES = 8;
  localparam int  AXI_WAIT_CYCLES = 64;
  localparam int  INIT_WAIT_CYCLES = 2000;

  localparam logic [31:0] IDCODE = 32'h1A7C_E0F1;
  localparam logic [3:0]  INSTR_IDCODE = 4'h1;
  localparam logic [3:0]  INSTR_BIST_RUN = 4'h3;
  localparam logic [3:0]  INSTR_BIST_STATUS = 4'h4;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_BIST_STATUS = 12'h018;
  localparam logic [11:0] REG_BIST_FAIL = 12'h01C;

  int     errors = 0;
  longint cycle = 0;
  int     run_timeout = 20000;

  // clocks and resets
  logic clk = 1'b0;
  logic axi_clk_en = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  always @(posedge clk) begin
    cycle++;
    axi_clk_en <= #(CLK_PERIOD / 8) !axi_clk_en;
  end

  task automatic axi_clk_edge();
    do begin
      @(posedge clk);
    end while (!axi_clk_en);
  endtask

  initial begin
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 8) rst_n = 1'b1;
      end
      begin
        repeat (AXI_RST_CYCLES) axi_clk_edge();
        #(CLK_PERIOD / 8) s_axi_aresetn = 1'b1;
      end
    join
  end

  // design
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        trst_n = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;

  zcull dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk_en    (axi_clk_en),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (),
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
    .s_axi_aresetn (s_axi_aresetn),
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
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n)
  );

  function automatic void error(string text);
    errors++;
    $display("error: %s at %0t", text, $realtime);
  endfunction

  // stuck bit
  int   fault_macro = -1;
  int   fault_word = 37;
  int   fault_bit = 5;
  int   fault_value = 0;
  logic expect_pass;
  logic [31:0] expect_fail;

  // The macro's array is a variable, whose bits cannot be forced, so the bit is written back
  // a quarter cycle after every clk edge. Every read at the next edge then sees it stuck.
  task automatic stick();
    case (fault_macro)
      0:  dut.\u_rec_0_0.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      1:  dut.\u_rec_0_1.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      2:  dut.\u_rec_0_2.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      3:  dut.\u_rec_0_3.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      4:  dut.\u_rec_1_0.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      5:  dut.\u_rec_1_1.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      6:  dut.\u_rec_1_2.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      7:  dut.\u_rec_1_3.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      8:  dut.\u_rec_2_0.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      9:  dut.\u_rec_2_1.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      10: dut.\u_rec_2_2.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      11: dut.\u_rec_2_3.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      12: dut.\u_rec_3_0.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      13: dut.\u_rec_3_1.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      14: dut.\u_rec_3_2.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      15: dut.\u_rec_3_3.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      16: dut.\u_rec_4_0.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      17: dut.\u_rec_4_1.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      18: dut.\u_rec_4_2.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      19: dut.\u_rec_4_3.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      20: dut.\u_rec_5_0.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      21: dut.\u_rec_5_1.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      22: dut.\u_rec_5_2.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      23: dut.\u_rec_5_3.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      24: dut.\u_rec_6_0.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      25: dut.\u_rec_6_1.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      26: dut.\u_rec_6_2.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      27: dut.\u_rec_6_3.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      28: dut.\u_rec_7_0.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      29: dut.\u_rec_7_1.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      30: dut.\u_rec_7_2.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      31: dut.\u_rec_7_3.u_macro .mem[fault_word][fault_bit] = 1'(fault_value);
      default: ;
    endcase
  endtask

  // +fault=MACRO[:WORD[:BIT[:VALUE]]], MACRO being the fail bit 4*tile+k of u_rec_<tile>_<k>
  initial begin
    string text;
    int    fields;

    if ($value$plusargs("fault=%s", text)) begin
      fields = $sscanf(text, "%d:%d:%d:%d", fault_macro, fault_word, fault_bit, fault_value);
      if (fields < 1 || fault_macro < 0 || fault_macro > 31 || fault_word < 0 || fault_word > 63 ||
          fault_bit < 0 || fault_bit > 63 || fault_value < 0 || fault_value > 1) begin
        $fatal(1, "+fault=%s: give MACRO[:WORD[:BIT[:VALUE]]] within 0-31, 0-63, 0-63, 0-1", text);
      end
      $display("fault: bit %0d of word %0d of u_rec_%0d_%0d stuck at %0d", fault_bit, fault_word,
               fault_macro / 4, fault_macro % 4, fault_value);
    end
    expect_fail = fault_macro < 0 ? 32'h0 : 32'h1 << fault_macro;

    // a deliberately wrong expectation, to see the check fail
    if ($value$plusargs("expect_fail=%h", expect_fail)) begin
      $display("expecting fail bits %08h", expect_fail);
    end
    expect_pass = expect_fail == 32'h0;
    void'($value$plusargs("run_timeout=%d", run_timeout));

    if (fault_macro >= 0) begin
      forever begin
        @(posedge clk);
        #(CLK_PERIOD / 4);
        stick();
      end
    end
  end

  // TAP: tms and tdi change while tck is low, tdo is read before the rising edge
  task automatic tap_step(logic next_tms, logic next_tdi, output logic out);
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

  // from Run-Test/Idle through a shift of count bits, bit 0 first, back to Run-Test/Idle
  task automatic tap_scan(bit instruction, logic [33:0] bits, int count, output logic [33:0] captured);
    captured = '0;
    tap_moves(instruction ? "1100" : "100");
    for (int i = 0; i < count; i++) begin
      tap_step(i == count - 1, bits[i], captured[i]);
    end
    tap_moves("10");
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [33:0] captured;
    tap_scan(1'b1, 34'(code), 4, captured);
    if (captured[3:0] !== 4'b0001) begin
      error($sformatf("Capture-IR shifted out %b, not 0001", captured[3:0]));
    end
  endtask

  // AXI4-Lite read: inputs change at the falling edge of clk, and a handshake completes at
  // the next rising edge when axi_clk_en is high, which is an axi_clk edge
  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;

    data = 'x;
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!(axi_clk_en && s_axi_arready === 1'b1)) begin
      @(negedge clk);
      if (++waited > AXI_WAIT_CYCLES) begin
        error($sformatf("no arready for a read of 0x%03h", address));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    while (!(axi_clk_en && s_axi_rvalid === 1'b1)) begin
      @(negedge clk);
      if (++waited > AXI_WAIT_CYCLES) begin
        error($sformatf("no rvalid for a read of 0x%03h", address));
        s_axi_rready = 1'b0;
        return;
      end
    end
    data = s_axi_rdata;
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // run
  longint request_cycle;
  longint running_cycle = -1;
  longint done_cycle = -1;
  bit     tap_done = 1'b0;
  bit     monitor_done = 1'b0;

  initial begin
    logic [33:0] status;
    logic [31:0] value;
    logic [31:0] fail_bits;
    int          polls;

    polls = 0;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    #(TCK_PERIOD / 4);
    tap_moves("0");

    // IDCODE, selected by Test-Logic-Reset
    tap_scan(1'b0, '0, 32, status);
    if (status[31:0] !== IDCODE) begin
      error($sformatf("IDCODE reads %08h", status[31:0]));
    end
    $display("tap: IDCODE %08h", status[31:0]);

    // the clear after reset
    wait (s_axi_aresetn === 1'b1);
    repeat (INIT_WAIT_CYCLES / 8) begin
      axi_read(REG_STATUS, value);
      if (value[3] === 1'b0) begin
        break;
      end
    end
    if (value[3] !== 1'b0) begin
      error($sformatf("STATUS reads %08h, still in the clear after reset", value));
    end
    $display("axi: STATUS %08h at cycle %0d, records cleared", value, cycle);

    tap_instruction(INSTR_BIST_STATUS);
    tap_scan(1'b0, '0, 34, status);
    axi_read(REG_BIST_STATUS, value);
    if (status !== '0 || value !== '0) begin
      error($sformatf("before a run BIST_STATUS reads %09h through the TAP and %08h over AXI4-Lite",
                      status, value));
    end

    // BIST_RUN, started at Update-DR
    tap_instruction(INSTR_BIST_RUN);
    tap_scan(1'b0, 34'h1, 1, status);
    request_cycle = cycle;
    $display("tap: BIST_RUN at cycle %0d", request_cycle);

    // done through the TAP, with a time-out
    tap_instruction(INSTR_BIST_STATUS);
    do begin
      tap_scan(1'b0, '0, 34, status);
      polls++;
      if ($isunknown(status)) begin
        error($sformatf("BIST_STATUS reads %b", status));
        break;
      end
    end while (status[0] !== 1'b1 && cycle - request_cycle < run_timeout);
    tap_done = 1'b1;
    if (status[0] !== 1'b1) begin
      error($sformatf("time-out: BIST_STATUS not done %0d cycles after BIST_RUN", cycle - request_cycle));
      finish();
    end
    fail_bits = status[33:2];
    $display("tap: BIST_STATUS done %b pass %b fail %08h after %0d polls, cycle %0d", status[0],
             status[1], fail_bits, polls, cycle);
    if (running_cycle >= 0 && done_cycle >= 0) begin
      $display("axi: running from cycle %0d, done at cycle %0d, %0d cycles", running_cycle,
               done_cycle, done_cycle - running_cycle);
    end else begin
      error("the run was not seen over AXI4-Lite while it ran");
    end

    // the same status over AXI4-Lite
    wait (monitor_done);
    axi_read(REG_BIST_STATUS, value);
    if (value !== {29'b0, 1'b0, status[1], 1'b1}) begin
      error($sformatf("BIST_STATUS reads %08h over AXI4-Lite", value));
    end
    axi_read(REG_BIST_FAIL, value);
    if (value !== fail_bits) begin
      error($sformatf("BIST_FAIL reads %08h over AXI4-Lite, %08h through the TAP", value, fail_bits));
    end
    $display("axi: BIST_STATUS done 1 pass %b, BIST_FAIL %08h", status[1], value);

    // judge
    if (status[1] !== expect_pass || fail_bits !== expect_fail) begin
      error($sformatf("pass %b and fail bits %08h, expected pass %b and %08h", status[1], fail_bits,
                      expect_pass, expect_fail));
    end
    if (errors == 0 && status[1] === 1'b1 && fail_bits === '0) begin
      $display("BIST PASS: every macro passed March C-");
    end else if (errors == 0) begin
      for (int macro = 0; macro < 32; macro++) begin
        if (fail_bits[macro]) begin
          $display("BIST FAIL: u_rec_%0d_%0d failed March C-, as injected", macro / 4, macro % 4);
        end
      end
    end
    finish();
  end

  // running and done over AXI4-Lite, while the TAP polls
  initial begin
    logic [31:0] value;

    wait (request_cycle > 0);
    while (!tap_done && done_cycle < 0) begin
      axi_read(REG_BIST_STATUS, value);
      if (value[2] === 1'b1 && running_cycle < 0) begin
        running_cycle = cycle;
      end
      if (value[0] === 1'b1 && done_cycle < 0) begin
        done_cycle = cycle;
      end
    end
    monitor_done = 1'b1;
  end

  task automatic finish();
    if (errors != 0) begin
      $error("errors: %0d", errors);
    end
    $finish;
  endtask

endmodule

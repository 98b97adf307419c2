`timescale 1ns / 1ps

module scan_chain_check #(
  parameter int  CHAINS = 2,
  parameter real PERIOD = 5.0
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  input  logic              start
);

  int length [CHAINS];
  int extra;
  int errors = 0;

  // chain lengths from the layout's report, a line "chains L0 L1 ..."
  task automatic read_lengths();
    string report;
    string line;
    int    file;
    int    count;
    int    value;
    int    digits;

    if (!$value$plusargs("chains=%s", report)) begin
      $fatal(1, "no chain report given (+chains=FILE)");
    end
    file = $fopen(report, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", report);
    end
    count = 0;
    while (!$feof(file) && count == 0) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 7 && line.substr(0, 6) == "chains ") begin
        value = 0;
        digits = 0;
        for (int i = 7; i <= line.len(); i++) begin
          if (i < line.len() && line[i] >= "0" && line[i] <= "9") begin
            value = value * 10 + (line[i] - "0");
            digits++;
          end else if (digits > 0) begin
            if (count < CHAINS) begin
              length[count] = value;
            end
            count++;
            value = 0;
            digits = 0;
          end
        end
      end
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "%s gives %0d chains, the design has %0d", report, count, CHAINS);
    end
  endtask

  function automatic int longest();
    int result = 0;
    foreach (length[chain]) begin
      if (length[chain] > result) begin
        result = length[chain];
      end
    end
    return result;
  endfunction

  // bits that agree with the input delayed by delay cycles, and those that are unknown
  function automatic void compare(logic sent [], logic seen [], int delay, bit invert,
                                  output int agree, output int unknown, output int compared);
    agree = 0;
    unknown = 0;
    compared = 0;
    for (int k = delay; k < seen.size(); k++) begin
      compared++;
      if ($isunknown(seen[k])) begin
        unknown++;
      end else if (seen[k] == (sent[k - delay] ^ invert)) begin
        agree++;
      end
    end
  endfunction

  function automatic bit follows(logic sent [], logic seen [], int delay, bit invert);
    for (int k = delay; k < seen.size(); k++) begin
      if ($isunknown(seen[k]) || seen[k] != (sent[k - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  logic sent [CHAINS][];
  logic seen [CHAINS][];

  initial begin
    int        cycles;
    bit [30:0] lfsr [CHAINS];

    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    read_lengths();
    // the bits compared outnumber the flops of the longest chain
    if (!$value$plusargs("extra=%d", extra)) begin
      extra = longest() + 64;
    end
    cycles = longest() + extra;
    foreach (lfsr[chain]) begin
      lfsr[chain] = 31'h1234_5678 ^ (31'(chain) * 31'h0101_0101) | 31'd1;
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    wait (start);

    // outputs held low outside shift
    #(PERIOD);
    if (scan_out !== '0) begin
      errors++;
      $display("error: scan_out is %b while scan_en is low", scan_out);
    end
    scan_en = 1'b1;
    #(PERIOD);

    $display("shifting %0d cycles of %0.1f ns", cycles, PERIOD);

    // Each cycle starts with clk low: scan_in takes the next bit, scan_out is read 0.4 of a
    // period later, which shows the state after the previous rising edge through the lockup
    // latch, then clk rises at the half period.
    for (int k = 0; k < cycles; k++) begin
      foreach (lfsr[chain]) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        sent[chain][k] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD * 0.4);
      foreach (seen[chain]) begin
        seen[chain][k] = scan_out[chain];
      end
      #(PERIOD * 0.1) clk = 1'b1;
      #(PERIOD * 0.5) clk = 1'b0;
    end

    // ASAP7's scan flip-flop has only QN, so a chain of L flops inverts L times
    foreach (length[chain]) begin
      int  agree;
      int  unknown;
      int  compared;
      bit  invert;
      int  found;
      bit  found_invert;

      invert = length[chain] % 2;
      compare(sent[chain], seen[chain], length[chain], invert, agree, unknown, compared);
      if (agree == compared) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in%s", chain, length[chain], compared,
                 invert ? ", inverted" : "");
        continue;
      end
      errors++;
      $display("error: chain %0d: of %0d bits after %0d cycles, %0d agree (inverted %0d), %0d unknown",
               chain, compared, length[chain], agree, invert, unknown);

      found = -1;
      for (int delay = 1; delay < cycles - extra / 2 && found < 0; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (found < 0 && follows(sent[chain], seen[chain], delay, polarity)) begin
            found = delay;
            found_invert = polarity;
          end
        end
      end
      if (found > 0) begin
        $display("error: chain %0d takes %0d cycles and %s, where the layout reports %0d flops",
                 chain, found, found_invert ? "inverts" : "does not invert", length[chain]);
      end else begin
        $display("error: chain %0d: its output follows its input at no delay up to %0d cycles",
                 chain, cycles - extra / 2 - 1);
      end
    end

    if (errors != 0) begin
      $error("%0d scan checks failed", errors);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule

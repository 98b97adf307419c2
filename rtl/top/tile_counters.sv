module tile_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic         ev_block_in,
  input  logic [1:0]   ev_class,
  input  logic [2:0]   ev_quads,
  input  logic         ev_hazard,
  input  logic [5:0]   clear,
  output logic [191:0] value
);

  logic        block_in_q;
  logic        culled_q;
  logic        accepted_q;
  logic        straddled_q;
  logic [2:0]  quads_q;
  logic        hazard_q;
  logic [2:0]  step  [6];
  logic [31:0] count [6];

  // The events come registered from the record path at the edge of their handshake, and are
  // counted at the second edge after it. The class comes coded (1 culled, 2 accepted,
  // 3 straddling) to save wires along the spine. A clear acts at the two clk edges that follow
  // the axi_clk edge raising it, so the events counted at those edges are lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      block_in_q  <= 1'b0;
      culled_q    <= 1'b0;
      accepted_q  <= 1'b0;
      straddled_q <= 1'b0;
      quads_q     <= '0;
      hazard_q    <= 1'b0;
    end else begin
      block_in_q  <= ev_block_in;
      culled_q    <= ev_class == 2'd1;
      accepted_q  <= ev_class == 2'd2;
      straddled_q <= ev_class == 2'd3;
      quads_q     <= ev_quads;
      hazard_q    <= ev_hazard;
    end
  end

  assign step[0] = {2'b0, block_in_q};
  assign step[1] = {2'b0, culled_q};
  assign step[2] = {2'b0, accepted_q};
  assign step[3] = {2'b0, straddled_q};
  assign step[4] = quads_q;
  assign step[5] = {2'b0, hazard_q};

  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      if (rst || clear[c]) begin
        count[c] <= '0;
      end else begin
        count[c] <= count[c] + {29'b0, step[c]};
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      value[32*c +: 32] = count[c];
    end
  end

endmodule

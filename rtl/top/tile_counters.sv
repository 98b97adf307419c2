module tile_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic         ev_block_in,
  input  logic         ev_culled,
  input  logic         ev_accepted,
  input  logic         ev_straddled,
  input  logic [2:0]   ev_quads,
  input  logic         ev_hazard,
  input  logic [5:0]   clear,
  output logic [191:0] value
);

  logic [4:0]  event_q;
  logic [4:0]  event_q2;
  logic [2:0]  quads_q;
  logic [2:0]  quads_q2;
  logic [2:0]  step  [6];
  logic [31:0] count [6];

  // an event is counted at the second edge after its handshake. a clear acts at the two clk edges
  // that follow the axi_clk edge raising it, so the events counted at those edges are lost
  always_ff @(posedge clk) begin
    if (rst) begin
      event_q  <= '0;
      event_q2 <= '0;
      quads_q  <= '0;
      quads_q2 <= '0;
    end else begin
      event_q  <= {ev_hazard, ev_straddled, ev_accepted, ev_culled, ev_block_in};
      event_q2 <= event_q;
      quads_q  <= ev_quads;
      quads_q2 <= quads_q;
    end
  end

  assign step[0] = {2'b0, event_q2[0]};
  assign step[1] = {2'b0, event_q2[1]};
  assign step[2] = {2'b0, event_q2[2]};
  assign step[3] = {2'b0, event_q2[3]};
  assign step[4] = quads_q2;
  assign step[5] = {2'b0, event_q2[4]};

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

module zcull_tile_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [31:0]  req_addr,
  input  logic [255:0] req_wdata,
  output logic         rsp_valid,
  output logic [255:0] rsp_rdata
);

  localparam int MAX_OUTSTANDING = 16;

  typedef struct {
    longint       due;
    logic [255:0] data;
  } response_t;

  real skew = 0.08;
  int  ready_pct = 100;
  int  latency_min = 1;
  int  latency_max = 1;
  int  errors = 0;
  longint cycle = 0;

  logic [255:0] contents [logic [31:0]];
  response_t    pending[$];
  longint       last_due = 0;
  int           reads = 0;
  int           writes = 0;
  int           peak_outstanding = 0;
  realtime      fall_time = 1.0e9;
  realtime      edge_time = 0;

  bit           s_fire = 1'b0;
  logic         s_write = 1'b0;
  logic [31:0]  s_addr = '0;
  logic [255:0] s_wdata = '0;
  logic         s_rst_n = 1'b0;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_rdata = '0;
  end

  function automatic void error(string text);
    errors++;
    $display("error: tile memory: %s at %0t", text, $time);
  endfunction

  // unwritten words read as a pattern made from their address
  function automatic logic [255:0] peek(logic [31:0] addr);
    logic [255:0] fill;
    if (contents.exists(addr))
      return contents[addr];
    for (int k = 0; k < 8; k++)
      fill[32*k +: 32] = addr ^ (32'h9E37_79B9 * (k + 1));
    return fill;
  endfunction

  function automatic void poke(logic [31:0] addr, logic [255:0] data);
    contents[addr] = data;
  endfunction

  always @(negedge clk) begin
    s_rst_n = rst_n;
    s_fire = (req_valid === 1'b1 && req_ready === 1'b1);
    s_write = req_write;
    s_addr = req_addr;
    s_wdata = req_wdata;
    // tm_req_valid may still be high in the cycle in which rst_n falls
    if (rst_n === 1'b0 && fall_time < edge_time && req_valid !== 1'b0) begin
      errors++;
      if (errors <= 3)
        $display("error: tile memory: tm_req_valid is high after the first edge of rst_n at %0t", $time);
    end
  end

  always @(negedge rst_n)
    fall_time = $realtime;

  always @(posedge clk) begin
    cycle++;
    edge_time = $realtime;
    #(skew);
    step();
  end

  // responses after a request made before rst_n are never returned
  task automatic step();
    rsp_valid = 1'b0;
    if (s_rst_n !== 1'b1) begin
      pending.delete();
      req_ready = 1'b0;
      return;
    end
    if (s_fire) begin
      if (s_addr[4:0] != 5'b0)
        error($sformatf("address 0x%08x is not a multiple of 32", s_addr));
      if (s_write) begin
        contents[s_addr] = s_wdata;
        writes++;
      end else begin
        response_t r;
        longint due;
        due = cycle + longint'($urandom_range(latency_min, latency_max));
        if (due <= last_due)
          due = last_due + 1;
        last_due = due;
        r.due = due;
        r.data = peek(s_addr);
        pending.push_back(r);
        reads++;
        if (pending.size() > peak_outstanding)
          peak_outstanding = pending.size();
        if (pending.size() > MAX_OUTSTANDING)
          error($sformatf("%0d reads outstanding", pending.size()));
      end
    end
    if (pending.size() > 0 && pending[0].due <= cycle) begin
      rsp_valid = 1'b1;
      rsp_rdata = pending[0].data;
      void'(pending.pop_front());
    end else begin
      rsp_rdata = {8{$urandom()}};
    end
    req_ready = ($urandom_range(0, 99) < ready_pct);
  endtask

endmodule

module zcull_axi_master (
  input  logic        clk,
  input  logic        axi_clk_en,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          aw_delay;
    int          w_delay;
    int          resp_delay;
  } request_t;

  real skew = 0.08;
  bit  random_timing = 1'b0;
  int  errors = 0;
  longint cycle = 0;
  longint axi_cycle = 0;

  // write channel
  request_t write_queue[$];
  int       writes_issued = 0;
  int       writes_done = 0;
  bit       write_active = 1'b0;
  request_t write_now;
  bit       aw_done;
  bit       w_done;
  int       aw_wait;
  int       w_wait;
  int       b_wait;
  bit       write_aborted [int];
  logic [1:0] write_resp [int];
  longint   aw_cycle [int];
  longint   w_cycle [int];
  longint   b_cycle [int];
  longint   b_rise_cycle [int];
  bit       b_seen = 1'b0;
  longint   b_rise = 0;

  // read channel
  request_t read_queue[$];
  int       reads_issued = 0;
  int       reads_done = 0;
  bit       read_active = 1'b0;
  request_t read_now;
  bit       ar_done;
  int       ar_wait;
  int       r_wait;
  bit       read_aborted [int];
  logic [1:0]  read_resp [int];
  logic [31:0] read_data [int];
  longint   ar_cycle [int];
  longint   r_cycle [int];

  // values seen just before the coming edge
  bit          edge_next = 1'b0;
  logic        s_aresetn = 1'b0;
  logic        s_awready = 1'b0;
  logic        s_wready = 1'b0;
  logic        s_bvalid = 1'b0;
  logic [1:0]  s_bresp = '0;
  logic        s_arready = 1'b0;
  logic        s_rvalid = 1'b0;
  logic [31:0] s_rdata = '0;
  logic [1:0]  s_rresp = '0;
  bit          b_pending = 1'b0;
  logic [1:0]  b_held;
  bit          r_pending = 1'b0;
  logic [31:0] r_held_data;
  logic [1:0]  r_held_resp;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
  end

  function automatic void error(string text);
    errors++;
    $display("error: axi: %s at %0t", text, $time);
  endfunction

  function automatic int pick_delay();
    if (!random_timing)
      return 0;
    case ($urandom_range(0, 3))
      0, 1: return 0;
      2: return 1;
      default: return $urandom_range(2, 5);
    endcase
  endfunction

  // sample every clk cycle, act on axi_clk edges
  always @(negedge clk) begin
    edge_next = axi_clk_en;
    s_aresetn = aresetn;
    s_awready = awready;
    s_wready = wready;
    s_bvalid = bvalid;
    s_bresp = bresp;
    s_arready = arready;
    s_rvalid = rvalid;
    s_rdata = rdata;
    s_rresp = rresp;
    if (write_active && !b_seen && bvalid === 1'b1) begin
      b_seen = 1'b1;
      b_rise = cycle;
    end
    if (aresetn === 1'b0 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 ||
                             bvalid !== 1'b0 || rvalid !== 1'b0))
      error("a handshake output is high while s_axi_aresetn is low");
  end

  always @(posedge clk) begin
    cycle++;
    if (edge_next) begin
      axi_cycle++;
      #(skew);
      axi_step();
    end
  end

  task automatic axi_step();
    if (s_aresetn !== 1'b1) begin
      abort_all();
      return;
    end
    if (s_bvalid === 1'b1) begin
      if (b_pending && s_bresp !== b_held)
        error("bresp changed while bvalid was held");
      if (!(write_active && aw_done && w_done))
        error("bvalid without a completed write address and data");
    end
    if (s_rvalid === 1'b1) begin
      if (r_pending && (s_rdata !== r_held_data || s_rresp !== r_held_resp))
        error("rdata changed while rvalid was held");
      if (!(read_active && ar_done))
        error("rvalid without a read address");
    end
    if (b_pending && s_bvalid !== 1'b1)
      error("bvalid fell before bready");
    if (r_pending && s_rvalid !== 1'b1)
      error("rvalid fell before rready");
    step_write();
    step_read();
  endtask

  task automatic abort_all();
    if (write_active) begin
      write_aborted[writes_done] = 1'b1;
      writes_done++;
      write_active = 1'b0;
    end
    if (read_active) begin
      read_aborted[reads_done] = 1'b1;
      reads_done++;
      read_active = 1'b0;
    end
    b_pending = 1'b0;
    r_pending = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  task automatic step_write();
    int id;
    id = writes_done;
    b_pending = 1'b0;
    if (write_active) begin
      if (awvalid && s_awready === 1'b1) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
        aw_cycle[id] = cycle;
      end
      if (wvalid && s_wready === 1'b1) begin
        w_done = 1'b1;
        wvalid = 1'b0;
        w_cycle[id] = cycle;
      end
      if (bready && s_bvalid === 1'b1) begin
        write_resp[id] = s_bresp;
        write_aborted[id] = 1'b0;
        b_cycle[id] = cycle;
        b_rise_cycle[id] = b_rise;
        bready = 1'b0;
        write_active = 1'b0;
        writes_done++;
      end else if (s_bvalid === 1'b1) begin
        b_pending = 1'b1;
        b_held = s_bresp;
      end
    end
    if (!write_active && write_queue.size() > 0) begin
      write_now = write_queue.pop_front();
      write_active = 1'b1;
      b_seen = 1'b0;
      aw_done = 1'b0;
      w_done = 1'b0;
      aw_wait = write_now.aw_delay;
      w_wait = write_now.w_delay;
      b_wait = write_now.resp_delay;
      awaddr = write_now.addr;
      awprot = 3'($urandom_range(0, 7));
      wdata = write_now.data;
      wstrb = write_now.strb;
    end
    if (write_active) begin
      if (!aw_done && !awvalid) begin
        if (aw_wait > 0)
          aw_wait--;
        else
          awvalid = 1'b1;
      end
      if (!w_done && !wvalid) begin
        if (w_wait > 0)
          w_wait--;
        else
          wvalid = 1'b1;
      end
      if (aw_done && w_done && !bready) begin
        if (b_wait > 0)
          b_wait--;
        else
          bready = 1'b1;
      end
    end
  endtask

  task automatic step_read();
    int id;
    id = reads_done;
    r_pending = 1'b0;
    if (read_active) begin
      if (arvalid && s_arready === 1'b1) begin
        ar_done = 1'b1;
        arvalid = 1'b0;
        ar_cycle[id] = cycle;
      end
      if (rready && s_rvalid === 1'b1) begin
        read_data[id] = s_rdata;
        read_resp[id] = s_rresp;
        read_aborted[id] = 1'b0;
        r_cycle[id] = cycle;
        rready = 1'b0;
        read_active = 1'b0;
        reads_done++;
      end else if (s_rvalid === 1'b1) begin
        r_pending = 1'b1;
        r_held_data = s_rdata;
        r_held_resp = s_rresp;
      end
    end
    if (!read_active && read_queue.size() > 0) begin
      read_now = read_queue.pop_front();
      read_active = 1'b1;
      ar_done = 1'b0;
      ar_wait = read_now.aw_delay;
      r_wait = read_now.resp_delay;
      araddr = read_now.addr;
      arprot = 3'($urandom_range(0, 7));
    end
    if (read_active) begin
      if (!ar_done && !arvalid) begin
        if (ar_wait > 0)
          ar_wait--;
        else
          arvalid = 1'b1;
      end
      if (ar_done && !rready) begin
        if (r_wait > 0)
          r_wait--;
        else
          rready = 1'b1;
      end
    end
  endtask

  // requests

  function automatic int write_start(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                     int aw_delay = -1, int w_delay = -1, int b_delay = -1);
    request_t r;
    r.addr = addr;
    r.data = data;
    r.strb = strb;
    r.aw_delay = (aw_delay >= 0) ? aw_delay : pick_delay();
    r.w_delay = (w_delay >= 0) ? w_delay : pick_delay();
    r.resp_delay = (b_delay >= 0) ? b_delay : pick_delay();
    write_queue.push_back(r);
    writes_issued++;
    return writes_issued - 1;
  endfunction

  task automatic write_wait(int id, output bit aborted, output logic [1:0] resp);
    wait (writes_done > id);
    aborted = write_aborted[id];
    resp = aborted ? 2'b00 : write_resp[id];
  endtask

  function automatic int read_start(logic [11:0] addr, int ar_delay = -1);
    request_t r;
    r.addr = addr;
    r.data = '0;
    r.strb = '0;
    r.aw_delay = (ar_delay >= 0) ? ar_delay : pick_delay();
    r.w_delay = 0;
    r.resp_delay = pick_delay();
    read_queue.push_back(r);
    reads_issued++;
    return reads_issued - 1;
  endfunction

  task automatic read_wait(int id, output bit aborted, output logic [31:0] data, output logic [1:0] resp);
    wait (reads_done > id);
    aborted = read_aborted[id];
    data = aborted ? '0 : read_data[id];
    resp = aborted ? 2'b00 : read_resp[id];
  endtask

  function automatic bit idle();
    return !write_active && !read_active && write_queue.size() == 0 && read_queue.size() == 0;
  endfunction

endmodule

module zcull_tap_master (
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  output logic trst_n
);

  localparam real PERIOD_NS = 20.0;
  localparam real PHASE_NS = 7.377;

  typedef struct {
    bit   reset;
    logic mode;
    logic data_in;
    real  low_ns;
    bit   go;
  } job_t;

  int   errors = 0;
  int   updates = 0;
  int   captures = 0;
  realtime last_rise = 0;
  realtime capture_time = 0;
  job_t jobs[$];
  int   jobs_issued = 0;
  int   jobs_done = 0;
  logic results [int];

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    #(PHASE_NS);
    forever begin
      tck = 1'b1;
      #(PERIOD_NS / 2.0);
      tck = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // pins change only here, so that every change reaches the design
  initial begin
    job_t job;
    forever begin
      wait (jobs.size() > 0);
      job = jobs.pop_front();
      if (job.reset) begin
        @(negedge tck);
        #(1.0);
        trst_n = 1'b0;
        tms = 1'b1;
        #(job.low_ns);
        trst_n = 1'b1;
        if (job.go)
          tms = 1'b0;
      end else begin
        @(negedge tck);
        tms = job.mode;
        tdi = job.data_in;
        @(posedge tck);
        last_rise = $realtime;
        results[jobs_done] = tdo;
      end
      jobs_done++;
    end
  end

  task automatic run_job(job_t job, output logic result);
    int id;
    id = jobs_issued;
    jobs_issued++;
    jobs.push_back(job);
    wait (jobs_done > id);
    result = results[id];
    results.delete(id);
  endtask

  // one tck cycle: drive after the falling edge, sample at the rising edge
  task automatic clock_bit(input logic mode, input logic data_in, output logic data_out);
    job_t job;
    job.reset = 1'b0;
    job.mode = mode;
    job.data_in = data_in;
    job.low_ns = 0.0;
    job.go = 1'b0;
    run_job(job, data_out);
  endtask

  task automatic idle(int n);
    logic unused;
    repeat (n)
      clock_bit(1'b0, 1'b0, unused);
  endtask

  // five cycles with tms high reach Test-Logic-Reset from any state
  task automatic reset_by_tms();
    logic unused;
    repeat (5)
      clock_bit(1'b1, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
  endtask

  // trst_n falls and rises just after falling edges of tck. With go set, tms is already low
  // at the first rising edge after the release, so an access starts there.
  task automatic pulse_trst(real low_ns, bit go);
    job_t job;
    logic unused;
    job.reset = 1'b1;
    job.mode = 1'b1;
    job.data_in = 1'b0;
    job.low_ns = low_ns;
    job.go = go;
    run_job(job, unused);
  endtask

  // from Run-Test/Idle (or Test-Logic-Reset) back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    clock_bit(1'b0, 1'b0, unused);
    clock_bit(1'b1, 1'b0, unused);
    clock_bit(1'b1, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
    for (int k = 0; k < 4; k++)
      clock_bit(k == 3, value[k], captured[k]);
    clock_bit(1'b1, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
  endtask

  task automatic scan_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic unused;
    captured = '0;
    clock_bit(1'b0, 1'b0, unused);
    clock_bit(1'b1, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
    captures++;
    clock_bit(1'b0, 1'b0, unused);
    capture_time = last_rise;
    for (int k = 0; k < length; k++)
      clock_bit(k == length - 1, value[k], captured[k]);
    clock_bit(1'b1, 1'b0, unused);
    updates++;
    clock_bit(1'b0, 1'b0, unused);
  endtask

  // start a data register scan and stop in Shift-DR after some bits
  task automatic scan_dr_partial(input int bits);
    logic unused;
    clock_bit(1'b0, 1'b0, unused);
    clock_bit(1'b1, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
    for (int k = 0; k < bits; k++)
      clock_bit(1'b0, 1'($urandom()), unused);
  endtask

endmodule

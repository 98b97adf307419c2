module tap_ctrl #(
  parameter logic [31:0] IDCODE = 32'h1A7C_E0F1
) (
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [31:0] bist_fail,
  output logic        test_mode,
  output logic        bist_start
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] INSTR_IDCODE      = 4'h1;
  localparam logic [3:0] INSTR_SCAN_MODE   = 4'h2;
  localparam logic [3:0] INSTR_BIST_RUN    = 4'h3;
  localparam logic [3:0] INSTR_BIST_STATUS = 4'h4;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [33:0] dr_shift;
  logic        test_mode_bit;
  logic        bist_request;
  logic        done_clear_n;
  logic        done_sync;
  logic        request_sync;
  logic        request_seen;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // data registers share one shift register, sized for the longest
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        INSTR_IDCODE:      dr_shift <= {2'b0, IDCODE};
        INSTR_SCAN_MODE:   dr_shift <= {33'b0, test_mode_bit};
        INSTR_BIST_STATUS: dr_shift <= {bist_fail & {32{done_sync}}, bist_pass && done_sync, done_sync};
        default:           dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTR_IDCODE:      dr_shift[31:0] <= {tdi, dr_shift[31:1]};
        INSTR_BIST_STATUS: dr_shift <= {tdi, dr_shift[33:1]};
        default:           dr_shift[0] <= tdi;
      endcase
    end
  end

  // update stage and tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode_bit <= 1'b0;
      bist_request  <= 1'b0;
      tdo           <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        test_mode_bit <= 1'b0;
      end else if (state == UPDATE_DR && instruction == INSTR_SCAN_MODE) begin
        test_mode_bit <= dr_shift[0];
      end
      bist_request <= state == UPDATE_DR && instruction == INSTR_BIST_RUN && dr_shift[0];
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= dr_shift[0];
      end else begin
        tdo <= 1'b0;
      end
    end
  end

  fixed_buf u_test_mode_buf (
    .a (test_mode_bit),
    .y (test_mode)
  );

  // bist status crossing: pass and fail bits are held while done is high. the core reset clears
  // the synchronized done at once, since pass and fail fall within two clk edges of rst_n while
  // done takes two tck edges to follow. bist_done is low whenever this clear releases
  assign done_clear_n = trst_n && core_rst_n;

  sync_cell u_done_sync (
    .clk     (tck),
    .clear_n (done_clear_n),
    .d       (bist_done),
    .q       (done_sync)
  );

  // bist request crossing: high for one tck period, and only its rising edge starts a run, so
  // trst_n clearing it never starts one. the synchronizer keeps running through the core reset so
  // that a request made in reset is dropped, not started when the reset ends
  sync_cell u_request_sync (
    .clk     (clk),
    .clear_n (trst_n),
    .d       (bist_request),
    .q       (request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
    bist_start   <= core_rst_n && request_sync && !request_seen;
  end

endmodule

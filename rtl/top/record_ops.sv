module record_ops (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_sync_n,
  input  logic          cmd_save,
  input  logic          cmd_restore,
  input  logic          cmd_clear,
  input  logic [31:0]   base_addr,
  input  logic          bist_request,
  input  logic          bist_busy,
  input  logic [7:0]    path_idle,
  input  logic [255:0]  mnt_rdata,
  output logic          hold,
  output logic          ops_busy,
  output logic          ops_init,
  output logic          ops_done_pulse,
  output logic          bist_go,
  output logic          ops_active,
  output logic [7:0]    ops_ren,
  output logic [5:0]    ops_raddr,
  output logic [7:0]    ops_wen,
  output logic [5:0]    ops_waddr,
  output logic [255:0]  ops_wdata,
  output logic          tm_req_valid,
  input  logic          tm_req_ready,
  output logic          tm_req_write,
  output logic [31:0]   tm_req_addr,
  output logic [255:0]  tm_req_wdata,
  input  logic          tm_rsp_valid,
  input  logic [255:0]  tm_rsp_rdata
);

  // path_idle is trusted from the third cycle after hold rises
  localparam int SETTLE_CYCLES = 4;
  // a save read requested in cycle t is on mnt_rdata, at the end of the read chain, in cycle t+4
  localparam int SAVE_LATENCY = 4;
  localparam int TAIL_CYCLES = 3;
  localparam int MAX_READS = 16;

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    QUIESCE,
    SAVE,
    RESTORE,
    CLEAR,
    TAIL,
    BIST_GO,
    BIST_WAIT
  } state_t;

  typedef enum logic [1:0] {
    OP_SAVE    = 2'd1,
    OP_RESTORE = 2'd2,
    OP_CLEAR   = 2'd3
  } op_t;

  state_t       state;
  logic         holding;
  logic         initializing;
  logic         op_pending;
  op_t          op_kind;
  op_t          cmd_kind;
  op_t          start_kind;
  logic         cmd_any;
  logic         bist_pending;
  logic [2:0]   settle;
  logic         all_idle;
  logic [1:0]   tail;
  logic [9:0]   count;
  logic [9:0]   next_record;
  logic [9:0]   requested;
  logic [9:0]   responses;
  logic [4:0]   outstanding;
  logic [4:0]   outstanding_next;
  logic [4:0]   in_flight;
  logic [2:0]   latency;
  logic         sending;
  logic         capture;
  logic         launch;
  logic         accepted;
  logic [26:0]  address;
  logic         done_first;
  logic         done_second;
  logic [255:0] save_record;
  logic [255:0] write_record;

  assign cmd_any    = cmd_save || cmd_restore || cmd_clear;
  assign cmd_kind   = cmd_save ? OP_SAVE : (cmd_restore ? OP_RESTORE : OP_CLEAR);
  assign start_kind = op_pending ? op_kind : cmd_kind;

  // Requests to the tile memory. tm_req_ready reaches only the valid and accepted registers,
  // and the engine moves on one edge after the acceptance, so a request is offered at most in
  // every second cycle.
  assign capture   = state == SAVE && !sending && latency == 3'(SAVE_LATENCY);
  assign requested = count + 10'(accepted);
  assign in_flight = outstanding + 5'(accepted);
  assign launch    = capture || (state == RESTORE && !tm_req_valid && !requested[9]
                                 && in_flight < 5'(MAX_READS));

  always_comb begin
    case ({accepted, tm_rsp_valid})
      2'b10:   outstanding_next = outstanding + 5'd1;
      2'b01:   outstanding_next = outstanding - 5'd1;
      default: outstanding_next = outstanding;
    endcase
  end

  assign next_record = count + 10'd1;

  // the request valid is cleared by the synchronized reset, one edge ahead of the engine, so
  // that the port drops at the first edge after rst_n falls
  always_ff @(posedge clk) begin
    if (!rst_sync_n || rst) begin
      tm_req_valid <= 1'b0;
    end else begin
      tm_req_valid <= (tm_req_valid && !tm_req_ready) || launch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
    end else begin
      accepted <= tm_req_valid && tm_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= INIT;
      holding      <= 1'b1;
      initializing <= 1'b1;
      ops_active   <= 1'b1;
      op_pending   <= 1'b0;
      op_kind      <= OP_SAVE;
      bist_pending <= 1'b0;
      bist_go      <= 1'b0;
      settle       <= '0;
      all_idle     <= 1'b0;
      tail         <= '0;
      count        <= '0;
      responses    <= '0;
      outstanding  <= '0;
      latency      <= '0;
      sending      <= 1'b0;
      address      <= '0;
      ops_ren      <= '0;
      ops_raddr    <= '0;
      ops_wen      <= '0;
      ops_waddr    <= '0;
      tm_req_write <= 1'b0;
      done_first   <= 1'b0;
      done_second  <= 1'b0;
    end else begin
      bist_go     <= 1'b0;
      ops_ren     <= '0;
      ops_wen     <= '0;
      all_idle    <= &path_idle;
      done_first  <= 1'b0;
      done_second <= done_first;

      if (bist_request && state != BIST_GO && state != BIST_WAIT) begin
        bist_pending <= 1'b1;
      end

      // a command is taken in the first of its two clk cycles
      if ((state == IDLE || state == QUIESCE) && cmd_any && !op_pending) begin
        op_pending <= 1'b1;
        op_kind    <= cmd_kind;
        address    <= base_addr[31:5];
      end

      case (state)
        INIT, CLEAR: begin
          ops_wen   <= '1;
          ops_waddr <= count[5:0];
          count     <= count + 10'd1;
          if (count[5:0] == 6'd63) begin
            state <= TAIL;
            tail  <= '0;
          end
        end

        IDLE: begin
          if (cmd_any || bist_request || bist_pending) begin
            state   <= QUIESCE;
            holding <= 1'b1;
            settle  <= '0;
          end
        end

        QUIESCE: begin
          if (settle != 3'(SETTLE_CYCLES)) begin
            settle <= settle + 3'd1;
          end else if (all_idle && (op_pending || cmd_any)) begin
            op_pending  <= 1'b0;
            ops_active  <= 1'b1;
            count       <= '0;
            responses   <= '0;
            outstanding <= '0;
            latency     <= '0;
            sending     <= 1'b0;
            if (!op_pending) begin
              address <= base_addr[31:5];
            end
            case (start_kind)
              OP_SAVE: begin
                state        <= SAVE;
                tm_req_write <= 1'b1;
                ops_ren      <= 8'd1;
                ops_raddr    <= '0;
              end
              OP_RESTORE: begin
                state        <= RESTORE;
                tm_req_write <= 1'b0;
              end
              default: begin
                state <= CLEAR;
              end
            endcase
          end else if (all_idle && bist_pending) begin
            state        <= BIST_GO;
            bist_go      <= 1'b1;
            bist_pending <= 1'b0;
          end
        end

        // one record at a time: read all four macros of a tile, then one write request
        SAVE: begin
          if (!sending) begin
            if (capture) begin
              sending <= 1'b1;
            end else begin
              latency <= latency + 3'd1;
            end
          end else if (accepted) begin
            sending <= 1'b0;
            address <= address + 27'd1;
            latency <= '0;
            if (count[8:0] == 9'd511) begin
              state <= TAIL;
              tail  <= '0;
            end else begin
              count     <= next_record;
              ops_ren   <= 8'd1 << next_record[8:6];
              ops_raddr <= next_record[5:0];
            end
          end
        end

        // reads are issued ahead of the responses, which are written as they arrive
        RESTORE: begin
          count       <= requested;
          outstanding <= outstanding_next;
          if (accepted) begin
            address <= address + 27'd1;
          end
          if (tm_rsp_valid) begin
            ops_wen[responses[8:6]] <= 1'b1;
            ops_waddr               <= responses[5:0];
            responses               <= responses + 10'd1;
            if (responses[8:0] == 9'd511) begin
              state <= TAIL;
              tail  <= '0;
            end
          end
        end

        // the last maintenance access drains through the record paths before they are released
        TAIL: begin
          tail <= tail + 2'd1;
          if (tail == 2'(TAIL_CYCLES - 1)) begin
            ops_active <= 1'b0;
            if (initializing) begin
              initializing <= 1'b0;
            end else begin
              done_first <= 1'b1;
            end
            if (bist_pending || bist_request) begin
              state  <= QUIESCE;
              settle <= '0;
            end else begin
              state   <= IDLE;
              holding <= 1'b0;
            end
          end
        end

        BIST_GO: begin
          state <= BIST_WAIT;
        end

        default: begin
          if (!bist_busy) begin
            state   <= IDLE;
            holding <= 1'b0;
          end
        end
      endcase
    end
  end

  // A record read for a save is kept beside the tile memory pins, and the one written to the
  // srams in its own register, which feeds the record paths.
  always_ff @(posedge clk) begin
    if (capture) begin
      save_record <= mnt_rdata;
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      INIT, CLEAR: begin
        write_record <= '1;
      end
      RESTORE: begin
        write_record <= tm_rsp_rdata;
      end
      default: begin
      end
    endcase
  end

  assign hold           = holding;
  assign ops_busy       = holding;
  assign ops_init       = initializing;
  assign ops_done_pulse = done_first || done_second;
  assign ops_wdata      = write_record;
  assign tm_req_wdata   = save_record;
  assign tm_req_addr    = {address, 5'b0};

endmodule

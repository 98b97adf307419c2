module bist_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_go,
  input  logic [31:0] bist_fail_all,
  output logic        bist_busy,
  output logic        bist_active,
  output logic        bist_ren,
  output logic [5:0]  bist_raddr,
  output logic        bist_wen,
  output logic [5:0]  bist_waddr,
  output logic        bist_wdata_bit,
  output logic        bist_cmp_en,
  output logic        bist_expect,
  output logic        bist_clear_fails,
  output logic        bist_done,
  output logic        bist_pass,
  output logic        bist_running
);

  localparam int START_DELAY = 256;
  localparam int DRAIN_CYCLES = 4;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN
  } phase_t;

  phase_t      phase;
  logic [2:0]  element;
  logic [8:0]  count;
  logic        running;
  logic [5:0]  address;
  logic [5:0]  last_address;
  logic        has_read;
  logic        has_write;
  logic        read_bit;
  logic        write_bit;
  logic        down;
  logic        last_step;

  // march c- elements, then a write of ones that leaves every record cleared
  always_comb begin
    has_read  = 1'b1;
    has_write = 1'b1;
    read_bit  = 1'b0;
    write_bit = 1'b0;
    down      = 1'b0;
    case (element)
      3'd0: begin
        has_read = 1'b0;
      end
      3'd1: begin
        write_bit = 1'b1;
      end
      3'd2: begin
        read_bit = 1'b1;
      end
      3'd3: begin
        write_bit = 1'b1;
        down      = 1'b1;
      end
      3'd4: begin
        read_bit = 1'b1;
        down     = 1'b1;
      end
      3'd5: begin
        has_write = 1'b0;
      end
      default: begin
        has_read  = 1'b0;
        write_bit = 1'b1;
      end
    endcase
  end

  // each element takes 65 steps: a read at step s and the write of the word read at step s-1
  assign address   = count[5:0] ^ {6{down}};
  assign last_step = count[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      phase            <= IDLE;
      element          <= '0;
      count            <= '0;
      running          <= 1'b0;
      bist_ren         <= 1'b0;
      bist_raddr       <= '0;
      bist_wen         <= 1'b0;
      bist_waddr       <= '0;
      bist_wdata_bit   <= 1'b0;
      bist_expect      <= 1'b0;
      bist_clear_fails <= 1'b0;
      bist_done        <= 1'b0;
      bist_pass        <= 1'b0;
      last_address     <= '0;
    end else begin
      bist_clear_fails <= 1'b0;
      bist_ren         <= 1'b0;
      bist_wen         <= 1'b0;

      case (phase)
        IDLE: begin
          if (bist_go) begin
            phase     <= SETTLE;
            count     <= '0;
            running   <= 1'b1;
            bist_done <= 1'b0;
          end
        end

        // done has fallen, and pass and the fail bits are left alone for START_DELAY cycles so
        // that a reader qualified by a synchronized copy of done never captures them while they
        // change
        SETTLE: begin
          count <= count + 9'd1;
          if (count == 9'(START_DELAY - 1)) begin
            phase            <= MARCH;
            element          <= '0;
            count            <= '0;
            bist_pass        <= 1'b0;
            bist_clear_fails <= 1'b1;
          end
        end

        MARCH: begin
          bist_ren       <= has_read && !last_step;
          bist_raddr     <= address;
          bist_expect    <= read_bit;
          bist_wen       <= has_write && (count[6:0] != 7'd0);
          bist_waddr     <= last_address;
          bist_wdata_bit <= write_bit;
          last_address   <= address;
          if (last_step) begin
            count   <= '0;
            element <= element + 3'd1;
            if (element == 3'd6) begin
              phase <= DRAIN;
            end
          end else begin
            count <= count + 9'd1;
          end
        end

        default: begin
          count <= count + 9'd1;
          if (count == 9'(DRAIN_CYCLES - 1)) begin
            phase     <= IDLE;
            running   <= 1'b0;
            bist_done <= 1'b1;
            bist_pass <= ~|bist_fail_all;
          end
        end
      endcase
    end
  end

  fixed_buf u_bist_active_buf (
    .a (running),
    .y (bist_active)
  );

  assign bist_busy    = running;
  assign bist_running = running;
  assign bist_cmp_en  = bist_ren;

endmodule

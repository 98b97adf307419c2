module axi_regs (
  input  logic          axi_clk,
  input  logic          s_axi_aresetn,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic [2:0]    s_axi_awprot,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  input  logic [2:0]    s_axi_arprot,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  input  logic          rst_sync_n,
  input  logic          ops_busy,
  input  logic          ops_init,
  input  logic          ops_done_pulse,
  input  logic          bist_done,
  input  logic          bist_pass,
  input  logic          bist_running,
  input  logic [31:0]   bist_fail,
  input  logic [1535:0] cnt_value,
  output logic [7:0]    cull_en,
  output logic [31:0]   base_addr,
  output logic          cmd_save,
  output logic          cmd_restore,
  output logic          cmd_clear,
  output logic [47:0]   cnt_clear
);

  localparam logic [31:0] ID_VALUE      = 32'h5A43_554C;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  localparam logic [9:0] REG_ID          = 10'h000;
  localparam logic [9:0] REG_VERSION     = 10'h001;
  localparam logic [9:0] REG_CONTROL     = 10'h002;
  localparam logic [9:0] REG_COMMAND     = 10'h003;
  localparam logic [9:0] REG_STATUS      = 10'h004;
  localparam logic [9:0] REG_BASE        = 10'h005;
  localparam logic [9:0] REG_BIST_STATUS = 10'h006;
  localparam logic [9:0] REG_BIST_FAIL   = 10'h007;

  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_pending;
  logic        ar_held;
  logic [9:0]  ar_word;
  logic        r_pending;
  logic [31:0] r_data;
  logic        r_hidden;
  logic        r_forced;

  logic        global_en;
  logic [7:0]  tile_en;
  logic [26:0] base;
  logic        done;
  logic        rejected;
  logic        busy_seen;
  logic        init_seen;
  logic        busy_view;
  logic        write_now;
  logic [2:0]  command_bits;
  logic        core_reset;
  logic        status_word;
  logic        bist_word;
  logic        counter_read;
  logic [255:0] tile_counts;
  logic [31:0] counter_value;
  logic [31:0] read_value;

  // handshakes never complete while the slave is in reset
  assign s_axi_awready = s_axi_aresetn && !aw_held && !b_pending;
  assign s_axi_wready  = s_axi_aresetn && !w_held && !b_pending;
  assign s_axi_bvalid  = s_axi_aresetn && b_pending;
  assign s_axi_arready = s_axi_aresetn && !ar_held && !r_pending;
  assign s_axi_rvalid  = s_axi_aresetn && r_pending;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;
  assign s_axi_rdata   = (r_data & {32{!r_hidden}}) | {28'b0, r_forced, 2'b0, r_forced};

  // write address and data, in either order
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      b_pending <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_held <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_held <= 1'b1;
      end
      if (write_now) begin
        aw_held   <= 1'b0;
        w_held    <= 1'b0;
        b_pending <= 1'b1;
      end else if (s_axi_bready) begin
        b_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // register writes
  assign write_now    = aw_held && w_held;
  assign command_bits = w_data[2:0] & {3{w_strb[0]}};

  // a command is refused while one is in progress, was issued in the previous cycle, or while
  // the clk domain is in reset
  assign core_reset = !rst_sync_n;
  assign busy_view  = busy_seen || core_reset || cmd_save || cmd_restore || cmd_clear;

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      global_en   <= 1'b0;
      tile_en     <= '0;
      base        <= '0;
      done        <= 1'b0;
      rejected    <= 1'b0;
      busy_seen   <= 1'b0;
      init_seen   <= 1'b0;
      cmd_save    <= 1'b0;
      cmd_restore <= 1'b0;
      cmd_clear   <= 1'b0;
      cnt_clear   <= '0;
    end else begin
      busy_seen   <= ops_busy;
      init_seen   <= ops_init;
      cmd_save    <= 1'b0;
      cmd_restore <= 1'b0;
      cmd_clear   <= 1'b0;

      // counter c of tile t at word 0x40 + 8t + c
      for (int t = 0; t < 8; t++) begin
        for (int c = 0; c < 6; c++) begin
          cnt_clear[6*t + c] <= write_now && aw_word == 10'(64 + 8*t + c);
        end
      end

      if (write_now && aw_word == REG_CONTROL) begin
        if (w_strb[0]) begin
          global_en <= w_data[0];
        end
        if (w_strb[1]) begin
          tile_en <= w_data[15:8];
        end
      end

      if (write_now && aw_word == REG_BASE) begin
        if (w_strb[0]) begin
          base[2:0] <= w_data[7:5];
        end
        if (w_strb[1]) begin
          base[10:3] <= w_data[15:8];
        end
        if (w_strb[2]) begin
          base[18:11] <= w_data[23:16];
        end
        if (w_strb[3]) begin
          base[26:19] <= w_data[31:24];
        end
      end

      if (write_now && aw_word == REG_COMMAND && command_bits != 3'b000) begin
        if (busy_view || (command_bits & (command_bits - 3'd1)) != 3'b000) begin
          rejected <= 1'b1;
        end else begin
          cmd_save    <= command_bits[0];
          cmd_restore <= command_bits[1];
          cmd_clear   <= command_bits[2];
        end
      end

      // a completion in the cycle of a clearing write is kept
      if (write_now && aw_word == REG_STATUS && w_strb[0]) begin
        if (w_data[1]) begin
          done <= 1'b0;
        end
        if (w_data[2]) begin
          rejected <= 1'b0;
        end
      end
      if (ops_done_pulse && !core_reset) begin
        done <= 1'b1;
      end
    end
  end

  assign cull_en   = {8{global_en}} & tile_en;
  assign base_addr = {base, 5'b0};

  // read address, then data in the following cycle
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      ar_held   <= 1'b0;
      r_pending <= 1'b0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        ar_held <= 1'b1;
      end
      if (ar_held) begin
        ar_held   <= 1'b0;
        r_pending <= 1'b1;
      end else if (s_axi_rready) begin
        r_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  // each tile's window holds eight words, of which the last two read 0
  assign counter_read  = ar_word[9:6] == 4'h1;
  assign tile_counts   = {64'b0, cnt_value[192*ar_word[5:3] +: 192]};
  assign counter_value = tile_counts[32*ar_word[2:0] +: 32];

  // a run leaves pass and the fail bits stale until it clears them, so they show only with done
  always_comb begin
    case (ar_word)
      REG_ID:          read_value = ID_VALUE;
      REG_VERSION:     read_value = VERSION_VALUE;
      REG_CONTROL:     read_value = {16'b0, tile_en, 7'b0, global_en};
      REG_STATUS:      read_value = {28'b0, init_seen, rejected, done, busy_view};
      REG_BASE:        read_value = {base, 5'b0};
      REG_BIST_STATUS: read_value = {29'b0, bist_running, bist_pass && bist_done, bist_done};
      REG_BIST_FAIL:   read_value = bist_fail & {32{bist_done}};
      default:         read_value = counter_read ? counter_value : 32'b0;
    endcase
  end

  // from the assertion of rst_n, STATUS reads busy and init and the BIST status reads 0. the
  // synchronized reset is kept to one flip-flop each, applied at the data output, so that the
  // test-mode reset bypass reaches no wide logic
  assign status_word = ar_word == REG_STATUS;
  assign bist_word   = ar_word == REG_BIST_STATUS || ar_word == REG_BIST_FAIL;

  always_ff @(posedge axi_clk) begin
    if (ar_held) begin
      r_data   <= read_value;
      r_hidden <= core_reset && bist_word;
      r_forced <= core_reset && status_word;
    end
  end

endmodule

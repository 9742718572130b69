// Register file and counters

module regs (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [2:0]  cfg_ff_shift,
  output logic        cfg_sweeps,

  input  logic        row_accepted,
  input  logic        vec_sent,
  input  logic [3:0]  sts_row_stale,
  input  logic [3:0]  sts_row_late,
  input  logic [3:0]  sts_row_overflow,
  input  logic [3:0]  sts_clearing
);

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CONFIG     = 10'h001;
  localparam logic [9:0] ADDR_COMMAND    = 10'h002;
  localparam logic [9:0] ADDR_STATUS     = 10'h003;
  localparam logic [9:0] ADDR_ROWS_IN    = 10'h004;
  localparam logic [9:0] ADDR_ROWS_STALE = 10'h005;
  localparam logic [9:0] ADDR_ROWS_LATE  = 10'h006;
  localparam logic [9:0] ADDR_ROWS_OVFL  = 10'h007;
  localparam logic [9:0] ADDR_VECS_OUT   = 10'h008;

  // Core reset window
  logic        core_reset_late_n;
  logic        reg_reset_seen_n;
  logic        reg_reset_late_n;
  logic        core_ready;
  logic        reload_window;

  // Write channel
  logic        awready_q;
  logic        wready_q;
  logic        aw_full;
  logic        w_full;
  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_take;
  logic        w_take;
  logic        write_go;
  logic        aw_full_next;
  logic        w_full_next;

  // Read channel
  logic        arready_q;
  logic        ar_full;
  logic [9:0]  ar_word;
  logic        ar_take;
  logic        read_go;
  logic        ar_full_next;
  logic [31:0] read_value;

  // Command toggle
  logic        command_toggle;
  logic        command_seen;
  logic        clear_counters;

  // Counters
  logic [3:0]  stale_q;
  logic [3:0]  late_q;
  logic [3:0]  overflow_q;
  logic [3:0]  clearing_q;
  logic [31:0] rows_in;
  logic [31:0] rows_stale;
  logic [31:0] rows_late;
  logic [31:0] rows_overflow;
  logic [31:0] vecs_out;

  // Track both resets on the core clock
  always_ff @(posedge clk_core) begin
    core_reset_late_n <= rst_core_n;
    reg_reset_seen_n <= rst_reg_n;
    reg_reset_late_n <= reg_reset_seen_n;
  end

  assign core_ready = rst_core_n & core_reset_late_n;
  assign reload_window = ~core_ready | ~reg_reset_seen_n | ~reg_reset_late_n;

  // Hold ready low in reset and in the cycle after
  assign s_axi_awready = awready_q & rst_reg_n;
  assign s_axi_wready = wready_q & rst_reg_n;
  assign s_axi_arready = arready_q & rst_reg_n;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Accept address and data separately
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;

  // Write only while the core is out of reset, so a command cannot fall into the reload window
  assign write_go = aw_full & w_full & (~s_axi_bvalid | s_axi_bready) & core_ready;
  assign aw_full_next = aw_take | (aw_full & ~write_go);
  assign w_full_next = w_take | (w_full & ~write_go);

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      awready_q <= core_ready & ~aw_full_next;
      wready_q <= core_ready & ~w_full_next;
      s_axi_bvalid <= write_go | (s_axi_bvalid & ~s_axi_bready);
    end
  end

  always_ff @(posedge clk_reg) begin
    if (aw_take)
      aw_word <= s_axi_awaddr[11:2];
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // Apply the write
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      cfg_ff_shift <= 3'd4;
      cfg_sweeps <= 1'b0;
      command_toggle <= 1'b0;
    end else if (write_go) begin
      if (aw_word == ADDR_CONFIG && w_strb[0])
        cfg_ff_shift <= w_data[2:0];
      if (aw_word == ADDR_CONFIG && w_strb[1])
        cfg_sweeps <= w_data[8];
      if (aw_word == ADDR_COMMAND && w_strb[0] && w_data[0])
        command_toggle <= ~command_toggle;
    end
  end

  // Read one cycle after the address handshake
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign read_go = ar_full & (~s_axi_rvalid | s_axi_rready);
  assign ar_full_next = ar_take | (ar_full & ~read_go);

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      ar_full <= 1'b0;
      arready_q <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      ar_full <= ar_full_next;
      arready_q <= ~ar_full_next;
      s_axi_rvalid <= read_go | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  always_ff @(posedge clk_reg) begin
    if (ar_take)
      ar_word <= s_axi_araddr[11:2];
  end

  always_comb begin
    case (ar_word)
      ADDR_ID:         read_value = 32'h4C53_5644;
      ADDR_CONFIG:     read_value = {23'd0, cfg_sweeps, 5'd0, cfg_ff_shift};
      ADDR_STATUS:     read_value = {30'd0, |clearing_q, ~rst_core_n};
      ADDR_ROWS_IN:    read_value = rows_in;
      ADDR_ROWS_STALE: read_value = rows_stale;
      ADDR_ROWS_LATE:  read_value = rows_late;
      ADDR_ROWS_OVFL:  read_value = rows_overflow;
      ADDR_VECS_OUT:   read_value = vecs_out;
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (read_go)
      s_axi_rdata <= read_value;
  end

  // Turn the command toggle into one core pulse, except around either reset
  always_ff @(posedge clk_core) begin
    command_seen <= command_toggle;
  end

  always_ff @(posedge clk_core) begin
    if (reload_window)
      clear_counters <= 1'b0;
    else
      clear_counters <= command_toggle ^ command_seen;
  end

  // Register the slice flags
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stale_q <= 4'd0;
      late_q <= 4'd0;
      overflow_q <= 4'd0;
      clearing_q <= 4'd0;
    end else begin
      stale_q <= sts_row_stale;
      late_q <= sts_row_late;
      overflow_q <= sts_row_overflow;
      clearing_q <= sts_clearing;
    end
  end

  // Count events, up to four a cycle
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || clear_counters) begin
      rows_in <= 32'd0;
      rows_stale <= 32'd0;
      rows_late <= 32'd0;
      rows_overflow <= 32'd0;
      vecs_out <= 32'd0;
    end else begin
      rows_in <= rows_in + {31'd0, row_accepted};
      rows_stale <= rows_stale + count_ones(stale_q);
      rows_late <= rows_late + count_ones(late_q);
      rows_overflow <= rows_overflow + count_ones(overflow_q);
      vecs_out <= vecs_out + {31'd0, vec_sent};
    end
  end

  function automatic logic [31:0] count_ones(input logic [3:0] flags);
    count_ones = {31'd0, flags[0]} + {31'd0, flags[1]} + {31'd0, flags[2]} + {31'd0, flags[3]};
  endfunction

endmodule

// Register file unit test

`timescale 1ns/1ps

module regs_tb;

  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic [2:0]  cfg_ff_shift;
  logic        cfg_sweeps;
  logic        row_accepted;
  logic        vec_sent;
  logic [3:0]  sts_row_stale;
  logic [3:0]  sts_row_late;
  logic [3:0]  sts_row_overflow;
  logic [3:0]  sts_clearing;

  int          errors = 0;
  int          reg_cycle = 0;
  int          clear_pulses = 0;
  int          events_on = 0;
  int          model [5];
  int          bvalid_edge;
  int          rvalid_edge;

  localparam int ID = 'h000;
  localparam int CONFIG = 'h004;
  localparam int COMMAND = 'h008;
  localparam int STATUS = 'h00C;
  localparam int ROWS_IN = 'h010;
  localparam int VECS_OUT = 'h020;

  // Divide-by-2 register clock with aligned rising edges
  initial begin
    forever begin
      clk_core = 1'b1;
      clk_reg = 1'b1;
      #0.625;
      clk_core = 1'b0;
      #0.625;
      clk_core = 1'b1;
      clk_reg = 1'b0;
      #0.625;
      clk_core = 1'b0;
      #0.625;
    end
  end

  regs dut (.*);

  task automatic fail(input string message);
    errors++;
    $display("ERROR reg cycle %0d: %s", reg_cycle, message);
  endtask

  always @(posedge clk_reg)
    reg_cycle <= reg_cycle + 1;

  always @(posedge clk_core)
    if (dut.clear_counters)
      clear_pulses++;

  // Record when bvalid and rvalid rise
  always @(posedge clk_reg) begin
    #0.05;
    if (s_axi_bvalid && bvalid_edge < 0)
      bvalid_edge = reg_cycle;
    if (s_axi_rvalid && rvalid_edge < 0)
      rvalid_edge = reg_cycle;
  end

  // Generate counter events, up to four slices at once
  always @(negedge clk_core) begin
    if (events_on != 0) begin
      row_accepted <= $urandom_range(1);
      vec_sent <= $urandom_range(1);
      sts_row_stale <= 4'($urandom);
      sts_row_late <= 4'($urandom);
      sts_row_overflow <= 4'($urandom);
    end else begin
      row_accepted <= 1'b0;
      vec_sent <= 1'b0;
      sts_row_stale <= 4'd0;
      sts_row_late <= 4'd0;
      sts_row_overflow <= 4'd0;
    end
  end

  always @(posedge clk_core) begin
    model[0] += int'(row_accepted);
    model[1] += $countones(sts_row_stale);
    model[2] += $countones(sts_row_late);
    model[3] += $countones(sts_row_overflow);
    model[4] += int'(vec_sent);
  end

  task automatic axi_write(input int address, input logic [31:0] data, input logic [3:0] strobe);
    bit aw_done;
    bit w_done;
    @(posedge clk_reg);
    #0.1;
    s_axi_awaddr = 12'(address);
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    bvalid_edge = -1;
    aw_done = 0;
    w_done = 0;
    while (!(aw_done && w_done)) begin
      @(posedge clk_reg);
      if (s_axi_awvalid && s_axi_awready)
        aw_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        w_done = 1;
      #0.1;
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
    end
    while (!s_axi_bvalid)
      @(posedge clk_reg);
    #0.2;
    if (s_axi_bresp != 2'b00)
      fail("bresp not OKAY");
  endtask

  task automatic axi_read(input int address, output logic [31:0] data);
    @(posedge clk_reg);
    #0.1;
    s_axi_araddr = 12'(address);
    s_axi_arvalid = 1'b1;
    rvalid_edge = -1;
    do
      @(posedge clk_reg);
    while (!s_axi_arready);
    #0.1;
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      @(posedge clk_reg);
      #0.1;
    end
    data = s_axi_rdata;
    if (s_axi_rresp != 2'b00)
      fail("rresp not OKAY");
  endtask

  task automatic expect_read(input int address, input logic [31:0] value, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value)
      fail($sformatf("%s read 0x%08x, expected 0x%08x", name, data, value));
  endtask

  task automatic check_counters(input string when);
    logic [31:0] data;
    repeat (4) @(posedge clk_core);
    for (int k = 0; k < 5; k++) begin
      axi_read(ROWS_IN + 4 * k, data);
      if (data !== 32'(model[k]))
        fail($sformatf("%s: counter at 0x%03x is %0d, expected %0d", when, ROWS_IN + 4 * k, data, model[k]));
    end
  endtask

  task automatic clear_model();
    for (int k = 0; k < 5; k++)
      model[k] = 0;
  endtask

  // Check that every ready stays low while the register reset is asserted and in the cycle after
  task automatic pulse_reg_reset(input int cycles);
    @(posedge clk_reg);
    #0.1;
    rst_reg_n = 1'b0;
    repeat (cycles) begin
      #0.1;
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI ready high in register reset");
      @(posedge clk_reg);
      #0.1;
    end
    rst_reg_n = 1'b1;
    #0.1;
    if (s_axi_awready || s_axi_wready || s_axi_arready)
      fail("AXI ready high in the first cycle after register reset");
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk_core);
      #0.1;
    end
    rst_core_n = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          pulses;

    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    sts_clearing = 4'd0;
    bvalid_edge = -1;
    rvalid_edge = -1;
    repeat (4) @(posedge clk_reg);
    #0.1;
    rst_core_n = 1'b1;
    pulse_reg_reset(4);
    clear_model();
    clear_pulses = 0;

    // Read the fixed registers
    $display("regs: reset values");
    expect_read(ID, 32'h4C53_5644, "ID");
    expect_read(CONFIG, 32'h0000_0004, "CONFIG");
    expect_read(COMMAND, 32'h0, "COMMAND");
    expect_read('h024, 32'h0, "unlisted 0x024");
    expect_read('hFFC, 32'h0, "unlisted 0xFFC");
    sts_clearing = 4'b0100;
    repeat (2) @(posedge clk_core);
    expect_read(STATUS, 32'h2, "STATUS while clearing");
    sts_clearing = 4'b0000;
    repeat (2) @(posedge clk_core);
    expect_read(STATUS, 32'h0, "STATUS idle");

    // Write CONFIG with byte strobes
    $display("regs: CONFIG writes");
    axi_write(CONFIG, 32'hFFFF_FF07, 4'hF);
    expect_read(CONFIG, 32'h107, "CONFIG");
    if (cfg_ff_shift != 3'd7 || cfg_sweeps != 1'b1)
      fail("configuration outputs do not follow CONFIG");
    axi_write(CONFIG, 32'h0000_0002, 4'b0010);
    expect_read(CONFIG, 32'h007, "CONFIG after a byte 1 write");
    axi_write(ID, 32'h0, 4'hF);
    axi_write('h100, 32'h0, 4'hF);
    expect_read(ID, 32'h4C53_5644, "ID after a write");
    expect_read(CONFIG, 32'h007, "CONFIG after writes elsewhere");

    // Meet a read and a write of CONFIG at every offset
    $display("regs: read and write of one register");
    for (int offset = -2; offset <= 3; offset++) begin
      axi_read(CONFIG, old_value);
      new_value = {23'd0, ~old_value[8], 5'd0, 3'(old_value[2:0] + 3'd1)};
      fork
        begin
          if (offset < 0)
            repeat (-offset) @(posedge clk_reg);
          axi_write(CONFIG, new_value, 4'hF);
        end
        begin
          if (offset > 0)
            repeat (offset) @(posedge clk_reg);
          axi_read(CONFIG, data);
        end
      join
      $display("regs:   read started %0d cycles after the write: bvalid at %0d, rvalid at %0d, read 0x%03x (old 0x%03x, new 0x%03x)",
               offset, bvalid_edge, rvalid_edge, data, old_value, new_value);
      if (rvalid_edge > bvalid_edge && data !== new_value)
        fail("read after the write's bvalid returned the old value");
      if (rvalid_edge <= bvalid_edge && data !== old_value)
        fail("read no later than the write's bvalid returned the new value");
      if (offset == 0 && rvalid_edge != bvalid_edge)
        fail("simultaneous read and write did not complete together");
    end

    // Count events from every source
    $display("regs: counters");
    events_on = 1;
    repeat (600) @(posedge clk_core);
    events_on = 0;
    check_counters("after traffic");

    // Clear the counters once
    $display("regs: COMMAND clear_counters");
    clear_pulses = 0;
    axi_write(COMMAND, 32'h0, 4'hF);
    axi_write(COMMAND, 32'h1, 4'h0);
    if (clear_pulses != 0)
      fail("COMMAND without bit 0 or strobe cleared the counters");
    axi_write(COMMAND, 32'h1, 4'h1);
    repeat (4) @(posedge clk_reg);
    if (clear_pulses != 1)
      fail($sformatf("one COMMAND write gave %0d clear pulses", clear_pulses));
    clear_model();
    check_counters("after clear");

    // Read a counter one and two cycles after the clear
    $display("regs: reads right after a clear");
    for (int lag = 0; lag <= 3; lag++) begin
      events_on = 1;
      repeat (20) @(posedge clk_core);
      events_on = 0;
      repeat (4) @(posedge clk_core);
      axi_read(ROWS_IN, old_value);
      fork
        axi_write(COMMAND, 32'h1, 4'h1);
        begin
          repeat (lag) @(posedge clk_reg);
          axi_read(ROWS_IN, data);
        end
      join
      $display("regs:   ROWS_IN rvalid %0d cycles after bvalid reads %0d (before %0d)", rvalid_edge - bvalid_edge, data, old_value);
      if (rvalid_edge - bvalid_edge >= 2 && data !== 32'd0)
        fail("counter not cleared two cycles after bvalid");
      if (rvalid_edge - bvalid_edge < 2 && data !== old_value)
        fail("counter cleared before two cycles after bvalid");
    end
    clear_model();

    // Reset the register domain alone in mid traffic with the toggle at 1
    $display("regs: rst_reg_n alone");
    check_counters("before register reset");
    if (dut.command_toggle !== 1'b1)
      axi_write(COMMAND, 32'h1, 4'h1);
    clear_model();
    clear_pulses = 0;
    events_on = 1;
    repeat (20) @(posedge clk_core);
    if (dut.command_toggle !== 1'b1)
      fail("command toggle not at 1 before the register reset");
    pulse_reg_reset(2);
    repeat (20) @(posedge clk_core);
    events_on = 0;
    if (clear_pulses != 0)
      fail("register reset alone cleared the counters");
    check_counters("after register reset");
    expect_read(CONFIG, 32'h004, "CONFIG after register reset");

    // Reset the core alone with a COMMAND write arriving during it
    $display("regs: rst_core_n alone");
    clear_pulses = 0;
    fork
      pulse_core_reset(16);
      begin
        repeat (2) @(posedge clk_reg);
        #0.2;
        if (s_axi_awready || s_axi_wready)
          fail("write ready high while the core is in reset");
        if (!s_axi_arready)
          fail("read ready low while the core is in reset");
        axi_read(STATUS, data);
        if (data[0] !== 1'b1)
          fail("STATUS does not show the core in reset");
      end
      begin
        repeat (1) @(posedge clk_reg);
        axi_write(COMMAND, 32'h1, 4'h1);
        if (rst_core_n !== 1'b1)
          fail("write completed while the core was in reset");
      end
    join
    repeat (6) @(posedge clk_reg);
    if (clear_pulses != 1)
      fail($sformatf("COMMAND across a core reset gave %0d clear pulses", clear_pulses));
    clear_model();
    check_counters("after core reset");

    // Reset the core alone with nothing written
    clear_pulses = 0;
    pulse_core_reset(4);
    repeat (8) @(posedge clk_reg);
    if (clear_pulses != 0)
      fail("core reset alone issued a command");

    // Reset both together and access in the first cycles after
    $display("regs: both resets, access right after");
    clear_pulses = 0;
    fork
      pulse_core_reset(8);
      pulse_reg_reset(4);
    join
    fork
      axi_write(CONFIG, 32'h003, 4'hF);
      expect_read(ID, 32'h4C53_5644, "ID right after reset");
    join
    expect_read(CONFIG, 32'h003, "CONFIG written right after reset");
    if (clear_pulses != 0)
      fail("both resets issued a command");

    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule

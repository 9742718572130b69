// Top post-reset clear test

`timescale 1ns/1ps

module top_clear_tb;

  logic         clk_core;
  logic         clk_reg;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         row_ready;
  logic         vec_valid;
  logic         vec_ready = 1'b1;
  logic [399:0] vec_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         fab_out_valid;
  logic [299:0] fab_out_data;
  logic [35:0]  scan_out;

  int           errors = 0;
  int           cycle = 0;
  int           results = 0;
  int           last_result_cycle = 0;
  int           ready_cycle = -1;
  bit           seen [8][128];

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

  always #0.714 clk_fab = ~clk_fab;

  limpkin_svd dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .rst_fab_n     (rst_fab_n),
    .row_valid     (1'b0),
    .row_ready     (row_ready),
    .row_data      (144'd0),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_data      (vec_data),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .fab_in_valid  (1'b0),
    .fab_in_data   (300'd0),
    .fab_out_valid (fab_out_valid),
    .fab_out_data  (fab_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Check each clear result: V = I, generation 0, tone {group, 0000}, each entry once
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (vec_valid && vec_ready) begin
      int station;
      int group;
      station = int'(vec_data[399:397]);
      group = int'(vec_data[396:390]);
      results++;
      last_result_cycle = cycle;
      if (vec_data[389:384] != 6'd0)
        fail("clear result with tone[3:0] or generation not zero");
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          if (vec_data[24 * (4 * r + c) +: 24] != ((r == c) ? 24'd1024 : 24'd0))
            fail($sformatf("clear result V[%0d][%0d] is not the identity", r, c));
        end
      end
      if (seen[station][group])
        fail($sformatf("entry station %0d group %0d cleared twice", station, group));
      seen[station][group] = 1'b1;
    end
    if (row_ready && ready_cycle < 0)
      ready_cycle = cycle;
  end

  // Stall the precoder now and then
  always @(negedge clk_core)
    vec_ready <= ($urandom_range(9) != 0);

  initial begin
    logic [31:0] vecs_out;
    int          start;

    repeat (6) @(posedge clk_reg);
    #0.3;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_fab_n = 1'b1;
    start = cycle;
    $display("top: resets released, waiting for the clear");
    wait (results == 1024 || cycle > start + 4000);
    repeat (40) @(posedge clk_core);
    $display("top: %0d clear results, last in cycle %0d after release, row_ready high from cycle %0d",
             results, last_result_cycle - start, ready_cycle - start);
    if (results != 1024)
      fail("clear did not send 1024 results");
    if (ready_cycle < 0)
      fail("row_ready never rose after the clear");

    // Read VECS_OUT over AXI
    @(posedge clk_reg);
    #0.1;
    s_axi_araddr = 12'h020;
    s_axi_arvalid = 1'b1;
    do
      @(posedge clk_reg);
    while (!s_axi_arready);
    #0.1;
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      @(posedge clk_reg);
      #0.1;
    end
    vecs_out = s_axi_rdata;
    $display("top: VECS_OUT reads %0d", vecs_out);
    if (vecs_out != 32'd1024)
      fail("VECS_OUT does not count the clear results");

    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule

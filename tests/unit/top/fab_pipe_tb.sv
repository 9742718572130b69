// Fabric pipeline and reset synchronizer unit test

`timescale 1ns/1ps

module fab_pipe_tb;

  logic         clk_fab = 1'b0;
  logic         rst_fab_n;
  logic         test_mode;
  logic         fab_reset_n;
  logic         in_valid;
  logic [299:0] in_data;
  logic         out_valid;
  logic [299:0] out_data;

  logic         sent_valid [$];
  logic [299:0] sent_data [$];
  int           errors = 0;
  int           cycle = 0;
  int           words = 0;
  int           pin_low_cycle = -1;
  int           pin_high_cycle = -1;
  int           sync_low_cycle = -1;
  int           sync_high_cycle = -1;
  logic         sync_last = 1'b1;

  always #0.714 clk_fab = ~clk_fab;

  reset_sync u_sync (
    .clk         (clk_fab),
    .test_mode   (test_mode),
    .rst_async_n (rst_fab_n),
    .rst_sync_n  (fab_reset_n)
  );

  fab_pipe dut (
    .clk       (clk_fab),
    .rst_n     (fab_reset_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Compare the output with the input two cycles earlier
  always @(posedge clk_fab) begin
    cycle <= cycle + 1;
    if (fab_reset_n === 1'b1 && sent_valid.size() == 2) begin
      if (out_valid !== sent_valid[0])
        fail("out_valid is not in_valid two cycles earlier");
      else if (out_valid && out_data !== sent_data[0])
        fail("out_data is not in_data two cycles earlier");
      if (out_valid)
        words++;
    end
    if (fab_reset_n !== 1'b1) begin
      if (out_valid === 1'b1 && sent_valid.size() == 0)
        fail("out_valid high in reset");
      sent_valid.delete();
      sent_data.delete();
    end else begin
      sent_valid.push_back(in_valid);
      sent_data.push_back(in_data);
      if (sent_valid.size() > 2) begin
        void'(sent_valid.pop_front());
        void'(sent_data.pop_front());
      end
    end
    if (fab_reset_n !== sync_last) begin
      if (fab_reset_n === 1'b0)
        sync_low_cycle = cycle;
      else
        sync_high_cycle = cycle;
    end
    sync_last <= fab_reset_n;
  end

  // Drive the sender, silent while the reset pin is low and for two cycles after
  int quiet = 0;
  always @(negedge clk_fab) begin
    if (!rst_fab_n)
      quiet <= 3;
    else if (quiet > 0)
      quiet <= quiet - 1;
    in_valid <= (rst_fab_n && quiet == 0) ? 1'($urandom_range(1)) : 1'b0;
    in_data <= {10{$urandom}};
  end

  // Move the pin away from the clock edges
  task automatic pulse_pin(input int cycles);
    @(posedge clk_fab);
    #0.3;
    rst_fab_n = 1'b0;
    pin_low_cycle = cycle;
    repeat (cycles) @(posedge clk_fab);
    #0.3;
    rst_fab_n = 1'b1;
    pin_high_cycle = cycle;
  endtask

  initial begin
    test_mode = 1'b0;
    rst_fab_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    repeat (6) @(posedge clk_fab);
    #0.3;
    rst_fab_n = 1'b1;
    repeat (4) @(posedge clk_fab);
    #0.1;
    if (out_valid !== 1'b0 || fab_reset_n !== 1'b1)
      fail("outputs unknown after reset");

    $display("fab_pipe: traffic");
    repeat (500) @(posedge clk_fab);

    // Reset alone in mid traffic and time the synchronizer
    $display("fab_pipe: rst_fab_n in mid traffic");
    pulse_pin(4);
    repeat (6) @(posedge clk_fab);
    $display("fab_pipe: pin fell in cycle %0d, synchronized reset asserted in %0d, released %0d cycles after the pin rose",
             pin_low_cycle, sync_low_cycle, sync_high_cycle - pin_high_cycle);
    if (sync_low_cycle - pin_low_cycle != 2)
      fail("synchronized reset does not assert two cycles after the pin");
    if (sync_high_cycle - pin_high_cycle != 2)
      fail("synchronized reset does not end two cycles after the pin");
    repeat (500) @(posedge clk_fab);

    // Bypass the synchronizer in test mode
    $display("fab_pipe: test mode bypass");
    test_mode = 1'b1;
    rst_fab_n = 1'b0;
    #0.01;
    if (fab_reset_n !== 1'b0)
      fail("test mode does not pass the pin through");
    rst_fab_n = 1'b1;
    #0.01;
    if (fab_reset_n !== 1'b1)
      fail("test mode does not pass the pin through");
    test_mode = 1'b0;
    repeat (4) @(posedge clk_fab);

    $display("fab_pipe: %0d words passed", words);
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

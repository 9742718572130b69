// Intake unit test

`timescale 1ns/1ps

module intake_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         row_valid;
  logic         row_ready;
  logic [143:0] row_data;
  logic [3:0]   slice_row_valid;
  logic [3:0]   slice_row_ready;
  logic         slice_clearing = 1'b0;
  logic [143:0] slice_row_data;
  logic         row_accepted;

  logic [143:0] expected [4][$];
  int           errors = 0;
  int           cycle = 0;
  int           accepted = 0;
  int           delivered = 0;
  int           accept_cycle [$];
  int           latency = -1;
  int           source_percent = 100;
  int           slice_percent = 100;
  int           serial = 0;
  logic         row_taken = 1'b0;

  always #0.625 clk = ~clk;

  intake dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_data        (row_data),
    .slice_row_valid (slice_row_valid),
    .slice_row_ready (slice_row_ready),
    .slice_clearing  (slice_clearing),
    .slice_row_data  (slice_row_data),
    .row_accepted    (row_accepted)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [143:0] make_row(input int number);
    logic [143:0] row;
    row = {$urandom, $urandom, $urandom, $urandom, $urandom};
    row[31:0] = number;
    return row;
  endfunction

  // Check every handshake
  always @(posedge clk) begin
    cycle <= cycle + 1;
    row_taken <= row_valid && row_ready;
    if (rst_n && row_valid && row_ready) begin
      expected[row_data[135:134]].push_back(row_data);
      accept_cycle.push_back(cycle);
      accepted++;
    end
    if ($countones(slice_row_valid) > 1)
      fail("more than one slice valid");
    for (int k = 0; k < 4; k++) begin
      if (rst_n && slice_row_valid[k] && slice_row_ready[k]) begin
        delivered++;
        if (slice_row_data[135:134] != 2'(k))
          fail($sformatf("row for slice %0d sent to slice %0d", slice_row_data[135:134], k));
        if (expected[k].size() == 0)
          fail($sformatf("slice %0d got a row nobody sent", k));
        else if (expected[k].pop_front() != slice_row_data)
          fail($sformatf("slice %0d got rows out of order", k));
        if (latency < 0)
          latency = cycle - accept_cycle[0];
      end
    end
  end

  // Drive the source and the slices between edges
  always @(negedge clk) begin
    if (!row_valid || row_taken) begin
      row_valid <= ($urandom_range(99) < source_percent);
      row_data <= make_row(serial);
      serial <= serial + 1;
    end
    for (int k = 0; k < 4; k++)
      slice_row_ready[k] <= ($urandom_range(99) < slice_percent);
  end

  // Change the reset just after an edge, as the synchronizer output does
  task automatic reset_for(input int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) begin
      #0.1;
      if (row_ready !== 1'b0)
        fail("row_ready high in reset");
      @(posedge clk);
      #0.1;
    end
    rst_n = 1'b1;
    #0.1;
    if (row_ready !== 1'b0)
      fail("row_ready high in the first cycle after reset");
    @(negedge clk);
    if (row_ready !== 1'b0)
      fail("row_ready high in the first cycle after reset");
    for (int k = 0; k < 4; k++)
      expected[k].delete();
    accept_cycle.delete();
  endtask

  task automatic drain();
    int timeout;
    source_percent = 0;
    slice_percent = 100;
    timeout = 0;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()) != 0 && timeout < 2000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 2000)
      fail("rows stuck in the FIFO");
    repeat (4) @(posedge clk);
  endtask

  task automatic measure_rate(input int cycles, output real rate);
    int start;
    start = accepted;
    repeat (cycles) @(posedge clk);
    rate = real'(accepted - start) / real'(cycles);
  endtask

  initial begin
    real rate;
    int  start;

    row_valid = 1'b0;
    row_data = '0;
    slice_row_ready = 4'hF;
    rst_n = 1'b0;
    source_percent = 0;
    repeat (3) @(posedge clk);
    $display("intake: reset");
    reset_for(4);

    // Measure latency of one row into an idle FIFO
    $display("intake: single row latency");
    repeat (4) @(posedge clk);
    latency = -1;
    @(negedge clk);
    source_percent = 100;
    @(negedge clk);
    source_percent = 0;
    drain();
    $display("intake: latency %0d cycles from row handshake to slice handshake", latency);
    if (latency != 4)
      fail($sformatf("latency %0d, expected 4", latency));

    // Measure the sustained rate with the slices always ready
    $display("intake: sustained rate");
    source_percent = 100;
    slice_percent = 100;
    repeat (20) @(posedge clk);
    measure_rate(2000, rate);
    $display("intake: %0.3f rows a cycle with the source always valid", rate);
    if (rate < 0.49)
      fail("sustained rate below 0.5 rows a cycle");
    drain();

    // Fill the FIFO while one slice stalls and check nothing is lost
    $display("intake: random stalls on both sides");
    source_percent = 70;
    slice_percent = 60;
    repeat (5000) @(posedge clk);
    drain();

    // Stop the slices until row_ready falls
    $display("intake: backpressure from the slices");
    source_percent = 100;
    slice_percent = 0;
    start = accepted;
    repeat (700) @(posedge clk);
    if (accepted - start < 256 || accepted - start > 262)
      fail($sformatf("%0d rows accepted while the slices were not ready, expected the FIFO depth", accepted - start));
    if (row_ready !== 1'b0)
      fail("row_ready high with the FIFO full");
    drain();

    // Hold rows off during a slice clear
    $display("intake: no rows while a slice clears");
    slice_clearing = 1'b1;
    slice_percent = 100;
    repeat (3) @(posedge clk);
    start = accepted;
    repeat (50) @(posedge clk);
    if (accepted != start)
      fail($sformatf("%0d rows accepted during a slice clear", accepted - start));
    slice_clearing = 1'b0;
    drain();

    // Reset in mid traffic
    $display("intake: reset in mid traffic");
    source_percent = 80;
    slice_percent = 50;
    repeat (300) @(posedge clk);
    slice_percent = 100;
    repeat (2) @(posedge clk);
    if (row_ready !== 1'b1)
      fail("row_ready low before the reset");
    reset_for(4);
    repeat (1000) @(posedge clk);
    drain();

    $display("intake: %0d rows accepted, %0d delivered", accepted, delivered);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule

// Collector unit test

`timescale 1ns/1ps

module collector_tb;

  logic             clk = 1'b0;
  logic             rst_n;
  logic [3:0]       res_valid;
  logic [3:0]       res_ready;
  logic [3:0][399:0] res_data;
  logic             vec_valid;
  logic             vec_ready;
  logic [399:0]     vec_data;
  logic             vec_sent;
  logic [3:0]       res_sent;

  logic [399:0] expected [4][$];
  int           errors = 0;
  int           cycle = 0;
  int           consumed = 0;
  int           serial = 0;
  int           source_percent = 100;
  int           sink_percent = 100;
  int           last_source = -1;
  int           rotation_breaks = 0;
  int           first_valid_cycle = -1;
  int           first_out_cycle = -1;
  int           sent_pulses = 0;
  logic [3:0]   res_taken = 4'd0;
  logic [3:0]   sent_expected = 4'd0;
  int           sent_checked = 0;

  always #0.625 clk = ~clk;

  collector dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .vec_data  (vec_data),
    .vec_sent  (vec_sent),
    .res_sent  (res_sent)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Expect tone[5:4] to carry the slice index and every other bit to pass
  function automatic logic [399:0] stamp(input logic [399:0] word, input int k);
    logic [399:0] result;
    result = word;
    result[391:390] = 2'(k);
    return result;
  endfunction

  // Check the handshakes on both sides
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (vec_sent)
      sent_pulses++;
    if (rst_n && vec_valid && vec_ready) begin
      int k;
      k = int'(vec_data[391:390]);
      consumed++;
      if (first_out_cycle < 0)
        first_out_cycle = cycle;
      if (expected[k].size() == 0)
        fail($sformatf("result from slice %0d that was never sent", k));
      else if (expected[k].pop_front() != vec_data)
        fail($sformatf("slice %0d results out of order or corrupted", k));
      if (last_source >= 0 && k != (last_source + 1) % 4)
        rotation_breaks++;
      last_source = k;
    end
    for (int k = 0; k < 4; k++) begin
      res_taken[k] <= res_valid[k] && res_ready[k];
      if (rst_n && res_valid[k] && res_ready[k])
        expected[k].push_back(stamp(res_data[k], k));
    end
  end

  // Expect res_sent[k] in exactly the cycle after a transfer of slice k
  always @(posedge clk) begin
    if (cycle > 0 && res_sent !== sent_expected)
      fail($sformatf("res_sent %b, expected %b", res_sent, sent_expected));
    else if (sent_expected != 4'd0)
      sent_checked++;
    sent_expected <= (rst_n && vec_valid && vec_ready) ? 4'(1) << vec_data[391:390] : 4'd0;
  end

  // Drive the slices and the precoder between edges, holding valid until taken
  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!res_valid[k] || res_taken[k]) begin
        res_valid[k] <= ($urandom_range(99) < source_percent);
        res_data[k] <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                        $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
    vec_ready <= ($urandom_range(99) < sink_percent);
  end

  // Flip vec_ready between edges and check res_ready does not follow
  always @(negedge clk) begin
    logic [3:0] held_ready;
    #0.3;
    held_ready = res_ready;
    vec_ready = ~vec_ready;
    #0.01;
    if (res_ready !== held_ready)
      fail("res_ready follows vec_ready combinationally");
    vec_ready = ~vec_ready;
  end

  task automatic reset_for(input int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) begin
      #0.1;
      if (res_ready !== 4'd0)
        fail("res_ready high in reset");
      @(posedge clk);
      #0.1;
      if (vec_valid !== 1'b0)
        fail("vec_valid high in reset");
    end
    rst_n = 1'b1;
    #0.1;
    if (res_ready !== 4'd0)
      fail("res_ready high in the first cycle after reset");
    for (int k = 0; k < 4; k++)
      expected[k].delete();
    last_source = -1;
  endtask

  task automatic drain();
    int timeout;
    source_percent = 0;
    sink_percent = 100;
    timeout = 0;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()) != 0 && timeout < 1000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 1000)
      fail("results stuck in the collector");
    repeat (4) @(posedge clk);
  endtask

  initial begin
    int start;
    int sent_start;

    res_valid = 4'd0;
    res_data = '0;
    vec_ready = 1'b1;
    rst_n = 1'b0;
    source_percent = 0;
    repeat (3) @(posedge clk);
    $display("collector: reset");
    reset_for(4);
    repeat (4) @(posedge clk);

    // Measure latency of one result from slice 2
    $display("collector: single result latency");
    @(negedge clk);
    #0.05;
    res_valid[2] = 1'b1;
    res_data[2] = {13{32'h1234_5678}};
    first_valid_cycle = cycle;
    first_out_cycle = -1;
    wait (first_out_cycle >= 0);
    $display("collector: res_valid to vec handshake in %0d cycles", first_out_cycle - first_valid_cycle);
    if (first_out_cycle - first_valid_cycle != 2)
      fail("latency is not 2 cycles");
    drain();

    // Run all four slices flat out and check round-robin order and rate
    $display("collector: fairness with every slice valid");
    source_percent = 100;
    sink_percent = 100;
    repeat (20) @(posedge clk);
    rotation_breaks = 0;
    last_source = -1;
    start = consumed;
    sent_start = sent_pulses;
    repeat (1000) @(posedge clk);
    $display("collector: %0d results in 1000 cycles, %0d breaks in the rotation", consumed - start, rotation_breaks);
    if (consumed - start < 995)
      fail("throughput below one result a cycle");
    if (rotation_breaks != 0)
      fail("grant order is not round-robin");
    if (sent_pulses - sent_start < 995)
      fail("vec_sent misses transfers");
    drain();

    // Stall the precoder at random
    $display("collector: random backpressure");
    source_percent = 40;
    sink_percent = 50;
    repeat (5000) @(posedge clk);
    drain();

    // Check that two slices alone still share the stream
    $display("collector: two slices");
    source_percent = 100;
    sink_percent = 100;
    force res_valid[1] = 1'b0;
    force res_valid[3] = 1'b0;
    start = consumed;
    repeat (400) @(posedge clk);
    release res_valid[1];
    release res_valid[3];
    $display("collector: %0d results in 400 cycles from slices 0 and 2", consumed - start);
    if (consumed - start < 395)
      fail("two slices do not reach one result a cycle");
    drain();

    // Reset in mid traffic
    $display("collector: reset in mid traffic");
    source_percent = 60;
    sink_percent = 70;
    repeat (300) @(posedge clk);
    reset_for(4);
    repeat (1000) @(posedge clk);
    drain();

    $display("collector: %0d results delivered, res_sent checked after %0d of them", consumed, sent_checked);
    if (sent_checked == 0)
      fail("no res_sent pulse was checked");
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule

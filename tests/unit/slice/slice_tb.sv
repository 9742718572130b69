// Slice testbench

`timescale 1ns / 1ps

module slice_tb;

  localparam int SLICES = 4;
  localparam int ROW = 0;
  localparam int EXPECT = 1;

  logic               clk_core = 1'b0;
  logic               rst_core_n = 1'b0;
  logic [2:0]         cfg_ff_shift = 3'd4;
  logic               cfg_sweeps = 1'b0;

  logic               row_valid [SLICES];
  logic               row_ready [SLICES];
  logic [143:0]       row_data [SLICES];
  logic               res_valid [SLICES];
  logic               res_ready [SLICES];
  logic [399:0]       res_data [SLICES];
  logic               res_sent [SLICES];
  logic [SLICES-1:0]  sts_row_accepted;
  logic [SLICES-1:0]  sts_row_stale;
  logic [SLICES-1:0]  sts_row_late;
  logic [SLICES-1:0]  sts_row_overflow;
  logic [SLICES-1:0]  sts_result;
  logic [SLICES-1:0]  sts_clearing;
  logic [7:0]         scan_out [SLICES];

  // Case records
  int                 record_kind [$];
  int                 record_entry [$];
  int                 record_count [$];
  int                 record_gap [$];
  logic [399:0]       record_value [$];

  // Expected outputs per entry, in index order
  logic [399:0]       expected [1024][$];
  int                 outputs [1024];
  int                 expected_total;
  int                 received_total;
  int                 errors;
  int                 stale_rows;
  int                 late_rows;
  int                 overflow_rows;
  int                 accepted_rows;
  int                 sent_rows;
  int                 result_pulses;
  int                 refresh_results;
  int                 clears [SLICES];
  int                 held_count [SLICES];
  logic [10:0]        free_tones [1024][$];
  bit                 hold_results;
  int                 send_edge = -1;
  int                 cycle;
  bit                 backpressure;
  bit                 inject_stale;
  bit                 handshake;
  int                 injected;
  bit                 drivers_done [SLICES];

  always #0.625 clk_core = ~clk_core;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    svd_slice u_slice (
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n),
      .row_valid        (row_valid[s]),
      .row_ready        (row_ready[s]),
      .row_data         (row_data[s]),
      .res_valid        (res_valid[s]),
      .res_ready        (res_ready[s]),
      .res_data         (res_data[s]),
      .res_sent         (res_sent[s]),
      .cfg_ff_shift     (cfg_ff_shift),
      .cfg_sweeps       (cfg_sweeps),
      .sts_row_accepted (sts_row_accepted[s]),
      .sts_row_stale    (sts_row_stale[s]),
      .sts_row_late     (sts_row_late[s]),
      .sts_row_overflow (sts_row_overflow[s]),
      .sts_result       (sts_result[s]),
      .sts_clearing     (sts_clearing[s]),
      .scan_en          (1'b0),
      .test_mode        (1'b0),
      .scan_in          (8'd0),
      .scan_out         (scan_out[s])
    );
  end

  // Read the case file
  task automatic read_case(input string path);
    int file;
    string line;
    string kind;
    int entry;
    int count;
    int gap;
    logic [399:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("slice_tb: cannot open %s", path);
      $fatal(1, "BENCH FAIL");
    end
    gap = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line.substr(0, 0) == "#")
        continue;
      void'($sscanf(line, "%s", kind));
      if (kind == "cfg") begin
        void'($sscanf(line, "%s %d %d", kind, entry, count));
        cfg_ff_shift = 3'(entry);
        cfg_sweeps = count[0];
      end else if (kind == "gap") begin
        void'($sscanf(line, "%s %d", kind, gap));
      end else if (kind == "row" || kind == "exp") begin
        void'($sscanf(line, "%s %d %d %h", kind, entry, count, value));
        record_kind.push_back(kind == "row" ? ROW : EXPECT);
        record_entry.push_back(entry);
        record_count.push_back(count);
        record_gap.push_back(gap);
        record_value.push_back(value);
        if (kind == "exp") begin
          expected[entry].push_back(value);
          expected_total++;
        end
        gap = 0;
      end
    end
    $fclose(file);
  endtask

  // Transfer one row on row_*
  task automatic send(input int s, input logic [143:0] data);
    row_data[s] = data;
    row_valid[s] = 1'b1;

    // Sample ready in mid-cycle, where it is stable for the next edge
    do
      @(negedge clk_core);
    while (!row_ready[s]);
    @(posedge clk_core);
    #0.1;
    row_valid[s] = 1'b0;
    sent_rows++;
  endtask

  // Send this slice's rows in file order
  task automatic drive(input int s);
    int last_transfer;
    logic [143:0] data;
    last_transfer = cycle;
    row_valid[s] = 1'b0;
    for (int k = 0; k < record_kind.size(); k++) begin
      if (record_kind[k] != ROW || record_entry[k] % SLICES != s)
        continue;

      // Output 0 is the clear, so the row waits for output number <after>
      while (outputs[record_entry[k]] <= record_count[k] || cycle < last_transfer + record_gap[k])
        @(posedge clk_core);
      #0.1;
      data = record_value[k][143:0];

      // Send a copy measured with the previous V first; it must be dropped as stale
      if (inject_stale && record_count[k] >= 1) begin
        logic [143:0] stale_copy;
        stale_copy = data;
        if (record_count[k] == 1)
          stale_copy[129:128] = 2'd0;
        else
          stale_copy[129:128] = data[129:128] == 2'd1 ? 2'd2 : 2'd1;
        send(s, stale_copy);
        injected++;
      end

      send(s, data);
      last_transfer = cycle;
    end
    drivers_done[s] = 1'b1;
  endtask

  // Output of the post-reset clear for slice address a
  function automatic logic [399:0] clear_output(input int a);
    logic [399:0] value;
    value = '0;
    for (int k = 0; k < 4; k++)
      value[24 * 5 * k +: 12] = 12'd1024;
    value[399:397] = 3'(a >> 5);
    value[396:386] = {5'(a), 6'b000000};
    return value;
  endfunction

  // Check a result as it is sent
  function automatic void check_output(input int s, input logic [399:0] result);
    logic [15:0] tag;
    int entry;
    tag = result[399:384];
    if (clears[s] < 256) begin
      entry = (clears[s] >> 5) * 128 + (clears[s] % 32) * SLICES + s;
      if (result !== clear_output(clears[s])) begin
        $display("slice_tb: slice %0d clear %0d wrong: %h", s, clears[s], result);
        errors++;
      end
      clears[s]++;
      outputs[entry]++;
    end else begin
      entry = int'(tag[15:13]) * 128 + int'(tag[12:6]);
      refresh_results++;
      if (entry % SLICES != s) begin
        $display("slice_tb: slice %0d sent entry %0d", s, entry);
        errors++;
      end else if (expected[entry].size() == 0 && free_tones[entry].size() > 0) begin
        logic [10:0] tone;
        tone = free_tones[entry].pop_front();
        if (result[396:386] !== tone) begin
          $display("slice_tb: entry %0d output %0d has tone %h, its row %h", entry, outputs[entry],
                   result[396:386], tone);
          errors++;
        end
      end else if (expected[entry].size() == 0) begin
        $display("slice_tb: entry %0d output %0d not expected: %h", entry, outputs[entry], result);
        errors++;
      end else begin
        logic [399:0] want;
        want = expected[entry].pop_front();
        if (result !== want) begin
          $display("slice_tb: entry %0d output %0d at cycle %0d", entry, outputs[entry], cycle);
          $display("  got  %h", result);
          $display("  want %h", want);
          errors++;
        end
        received_total++;
        if (received_total % 256 == 0)
          $display("slice_tb: %0d of %0d outputs checked at cycle %0d", received_total, expected_total, cycle);
      end
      outputs[entry]++;
    end
  endfunction

  // Collector model
  // Each slice hands its results to two places of its own, which send them in
  // order, at random under backpressure. res_sent pulses in the cycle after a
  // send, as the collector does, and ready holds while both places are full.
  for (genvar s = 0; s < SLICES; s++) begin : g_monitor
    logic [399:0] held [$];

    initial begin
      res_ready[s] = 1'b0;
      res_sent[s] = 1'b0;
    end

    always @(posedge clk_core) begin
      bit send;
      if (hold_results)
        send = rst_core_n && held.size() > 0 && cycle == send_edge;
      else
        send = rst_core_n && held.size() > 0 && (!backpressure || $urandom_range(0, 3) != 0);
      if (send)
        check_output(s, held.pop_front());
      if (!rst_core_n)
        held.delete();
      else if (res_valid[s] && res_ready[s])
        held.push_back(res_data[s]);
      held_count[s] = held.size();
      res_sent[s] <= send;
      res_ready[s] <= rst_core_n && held.size() < 2 && (backpressure ? 1'($urandom_range(0, 3) != 0) : 1'b1);
    end

    // The engine's copies of the turn ring equal the sequencer's ring
    always @(negedge clk_core) begin
      for (int k = 0; k < 8; k++) begin
        if (g_slice[s].u_slice.u_givens.turn_copy[k] !== g_slice[s].u_slice.u_sweep_seq.turn) begin
          $display("slice_tb: slice %0d turn copy %0d is %b, sequencer turn %b at cycle %0d", s, k,
                   g_slice[s].u_slice.u_givens.turn_copy[k], g_slice[s].u_slice.u_sweep_seq.turn, cycle);
          errors++;
        end
      end
    end
  end

  // Count dropped rows
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      stale_rows += $countones(sts_row_stale);
      late_rows += $countones(sts_row_late);
      overflow_rows += $countones(sts_row_overflow);
      accepted_rows += $countones(sts_row_accepted);
      result_pulses += $countones(sts_result);
    end
  end

  // Last cycle of a result's wait
  // A row that reaches the dispatch in the cycle of its entry's transfer is
  // late, and one that reaches it in the next cycle, while res_sent is high,
  // loads the entry again. The model sends at the edge where cycle reads
  // send_edge, and a row offered just after the edge where cycle becomes X
  // is taken at the edge where cycle reads X.
  task automatic directed_row(input int entry, input logic [1:0] generation, input int tone_low, input bit refresh,
                              input int taken_at);
    logic [143:0] row;
    row = {$urandom, $urandom, $urandom, $urandom, 16'd0};
    row[143:141] = 3'(entry / 128);
    row[140:130] = {7'(entry % 128), 4'(tone_low)};
    row[129:128] = generation;
    if (refresh)
      free_tones[entry].push_back(row[140:130]);
    if (taken_at >= 0) begin
      do begin
        @(posedge clk_core);
        #0.1;
      end while (cycle != taken_at);
    end else begin
      @(posedge clk_core);
      #0.1;
    end
    send(entry % SLICES, row);
  endtask

  task automatic wait_held(input int s, input int count);
    int waited;
    waited = 0;
    while (held_count[s] != count) begin
      @(posedge clk_core);
      if (++waited > 5000) begin
        $display("slice_tb: slice %0d holds %0d results, expected %0d", s, held_count[s], count);
        errors++;
        return;
      end
    end
  endtask

  task automatic handshake_check();
    int entry;
    int late_before;
    entry = 2 * 128 + 4 * 5;

    // Finish the clear
    while (clears[0] + clears[1] + clears[2] + clears[3] < 1024 || held_count[0] != 0)
      @(posedge clk_core);
    repeat (20)
      @(posedge clk_core);
    hold_results = 1'b1;

    // Row in the transfer's own cycle
    directed_row(entry, 2'd0, 1, 1'b1, -1);
    wait_held(0, 1);
    send_edge = cycle + 20;
    late_before = late_rows;
    directed_row(entry, 2'd1, 2, 1'b0, send_edge - 1);
    repeat (4)
      @(posedge clk_core);
    $display("slice_tb: row taken one cycle before the transfer: %0d late", late_rows - late_before);
    if (late_rows - late_before != 1) begin
      $display("slice_tb: a row in the transfer's cycle was not dropped as late");
      errors++;
    end

    // Row in the cycle after the transfer
    directed_row(entry, 2'd1, 3, 1'b1, -1);
    wait_held(0, 1);
    send_edge = cycle + 20;
    late_before = late_rows;
    directed_row(entry, 2'd2, 4, 1'b1, send_edge);
    repeat (4)
      @(posedge clk_core);
    $display("slice_tb: row taken at the transfer's edge: %0d late", late_rows - late_before);
    if (late_rows != late_before) begin
      $display("slice_tb: a row in the cycle after the transfer was dropped as late");
      errors++;
    end

    // Release the results
    hold_results = 1'b0;
    while (free_tones[entry].size() > 0 && cycle < send_edge + 5000)
      @(posedge clk_core);
    if (free_tones[entry].size() > 0) begin
      $display("slice_tb: entry %0d is missing %0d results", entry, free_tones[entry].size());
      errors++;
    end
    drivers_done = '{default: 1'b1};
  endtask

  initial begin
    string path;
    int limit;
    int start;
    if (!$value$plusargs("case=%s", path))
      path = "tests/cases/pair.txt";
    backpressure = $test$plusargs("backpressure");
    inject_stale = $test$plusargs("stale");
    handshake = $test$plusargs("handshake");
    if (handshake) begin
      $display("slice_tb: handshake, directed rows");
    end else begin
      read_case(path);
      $display("slice_tb: %s, %0d records, %0d outputs expected", path, record_kind.size(), expected_total);
    end
    for (int s = 0; s < SLICES; s++) begin
      row_valid[s] = 1'b0;
      row_data[s] = '0;
    end

    // Reset for eight cycles
    repeat (8)
      @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    start = cycle;

    if (handshake)
      handshake_check();
    else
      fork
        drive(0);
        drive(1);
        drive(2);
        drive(3);
      join_none

    limit = 20000 + 200 * record_kind.size();
    while (cycle - start < limit && !(drivers_done[0] && drivers_done[1] && drivers_done[2] && drivers_done[3]
                                      && received_total == expected_total))
      @(posedge clk_core);
    repeat (2000)
      @(posedge clk_core);

    $display("slice_tb: %0d rows accepted, %0d stale, %0d late, %0d overflow", accepted_rows, stale_rows, late_rows,
             overflow_rows);
    $display("FIGURE cycles %0d", cycle - start);
    if (stale_rows != injected) begin
      $display("slice_tb: %0d stale copies sent, %0d dropped as stale", injected, stale_rows);
      errors++;
    end
    if (accepted_rows != sent_rows) begin
      $display("slice_tb: %0d rows sent, %0d sts_row_accepted pulses", sent_rows, accepted_rows);
      errors++;
    end
    if (result_pulses != refresh_results) begin
      $display("slice_tb: %0d refresh results sent, %0d sts_result pulses", refresh_results, result_pulses);
      errors++;
    end
    if (received_total != expected_total) begin
      $display("slice_tb: %0d of %0d outputs received", received_total, expected_total);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("slice_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

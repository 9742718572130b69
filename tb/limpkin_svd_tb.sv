// Limpkin-SVD top-level testbench

`timescale 1ns/1ps

module limpkin_svd_tb;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_COMMAND    = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_ROWS_IN    = 12'h010;
  localparam logic [11:0] ADDR_ROWS_STALE = 12'h014;
  localparam logic [11:0] ADDR_ROWS_LATE  = 12'h018;
  localparam logic [11:0] ADDR_ROWS_OVFL  = 12'h01C;
  localparam logic [11:0] ADDR_VECS_OUT   = 12'h020;

  localparam logic [31:0] ID_VALUE     = 32'h4C53_5644;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0004;
  localparam logic [31:0] CONFIG_MASK  = 32'h0000_0107;

  localparam int ENTRIES       = 1024;
  localparam int CLEAR_SLACK   = 16;
  localparam int SWEEP_CYCLES  = 30 * 12;
  localparam int TURN_CYCLES   = 12;
  localparam int LATE_GAP      = 200;
  localparam int FAB_HALF_PS   = 714;
  localparam longint MAX_CYCLES = 200000;

  localparam real DRIVE = 0.01;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         rst_fab_n = 1'b0;

  logic         row_valid = 1'b0;
  logic         row_ready;
  logic [143:0] row_data = '0;
  logic         vec_valid;
  logic         vec_ready = 1'b1;
  logic [399:0] vec_data;

  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;

  logic         fab_in_valid = 1'b0;
  logic [299:0] fab_in_data = '0;
  logic         fab_out_valid;
  logic [299:0] fab_out_data;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;


  // Driven inputs
  // Tasks set these copies and one process applies them just after each
  // clk_core edge, because the simulator runs a non-blocking assignment in a
  // task as a blocking one. Every clk_reg edge is also a clk_core edge.
  logic         row_valid_next = 1'b0;
  logic [143:0] row_data_next = '0;
  logic         row_stale_next = 1'b0;
  logic         rst_core_n_next = 1'b0;
  logic         rst_reg_n_next = 1'b0;
  logic [11:0]  s_axi_awaddr_next = '0;
  logic         s_axi_awvalid_next = 1'b0;
  logic [31:0]  s_axi_wdata_next = '0;
  logic [3:0]   s_axi_wstrb_next = '0;
  logic         s_axi_wvalid_next = 1'b0;
  logic         s_axi_bready_next = 1'b0;
  logic [11:0]  s_axi_araddr_next = '0;
  logic         s_axi_arvalid_next = 1'b0;
  logic         s_axi_rready_next = 1'b0;
  bit           row_stale = 1'b0;

  always @(posedge clk_core) begin
    #(DRIVE);
    row_valid = row_valid_next;
    row_data = row_data_next;
    row_stale = row_stale_next;
    rst_core_n = rst_core_n_next;
    rst_reg_n = rst_reg_n_next;
    s_axi_awaddr = s_axi_awaddr_next;
    s_axi_awvalid = s_axi_awvalid_next;
    s_axi_wdata = s_axi_wdata_next;
    s_axi_wstrb = s_axi_wstrb_next;
    s_axi_wvalid = s_axi_wvalid_next;
    s_axi_bready = s_axi_bready_next;
    s_axi_araddr = s_axi_araddr_next;
    s_axi_arvalid = s_axi_arvalid_next;
    s_axi_rready = s_axi_rready_next;
  end

  limpkin_svd dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .rst_fab_n     (rst_fab_n),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_data      (row_data),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_data      (vec_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .fab_in_valid  (fab_in_valid),
    .fab_in_data   (fab_in_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_data  (fab_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run options
  string test_name = "workload";
  string case_name = "";
  string case_folder = "tests/cases";
  int    seed = 1;
  real   period_ns = 1.25;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("casedir=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // Core and register clocks
  // clk_reg toggles on every clk_core rising edge in the same statement, so
  // both domains see one edge and no delta-cycle race between them.
  initial begin
    #0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_reg = ~clk_reg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Fabric clock, start phase set by the seed
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(((phase_seed * 7919) % (2 * FAB_HALF_PS)) / 1000.0 + 0.1);
    forever begin
      #(FAB_HALF_PS / 1000.0);
      clk_fab = ~clk_fab;
    end
  end

  // Edge counters
  longint cycle = 0;
  longint fab_cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_fab) fab_cycle <= fab_cycle + 1;

  // First edge that sees the core reset pin high
  longint core_release_edge = 0;

  always @(posedge rst_core_n) core_release_edge = cycle;

  // Error reporting
  int errors = 0;

  function automatic void flag_error(string message);
    errors++;
    if (errors <= 40) $display("ERROR [cycle %0d] %s", cycle, message);
    if (errors == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;

    // Stop the caller here, since the simulation ends only after this time step
    #1;
  endtask

  always @(posedge clk_core)
    if (cycle > MAX_CYCLES) begin
      flag_error($sformatf("watchdog: %0d core cycles without finishing", MAX_CYCLES));
      finish_run();
    end

  // Synchronized reset models
  // Each is two flops on its own clock, so sync[1] low means that the
  // domain's synchronized reset is asserted.
  logic [1:0] core_sync = 2'b00;
  logic       core_sync_q = 1'b0;
  logic [1:0] reg_sync = 2'b00;
  logic       reg_sync_q = 1'b0;
  logic [1:0] fab_sync = 2'b00;
  logic       fab_sync_q = 1'b0;

  always @(posedge clk_core) begin
    core_sync <= {core_sync[0], rst_core_n};
    core_sync_q <= core_sync[1];
  end

  always @(posedge clk_reg) begin
    reg_sync <= {reg_sync[0], rst_reg_n};
    reg_sync_q <= reg_sync[1];
  end

  always @(posedge clk_fab) begin
    fab_sync <= {fab_sync[0], rst_fab_n};
    fab_sync_q <= fab_sync[1];
  end

  // Reset windows in core edge numbers
  longint core_reset_first = -1;
  longint core_reset_last = -1;
  longint reg_reset_first = -1;
  longint reg_reset_last = -1;

  always @(posedge clk_core)
    if (!core_sync[1]) begin
      if (core_sync_q) core_reset_first = cycle;
      core_reset_last = cycle;
    end

  always @(posedge clk_reg)
    if (!reg_sync[1]) begin
      if (reg_sync_q) reg_reset_first = cycle;
      reg_reset_last = cycle;
    end

  // Helpers on rows and outputs
  function automatic logic [1:0] next_generation(logic [1:0] generation);
    return (generation == 2'd1) ? 2'd2 : 2'd1;
  endfunction

  function automatic int entry_of_tag(logic [15:0] tag);
    return int'(tag[15:13]) * 128 + int'(tag[12:6]);
  endfunction

  function automatic logic [399:0] clear_word(int entry);
    logic [399:0] word;
    word = '0;
    for (int r = 0; r < 4; r++) word[24 * (5 * r) +: 12] = 12'd1024;
    word[399:397] = 3'(entry / 128);
    word[396:386] = {7'(entry % 128), 4'b0000};
    word[385:384] = 2'd0;
    return word;
  endfunction

  function automatic logic [143:0] make_row(int entry, logic [1:0] generation);
    logic [143:0] row;
    for (int w = 0; w < 4; w++) row[32 * w +: 32] = $urandom;
    row[143:141] = 3'(entry / 128);
    row[140:130] = {7'(entry % 128), 4'($urandom)};
    row[129:128] = generation;
    return row;
  endfunction

  // Case file contents
  typedef struct {
    int           entry;
    int           after;
    int           gap;
    bit           late;
    logic [143:0] data;
  } case_row_t;

  case_row_t    case_rows[$];
  logic [399:0] exp_data[int];
  bit           entry_in_case[ENTRIES];
  int           exp_total = 0;
  int           case_shift = 4;
  int           case_sweeps = 0;
  int           case_late = 0;
  int           case_folded = 0;
  string        loaded_case = "";

  function automatic int exp_key(int entry, int index);
    return entry * 4096 + index;
  endfunction

  task automatic load_case(string name);
    int    file;
    int    line_number;
    int    pending_gap;
    int    fields;
    int    entry;
    int    number;
    int    value;
    bit    seen_end;
    string line;
    string word;
    string path;
    logic [143:0] row;
    logic [399:0] output_word;
    int    last_row_of[int];
    int    key;

    path = {case_folder, "/", name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      flag_error($sformatf("cannot open %s", path));
      finish_run();
    end

    case_rows.delete();
    exp_data.delete();
    foreach (entry_in_case[e]) entry_in_case[e] = 1'b0;
    exp_total = 0;
    case_late = 0;
    case_folded = 0;
    pending_gap = 0;
    line_number = 0;
    seen_end = 1'b0;

    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      fields = $sscanf(line, "%s", word);
      if (fields != 1) continue;
      if (seen_end) begin
        flag_error($sformatf("%s:%0d: record after end", path, line_number));
        break;
      end

      // Parse one record
      if (word == "cfg") begin
        if ($sscanf(line, "cfg %d %d", case_shift, case_sweeps) != 2 || case_shift > 7 || case_sweeps > 1)
          flag_error($sformatf("%s:%0d: bad cfg record", path, line_number));
      end else if (word == "row") begin
        if ($sscanf(line, "row %d %d %h", entry, number, row) != 3 || entry < 0 || entry >= ENTRIES) begin
          flag_error($sformatf("%s:%0d: bad row record", path, line_number));
          continue;
        end
        if (entry_of_tag(row[143:128]) != entry)
          flag_error($sformatf("%s:%0d: row tag is not entry %0d", path, line_number, entry));
        key = exp_key(entry, number);
        if (last_row_of.exists(key)) begin
          if (pending_gap >= LATE_GAP) case_late++;
          else case_folded++;
        end
        last_row_of[key] = 1;
        case_rows.push_back('{entry: entry, after: number, gap: pending_gap,
                              late: (last_row_of.exists(key) && pending_gap >= LATE_GAP), data: row});
        entry_in_case[entry] = 1'b1;
        pending_gap = 0;
      end else if (word == "gap") begin
        if ($sscanf(line, "gap %d", value) != 1)
          flag_error($sformatf("%s:%0d: bad gap record", path, line_number));
        pending_gap += value;
      end else if (word == "exp") begin
        if ($sscanf(line, "exp %d %d %h", entry, number, output_word) != 3 || entry < 0 || entry >= ENTRIES || number < 1) begin
          flag_error($sformatf("%s:%0d: bad exp record", path, line_number));
          continue;
        end
        exp_data[exp_key(entry, number)] = output_word;
        exp_total++;
      end else if (word == "end") begin
        seen_end = 1'b1;
      end else begin
        flag_error($sformatf("%s:%0d: unknown record %s", path, line_number, word));
      end
    end
    $fclose(file);

    if (!seen_end) flag_error($sformatf("%s: no end record", path));
    if (case_rows.size() == 0 || exp_total == 0) begin
      flag_error($sformatf("%s: no rows or no expected outputs", path));
      finish_run();
    end
    loaded_case = name;
    $display("case %s: %0d rows, %0d expected outputs, ff_shift %0d, two_sweeps %0d, %0d rows to fold, %0d late",
             name, case_rows.size(), exp_total, case_shift, case_sweeps, case_folded, case_late);
  endtask

  // Scoreboard
  int      out_count[ENTRIES];
  logic [1:0] last_gen[ENTRIES];
  logic [10:0] last_tone[ENTRIES];
  int      free_outputs[ENTRIES];
  longint  last_output_edge[ENTRIES];
  int      clear_seen = 0;
  int      exp_hits = 0;
  int      outputs_total = 0;
  int      round_done[3];
  longint  round_edge[3];
  bit      scoreboard_cleared = 1'b0;

  // Counter mirrors since the last counter clear
  int      tb_rows = 0;
  int      tb_stale = 0;
  int      tb_vecs = 0;

  // Stale-row injection
  bit           inject_stale = 1'b0;
  logic [143:0] inject_rows[$];
  int           injected_total = 0;

  bit      vec_logging = 1'b0;
  longint  vec_log[$];
  int      slice_log[$];

  function automatic void scoreboard_reset();
    foreach (out_count[e]) begin
      out_count[e] = 0;
      last_gen[e] = 2'd0;
      last_tone[e] = '0;
      free_outputs[e] = 0;
      last_output_edge[e] = -1;
    end
    clear_seen = 0;
    exp_hits = 0;
    foreach (round_done[r]) begin
      round_done[r] = 0;
      round_edge[r] = -1;
    end
    tb_rows = 0;
    tb_stale = 0;
    tb_vecs = 0;
    inject_rows.delete();
  endfunction

  function automatic void take_output(logic [399:0] word);
    int entry;
    int index;
    int key;
    logic [1:0] generation;

    entry = entry_of_tag(word[399:384]);
    index = out_count[entry];
    generation = word[385:384];
    tb_vecs++;
    outputs_total++;
    if (vec_logging) vec_log.push_back(cycle);
    slice_log.push_back(int'(word[391:390]));
    if (slice_log.size() > 64) void'(slice_log.pop_front());

    // Check the clear output and its grant order
    if (index == 0) begin
      if (word !== clear_word(entry))
        flag_error($sformatf("entry %0d clear output %h, expected %h", entry, word, clear_word(entry)));
      if (int'(word[391:390]) != (clear_seen + 1) % 4)
        flag_error($sformatf("clear output %0d came from slice %0d, expected slice %0d",
                             clear_seen, word[391:390], (clear_seen + 1) % 4));
      clear_seen++;
    end else begin

      // Check a refresh output
      if (generation != next_generation(last_gen[entry]))
        flag_error($sformatf("entry %0d output %0d has generation %0d after %0d", entry, index, generation, last_gen[entry]));
      key = exp_key(entry, index);
      if (exp_data.exists(key)) begin
        if (word !== exp_data[key])
          flag_error($sformatf("entry %0d output %0d mismatch\n  got      %h\n  expected %h", entry, index, word, exp_data[key]));
        exp_hits++;
      end else if (free_outputs[entry] > 0) begin
        free_outputs[entry]--;
        if (word[396:386] != last_tone[entry])
          flag_error($sformatf("entry %0d output %0d has tone %0d, last row tone %0d", entry, index, word[396:386], last_tone[entry]));
      end else begin
        flag_error($sformatf("entry %0d output %0d is not expected (lost or duplicated result)", entry, index));
      end

      // Queue rows with the old generation
      if (inject_stale && entry_in_case[entry]) begin
        inject_rows.push_back(make_row(entry, last_gen[entry]));
        if (index % 4 == 1) inject_rows.push_back(make_row(entry, 2'd3));
      end
    end

    // Track the workload rounds
    if (index >= 1 && index <= 3) begin
      round_done[index - 1]++;
      if (round_done[index - 1] == ENTRIES) round_edge[index - 1] = cycle;
    end

    last_gen[entry] = generation;
    last_output_edge[entry] = cycle;
    out_count[entry]++;
  endfunction

  // Precoder stream
  bit early_ready_seen = 1'b0;
  int vec_ready_mode = 0;
  int vec_ready_percent = 60;
  int vec_ready_period = 1;
  longint vec_ready_start = 0;

  // Mode 3 raises vec_ready for exactly one cycle in vec_ready_period, with a
  // transfer edge at vec_ready_start, and holds it high before that edge
  always @(posedge clk_core)
    case (vec_ready_mode)
      0: vec_ready <= 1'b1;
      1: vec_ready <= ($urandom % 100) < vec_ready_percent;
      3: vec_ready <= cycle + 1 < vec_ready_start || (cycle + 1 - vec_ready_start) % vec_ready_period == 0;
      default: vec_ready <= 1'b0;
    endcase

  always @(posedge clk_core) begin
    if (cycle >= 4) begin
      if (!core_sync_q && vec_valid)
        flag_error("vec_valid high during the core reset");
      if ((!core_sync[1] || !core_sync_q) && row_ready)
        flag_error("row_ready high during the core reset or the cycle after it");
    end
    if (cycle >= 4 && core_sync[1] && core_sync_q && row_ready && clear_seen < ENTRIES - CLEAR_SLACK && !early_ready_seen) begin
      flag_error($sformatf("row_ready high with only %0d clear outputs received", clear_seen));
      early_ready_seen = 1'b1;
    end
    if (core_sync_q && vec_valid && vec_ready) take_output(vec_data);
    if (!core_sync_q && !scoreboard_cleared) begin
      scoreboard_reset();
      early_ready_seen = 1'b0;
      scoreboard_cleared = 1'b1;
    end
    if (core_sync_q) scoreboard_cleared = 1'b0;
  end

  // PHY rows
  bit      row_logging = 1'b0;
  longint  row_log[$];
  longint  last_row_edge = -1;
  int      longest_row_run = 0;
  int      row_run = 0;

  always @(posedge clk_core)
    if (row_valid && row_ready) begin
      if (cycle >= 4 && (!core_sync[1] || !core_sync_q))
        flag_error("row accepted during the core reset");
      tb_rows++;
      if (row_stale) tb_stale++;
      if (row_logging) row_log.push_back(cycle);
      row_run = (last_row_edge == cycle - 1) ? row_run + 1 : 1;
      if (row_run > longest_row_run) longest_row_run = row_run;
      last_row_edge = cycle;
    end

  // Send one row, starting just after a clk_core edge
  bit sender_abort = 1'b0;

  task automatic send_row(input logic [143:0] data, input bit stale, output longint edge_number);
    row_data_next = data;
    row_stale_next = stale;
    row_valid_next = 1'b1;
    edge_number = -1;
    forever begin
      @(posedge clk_core);
      if (row_valid && row_ready) begin
        edge_number = cycle;
        break;
      end
      if (sender_abort) break;
    end
    row_valid_next = 1'b0;
    row_stale_next = 1'b0;
  endtask

  // Case sender
  bit sender_pause = 1'b0;
  bit sender_done = 1'b1;
  bit sender_idle = 1'b1;
  int row_idle_percent = 0;

  task automatic send_injected();
    logic [143:0] row;
    longint edge_number;
    row = inject_rows.pop_front();
    sender_idle = 1'b0;
    send_row(row, 1'b1, edge_number);
    sender_idle = 1'b1;
    if (edge_number >= 0) injected_total++;
  endtask

  task automatic send_case();
    longint previous;
    longint edge_number;
    logic [143:0] row;
    int entry;

    sender_done = 1'b0;
    previous = -1000;
    @(posedge clk_core);
    foreach (case_rows[i]) begin
      entry = case_rows[i].entry;

      // Wait for the row's output and gap
      forever begin
        if (sender_abort) begin
          sender_done = 1'b1;
          return;
        end
        if (!sender_pause && inject_rows.size() > 0) begin
          send_injected();
          continue;
        end
        if (!sender_pause && out_count[entry] > case_rows[i].after
            && cycle + 1 >= previous + ((case_rows[i].gap > 1) ? case_rows[i].gap : 1)) begin
          if (row_idle_percent == 0 || ($urandom % 100) >= row_idle_percent) break;
        end
        @(posedge clk_core);
      end

      // Check that a late row still finds its entry in the sweep or its result
      // waiting, since after the transfer the row would load the entry again
      if (case_rows[i].late && out_count[entry] > case_rows[i].after + 1)
        flag_error($sformatf("row %0d for entry %0d is counted late, but result %0d was already sent",
                             i, entry, case_rows[i].after + 1));

      // Echo the generation of the last V received
      row = case_rows[i].data;
      if (row[129:128] != last_gen[entry])
        flag_error($sformatf("row %0d for entry %0d: case generation %0d, last V received has %0d",
                             i, entry, row[129:128], last_gen[entry]));
      row[129:128] = last_gen[entry];
      last_tone[entry] = row[140:130];
      sender_idle = 1'b0;
      send_row(row, 1'b0, edge_number);
      sender_idle = 1'b1;
      if (edge_number < 0) begin
        sender_done = 1'b1;
        return;
      end
      previous = edge_number;
    end

    // Drain rows still queued for injection
    while (inject_rows.size() > 0 && !sender_abort) send_injected();
    sender_done = 1'b1;
  endtask

  // Wait until every expected output has arrived
  task automatic wait_case_done(int limit);
    longint start;
    start = cycle;
    while (!(sender_done && exp_hits == exp_total)) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        flag_error($sformatf("time-out: %0d of %0d expected outputs after %0d cycles", exp_hits, exp_total, limit));
        for (int e = 0; e < ENTRIES; e++)
          if (exp_data.exists(exp_key(e, out_count[e])))
            $display("  entry %0d waits for output %0d", e, out_count[e]);
        finish_run();
      end
    end
  endtask

  // AXI4-Lite master
  logic [31:0] read_value;
  longint      write_handshake_edge = -1;
  longint      write_response_edge = -1;
  longint      read_handshake_edge = -1;
  int          axi_limit = 4000;

  // Returns 0 if nothing was accepted, 1 if accepted without a response, 2 when complete
  task automatic axi_write_status(input logic [11:0] address, input logic [31:0] data, output int status);
    bit address_done;
    bit data_done;
    int waited;

    status = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    write_handshake_edge = -1;
    write_response_edge = -1;
    s_axi_awaddr_next = address;
    s_axi_awvalid_next = 1'b1;
    s_axi_wdata_next = data;
    s_axi_wstrb_next = 4'hF;
    s_axi_wvalid_next = 1'b1;
    s_axi_bready_next = 1'b1;

    // Address and data
    while (!(address_done && data_done)) begin
      @(posedge clk_reg);
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        s_axi_awvalid_next = 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
        s_axi_wvalid_next = 1'b0;
      end
      if (address_done && data_done) write_handshake_edge = cycle;
      else if (!reg_sync[1]) begin
        s_axi_awvalid_next = 1'b0;
        s_axi_wvalid_next = 1'b0;
        s_axi_bready_next = 1'b0;
        return;
      end
      waited++;
      if (waited > axi_limit) begin
        flag_error($sformatf("AXI write to 0x%03h not accepted", address));
        finish_run();
      end
    end
    status = 1;

    // Response
    forever begin
      @(posedge clk_reg);
      if (s_axi_bvalid && s_axi_bready) begin
        if (s_axi_bresp != 2'b00) flag_error($sformatf("AXI write to 0x%03h: response %0d", address, s_axi_bresp));
        write_response_edge = cycle;
        status = 2;
        break;
      end
      if (!reg_sync[1]) break;
      waited++;
      if (waited > axi_limit) begin
        flag_error($sformatf("AXI write to 0x%03h: no response", address));
        finish_run();
      end
    end
    s_axi_bready_next = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int status;
    @(posedge clk_reg);
    axi_write_status(address, data, status);
    if (status != 2) flag_error($sformatf("AXI write to 0x%03h did not complete", address));
  endtask

  task automatic axi_read_now(input logic [11:0] address, output logic [31:0] data, output bit done);
    int waited;
    waited = 0;
    done = 1'b0;
    data = 'x;
    read_handshake_edge = -1;
    s_axi_araddr_next = address;
    s_axi_arvalid_next = 1'b1;
    s_axi_rready_next = 1'b1;

    // Address
    forever begin
      @(posedge clk_reg);
      if (s_axi_arvalid && s_axi_arready) begin
        read_handshake_edge = cycle;
        break;
      end
      waited++;
      if (!reg_sync[1] || waited > axi_limit) begin
        s_axi_arvalid_next = 1'b0;
        s_axi_rready_next = 1'b0;
        if (reg_sync[1]) begin
          flag_error($sformatf("AXI read of 0x%03h not accepted", address));
          finish_run();
        end
        return;
      end
    end
    s_axi_arvalid_next = 1'b0;

    // Data
    forever begin
      @(posedge clk_reg);
      if (s_axi_rvalid && s_axi_rready) begin
        if (s_axi_rresp != 2'b00) flag_error($sformatf("AXI read of 0x%03h: response %0d", address, s_axi_rresp));
        data = s_axi_rdata;
        done = 1'b1;
        break;
      end
      if (!reg_sync[1]) break;
      waited++;
      if (waited > axi_limit) begin
        flag_error($sformatf("AXI read of 0x%03h: no data", address));
        finish_run();
      end
    end
    s_axi_rready_next = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    @(posedge clk_reg);
    axi_read_now(address, data, done);
    if (!done) flag_error($sformatf("AXI read of 0x%03h did not complete", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected)
      flag_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // AXI checks around resets
  // STATUS bit 0 is the register clock's view of the core reset, one clk_reg
  // cycle late, and write hold-off may follow either view, so only a write
  // accepted where both show the reset is an error.
  logic core_reset_on_reg = 1'b1;

  always @(posedge clk_reg) begin
    if (cycle >= 8) begin
      if ((!reg_sync[1] || !reg_sync_q) && (s_axi_awready || s_axi_wready || s_axi_arready))
        flag_error("AXI ready high during the register reset or the cycle after it");
      if (!reg_sync_q && (s_axi_bvalid || s_axi_rvalid))
        flag_error("AXI response valid during the register reset");
      if (core_reset_on_reg && !core_sync[1] && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)))
        flag_error("AXI write accepted while the core is in reset");
    end
    core_reset_on_reg <= !core_sync[1];
  end

  // Fabric bus driver
  // With fab_reset_traffic set the driver breaks the sender rule on purpose
  // and keeps fab_in_valid high with new data through each reset, because the
  // block must still hold fab_out_* quiet.
  int  fab_valid_percent = 50;
  int  fab_reset_request = 0;
  int  fab_reset_left = 12;
  int  fab_hold_left = 0;
  int  fab_words = 0;
  int  fab_resets = 0;
  bit  fab_reset_traffic = 1'b0;

  function automatic logic [299:0] random_fabric_word();
    logic [319:0] word;
    for (int w = 0; w < 10; w++) word[32 * w +: 32] = $urandom;
    return word[299:0];
  endfunction

  always @(posedge clk_fab) begin
    if (fab_reset_left > 0) begin
      fab_reset_left--;
      if (fab_reset_left == 0) begin
        rst_fab_n <= 1'b1;
        fab_hold_left = 2;
      end
      fab_in_valid <= fab_reset_traffic;
      fab_in_data <= random_fabric_word();
    end else if (fab_reset_request > 0) begin
      rst_fab_n <= 1'b0;
      fab_reset_left = fab_reset_request;
      fab_reset_request = 0;
      fab_resets++;
      fab_in_valid <= fab_reset_traffic;
      fab_in_data <= random_fabric_word();
    end else if (fab_hold_left > 0) begin
      fab_hold_left--;

      // Send a word in the first cycle after the reset ends
      fab_in_valid <= fab_reset_traffic || (fab_hold_left == 0);
      fab_in_data <= random_fabric_word();
    end else begin
      fab_in_valid <= ($urandom % 100) < fab_valid_percent;
      fab_in_data <= random_fabric_word();
    end
  end

  // Fabric bus checker
  // The reference is two stages cleared by the modelled synchronized reset.
  // A word sent in the two cycles after rst_fab_n falls is already in flight,
  // so it may come out or not, and it may load fab_out_data while
  // fab_out_valid is low.
  logic         model_west_valid = 1'b0;
  logic [299:0] model_west_data = '0;
  bit           model_west_flight = 1'b0;
  logic         model_out_valid = 1'b0;
  logic [299:0] model_out_data = '0;
  bit           model_out_flight = 1'b0;
  logic [299:0] fab_held_word;
  bit           fab_word_seen = 1'b0;
  logic [299:0] fab_flight_words[$];
  int           fab_flight_words_out = 0;

  function automatic bit fab_in_flight(logic [299:0] word);
    foreach (fab_flight_words[w])
      if (fab_flight_words[w] === word) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk_fab) begin

    // Compare the outputs with the reference
    if (fab_cycle >= 5) begin
      if (fab_out_valid !== model_out_valid && !(model_out_flight && fab_out_valid === 1'b0))
        flag_error($sformatf("fab_out_valid %b, expected %b", fab_out_valid, model_out_valid));
      else if (fab_out_valid && fab_out_data !== model_out_data)
        flag_error("fab_out_data differs from the word sent two fabric cycles earlier");
      else if (!fab_out_valid && fab_word_seen && fab_out_data !== fab_held_word) begin
        if (fab_in_flight(fab_out_data)) fab_flight_words_out++;
        else flag_error("fab_out_data changed while fab_out_valid is low");
      end
      if (!fab_sync_q && fab_out_valid)
        flag_error("fab_out_valid high during the fabric reset");
    end
    if (fab_out_valid === 1'b1 && rst_fab_n && fab_sync == 2'b11) fab_flight_words.delete();

    // Take the held word from the output until the checks start, because a
    // random start state can load fab_out_data before the reset has acted
    if (fab_cycle < 5 || fab_out_valid === 1'b1 || (fab_word_seen && fab_in_flight(fab_out_data))) begin
      fab_held_word = fab_out_data;
      fab_word_seen = 1'b1;
    end

    // Note the words sent after the pin fell and before the reset acts
    if (fab_in_valid && !rst_fab_n && fab_sync[1]) fab_flight_words.push_back(fab_in_data);

    // Advance the reference
    if (!fab_sync[1]) begin
      model_out_valid = 1'b0;
      model_west_valid = 1'b0;
    end else begin
      model_out_valid = model_west_valid;
      model_out_data = model_west_data;
      model_out_flight = model_west_flight;
      model_west_valid = (fab_cycle >= 3) ? fab_in_valid : 1'b0;
      model_west_data = fab_in_data;
      model_west_flight = !rst_fab_n;
    end
    if (fab_in_valid) fab_words++;
  end

  // Resets
  task automatic pulse_core_reset(int cycles);
    rst_core_n_next = 1'b0;
    repeat (cycles) @(posedge clk_core);
    rst_core_n_next = 1'b1;
    wait_core_release();
  endtask

  task automatic pulse_reg_reset(int cycles);
    rst_reg_n_next = 1'b0;
    repeat (2 * cycles) @(posedge clk_core);
    rst_reg_n_next = 1'b1;
  endtask

  task automatic request_fab_reset(int cycles);
    fab_reset_request = cycles;
    wait (fab_reset_left > 0);
    wait (fab_reset_left == 0 && fab_hold_left == 0);
  endtask

  // Wait for the edge that ends a reset, where the first access may start
  task automatic wait_reg_release();
    do @(posedge clk_reg); while (reg_sync != 2'b01);
  endtask

  task automatic wait_reg_settled();
    do @(posedge clk_reg); while (!(reg_sync[1] && reg_sync_q));
  endtask

  task automatic wait_core_release();
    do @(posedge clk_core); while (core_sync != 2'b01);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Post-reset clear
  task automatic wait_clear();
    longint start;
    start = cycle;
    while (clear_seen < ENTRIES) begin
      @(posedge clk_core);
      if (cycle - start > 8 * ENTRIES) begin
        flag_error($sformatf("post-reset clear: %0d of %0d outputs after %0d cycles", clear_seen, ENTRIES, cycle - start));
        finish_run();
      end
    end
    $display("clear: %0d outputs in %0d cycles", ENTRIES, cycle - start);
  endtask

  // Wait until the core is out of reset and its clear is done
  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      wait_cycles(32);
      axi_read(ADDR_STATUS, status);
      if (++polls > 400) begin
        flag_error($sformatf("STATUS stays 0x%08h", status));
        finish_run();
      end
    end while (status[1:0] != 2'b00);
    wait_cycles(64);
  endtask

  task automatic clear_counters();
    axi_write(ADDR_COMMAND, 32'h1);
    wait_cycles(16);
    tb_rows = 0;
    tb_stale = 0;
    tb_vecs = 0;
  endtask

  task automatic write_case_config();
    axi_write(ADDR_CONFIG, 32'(case_shift) | (32'(case_sweeps) << 8));
  endtask

  function automatic logic [31:0] case_config();
    return 32'(case_shift) | (32'(case_sweeps) << 8);
  endfunction

  // Check every counter against the bench's own count
  task automatic check_counters(int late, int overflow, string what);
    expect_register(ADDR_ROWS_IN, 32'(tb_rows), {what, " ROWS_IN"});
    expect_register(ADDR_ROWS_STALE, 32'(tb_stale), {what, " ROWS_STALE"});
    expect_register(ADDR_ROWS_LATE, 32'(late), {what, " ROWS_LATE"});
    expect_register(ADDR_ROWS_OVFL, 32'(overflow), {what, " ROWS_OVFL"});
    expect_register(ADDR_VECS_OUT, 32'(tb_vecs), {what, " VECS_OUT"});
    $display("%s counters: %0d rows in, %0d stale, %0d late, %0d overflow, %0d outputs", what, tb_rows, tb_stale, late, overflow, tb_vecs);
  endtask

  // Start-up
  task automatic power_up();
    logic [31:0] value;
    rst_core_n_next = 1'b0;
    rst_reg_n_next = 1'b0;
    wait_cycles(16);
    rst_core_n_next = 1'b1;
    rst_reg_n_next = 1'b1;
    wait_reg_release();

    // Read identity and reset values during the clear
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG after reset");
    axi_read(ADDR_STATUS, value);
    if (clear_seen < ENTRIES - CLEAR_SLACK && value[1:0] != 2'b10)
      flag_error($sformatf("STATUS 0x%08h during the clear, expected bit 1 set and bit 0 clear", value));
    wait_clear();
    $display("power-up done at cycle %0d", cycle);
  endtask

  // Run the loaded case to the end and check its counters
  task automatic run_case(int limit);
    longint start;
    start = cycle;
    fork
      send_case();
    join_none
    wait_case_done(limit);
    wait_idle();

    // Leave time for a duplicated result to show
    wait_cycles(500);
    $display("case %s: %0d outputs matched in %0d cycles", loaded_case, exp_hits, cycle - start);
  endtask

  task automatic progress_monitor();
    fork
      forever begin
        wait_cycles(5000);
        $display("cycle %0d: %0d of %0d expected outputs, %0d outputs in all, %0d fabric words", cycle, exp_hits, exp_total, outputs_total, fab_words);
      end
    join_none
  endtask

  // Shared sequences for the tests
  task automatic wait_hits(int count, int limit);
    longint start;
    start = cycle;
    while (exp_hits < count) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        flag_error($sformatf("time-out waiting for %0d expected outputs, %0d arrived", count, exp_hits));
        finish_run();
      end
    end
  endtask

  task automatic stream_stale_rows(int count);
    int sent;
    sent = 0;
    row_data_next = make_row($urandom % ENTRIES, 2'd3);
    row_stale_next = 1'b1;
    row_valid_next = 1'b1;
    while (sent < count) begin
      @(posedge clk_core);
      if (row_valid && row_ready) begin
        sent++;
        row_data_next = make_row($urandom % ENTRIES, 2'd3);
      end
    end
    row_valid_next = 1'b0;
    row_stale_next = 1'b0;
  endtask

  task automatic stream_stale_rows_until(longint last_edge);
    row_data_next = make_row($urandom % ENTRIES, 2'd3);
    row_stale_next = 1'b1;
    row_valid_next = 1'b1;
    forever begin
      @(posedge clk_core);
      if (row_valid && row_ready) begin
        if (cycle >= last_edge) break;
        row_data_next = make_row($urandom % ENTRIES, 2'd3);
      end
    end
    row_valid_next = 1'b0;
    row_stale_next = 1'b0;
  endtask

  task automatic send_stale_rows(int count);
    longint edge_number;
    @(posedge clk_core);
    repeat (count) send_row(make_row($urandom % ENTRIES, 2'd3), 1'b1, edge_number);
  endtask

  // One refresh of an idle entry outside the case, returns its latency
  task automatic single_refresh(int entry, bit reconfigure, output longint latency);
    logic [143:0] row;
    longint edge_number;
    longint start;
    int previous_count;

    row = make_row(entry, last_gen[entry]);
    last_tone[entry] = row[140:130];
    free_outputs[entry]++;
    previous_count = out_count[entry];
    @(posedge clk_core);
    send_row(row, 1'b0, edge_number);

    // Change CONFIG once the entry sits in its slot
    if (reconfigure) begin
      wait_cycles(64);
      axi_write(ADDR_CONFIG, 32'h0000_0104);
    end

    start = cycle;
    while (out_count[entry] == previous_count) begin
      @(posedge clk_core);
      if (cycle - start > 20000) begin
        flag_error($sformatf("entry %0d: no output for a single row", entry));
        finish_run();
      end
    end
    latency = last_output_edge[entry] - edge_number;
  endtask

  // Pick an entry outside the case with only its clear output
  function automatic int idle_entry(int start);
    for (int step = 0; step < ENTRIES; step++) begin
      int entry;
      entry = (start + 37 * step) % ENTRIES;
      if (!entry_in_case[entry] && free_outputs[entry] == 0 && out_count[entry] == 1) return entry;
    end
    return 0;
  endfunction

  // Random rows for entries outside the case
  bit traffic_stop = 1'b0;
  bit traffic_done = 1'b1;

  task automatic random_traffic();
    longint edge_number;
    logic [143:0] row;
    int entry;
    bit stale;

    traffic_done = 1'b0;
    @(posedge clk_core);
    while (!traffic_stop && !sender_abort) begin
      entry = $urandom % ENTRIES;
      if (($urandom % 100) < 40 || entry_in_case[entry] || free_outputs[entry] > 0 || out_count[entry] == 0) begin
        @(posedge clk_core);
        continue;
      end
      stale = ($urandom % 100) < 20;
      row = make_row(entry, stale ? 2'd3 : last_gen[entry]);
      if (!stale) begin
        free_outputs[entry]++;
        last_tone[entry] = row[140:130];
      end
      send_row(row, stale, edge_number);
      if (edge_number < 0 && !stale && free_outputs[entry] > 0) free_outputs[entry]--;
    end
    traffic_done = 1'b1;
  endtask

  // Core reset in mid-traffic with a stale row held on row_* throughout
  task automatic core_reset_with_probe(int cycles);
    longint edge_number;
    rst_core_n_next = 1'b0;
    sender_abort = 1'b1;
    traffic_stop = 1'b1;
    wait (sender_done && traffic_done);
    fork
      begin
        repeat (cycles) @(posedge clk_core);
        rst_core_n_next = 1'b1;
      end
      begin

        // Offer the row once the synchronized reset is asserted
        do @(posedge clk_core); while (core_sync[1]);
        sender_abort = 1'b0;
        send_row(make_row($urandom % ENTRIES, 2'd3), 1'b1, edge_number);
      end
    join
  endtask

  task automatic check_after_core_reset(string what);
    wait_clear();
    wait_cycles(32);
    check_counters(0, 0, what);
    expect_register(ADDR_CONFIG, case_config(), {what, ": CONFIG kept through the core reset"});
  endtask

  // Read and write CONFIG in the first cycle after the register reset
  task automatic first_access_after_reg_reset(string what);
    logic [31:0] value;
    bit done;
    int status;
    longint write_edge;
    longint read_edge;

    wait_reg_release();
    fork
      begin
        axi_write_status(ADDR_CONFIG, case_config(), status);
        write_edge = write_handshake_edge;
      end
      begin
        axi_read_now(ADDR_CONFIG, value, done);
        read_edge = read_handshake_edge;
      end
    join
    if (status != 2 || !done) flag_error({what, ": access after the register reset did not complete"});
    else if (read_edge <= write_edge && value !== CONFIG_RESET)
      flag_error($sformatf("%s: CONFIG read 0x%08h after the register reset, expected the reset value", what, value));
    expect_register(ADDR_CONFIG, case_config(), {what, ": CONFIG rewritten"});
  endtask

  // Start one refresh of an idle entry outside the case
  task automatic start_refresh(int entry);
    logic [143:0] row;
    longint edge_number;
    row = make_row(entry, last_gen[entry]);
    last_tone[entry] = row[140:130];
    free_outputs[entry]++;
    @(posedge clk_core);
    send_row(row, 1'b0, edge_number);
  endtask

  function automatic int idle_entry_of_slice(int slice_index, int start);
    for (int step = 0; step < ENTRIES; step++) begin
      int entry;
      entry = (start + 4 * step) % ENTRIES;
      entry = entry - entry % 4 + slice_index;
      if (!entry_in_case[entry] && free_outputs[entry] == 0 && out_count[entry] == 1) return entry;
    end
    return slice_index;
  endfunction

  // Grant order after a stall
  // Slice 0 sends last, then vec_ready is held low while only slice 3 has
  // results, so slice 3 is granted after a skip over slices 1 and 2. Slices 0
  // and 1 then get a result each. Once vec_ready rises the collector must offer
  // slice 0 before slice 1. The waits are long enough for every result to be
  // waiting when vec_ready rises.
  task automatic grant_order_after_stall();
    int first;
    int count;
    int entry;
    int waited = 0;
    int order[$];

    // Make slice 0 the last sender
    vec_ready_mode = 0;
    wait_idle();
    entry = idle_entry_of_slice(0, 17);
    start_refresh(entry);
    while (free_outputs[entry] > 0) begin
      @(posedge clk_core);
      if (++waited > 20000) begin
        flag_error($sformatf("grant order: no output for entry %0d", entry));
        finish_run();
      end
    end
    if (slice_log[$] != 0) flag_error($sformatf("grant order: last output from slice %0d, expected 0", slice_log[$]));

    // Queue results in slice 3, then in slices 0 and 1
    vec_ready_mode = 2;
    for (int n = 0; n < 4; n++) start_refresh(idle_entry_of_slice(3, 100 + 131 * n));
    wait_cycles(2500);
    start_refresh(idle_entry_of_slice(0, 400));
    start_refresh(idle_entry_of_slice(1, 500));
    wait_cycles(1500);

    // Release the stream and read the order
    slice_log.delete();
    vec_ready_mode = 0;
    wait_cycles(200);
    foreach (slice_log[k]) order.push_back(slice_log[k]);
    $display("grant order after the stall: %p", order);
    first = -1;
    count = 0;
    foreach (order[k]) if (order[k] != 3 && first < 0) first = k;
    foreach (order[k]) if (order[k] == 3) count++;
    if (order.size() != 6 || count != 4)
      flag_error($sformatf("grant order: %0d outputs, %0d from slice 3, expected 6 and 4", order.size(), count));
    else if (first < 0 || first + 1 >= order.size() || order[first] != 0 || order[first + 1] != 1)
      flag_error("grant order: after the slice 3 results the collector did not offer slice 0 and then slice 1");
  endtask

  // Plain case runs
  task automatic test_case();
    load_case(case_name);
    write_case_config();
    run_case(200000);
    check_counters(case_late, 0, case_name);
    if (test_name == "pair" && case_late == 0) flag_error("pair: the case has no row for a sweeping entry");
    if (test_name == "reorth" && exp_total / 4 < 33) flag_error("reorth: fewer than 33 refreshes an entry");
    if (test_name == "burst") grant_order_after_stall();
  endtask

  task automatic test_workload();
    real refresh;
    load_case(case_name);
    write_case_config();
    run_case(200000);
    check_counters(case_late, 0, "workload");
    if (round_edge[0] < 0 || round_edge[1] < 0) begin
      flag_error("workload: rounds 1 and 2 did not complete for every entry");
    end else begin
      refresh = real'(round_edge[1] - round_edge[0]) / 8.0;
      $display("round 1 ends at cycle %0d, round 2 at cycle %0d", round_edge[0], round_edge[1]);
      $display("FIGURE refresh_cycles %0d", longint'(refresh));
      $display("FIGURE steady_start_ns %0.3f", (real'(round_edge[0]) + 0.5) * period_ns);
      $display("FIGURE steady_end_ns %0.3f", (real'(round_edge[1]) + 0.5) * period_ns);
    end
  endtask

  task automatic test_backpressure();
    load_case(case_name);
    write_case_config();
    row_idle_percent = 20;
    run_case(200000);
    vec_ready_mode = 0;
    check_counters(case_late, 0, "backpressure");
  endtask

  task automatic test_stale();
    int entry;
    load_case(case_name);
    write_case_config();

    // Rows for entries that still hold V = I
    for (int n = 0; n < 12; n++) begin
      entry = $urandom % ENTRIES;
      inject_rows.push_back(make_row(entry, 2'(1 + n % 3)));
    end
    inject_stale = 1'b1;
    run_case(200000);
    inject_stale = 1'b0;
    if (injected_total < 12 + exp_total) flag_error($sformatf("stale: only %0d stale rows sent", injected_total));
    check_counters(case_late, 0, "stale");
  endtask

  task automatic test_fabric();
    fab_valid_percent = 90;
    fab_reset_traffic = 1'b1;
    load_case(case_name);
    write_case_config();
    fork
      run_case(200000);
      repeat (3) begin
        wait_cycles(150 + $urandom % 300);
        request_fab_reset(4 + $urandom % 8);
      end
    join
    check_counters(case_late, 0, "fabric");
    if (fab_resets != 3) flag_error("fabric: the resets did not all happen during the case");
    $display("fabric: %0d words, %0d resets with fab_in_valid held high, %0d words in flight landed on fab_out_data",
             fab_words, fab_resets, fab_flight_words_out);
  endtask

  task automatic test_resets();
    int start_hits;
    load_case(case_name);
    write_case_config();
    fork
      send_case();
    join_none

    // Register reset alone, while slots sweep
    wait_hits(exp_total / 4, 100000);
    sender_pause = 1'b1;
    wait (sender_idle);
    wait_cycles(64);
    expect_register(ADDR_CONFIG, case_config(), "CONFIG before the register reset");
    wait_cycles(1 + $urandom % 2);
    $display("register reset at cycle %0d, %0d outputs matched", cycle, exp_hits);
    pulse_reg_reset(12);
    first_access_after_reg_reset("register reset");
    expect_register(ADDR_ROWS_IN, 32'(tb_rows), "ROWS_IN kept through the register reset");
    sender_pause = 1'b0;

    // Core reset alone, with rows still being sent
    start_hits = exp_hits;
    wait_hits(start_hits + 4, 100000);
    wait_cycles($urandom % 12);
    $display("core reset at cycle %0d, %0d outputs matched", cycle, exp_hits);
    fork
      core_reset_with_probe(24);
      begin
        logic [31:0] status;
        wait_cycles(8);
        axi_read(ADDR_STATUS, status);
        if (!status[0]) flag_error($sformatf("STATUS 0x%08h during the core reset, bit 0 clear", status));
        axi_write(ADDR_CONFIG, case_config());
      end
    join
    check_after_core_reset("core reset");

    // Replay the case, with a fabric reset in the middle
    $display("replay of %s after the core reset", loaded_case);
    fork
      run_case(200000);
      begin
        wait_cycles(300 + $urandom % 600);
        request_fab_reset(10);
        $display("fabric reset done at cycle %0d", cycle);
      end
    join
    check_counters(case_late, 0, "replay");
  endtask

  task automatic test_reset_min();
    string names[5] = '{"register", "fabric", "core", "all", "all"};
    bit core_hit;
    bit reg_hit;
    bit fab_hit;
    logic [31:0] value;
    bit done;

    load_case(case_name);
    write_case_config();
    vec_ready_mode = 1;
    foreach (names[s]) begin
      core_hit = (s >= 2);
      reg_hit = (s == 0 || s >= 3);
      fab_hit = (s == 1 || s >= 3);

      // Random traffic up to a random cycle
      traffic_stop = 1'b0;
      fork
        random_traffic();
      join_none
      wait_cycles(100 + $urandom % 700);
      $display("minimum %s reset at cycle %0d, %0d outputs so far", names[s], cycle, outputs_total);

      // Apply the resets at their minimum length
      if (core_hit) begin
        fork
          core_reset_with_probe(4);
          if (reg_hit) pulse_reg_reset(4);
          if (fab_hit) request_fab_reset(4);
          begin
            @(posedge clk_reg);
            axi_read_now(ADDR_ROWS_IN, value, done);
          end
        join
        traffic_stop = 1'b1;
        if (reg_hit) begin
          wait_reg_settled();
          expect_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG after the minimum register reset");
          write_case_config();
        end
        check_after_core_reset($sformatf("minimum %s reset", names[s]));
      end else begin
        fork
          if (reg_hit) begin
            wait_cycles($urandom % 2);
            pulse_reg_reset(4);
          end
          if (reg_hit) begin
            @(posedge clk_reg);
            axi_read_now(ADDR_ROWS_IN, value, done);
          end
          if (fab_hit) request_fab_reset(4);
        join
        if (reg_hit) first_access_after_reg_reset("minimum register reset");
        traffic_stop = 1'b1;
        sender_abort = 1'b1;
        wait (traffic_done);
        sender_abort = 1'b0;
      end
      wait_cycles(50);
    end

    // Replay the case from the last reset
    vec_ready_mode = 0;
    wait_idle();
    clear_counters();
    run_case(200000);
    check_counters(case_late, 0, "after the minimum resets");
  endtask

  // Counters against back-to-back rows
  task automatic burst_counter_check();
    wait_idle();
    clear_counters();
    longest_row_run = 0;
    @(posedge clk_core);
    stream_stale_rows(64);
    wait_cycles(64);
    check_counters(0, 0, "burst of stale rows");
    $display("burst: longest run of back-to-back rows %0d", longest_row_run);
    if (longest_row_run < 2) flag_error("burst: no two rows were accepted in consecutive cycles");
  endtask

  task automatic same_cycle_access(logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] value;
    bit done;
    int status;
    longint write_edge;
    longint read_edge;

    axi_write(ADDR_CONFIG, old_value);
    @(posedge clk_reg);
    fork
      begin
        axi_write_status(ADDR_CONFIG, new_value, status);
        write_edge = write_handshake_edge;
      end
      begin
        axi_read_now(ADDR_CONFIG, value, done);
        read_edge = read_handshake_edge;
      end
    join
    $display("same-cycle access: read accepted at cycle %0d, write at %0d, read 0x%08h", read_edge, write_edge, value);
    if (read_edge == write_edge && value !== old_value)
      flag_error($sformatf("read in the cycle of a write returned 0x%08h, expected the old value 0x%08h", value, old_value));
    else if (read_edge < write_edge && value !== old_value)
      flag_error("read accepted before a write returned the new value");
    else if (read_edge > write_edge && value !== new_value)
      flag_error("read accepted after a write returned the old value");
    if (read_edge != write_edge) $display("NOTE: the read and the write were not accepted in the same cycle");
    expect_register(ADDR_CONFIG, new_value, "CONFIG after the same-cycle access");
  endtask

  task automatic test_regs();
    logic [11:0] unlisted[8] = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    longint latency_one;
    longint latency_early;
    longint latency_two;
    int churns;

    // Fields and reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    axi_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    expect_register(ADDR_CONFIG, CONFIG_MASK, "CONFIG with every bit written");
    axi_write(ADDR_CONFIG, 32'h0);
    expect_register(ADDR_CONFIG, 32'h0, "CONFIG cleared");

    // Unlisted addresses and read-only registers
    foreach (unlisted[a]) begin
      axi_write(unlisted[a], 32'hFFFF_FFFF);
      expect_register(unlisted[a], 32'h0, "unlisted address");
    end
    clear_counters();
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_ROWS_IN, 32'h1234_5678);
    axi_write(ADDR_VECS_OUT, 32'h1234_5678);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_CONFIG, 32'h0, "CONFIG after writes elsewhere");
    check_counters(0, 0, "read-only writes");

    // Read and write of CONFIG in one cycle
    same_cycle_access(32'h0000_0003, 32'h0000_0105);
    same_cycle_access(32'h0000_0105, 32'h0000_0002);

    // CONFIG changes while slots hold entries
    load_case(case_name);
    write_case_config();
    churns = 0;
    fork
      run_case(200000);
      while (!sender_done || exp_hits < exp_total) begin
        wait_cycles(200 + $urandom % 400);
        if (sender_done && exp_hits >= exp_total) break;
        sender_pause = 1'b1;
        wait (sender_idle);
        wait_cycles(64);
        axi_write(ADDR_CONFIG, case_config() ^ 32'h0000_0103);
        expect_register(ADDR_CONFIG, case_config() ^ 32'h0000_0103, "CONFIG in traffic");
        wait_cycles(50 + $urandom % 200);
        write_case_config();
        sender_pause = 1'b0;
        churns++;
      end
    join
    $display("regs: CONFIG changed %0d times in traffic", churns);
    if (churns == 0) flag_error("regs: no CONFIG change happened in traffic");
    check_counters(case_late, 0, "regs case");

    // Back-to-back rows
    burst_counter_check();

    // The snapshot follows the load, not the write
    axi_write(ADDR_CONFIG, 32'h0000_0004);
    single_refresh(idle_entry(11), 1'b0, latency_one);
    axi_write(ADDR_CONFIG, 32'h0000_0004);
    single_refresh(idle_entry(300), 1'b1, latency_early);
    single_refresh(idle_entry(600), 1'b0, latency_two);
    $display("regs: refresh latency %0d cycles with one sweep, %0d with CONFIG changed after the load, %0d with two sweeps",
             latency_one, latency_early, latency_two);
    if (latency_early > latency_one + TURN_CYCLES || latency_early < latency_one - TURN_CYCLES)
      flag_error("regs: a CONFIG write changed an entry already loaded");
    if (latency_two - latency_one > SWEEP_CYCLES + TURN_CYCLES || latency_two - latency_one < SWEEP_CYCLES - TURN_CYCLES)
      flag_error($sformatf("regs: a second sweep took %0d cycles, expected %0d", latency_two - latency_one, SWEEP_CYCLES));
    wait_idle();
    expect_register(ADDR_STATUS, 32'h0, "STATUS when idle");
  endtask

  // COMMAND against resets at each cycle offset
  // A clear leaves ROWS_STALE counting the stale rows sent after it, so the
  // count places the clear among the streamed rows.
  task automatic command_register_round(int offset, bit with_reset, output int status, output longint handshake,
                                        output longint cut, output bit none);
    longint base;
    logic [31:0] count;
    int rows;

    clear_counters();
    send_stale_rows(3);
    wait_cycles(48);
    row_log.delete();
    row_logging = 1'b1;
    @(posedge clk_reg);
    base = cycle;
    status = 0;
    fork
      stream_stale_rows_until(base + 96);
      begin
        repeat (8) @(posedge clk_reg);
        if (!reg_sync[1]) wait_reg_release();
        axi_write_status(ADDR_COMMAND, 32'h1, status);
      end
      if (with_reset) begin
        while (cycle < base + 16 + offset) @(posedge clk_core);
        pulse_reg_reset(4);
      end
    join
    @(posedge clk_core);
    row_logging = 1'b0;
    wait_cycles(160);
    axi_read(ADDR_ROWS_STALE, count);

    // Place the last clear
    rows = row_log.size();
    handshake = write_handshake_edge;
    none = (int'(count) == rows + 3);
    cut = -1;
    if (!none && int'(count) > rows)
      flag_error($sformatf("command: ROWS_STALE %0d with %0d rows streamed", count, rows));
    else if (!none && count == 0)
      cut = row_log[rows - 1] + 1;
    else if (!none)
      cut = row_log[rows - count];
    if (with_reset) write_case_config();
  endtask

  task automatic command_core_round(int offset, bit calibrate, output int status, output longint handshake,
                                    output longint cut, output int outputs);
    longint base;
    logic [31:0] count;

    vec_log.delete();
    vec_logging = 1'b1;
    @(posedge clk_reg);
    base = cycle;
    status = 0;
    fork
      begin
        while (cycle < base + 16 + offset) @(posedge clk_core);
        pulse_core_reset(4);
      end
      begin
        repeat (8) @(posedge clk_reg);
        if (calibrate) repeat (100) @(posedge clk_reg);
        axi_write_status(ADDR_COMMAND, 32'h1, status);
      end
    join
    wait_clear();
    wait_cycles(64);
    vec_logging = 1'b0;
    axi_read(ADDR_VECS_OUT, count);
    expect_register(ADDR_ROWS_IN, 32'h0, "ROWS_IN after the core reset");
    outputs = int'(count);
    handshake = write_handshake_edge;
    cut = -1;
    if (outputs > vec_log.size())
      flag_error($sformatf("command: VECS_OUT %0d with %0d outputs received", outputs, vec_log.size()));
    else if (outputs > 0)
      cut = vec_log[vec_log.size() - outputs];
  endtask

  task automatic test_command();
    int status;
    longint handshake;
    longint cut;
    longint delay_rows;
    longint delay_outputs;
    bit none;
    bit must_act;
    int outputs;

    load_case(case_name);
    write_case_config();
    wait_idle();

    // Calibrate the register-side delay from the write to the counted clear
    command_register_round(0, 1'b0, status, handshake, cut, none);
    if (status != 2 || none || cut < 0) begin
      flag_error("command: COMMAND alone did not clear the counters");
      finish_run();
    end
    delay_rows = cut - handshake;
    $display("command: clear lands %0d cycles after the write handshake in the row stream", delay_rows);

    // Register reset at each offset
    for (int offset = -6; offset <= 3; offset++) begin
      command_register_round(offset, 1'b1, status, handshake, cut, none);
      $display("command: register reset at offset %0d: write status %0d, handshake %0d, reset edges %0d to %0d, clear %s",
               offset, status, handshake, reg_reset_first, reg_reset_last,
               none ? "none" : $sformatf("at +%0d", cut - handshake));
      must_act = (status == 2) && (write_response_edge < reg_reset_first || handshake > reg_reset_last);
      if (status == 0 && !none)
        flag_error($sformatf("command: offset %0d: counters cleared by a write that was not accepted", offset));
      else if (must_act && none)
        flag_error($sformatf("command: offset %0d: completed write did not clear the counters", offset));
      else if (status != 0 && !none && (cut - handshake > delay_rows + 2 || cut - handshake < delay_rows - 2))
        flag_error($sformatf("command: offset %0d: last clear at +%0d cycles, expected +%0d (acted twice or late)",
                             offset, cut - handshake, delay_rows));
    end

    // Calibrate the core-side delay with a write during the clear
    command_core_round(0, 1'b1, status, handshake, cut, outputs);
    if (status != 2 || cut < 0) begin
      flag_error("command: COMMAND during the clear did not clear VECS_OUT");
      finish_run();
    end
    delay_outputs = cut - handshake;
    $display("command: clear lands %0d cycles after the write handshake in the output stream", delay_outputs);

    // Core reset at each offset
    for (int offset = -5; offset <= 3; offset++) begin
      command_core_round(offset, 1'b0, status, handshake, cut, outputs);
      $display("command: core reset at offset %0d: write handshake %0d, reset edges %0d to %0d, VECS_OUT %0d",
               offset, handshake, core_reset_first, core_reset_last, outputs);
      if (status != 2)
        flag_error($sformatf("command: offset %0d: write did not complete", offset));
      else if (handshake < core_reset_first && outputs != ENTRIES)
        flag_error($sformatf("command: offset %0d: write before the reset cleared counters after it", offset));
      else if (handshake > core_reset_last && handshake + delay_outputs > vec_log[0] + 2
               && (cut - handshake > delay_outputs + 2 || cut - handshake < delay_outputs - 2))
        flag_error($sformatf("command: offset %0d: last clear at +%0d cycles, expected +%0d", offset, cut - handshake, delay_outputs));
      else if (handshake > core_reset_last && handshake + delay_outputs < vec_log[0] - 2 && outputs != ENTRIES)
        flag_error($sformatf("command: offset %0d: VECS_OUT %0d, expected %0d", offset, outputs, ENTRIES));
    end
    write_case_config();
  endtask

  // Closed-loop refresh
  // Each entry of loop_entries holds one row at a time, and its next row goes
  // out as soon as its result is taken on vec_*.
  int      loop_entries[$];
  bit      loop_stop = 1'b0;
  bit      loop_done = 1'b1;
  longint  loop_row_edge[ENTRIES];
  bit      loop_overdue[ENTRIES];
  int      loop_counted[ENTRIES];
  longint  loop_bound = 0;
  longint  loop_longest = 0;
  longint  loop_count_from = 0;

  // Note the result of an entry whose row has been answered
  function automatic void loop_account(int entry);
    longint latency;
    if (loop_row_edge[entry] < 0 || free_outputs[entry] > 0) return;
    latency = last_output_edge[entry] - loop_row_edge[entry];
    if (latency > loop_longest) loop_longest = latency;
    if (last_output_edge[entry] >= loop_count_from) loop_counted[entry]++;
    loop_row_edge[entry] = -1;
  endfunction

  task automatic closed_loop();
    logic [143:0] row;
    longint edge_number;
    int next;
    int entry;
    bit sent;

    loop_done = 1'b0;
    next = 0;
    @(posedge clk_core);
    while (!loop_stop) begin
      sent = 1'b0;
      for (int step = 0; step < loop_entries.size() && !sent; step++) begin
        entry = loop_entries[(next + step) % loop_entries.size()];
        if (free_outputs[entry] > 0) continue;
        loop_account(entry);
        row = make_row(entry, last_gen[entry]);
        last_tone[entry] = row[140:130];
        free_outputs[entry]++;
        send_row(row, 1'b0, edge_number);
        loop_row_edge[entry] = edge_number;
        next = (next + step + 1) % loop_entries.size();
        sent = 1'b1;
      end
      if (!sent) @(posedge clk_core);
    end
    loop_done = 1'b1;
  endtask

  // Flag every entry whose result is later than the bound
  always @(posedge clk_core)
    if (loop_bound > 0)
      foreach (loop_entries[i]) begin
        int entry;
        entry = loop_entries[i];
        if (loop_row_edge[entry] >= 0 && free_outputs[entry] > 0 && !loop_overdue[entry]
            && cycle - loop_row_edge[entry] > loop_bound) begin
          loop_overdue[entry] = 1'b1;
          flag_error($sformatf("entry %0d: no result %0d cycles after its row (refresh %0d), bound %0d",
                               entry, cycle - loop_row_edge[entry], out_count[entry], loop_bound));
        end
      end

  // Result wait under periodic backpressure
  // A row waits in the intake for at most one slot turn for each loop row
  // ahead of it, and for one write-back of its slice when all 12 slots are
  // busy. STARVE_REFRESH then covers the load and one sweep (a lone refresh
  // takes 479 cycles from row to result). A finished slot waits for at most
  // 11 other write-backs of its slice, and its result waits in the result
  // register for the next one. Each write-back needs the collector to take
  // the slice's previous result, which round-robin does at least once in 4
  // transfers, and a result taken passes at most 2 places. With one transfer
  // every period cycles that gives (1 + 12 + 1) * 4 + 2 periods.
  localparam int STARVE_REFRESH = 500;
  localparam int STARVE_MIN_RESULTS = 3;

  function automatic longint starve_bound(int entries, int period);
    return STARVE_REFRESH + entries * TURN_CYCLES + ((1 + 12 + 1) * 4 + 2) * period;
  endfunction

  task automatic starve_workload(int per_slice, int period, int phases, int phase_cycles);
    longint waited;
    longint start;
    int entry;
    int fewest;

    // Pick the entries, spread over stations and tone groups
    loop_entries.delete();
    for (int slice_index = 0; slice_index < 4; slice_index++)
      for (int k = 0; k < per_slice; k++) begin
        entry = (k % 8) * 128 + 4 * ((7 * k + 3 * slice_index + 1) % 32) + slice_index;
        loop_entries.push_back(entry);
      end
    foreach (loop_entries[i]) begin
      loop_row_edge[loop_entries[i]] = -1;
      loop_overdue[loop_entries[i]] = 1'b0;
      loop_counted[loop_entries[i]] = 0;
    end

    // Start the loop, then the backpressure 1,500 cycles after the reset
    vec_ready_period = period;
    vec_ready_start = core_release_edge + 1500;
    vec_ready_mode = 3;
    loop_count_from = vec_ready_start;
    loop_bound = starve_bound(loop_entries.size(), period);
    loop_longest = 0;
    loop_stop = 1'b0;
    $display("starve: %0d entries a slice, vec_ready high one cycle in %0d from cycle %0d, %0d phases, bound %0d cycles",
             per_slice, period, vec_ready_start, phases, loop_bound);
    start = cycle;
    fork
      closed_loop();
    join_none

    // Delay the pattern by one cycle for each further phase
    for (int phase = 0; phase < phases; phase++) begin
      if (phase > 0) vec_ready_start++;
      while (cycle < vec_ready_start + (phase + 1) * phase_cycles) begin
        wait_cycles(1);
        if ((cycle - start) % 1000 == 0)
          $display("starve: cycle %0d, %0d outputs, longest wait so far %0d cycles", cycle, outputs_total, loop_longest);
      end
    end

    // Stop the rows and drain the results
    loop_stop = 1'b1;
    wait (loop_done);
    vec_ready_mode = 0;
    waited = 0;
    foreach (loop_entries[i]) begin
      while (free_outputs[loop_entries[i]] > 0 && waited <= loop_bound) begin
        @(posedge clk_core);
        waited++;
      end
      loop_account(loop_entries[i]);
    end
    loop_bound = 0;
    foreach (loop_entries[i])
      if (free_outputs[loop_entries[i]] > 0)
        flag_error($sformatf("entry %0d: no result after the stream was released", loop_entries[i]));

    // Every entry must keep refreshing
    fewest = 1 << 30;
    foreach (loop_entries[i]) begin
      entry = loop_entries[i];
      if (loop_counted[entry] < fewest) fewest = loop_counted[entry];
      if (loop_counted[entry] < STARVE_MIN_RESULTS)
        flag_error($sformatf("entry %0d: %0d results after cycle %0d, expected at least %0d",
                             entry, loop_counted[entry], loop_count_from, STARVE_MIN_RESULTS));
    end
    $display("starve: longest wait %0d cycles, fewest results an entry %0d, %0d outputs in %0d cycles",
             loop_longest, fewest, outputs_total, cycle - start);
    wait_idle();
    check_counters(0, 0, $sformatf("starve %0d a slice", per_slice));
  endtask

  task automatic test_starve();
    axi_write(ADDR_CONFIG, 32'h0000_0004);
    starve_workload(6, 96, 1, 12000);

    // Second workload after a core reset
    pulse_core_reset(8);
    wait_clear();
    starve_workload(13, 24, 1, 6000);

    // Free the four slices at ring phases 3 cycles apart, and step the phase
    // three times, so that every slot in turn is the last one that the ring
    // reaches after a free
    pulse_core_reset(8);
    wait_clear();
    starve_workload(13, 15, 4, 2500);
  endtask

  // Late rows behind a waiting result
  // A refresh result waits from its write-back until its transfer on vec_*,
  // in the slice's result register or in either place of the collector, and a
  // row for its entry in that time is late. Each row below is sent at least
  // 100 cycles away from any transfer of its entry's result, and every refresh
  // has finished (479 cycles) before the next step.
  localparam int LATE_SETTLE = 700;

  int late_expected = 0;
  int late_entries[$];

  // Send a row with a chosen tone, which either refreshes or must be late
  task automatic tone_row(int entry, int tone_low, logic [1:0] generation, bit refresh);
    logic [143:0] row;
    longint edge_number;
    row = make_row(entry, generation);
    row[133:130] = 4'(tone_low);
    if (refresh) begin
      free_outputs[entry]++;
      last_tone[entry] = row[140:130];
    end else begin
      late_expected++;
    end
    @(posedge clk_core);
    send_row(row, 1'b0, edge_number);
    $display("late: cycle %0d, row for entry %0d, tone 0x%03h, generation %0d, %s", edge_number, entry,
             row[140:130], generation, refresh ? "must refresh" : "must be late");
  endtask

  // Raise vec_ready for one cycle
  task automatic one_transfer();
    int outputs_before;
    outputs_before = outputs_total;
    @(posedge clk_core);
    #(DRIVE);
    vec_ready_mode = 0;
    @(posedge clk_core);
    #(DRIVE);
    vec_ready_mode = 2;
    wait_cycles(4);
    if (outputs_total != outputs_before + 1)
      flag_error($sformatf("late: %0d outputs in one cycle of vec_ready", outputs_total - outputs_before));
  endtask

  // Release the stream and wait for every expected result
  task automatic late_release(string what);
    longint start;
    vec_ready_mode = 0;
    start = cycle;
    foreach (late_entries[i])
      while (free_outputs[late_entries[i]] > 0) begin
        @(posedge clk_core);
        if (cycle - start > 4000) begin
          flag_error($sformatf("%s: entry %0d has no result", what, late_entries[i]));
          finish_run();
        end
      end

    // Leave time for a second result to show
    wait_cycles(LATE_SETTLE);
    expect_register(ADDR_ROWS_LATE, 32'(late_expected), {what, ": ROWS_LATE"});
    $display("%s: done at cycle %0d, %0d late rows so far", what, cycle, late_expected);
  endtask

  // Entry of clear output n, which comes from slice (n + 1) % 4
  function automatic int clear_entry_of(int n);
    int slice_index;
    int count;
    slice_index = (n + 1) % 4;
    count = n / 4;
    return (count / 32) * 128 + (count % 32) * 4 + slice_index;
  endfunction

  task automatic test_late();
    int first;
    int second;
    int last;
    int held;
    longint start;

    // Entries named by their slice
    int slice1_entry = 2 * 128 + 'h31;
    int slice1_other = 3 * 128 + 'h31;
    int slice2_entry = 5 * 128 + 'h32;
    int slice3_entry = 6 * 128 + 'h33;
    int slice0_entry = 7 * 128 + 'h30;
    late_entries = '{slice1_entry, slice1_other, slice2_entry, slice3_entry, slice0_entry};
    axi_write(ADDR_CONFIG, 32'h0000_0004);

    // Result on vec_*
    vec_ready_mode = 2;
    tone_row(slice1_entry, 0, 2'd0, 1'b1);
    wait_cycles(1200);
    tone_row(slice1_entry, 1, 2'd1, 1'b0);
    wait_cycles(200);
    late_release("late: result on vec_*");

    // Both places of the collector hold results of slice 1, then one is sent
    vec_ready_mode = 2;
    tone_row(slice1_other, 2, 2'd0, 1'b1);
    wait_cycles(100);
    tone_row(slice1_entry, 2, 2'd1, 1'b1);
    wait_cycles(LATE_SETTLE);
    tone_row(slice1_entry, 3, 2'd2, 1'b0);
    tone_row(slice1_other, 3, 2'd1, 1'b0);
    wait_cycles(100);
    one_transfer();
    wait_cycles(100);
    tone_row(slice1_entry, 4, 2'd2, 1'b0);
    tone_row(slice1_other, 4, 2'd1, 1'b1);
    wait_cycles(LATE_SETTLE);
    late_release("late: results in both places of the collector");

    // Result registers of slices 1 and 0, behind results of slices 2 and 3
    vec_ready_mode = 2;
    tone_row(slice2_entry, 5, 2'd0, 1'b1);
    wait_cycles(100);
    tone_row(slice3_entry, 5, 2'd0, 1'b1);
    wait_cycles(100);
    tone_row(slice1_entry, 5, 2'd2, 1'b1);
    tone_row(slice0_entry, 5, 2'd0, 1'b1);
    wait_cycles(LATE_SETTLE);
    tone_row(slice1_entry, 6, 2'd1, 1'b0);
    tone_row(slice0_entry, 6, 2'd1, 1'b0);
    tone_row(slice3_entry, 6, 2'd1, 1'b0);
    tone_row(slice2_entry, 6, 2'd1, 1'b0);
    wait_cycles(100);
    late_release("late: results in the slices' result registers");

    // Rows after the transfer refresh, in every slice
    tone_row(slice0_entry, 7, 2'd1, 1'b1);
    tone_row(slice1_entry, 7, 2'd1, 1'b1);
    tone_row(slice2_entry, 7, 2'd1, 1'b1);
    tone_row(slice3_entry, 7, 2'd1, 1'b1);
    late_release("late: rows after the transfer");
    check_counters(late_expected, 0, "late");

    // Hold back the end of the clear, so that clear results wait
    pulse_core_reset(8);
    late_expected = 0;
    start = cycle;
    while (clear_seen < ENTRIES - 7) begin
      @(posedge clk_core);
      #(DRIVE);
      if (cycle - start > 8 * ENTRIES) begin
        flag_error("late: the clear did not reach its end");
        finish_run();
      end
    end
    vec_ready_mode = 2;
    while (!row_ready) begin
      @(posedge clk_core);
      if (cycle - start > 10 * ENTRIES) begin
        flag_error($sformatf("late: row_ready stays low with %0d clear results waiting", ENTRIES - clear_seen));
        finish_run();
      end
    end
    held = ENTRIES - clear_seen;
    $display("late: %0d clear results wait at cycle %0d", held, cycle);
    if (held < 3)
      flag_error($sformatf("late: only %0d clear results wait, so none is in a result register", held));

    // Rows with generation 0 for the clear results on vec_*, behind it, and
    // the last one, which is in slice 0's result register
    first = clear_entry_of(clear_seen);
    second = clear_entry_of(clear_seen + 1);
    last = clear_entry_of(ENTRIES - 1);
    late_entries = '{first, second, last};
    tone_row(first, 8, 2'd0, 1'b1);
    tone_row(second, 8, 2'd0, 1'b1);
    tone_row(last, 8, 2'd0, 1'b1);
    wait_cycles(100);
    late_release("late: generation 0 behind a clear result");
    check_counters(0, 0, "late after the clear");
  endtask

  // Tests of one run
  // A run may name several tests, separated by commas. Each test after the
  // first starts from a core reset and its clear.
  string tests[$];

  function automatic void split_tests(string list);
    int first;
    first = 0;
    for (int k = 0; k <= list.len(); k++)
      if (k == list.len() || list[k] == ",") begin
        tests.push_back(list.substr(first, k - 1));
        first = k + 1;
      end
  endfunction

  task automatic restart_core(string next);
    vec_ready_mode = 0;
    row_idle_percent = 0;
    wait_idle();

    // Forget the case, whose expected outputs would claim the next test's
    case_rows.delete();
    exp_data.delete();
    foreach (entry_in_case[e]) entry_in_case[e] = 1'b0;
    exp_total = 0;
    loaded_case = "";
    $display("test %s from a core reset at cycle %0d", next, cycle);
    pulse_core_reset(8);
    wait_clear();
  endtask

  // Main sequence
  initial begin
    #0;
    void'($urandom(seed));
    split_tests(test_name);
    if (case_name == "") begin
      case (tests[0])
        "workload":     case_name = "workload";
        "reorth":       case_name = "reorth";
        "stale":        case_name = "twosweeps";
        "pair":         case_name = "pair";
        "regs":         case_name = "twosweeps";
        "twosweeps":    case_name = "twosweeps";
        "resets":       case_name = "twosweeps";
        "backpressure": case_name = "twosweeps";
        default:        case_name = "burst";
      endcase
    end
    $display("test %s, case %s, seed %0d, clk_core period %0.3f ns", test_name, case_name, seed, period_ns);
    scoreboard_reset();
    progress_monitor();
    if (tests[0] == "backpressure") begin
      vec_ready_mode = 1;
      vec_ready_percent = 30 + (seed * 17) % 50;
      $display("vec_ready high in %0d%% of cycles", vec_ready_percent);
    end
    power_up();

    foreach (tests[t]) begin
      if (t > 0) restart_core(tests[t]);
      test_name = tests[t];
      case (test_name)
        "workload":     test_workload();
        "backpressure": test_backpressure();
        "resets":       test_resets();
        "reset_min":    test_reset_min();
        "command":      test_command();
        "stale":        test_stale();
        "regs":         test_regs();
        "fabric":       test_fabric();
        "starve":       test_starve();
        "late":         test_late();
        "pair", "burst", "twosweeps", "reorth": test_case();
        default: flag_error($sformatf("unknown test %s", test_name));
      endcase
    end

    if (fab_words == 0) flag_error("no fabric word was sent");
    finish_run();
  end

endmodule

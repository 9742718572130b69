// Row dispatch

module dispatch
  import svd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clearing,

  // Rows
  input  logic                      row_valid,
  output logic                      row_ready,
  input  logic [ROW_BITS-1:0]       row_data,

  // Generation lookup
  output logic [ENTRY_BITS-1:0]     lookup_entry,
  input  logic [GEN_BITS-1:0]       lookup_gen,

  // Slot occupancy
  input  logic [SLOTS-1:0]          slot_busy,
  input  logic [SLOTS-1:0]          slot_accepting,
  input  logic [ENTRY_BITS-1:0]     slot_entry [SLOTS],

  // Refresh results not yet sent on vec_*
  input  logic [2:0]                waiting_valid,
  input  logic [ENTRY_BITS-1:0]     waiting_entry [3],

  // Prefetch register
  output logic                      read_request,
  output logic [ENTRY_BITS-1:0]     read_entry,
  input  logic                      read_grant,
  input  logic                      read_done,
  output logic                      prefetch_ready,
  output logic [ENTRY_BITS-1:0]     prefetch_entry,
  output logic [TONE_BITS-1:0]      prefetch_tone,
  output logic [GEN_BITS-1:0]       prefetch_gen,
  output logic [8*SAMPLE_BITS-1:0]  prefetch_row,
  input  logic                      prefetch_take,
  input  logic                      prefetch_release,

  // Pending rows
  input  logic                      search_enable,
  input  logic [ENTRY_BITS-1:0]     search_entry,
  output logic                      take_hit,
  output logic [2:0]                take_index,
  output logic [TONE_BITS-1:0]      take_tone,
  input  logic                      take_read,
  input  logic [2:0]                take_read_index,
  output logic [8*SAMPLE_BITS-1:0]  take_row,

  // Status pulses
  output logic                      sts_row_accepted,
  output logic                      sts_row_stale,
  output logic                      sts_row_late,
  output logic                      sts_row_overflow
);

  localparam logic [2:0] PREFETCH_EMPTY = 3'd0;
  localparam logic [2:0] PREFETCH_READ = 3'd1;
  localparam logic [2:0] PREFETCH_WAIT = 3'd2;
  localparam logic [2:0] PREFETCH_FULL = 3'd3;
  localparam logic [2:0] PREFETCH_HELD = 3'd4;

  logic                     row_held;
  logic [ROW_BITS-1:0]      row;
  logic                     accept;
  logic                     consume;
  logic                     held_next;

  logic [ENTRY_BITS-1:0]    entry;
  logic [TONE_BITS-1:0]     tone;
  logic [GEN_BITS-1:0]      generation;
  logic [8*SAMPLE_BITS-1:0] samples;
  logic                     in_prefetch;
  logic [SLOTS-1:0]         slot_match;
  logic [2:0]               waiting_match;
  logic                     stale;
  logic                     pending;
  logic                     late;
  logic                     fetch;
  logic                     insert;

  logic [2:0]               prefetch_state;

  logic [PENDING_ROWS-1:0]  pending_valid;
  logic [PENDING_ROWS-1:0]  pending_reserved;
  logic [ENTRY_BITS-1:0]    pending_entry [PENDING_ROWS];
  logic [TONE_BITS-1:0]     pending_tone [PENDING_ROWS];
  logic [8*SAMPLE_BITS-1:0] pending_row [PENDING_ROWS];
  logic [PENDING_ROWS-1:0]  older [PENDING_ROWS];
  logic                     pending_full;
  logic [2:0]               insert_index;
  logic [PENDING_ROWS-1:0]  search_match;
  logic [PENDING_ROWS-1:0]  oldest;

  // Input register
  assign accept = row_valid && row_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_held <= 1'b0;
    else
      row_held <= held_next;
  end

  always_ff @(posedge clk) begin
    if (accept)
      row <= row_data;
  end

  assign held_next = accept || (row_held && !consume);

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_ready <= 1'b0;
    else
      row_ready <= !held_next && !clearing;
  end

  // Row fields
  assign entry = {row[143:141], row[140:136]};
  assign tone = row[140:130];
  assign generation = row[129:128];
  assign lookup_entry = entry;

  // Scale samples by (s + 16) >>> 5
  always_comb begin
    for (int k = 0; k < 8; k++)
      samples[SAMPLE_BITS*k +: SAMPLE_BITS] = SAMPLE_BITS'(($signed({row[16*k+15], row[16*k +: 16]}) + 17'sd16) >>> 5);
  end

  // Classify
  assign in_prefetch = prefetch_state != PREFETCH_EMPTY && prefetch_entry == entry;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      slot_match[s] = slot_busy[s] && slot_entry[s] == entry;
  end

  always_comb begin
    for (int k = 0; k < 3; k++)
      waiting_match[k] = waiting_valid[k] && waiting_entry[k] == entry;
  end

  assign stale = lookup_gen != generation;
  assign pending = !stale && (in_prefetch || |(slot_match & slot_accepting));
  assign late = !stale && !pending && (|slot_match || |waiting_match);
  assign fetch = !stale && !pending && !late;
  assign insert = row_held && pending && !pending_full;
  assign consume = row_held && (stale || pending || late || (fetch && prefetch_state == PREFETCH_EMPTY));

  // Prefetch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_state <= PREFETCH_EMPTY;
    end else begin
      case (prefetch_state)
        PREFETCH_EMPTY:
          if (row_held && fetch)
            prefetch_state <= PREFETCH_READ;
        PREFETCH_READ:
          if (read_grant)
            prefetch_state <= PREFETCH_WAIT;
        PREFETCH_WAIT:
          if (read_done)
            prefetch_state <= PREFETCH_FULL;
        PREFETCH_FULL:
          if (prefetch_take)
            prefetch_state <= PREFETCH_HELD;
        PREFETCH_HELD:
          if (prefetch_release)
            prefetch_state <= PREFETCH_EMPTY;
        default:
          prefetch_state <= PREFETCH_EMPTY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_state == PREFETCH_EMPTY && row_held && fetch) begin
      prefetch_entry <= entry;
      prefetch_tone <= tone;
      prefetch_gen <= generation;
      prefetch_row <= samples;
    end
  end

  assign read_request = prefetch_state == PREFETCH_READ;
  assign read_entry = prefetch_entry;
  assign prefetch_ready = prefetch_state == PREFETCH_FULL;

  // Pending buffer
  assign pending_full = &pending_valid;

  always_comb begin
    insert_index = '0;
    for (int i = PENDING_ROWS - 1; i >= 0; i--) begin
      if (!pending_valid[i])
        insert_index = 3'(i);
    end
  end

  // Find the oldest pending row of the searching slot
  always_comb begin
    for (int i = 0; i < PENDING_ROWS; i++)
      search_match[i] = pending_valid[i] && !pending_reserved[i] && pending_entry[i] == search_entry;
    for (int i = 0; i < PENDING_ROWS; i++) begin
      oldest[i] = search_match[i];
      for (int j = 0; j < PENDING_ROWS; j++) begin
        if (j != i && search_match[j] && older[j][i])
          oldest[i] = 1'b0;
      end
    end
  end

  assign take_hit = search_enable && |oldest;

  always_comb begin
    take_index = '0;
    take_tone = '0;
    for (int i = 0; i < PENDING_ROWS; i++) begin
      if (oldest[i])
        take_index = 3'(i);
      take_tone |= pending_tone[i] & {TONE_BITS{oldest[i]}};
    end
  end

  assign take_row = pending_row[take_read_index];

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING_ROWS; i++) begin
      if (!rst_n) begin
        pending_valid[i] <= 1'b0;
        pending_reserved[i] <= 1'b0;
      end else if (insert && insert_index == 3'(i)) begin
        pending_valid[i] <= 1'b1;
        pending_reserved[i] <= 1'b0;
      end else if (take_read && take_read_index == 3'(i)) begin
        pending_valid[i] <= 1'b0;
        pending_reserved[i] <= 1'b0;
      end else if (take_hit && take_index == 3'(i)) begin
        pending_reserved[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING_ROWS; i++) begin
      if (insert && insert_index == 3'(i)) begin
        pending_entry[i] <= entry;
        pending_tone[i] <= tone;
        pending_row[i] <= samples;
      end
    end
  end

  // Age order: a new row is younger than every row in the buffer
  always_ff @(posedge clk) begin
    if (insert) begin
      for (int i = 0; i < PENDING_ROWS; i++) begin
        older[i][insert_index] <= 1'b1;
        older[insert_index][i] <= 1'b0;
      end
    end
  end

  // Status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_row_accepted <= 1'b0;
      sts_row_stale <= 1'b0;
      sts_row_late <= 1'b0;
      sts_row_overflow <= 1'b0;
    end else begin
      sts_row_accepted <= accept;
      sts_row_stale <= row_held && stale;
      sts_row_late <= row_held && late;
      sts_row_overflow <= row_held && pending && pending_full;
    end
  end

endmodule

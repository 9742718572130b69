// Tone slice

module svd_slice
  import svd_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   row_valid,
  output logic                   row_ready,
  input  logic [ROW_BITS-1:0]    row_data,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RESULT_BITS-1:0] res_data,
  input  logic                   res_sent,
  input  logic [2:0]             cfg_ff_shift,
  input  logic                   cfg_sweeps,
  output logic                   sts_row_accepted,
  output logic                   sts_row_stale,
  output logic                   sts_row_late,
  output logic                   sts_row_overflow,
  output logic                   sts_result,
  output logic                   sts_clearing,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // The step table and the operand lanes assume four rotators
  if (N_ROT != 4) begin : g_rotator_check
    $error("svd_slice: the step schedule is written for N_ROT = 4");
  end

  logic                     rst_n;

  logic                     clearing;
  logic                     clear_result;
  logic [ENTRY_BITS-1:0]    clear_entry;
  logic                     result_free;
  logic [2:0]               waiting_valid;
  logic [ENTRY_BITS-1:0]    waiting_entry [3];

  logic [ENTRY_BITS-1:0]    lookup_entry;
  logic [GEN_BITS-1:0]      lookup_gen;
  logic                     read_request;
  logic [ENTRY_BITS-1:0]    read_entry;
  logic                     read_grant;
  logic                     read_done;
  logic [FACTOR_BITS-1:0]   read_factor;
  logic [VECTOR_BITS-1:0]   read_vector;

  logic                     prefetch_ready;
  logic [ENTRY_BITS-1:0]    prefetch_entry;
  logic [TONE_BITS-1:0]     prefetch_tone;
  logic [GEN_BITS-1:0]      prefetch_gen;
  logic [8*SAMPLE_BITS-1:0] prefetch_row;
  logic [3:0]               prefetch_count;
  logic                     prefetch_take;
  logic                     prefetch_release;

  logic                     search_enable;
  logic [ENTRY_BITS-1:0]    search_entry;
  logic                     take_hit;
  logic [2:0]               take_index;
  logic [TONE_BITS-1:0]     take_tone;
  logic                     take_read;
  logic [2:0]               take_read_index;
  logic [8*SAMPLE_BITS-1:0] take_row;

  logic [SLOTS-1:0]         slot_busy;
  logic [SLOTS-1:0]         slot_accepting;
  logic [ENTRY_BITS-1:0]    slot_entry [SLOTS];

  logic                     write_request;
  logic [ENTRY_BITS-1:0]    write_entry;
  logic                     write_factor_enable;
  logic                     write_vector_enable;
  logic                     write_gen_enable;
  logic [GEN_BITS-1:0]      write_gen;
  logic [3:0]               write_count;
  logic [FACTOR_BITS-1:0]   write_factor;
  logic [VECTOR_BITS-1:0]   write_vector;
  logic                     slot_result;
  logic [TAG_BITS-1:0]      slot_tag;
  logic                     result_load;
  logic [RESULT_BITS-1:0]   result_data;

  logic [SLOTS-1:0]         turn;
  word_set_t                operand_select [OPERANDS];
  word_set_t                angle_select [N_ROT];
  logic [OPERANDS-1:0]      operand_forget;
  logic [2:0]               ff_shift;
  logic [1:0]               vec_kind;
  logic [1:0]               rot_source [N_ROT];
  logic [SLOTS-1:0]         write_slot;
  source_set_t              write_select [WRITE_WORDS];
  logic [SCRATCH_FIRST-1:0] write_word;
  logic [R_BITS-1:0]        write_data [SCRATCH_FIRST];
  logic [R_BITS-1:0]        slot_words [SLOTS][SCRATCH_FIRST];
  logic [R_BITS-1:0]        turn_words [SCRATCH_FIRST];

  // Register the synchronized reset once
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  dispatch u_dispatch (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .clearing         (clearing),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_data         (row_data),
    .lookup_entry     (lookup_entry),
    .lookup_gen       (lookup_gen),
    .slot_busy        (slot_busy),
    .slot_accepting   (slot_accepting),
    .slot_entry       (slot_entry),
    .waiting_valid    (waiting_valid),
    .waiting_entry    (waiting_entry),
    .read_request     (read_request),
    .read_entry       (read_entry),
    .read_grant       (read_grant),
    .read_done        (read_done),
    .prefetch_ready   (prefetch_ready),
    .prefetch_entry   (prefetch_entry),
    .prefetch_tone    (prefetch_tone),
    .prefetch_gen     (prefetch_gen),
    .prefetch_row     (prefetch_row),
    .prefetch_take    (prefetch_take),
    .prefetch_release (prefetch_release),
    .search_enable    (search_enable),
    .search_entry     (search_entry),
    .take_hit         (take_hit),
    .take_index       (take_index),
    .take_tone        (take_tone),
    .take_read        (take_read),
    .take_read_index  (take_read_index),
    .take_row         (take_row),
    .sts_row_accepted (sts_row_accepted),
    .sts_row_stale    (sts_row_stale),
    .sts_row_late     (sts_row_late),
    .sts_row_overflow (sts_row_overflow)
  );

  entry_ram u_entry_ram (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .result_free         (result_free),
    .clearing            (clearing),
    .clear_result        (clear_result),
    .clear_entry         (clear_entry),
    .write_request       (write_request),
    .write_entry         (write_entry),
    .write_factor_enable (write_factor_enable),
    .write_vector_enable (write_vector_enable),
    .write_factor        (write_factor),
    .write_vector        (write_vector),
    .write_gen_enable    (write_gen_enable),
    .write_gen           (write_gen),
    .read_request        (read_request),
    .read_entry          (read_entry),
    .read_grant          (read_grant),
    .read_done           (read_done),
    .read_factor         (read_factor),
    .read_vector         (read_vector),
    .lookup_entry        (lookup_entry),
    .lookup_gen          (lookup_gen)
  );

  // Refresh count from bit 15 of the diagonal words
  assign prefetch_count = {read_factor[3*R_BITS+15], read_factor[2*R_BITS+15], read_factor[R_BITS+15], read_factor[15]};

  sweep_seq u_sweep_seq (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .cfg_ff_shift        (cfg_ff_shift),
    .cfg_sweeps          (cfg_sweeps),
    .prefetch_ready      (prefetch_ready),
    .prefetch_entry      (prefetch_entry),
    .prefetch_tone       (prefetch_tone),
    .prefetch_gen        (prefetch_gen),
    .prefetch_count      (prefetch_count),
    .prefetch_take       (prefetch_take),
    .prefetch_release    (prefetch_release),
    .search_enable       (search_enable),
    .search_entry        (search_entry),
    .take_hit            (take_hit),
    .take_index          (take_index),
    .take_tone           (take_tone),
    .take_read           (take_read),
    .take_read_index     (take_read_index),
    .slot_busy           (slot_busy),
    .slot_accepting      (slot_accepting),
    .slot_entry          (slot_entry),
    .result_free         (result_free),
    .write_request       (write_request),
    .write_entry         (write_entry),
    .write_factor_enable (write_factor_enable),
    .write_vector_enable (write_vector_enable),
    .write_gen_enable    (write_gen_enable),
    .write_gen           (write_gen),
    .write_count         (write_count),
    .result_load         (slot_result),
    .result_tag          (slot_tag),
    .turn                (turn),
    .operand_select      (operand_select),
    .angle_select        (angle_select),
    .operand_forget      (operand_forget),
    .ff_shift            (ff_shift),
    .vec_kind            (vec_kind),
    .rot_source          (rot_source),
    .write_slot          (write_slot),
    .write_select        (write_select)
  );

  givens u_givens (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .slot_words     (slot_words),
    .turn_words     (turn_words),
    .operand_select (operand_select),
    .angle_select   (angle_select),
    .operand_forget (operand_forget),
    .ff_shift       (ff_shift),
    .vec_kind       (vec_kind),
    .rot_source     (rot_source),
    .write_select   (write_select),
    .load_factor    (read_factor),
    .load_vector    (read_vector),
    .load_row       (prefetch_row),
    .take_row       (take_row),
    .write_word     (write_word),
    .write_data     (write_data)
  );

  // Slot register banks
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    slot_bank u_bank (
      .clk        (clk_core),
      .scan_en    (scan_en),
      .write      (write_slot[s]),
      .write_word (write_word),
      .write_data (write_data),
      .words      (slot_words[s])
    );
  end

  // Entry write data, with the new refresh count in the diagonal words
  always_comb begin
    for (int k = 0; k < R_WORDS; k++)
      write_factor[R_BITS*k +: R_BITS] = turn_words[k];
    for (int k = 0; k <= DIAGONAL_LAST; k++)
      write_factor[R_BITS*k + R_BITS-1] = write_count[k];
    for (int k = 0; k < V_WORDS; k++)
      write_vector[V_BITS*k +: V_BITS] = turn_words[V_FIRST+k][V_BITS-1:0];
  end

  // Result from a slot, or V = I from the clear
  assign result_load = slot_result || clear_result;

  always_comb begin
    if (clearing) begin
      result_data = '0;
      for (int k = 0; k < 4; k++)
        result_data[24*(5*k) +: V_BITS] = 12'd1024;
      result_data[RESULT_BITS-1 -: TAG_BITS] = {clear_entry[ENTRY_BITS-1 -: 3], clear_entry[4:0], 6'b000000, 2'b00};
    end else begin
      result_data = {slot_tag, write_vector};
    end
  end

  result_reg u_result (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .load          (result_load),
    .load_data     (result_data),
    .free          (result_free),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_sent      (res_sent),
    .waiting_valid (waiting_valid),
    .waiting_entry (waiting_entry)
  );

  // Status
  // Report the clear as running during reset too, because it always follows,
  // so the intake never sees a gap between reset and clear.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sts_result <= 1'b0;
      sts_clearing <= 1'b1;
    end else begin
      sts_result <= slot_result;
      sts_clearing <= clearing;
    end
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule

// Step sequencer

module sweep_seq
  import svd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              cfg_ff_shift,
  input  logic                    cfg_sweeps,

  // Prefetch register
  input  logic                    prefetch_ready,
  input  logic [ENTRY_BITS-1:0]   prefetch_entry,
  input  logic [TONE_BITS-1:0]    prefetch_tone,
  input  logic [GEN_BITS-1:0]     prefetch_gen,
  input  logic [3:0]              prefetch_count,
  output logic                    prefetch_take,
  output logic                    prefetch_release,

  // Pending rows
  output logic                    search_enable,
  output logic [ENTRY_BITS-1:0]   search_entry,
  input  logic                    take_hit,
  input  logic [2:0]              take_index,
  input  logic [TONE_BITS-1:0]    take_tone,
  output logic                    take_read,
  output logic [2:0]              take_read_index,

  // Slot occupancy
  output logic [SLOTS-1:0]        slot_busy,
  output logic [SLOTS-1:0]        slot_accepting,
  output logic [ENTRY_BITS-1:0]   slot_entry [SLOTS],

  // Entry write-back
  input  logic                    result_free,
  output logic                    write_request,
  output logic [ENTRY_BITS-1:0]   write_entry,
  output logic                    write_factor_enable,
  output logic                    write_vector_enable,
  output logic                    write_gen_enable,
  output logic [GEN_BITS-1:0]     write_gen,
  output logic [3:0]              write_count,
  output logic                    result_load,
  output logic [TAG_BITS-1:0]     result_tag,

  // Engine control
  output logic [SLOTS-1:0]        turn,
  output word_set_t               operand_select [OPERANDS],
  output word_set_t               angle_select [N_ROT],
  output logic [OPERANDS-1:0]     operand_forget,
  output logic [2:0]              ff_shift,
  output logic [1:0]              vec_kind,
  output logic [1:0]              rot_source [N_ROT],
  output logic [SLOTS-1:0]        write_slot,
  output source_set_t             write_select [WRITE_WORDS]
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] DONE = 2'd2;
  localparam int PIPE_STAGES = STEP_CYCLES - 2;

  // Step table, transcribed from model/schedule.py by
  // tests/unit/slice/step_table.py --emit and checked by the same script
  function automatic step_t step_descriptor(input logic [STEP_ADDRESS_BITS-1:0] address);
    step_t step;
    step = {VEC_IDLE, {N_ROT{ROT_IDLE}}};
    case (address)
      // fold.phase0
      6'd0: begin
        step.vec = {VEC_WORD, X0_RE, NONE, X0_IM, X0_RE, X0_IM, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {X1_RE, X1_IM, X2_RE, X2_IM}, {X1_RE, X1_IM, X2_RE, X2_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {X3_RE, X3_IM, NONE, NONE}, {X3_RE, X3_IM, NONE, NONE}};
      end
      // fold.mag0
      6'd1: begin
        step.vec = {VEC_WORD, R00, NONE, X0_RE, R00, X0_RE, X0_IM, NONE, 1'b1, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {R01_RE, X1_RE, R01_IM, X1_IM}, {R01_RE, X1_RE, R01_IM, X1_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {R02_RE, X2_RE, R02_IM, X2_IM}, {R02_RE, X2_RE, R02_IM, X2_IM}};
        step.rot[2] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {R03_RE, X3_RE, R03_IM, X3_IM}, {R03_RE, X3_RE, R03_IM, X3_IM}};
      end
      // fold.phase1
      6'd2: begin
        step.vec = {VEC_WORD, X1_RE, NONE, X1_IM, X1_RE, X1_IM, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {X2_RE, X2_IM, X3_RE, X3_IM}, {X2_RE, X2_IM, X3_RE, X3_IM}};
      end
      // fold.mag1
      6'd3: begin
        step.vec = {VEC_WORD, R11, NONE, X1_RE, R11, X1_RE, X1_IM, NONE, 1'b1, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {R12_RE, X2_RE, R12_IM, X2_IM}, {R12_RE, X2_RE, R12_IM, X2_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {R13_RE, X3_RE, R13_IM, X3_IM}, {R13_RE, X3_RE, R13_IM, X3_IM}};
      end
      // fold.phase2
      6'd4: begin
        step.vec = {VEC_WORD, X2_RE, NONE, X2_IM, X2_RE, X2_IM, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {X3_RE, X3_IM, NONE, NONE}, {X3_RE, X3_IM, NONE, NONE}};
      end
      // fold.mag2
      6'd5: begin
        step.vec = {VEC_WORD, R22, NONE, X2_RE, R22, X2_RE, X2_IM, NONE, 1'b1, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {R23_RE, X3_RE, R23_IM, X3_IM}, {R23_RE, X3_RE, R23_IM, X3_IM}};
      end
      // fold.phase3
      6'd6: begin
        step.vec = {VEC_WORD, X3_RE, NONE, X3_IM, X3_RE, X3_IM, NONE, NONE, 1'b0, ACT_NONE};
      end
      // fold.mag3
      6'd7: begin
        step.vec = {VEC_WORD, R33, NONE, X3_RE, R33, X3_RE, X3_IM, NONE, 1'b1, ACT_NONE};
      end
      // pivot0.p1
      6'd8: begin
        step.vec = {VEC_WORD, R01_RE, NONE, R01_IM, R01_RE, R01_IM, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V01_RE, V01_IM, V11_RE, V11_IM}, {V01_RE, V01_IM, V11_RE, V11_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V21_RE, V21_IM, V31_RE, V31_IM}, {V21_RE, V21_IM, V31_RE, V31_IM}};
        step.rot[2] = {ROT_FOLLOW_POS, MODE_PHASE, NONE, {R12_RE, R12_IM, R13_RE, R13_IM}, {R12_RE, R12_IM, R13_RE, R13_IM}};
      end
      // pivot0.p2
      6'd9: begin
        step.vec = {VEC_DIFF, R00, R11, R01_RE, M1, NONE, NONE, ALPHA, 1'b0, ACT_NONE};
      end
      // pivot0.p3
      6'd10: begin
        step.vec = {VEC_SUM, R00, R11, R01_RE, NONE, R01_RE, R01_IM, NONE, 1'b0, ACT_FORM};
      end
      // pivot0.p4
      6'd11: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PAIR, RIGHT, {V00_RE, V01_RE, V00_IM, V01_IM}, {V01_RE, V00_RE, V01_IM, V00_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PAIR, RIGHT, {V10_RE, V11_RE, V10_IM, V11_IM}, {V11_RE, V10_RE, V11_IM, V10_IM}};
        step.rot[2] = {ROT_REPLAY, MODE_PAIR, RIGHT, {V20_RE, V21_RE, V20_IM, V21_IM}, {V21_RE, V20_RE, V21_IM, V20_IM}};
        step.rot[3] = {ROT_REPLAY, MODE_PAIR, RIGHT, {V30_RE, V31_RE, V30_IM, V31_IM}, {V31_RE, V30_RE, V31_IM, V30_IM}};
      end
      // pivot0.p5
      6'd12: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PAIR, LEFT, {R02_RE, R12_RE, R02_IM, R12_IM}, {R12_RE, R02_RE, R12_IM, R02_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PAIR, LEFT, {R03_RE, R13_RE, R03_IM, R13_IM}, {R13_RE, R03_RE, R13_IM, R03_IM}};
      end
      // pivot1.p1
      6'd13: begin
        step.vec = {VEC_WORD, R12_RE, NONE, R12_IM, R12_RE, R12_IM, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {R02_RE, R02_IM, V02_RE, V02_IM}, {R02_RE, R02_IM, V02_RE, V02_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V12_RE, V12_IM, V22_RE, V22_IM}, {V12_RE, V12_IM, V22_RE, V22_IM}};
        step.rot[2] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V32_RE, V32_IM, NONE, NONE}, {V32_RE, V32_IM, NONE, NONE}};
        step.rot[3] = {ROT_FOLLOW_POS, MODE_PHASE, NONE, {R23_RE, R23_IM, NONE, NONE}, {R23_RE, R23_IM, NONE, NONE}};
      end
      // pivot1.p2
      6'd14: begin
        step.vec = {VEC_DIFF, R11, R22, R12_RE, M1, NONE, NONE, ALPHA, 1'b0, ACT_NONE};
      end
      // pivot1.p3
      6'd15: begin
        step.vec = {VEC_SUM, R11, R22, R12_RE, NONE, R12_RE, R12_IM, NONE, 1'b0, ACT_FORM};
      end
      // pivot1.p4
      6'd16: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PAIR, RIGHT, {V01_RE, V02_RE, V01_IM, V02_IM}, {V02_RE, V01_RE, V02_IM, V01_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PAIR, RIGHT, {V11_RE, V12_RE, V11_IM, V12_IM}, {V12_RE, V11_RE, V12_IM, V11_IM}};
        step.rot[2] = {ROT_REPLAY, MODE_PAIR, RIGHT, {V21_RE, V22_RE, V21_IM, V22_IM}, {V22_RE, V21_RE, V22_IM, V21_IM}};
        step.rot[3] = {ROT_REPLAY, MODE_PAIR, RIGHT, {V31_RE, V32_RE, V31_IM, V32_IM}, {V32_RE, V31_RE, V32_IM, V31_IM}};
      end
      // pivot1.p5
      6'd17: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PAIR, RIGHT, {R01_RE, R02_RE, R01_IM, R02_IM}, {R02_RE, R01_RE, R02_IM, R01_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PAIR, LEFT, {R13_RE, R23_RE, R13_IM, R23_IM}, {R23_RE, R13_RE, R23_IM, R13_IM}};
      end
      // pivot2.p1
      6'd18: begin
        step.vec = {VEC_WORD, R23_RE, NONE, R23_IM, R23_RE, R23_IM, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {R03_RE, R03_IM, R13_RE, R13_IM}, {R03_RE, R03_IM, R13_RE, R13_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V03_RE, V03_IM, V13_RE, V13_IM}, {V03_RE, V03_IM, V13_RE, V13_IM}};
        step.rot[2] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V23_RE, V23_IM, V33_RE, V33_IM}, {V23_RE, V23_IM, V33_RE, V33_IM}};
      end
      // pivot2.p2
      6'd19: begin
        step.vec = {VEC_DIFF, R22, R33, R23_RE, M1, NONE, NONE, ALPHA, 1'b0, ACT_NONE};
      end
      // pivot2.p3
      6'd20: begin
        step.vec = {VEC_SUM, R22, R33, R23_RE, NONE, R23_RE, R23_IM, NONE, 1'b0, ACT_FORM};
      end
      // pivot2.p4
      6'd21: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PAIR, RIGHT, {V02_RE, V03_RE, V02_IM, V03_IM}, {V03_RE, V02_RE, V03_IM, V02_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PAIR, RIGHT, {V12_RE, V13_RE, V12_IM, V13_IM}, {V13_RE, V12_RE, V13_IM, V12_IM}};
        step.rot[2] = {ROT_REPLAY, MODE_PAIR, RIGHT, {V22_RE, V23_RE, V22_IM, V23_IM}, {V23_RE, V22_RE, V23_IM, V22_IM}};
        step.rot[3] = {ROT_REPLAY, MODE_PAIR, RIGHT, {V32_RE, V33_RE, V32_IM, V33_IM}, {V33_RE, V32_RE, V33_IM, V32_IM}};
      end
      // pivot2.p5
      6'd22: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PAIR, RIGHT, {R02_RE, R03_RE, R02_IM, R03_IM}, {R03_RE, R02_RE, R03_IM, R02_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PAIR, RIGHT, {R12_RE, R13_RE, R12_IM, R13_IM}, {R13_RE, R12_RE, R13_IM, R12_IM}};
      end
      // decompose0.phase.v00
      6'd23: begin
        step.vec = {VEC_WORD, V00_RE, NONE, V00_IM, V00_RE, V00_IM, NONE, R00, 1'b0, ACT_WRITE_R};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V01_RE, V01_IM, V02_RE, V02_IM}, {V01_RE, V01_IM, V02_RE, V02_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V03_RE, V03_IM, NONE, NONE}, {V03_RE, V03_IM, NONE, NONE}};
      end
      // decompose1.phase.v10
      6'd24: begin
        step.vec = {VEC_WORD, V10_RE, NONE, V10_IM, V10_RE, V10_IM, NONE, R11, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V11_RE, V11_IM, V12_RE, V12_IM}, {V11_RE, V11_IM, V12_RE, V12_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V13_RE, V13_IM, NONE, NONE}, {V13_RE, V13_IM, NONE, NONE}};
      end
      // decompose2.givens.v00.v10
      6'd25: begin
        step.vec = {VEC_WORD, V00_RE, NONE, V10_RE, V00_RE, V10_RE, V10_IM, R22, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {V01_RE, V11_RE, V01_IM, V11_IM}, {V01_RE, V11_RE, V01_IM, V11_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {V02_RE, V12_RE, V02_IM, V12_IM}, {V02_RE, V12_RE, V02_IM, V12_IM}};
        step.rot[2] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {V03_RE, V13_RE, V03_IM, V13_IM}, {V03_RE, V13_RE, V03_IM, V13_IM}};
      end
      // decompose3.phase.v20
      6'd26: begin
        step.vec = {VEC_WORD, V20_RE, NONE, V20_IM, V20_RE, V20_IM, NONE, R33, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V21_RE, V21_IM, V22_RE, V22_IM}, {V21_RE, V21_IM, V22_RE, V22_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V23_RE, V23_IM, NONE, NONE}, {V23_RE, V23_IM, NONE, NONE}};
      end
      // decompose4.givens.v00.v20
      6'd27: begin
        step.vec = {VEC_WORD, V00_RE, NONE, V20_RE, V00_RE, V20_RE, V20_IM, R01_RE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {V01_RE, V21_RE, V01_IM, V21_IM}, {V01_RE, V21_RE, V01_IM, V21_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {V02_RE, V22_RE, V02_IM, V22_IM}, {V02_RE, V22_RE, V02_IM, V22_IM}};
        step.rot[2] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {V03_RE, V23_RE, V03_IM, V23_IM}, {V03_RE, V23_RE, V03_IM, V23_IM}};
      end
      // decompose5.phase.v30
      6'd28: begin
        step.vec = {VEC_WORD, V30_RE, NONE, V30_IM, V30_RE, V30_IM, NONE, R01_IM, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V31_RE, V31_IM, V32_RE, V32_IM}, {V31_RE, V31_IM, V32_RE, V32_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V33_RE, V33_IM, NONE, NONE}, {V33_RE, V33_IM, NONE, NONE}};
      end
      // decompose6.givens.v00.v30
      6'd29: begin
        step.vec = {VEC_WORD, V00_RE, NONE, V30_RE, V00_RE, V30_RE, V30_IM, R02_RE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {V01_RE, V31_RE, V01_IM, V31_IM}, {V01_RE, V31_RE, V01_IM, V31_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {V02_RE, V32_RE, V02_IM, V32_IM}, {V02_RE, V32_RE, V02_IM, V32_IM}};
        step.rot[2] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {V03_RE, V33_RE, V03_IM, V33_IM}, {V03_RE, V33_RE, V03_IM, V33_IM}};
      end
      // decompose7.phase.v11
      6'd30: begin
        step.vec = {VEC_WORD, V11_RE, NONE, V11_IM, V11_RE, V11_IM, NONE, R02_IM, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V12_RE, V12_IM, V13_RE, V13_IM}, {V12_RE, V12_IM, V13_RE, V13_IM}};
      end
      // decompose8.phase.v21
      6'd31: begin
        step.vec = {VEC_WORD, V21_RE, NONE, V21_IM, V21_RE, V21_IM, NONE, R03_RE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V22_RE, V22_IM, V23_RE, V23_IM}, {V22_RE, V22_IM, V23_RE, V23_IM}};
      end
      // decompose9.givens.v11.v21
      6'd32: begin
        step.vec = {VEC_WORD, V11_RE, NONE, V21_RE, V11_RE, V21_RE, V21_IM, R03_IM, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {V12_RE, V22_RE, V12_IM, V22_IM}, {V12_RE, V22_RE, V12_IM, V22_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {V13_RE, V23_RE, V13_IM, V23_IM}, {V13_RE, V23_RE, V13_IM, V23_IM}};
      end
      // decompose10.phase.v31
      6'd33: begin
        step.vec = {VEC_WORD, V31_RE, NONE, V31_IM, V31_RE, V31_IM, NONE, R12_RE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V32_RE, V32_IM, V33_RE, V33_IM}, {V32_RE, V32_IM, V33_RE, V33_IM}};
      end
      // decompose11.givens.v11.v31
      6'd34: begin
        step.vec = {VEC_WORD, V11_RE, NONE, V31_RE, V11_RE, V31_RE, V31_IM, R12_IM, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {V12_RE, V32_RE, V12_IM, V32_IM}, {V12_RE, V32_RE, V12_IM, V32_IM}};
        step.rot[1] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {V13_RE, V33_RE, V13_IM, V33_IM}, {V13_RE, V33_RE, V13_IM, V33_IM}};
      end
      // decompose12.phase.v22
      6'd35: begin
        step.vec = {VEC_WORD, V22_RE, NONE, V22_IM, V22_RE, V22_IM, NONE, R13_RE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V23_RE, V23_IM, NONE, NONE}, {V23_RE, V23_IM, NONE, NONE}};
      end
      // decompose13.phase.v32
      6'd36: begin
        step.vec = {VEC_WORD, V32_RE, NONE, V32_IM, V32_RE, V32_IM, NONE, R13_IM, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PHASE, NONE, {V33_RE, V33_IM, NONE, NONE}, {V33_RE, V33_IM, NONE, NONE}};
      end
      // decompose14.givens.v22.v32
      6'd37: begin
        step.vec = {VEC_WORD, V22_RE, NONE, V32_RE, V22_RE, V32_RE, V32_IM, R23_RE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_FOLLOW_NEG, MODE_PAIR, NONE, {V23_RE, V33_RE, V23_IM, V33_IM}, {V23_RE, V33_RE, V23_IM, V33_IM}};
      end
      // decompose15.phase.v33
      6'd38: begin
        step.vec = {VEC_WORD, V33_RE, NONE, V33_IM, NONE, NONE, NONE, R23_IM, 1'b0, ACT_V_IDENTITY};
      end
      // rebuild15.phase.row3
      6'd39: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PHASE, R23_IM, {V30_RE, V30_IM, V31_RE, V31_IM}, {V30_RE, V30_IM, V31_RE, V31_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PHASE, R23_IM, {V32_RE, V32_IM, V33_RE, V33_IM}, {V32_RE, V32_IM, V33_RE, V33_IM}};
      end
      // rebuild14.givens.row2.row3
      6'd40: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PAIR, R23_RE, {V20_RE, V30_RE, V20_IM, V30_IM}, {V20_RE, V30_RE, V20_IM, V30_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PAIR, R23_RE, {V21_RE, V31_RE, V21_IM, V31_IM}, {V21_RE, V31_RE, V21_IM, V31_IM}};
        step.rot[2] = {ROT_REPLAY, MODE_PAIR, R23_RE, {V22_RE, V32_RE, V22_IM, V32_IM}, {V22_RE, V32_RE, V22_IM, V32_IM}};
        step.rot[3] = {ROT_REPLAY, MODE_PAIR, R23_RE, {V23_RE, V33_RE, V23_IM, V33_IM}, {V23_RE, V33_RE, V23_IM, V33_IM}};
      end
      // rebuild13.phase.row3
      6'd41: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PHASE, R13_IM, {V30_RE, V30_IM, V31_RE, V31_IM}, {V30_RE, V30_IM, V31_RE, V31_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PHASE, R13_IM, {V32_RE, V32_IM, V33_RE, V33_IM}, {V32_RE, V32_IM, V33_RE, V33_IM}};
      end
      // rebuild12.phase.row2
      6'd42: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PHASE, R13_RE, {V20_RE, V20_IM, V21_RE, V21_IM}, {V20_RE, V20_IM, V21_RE, V21_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PHASE, R13_RE, {V22_RE, V22_IM, V23_RE, V23_IM}, {V22_RE, V22_IM, V23_RE, V23_IM}};
      end
      // rebuild11.givens.row1.row3
      6'd43: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PAIR, R12_IM, {V10_RE, V30_RE, V10_IM, V30_IM}, {V10_RE, V30_RE, V10_IM, V30_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PAIR, R12_IM, {V11_RE, V31_RE, V11_IM, V31_IM}, {V11_RE, V31_RE, V11_IM, V31_IM}};
        step.rot[2] = {ROT_REPLAY, MODE_PAIR, R12_IM, {V12_RE, V32_RE, V12_IM, V32_IM}, {V12_RE, V32_RE, V12_IM, V32_IM}};
        step.rot[3] = {ROT_REPLAY, MODE_PAIR, R12_IM, {V13_RE, V33_RE, V13_IM, V33_IM}, {V13_RE, V33_RE, V13_IM, V33_IM}};
      end
      // rebuild10.phase.row3
      6'd44: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PHASE, R12_RE, {V30_RE, V30_IM, V31_RE, V31_IM}, {V30_RE, V30_IM, V31_RE, V31_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PHASE, R12_RE, {V32_RE, V32_IM, V33_RE, V33_IM}, {V32_RE, V32_IM, V33_RE, V33_IM}};
      end
      // rebuild9.givens.row1.row2
      6'd45: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PAIR, R03_IM, {V10_RE, V20_RE, V10_IM, V20_IM}, {V10_RE, V20_RE, V10_IM, V20_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PAIR, R03_IM, {V11_RE, V21_RE, V11_IM, V21_IM}, {V11_RE, V21_RE, V11_IM, V21_IM}};
        step.rot[2] = {ROT_REPLAY, MODE_PAIR, R03_IM, {V12_RE, V22_RE, V12_IM, V22_IM}, {V12_RE, V22_RE, V12_IM, V22_IM}};
        step.rot[3] = {ROT_REPLAY, MODE_PAIR, R03_IM, {V13_RE, V23_RE, V13_IM, V23_IM}, {V13_RE, V23_RE, V13_IM, V23_IM}};
      end
      // rebuild8.phase.row2
      6'd46: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PHASE, R03_RE, {V20_RE, V20_IM, V21_RE, V21_IM}, {V20_RE, V20_IM, V21_RE, V21_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PHASE, R03_RE, {V22_RE, V22_IM, V23_RE, V23_IM}, {V22_RE, V22_IM, V23_RE, V23_IM}};
      end
      // rebuild7.phase.row1
      6'd47: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PHASE, R02_IM, {V10_RE, V10_IM, V11_RE, V11_IM}, {V10_RE, V10_IM, V11_RE, V11_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PHASE, R02_IM, {V12_RE, V12_IM, V13_RE, V13_IM}, {V12_RE, V12_IM, V13_RE, V13_IM}};
      end
      // rebuild6.givens.row0.row3
      6'd48: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PAIR, R02_RE, {V00_RE, V30_RE, V00_IM, V30_IM}, {V00_RE, V30_RE, V00_IM, V30_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PAIR, R02_RE, {V01_RE, V31_RE, V01_IM, V31_IM}, {V01_RE, V31_RE, V01_IM, V31_IM}};
        step.rot[2] = {ROT_REPLAY, MODE_PAIR, R02_RE, {V02_RE, V32_RE, V02_IM, V32_IM}, {V02_RE, V32_RE, V02_IM, V32_IM}};
        step.rot[3] = {ROT_REPLAY, MODE_PAIR, R02_RE, {V03_RE, V33_RE, V03_IM, V33_IM}, {V03_RE, V33_RE, V03_IM, V33_IM}};
      end
      // rebuild5.phase.row3
      6'd49: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PHASE, R01_IM, {V30_RE, V30_IM, V31_RE, V31_IM}, {V30_RE, V30_IM, V31_RE, V31_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PHASE, R01_IM, {V32_RE, V32_IM, V33_RE, V33_IM}, {V32_RE, V32_IM, V33_RE, V33_IM}};
      end
      // rebuild4.givens.row0.row2
      6'd50: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PAIR, R01_RE, {V00_RE, V20_RE, V00_IM, V20_IM}, {V00_RE, V20_RE, V00_IM, V20_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PAIR, R01_RE, {V01_RE, V21_RE, V01_IM, V21_IM}, {V01_RE, V21_RE, V01_IM, V21_IM}};
        step.rot[2] = {ROT_REPLAY, MODE_PAIR, R01_RE, {V02_RE, V22_RE, V02_IM, V22_IM}, {V02_RE, V22_RE, V02_IM, V22_IM}};
        step.rot[3] = {ROT_REPLAY, MODE_PAIR, R01_RE, {V03_RE, V23_RE, V03_IM, V23_IM}, {V03_RE, V23_RE, V03_IM, V23_IM}};
      end
      // rebuild3.phase.row2
      6'd51: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PHASE, R33, {V20_RE, V20_IM, V21_RE, V21_IM}, {V20_RE, V20_IM, V21_RE, V21_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PHASE, R33, {V22_RE, V22_IM, V23_RE, V23_IM}, {V22_RE, V22_IM, V23_RE, V23_IM}};
      end
      // rebuild2.givens.row0.row1
      6'd52: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PAIR, R22, {V00_RE, V10_RE, V00_IM, V10_IM}, {V00_RE, V10_RE, V00_IM, V10_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PAIR, R22, {V01_RE, V11_RE, V01_IM, V11_IM}, {V01_RE, V11_RE, V01_IM, V11_IM}};
        step.rot[2] = {ROT_REPLAY, MODE_PAIR, R22, {V02_RE, V12_RE, V02_IM, V12_IM}, {V02_RE, V12_RE, V02_IM, V12_IM}};
        step.rot[3] = {ROT_REPLAY, MODE_PAIR, R22, {V03_RE, V13_RE, V03_IM, V13_IM}, {V03_RE, V13_RE, V03_IM, V13_IM}};
      end
      // rebuild1.phase.row1
      6'd53: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PHASE, R11, {V10_RE, V10_IM, V11_RE, V11_IM}, {V10_RE, V10_IM, V11_RE, V11_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PHASE, R11, {V12_RE, V12_IM, V13_RE, V13_IM}, {V12_RE, V12_IM, V13_RE, V13_IM}};
      end
      // rebuild0.phase.row0
      6'd54: begin
        step.vec = {VEC_OFF, NONE, NONE, NONE, NONE, NONE, NONE, NONE, 1'b0, ACT_NONE};
        step.rot[0] = {ROT_REPLAY, MODE_PHASE, R00, {V00_RE, V00_IM, V01_RE, V01_IM}, {V00_RE, V00_IM, V01_RE, V01_IM}};
        step.rot[1] = {ROT_REPLAY, MODE_PHASE, R00, {V02_RE, V02_IM, V03_RE, V03_IM}, {V02_RE, V02_IM, V03_RE, V03_IM}};
      end
      default: ;
    endcase
    return step;
  endfunction

  typedef logic [OPERANDS*WORDS-1:0] operand_map_t;
  typedef logic [N_ROT*WORDS-1:0] angle_map_t;
  typedef logic [WRITE_WORDS*SOURCES-1:0] write_map_t;

  // Field positions in a step descriptor. The functions below that feed the
  // multiplexer masks read fields by part-select rather than by member name,
  // because Icarus evaluates no constant function that selects a member.
  localparam int VEC_LSB = N_ROT * ROT_STEP_BITS;
  localparam int KIND_LSB = VEC_LSB + 45;
  localparam int A_LSB = VEC_LSB + 39;
  localparam int B_LSB = VEC_LSB + 33;
  localparam int Y_LSB = VEC_LSB + 27;
  localparam int MAG_LSB = VEC_LSB + 21;
  localparam int ZERO0_LSB = VEC_LSB + 15;
  localparam int ZERO1_LSB = VEC_LSB + 9;
  localparam int ANGLE_LSB = VEC_LSB + 3;
  localparam int FORGET_LSB = VEC_LSB + 2;
  localparam int ACTION_LSB = VEC_LSB;

  if (KIND_LSB + 2 != STEP_BITS || ROT_STEP_BITS != 57) begin : g_layout_check
    $error("sweep_seq: field positions do not match step_t");
  end

  function automatic int rot_lsb(input int n);
    return (N_ROT - 1 - n) * ROT_STEP_BITS;
  endfunction

  function automatic int source_lsb(input int n);
    return rot_lsb(n) + 55;
  endfunction

  function automatic int rot_angle_lsb(input int n);
    return rot_lsb(n) + 48;
  endfunction

  function automatic int in_lsb(input int n, input int l);
    return rot_lsb(n) + 24 + (3 - l) * WORD_CODE_BITS;
  endfunction

  function automatic int out_lsb(input int n, input int l);
    return rot_lsb(n) + (3 - l) * WORD_CODE_BITS;
  endfunction

  function automatic word_code_t code_at(input step_t step, input int lsb);
    logic [STEP_BITS-1:0] bits;
    bits = step;
    return bits[lsb +: WORD_CODE_BITS];
  endfunction

  function automatic logic [1:0] pair_at(input step_t step, input int lsb);
    logic [STEP_BITS-1:0] bits;
    bits = step;
    return bits[lsb +: 2];
  endfunction

  // Word read by an operand lane
  function automatic word_code_t operand_code(input step_t step, input int lane);
    word_code_t code;
    logic [1:0] kind;
    int n;
    kind = pair_at(step, KIND_LSB);
    n = (lane - OPERAND_ROT_FIRST) / 4;
    code = NONE;
    if (lane == OPERAND_VEC_A) begin
      if (kind != VEC_OFF)
        code = code_at(step, A_LSB);
    end else if (lane == OPERAND_VEC_B) begin
      if (kind == VEC_DIFF || kind == VEC_SUM)
        code = code_at(step, B_LSB);
    end else if (lane == OPERAND_VEC_Y) begin
      if (kind != VEC_OFF)
        code = code_at(step, Y_LSB);
    end else if (pair_at(step, source_lsb(n)) != ROT_OFF) begin
      code = code_at(step, in_lsb(n, (lane - OPERAND_ROT_FIRST) % 4));
    end
    return code;
  endfunction

  function automatic word_code_t angle_code(input step_t step, input int n);
    word_code_t code;
    code = NONE;
    if (pair_at(step, source_lsb(n)) == ROT_REPLAY)
      code = code_at(step, rot_angle_lsb(n));
    return code;
  endfunction

  function automatic word_set_t one_hot(input word_code_t code);
    word_set_t set;
    set = '0;
    if (code != NONE)
      set[code] = 1'b1;
    return set;
  endfunction

  // Sources that write each slot word in a step
  function automatic write_map_t write_decode(input step_t step);
    write_map_t map;
    logic [1:0] kind;
    logic [1:0] action;
    kind = pair_at(step, KIND_LSB);
    action = pair_at(step, ACTION_LSB);
    map = '0;
    for (int w = 0; w < WRITE_WORDS; w++) begin
      if (kind != VEC_OFF) begin
        map[w*SOURCES + SOURCE_MAG] = code_at(step, MAG_LSB) == word_code_t'(w);
        map[w*SOURCES + SOURCE_ZERO] = code_at(step, ZERO0_LSB) == word_code_t'(w) || code_at(step, ZERO1_LSB) == word_code_t'(w);
        map[w*SOURCES + SOURCE_ANGLE] = code_at(step, ANGLE_LSB) == word_code_t'(w);
        if (action == ACT_FORM) begin
          map[w*SOURCES + SOURCE_FORM_A] = code_at(step, A_LSB) == word_code_t'(w);
          map[w*SOURCES + SOURCE_FORM_B] = code_at(step, B_LSB) == word_code_t'(w);
          map[w*SOURCES + SOURCE_FORM] = w == int'(RIGHT) || w == int'(LEFT);
        end
      end
      for (int n = 0; n < N_ROT; n++) begin
        for (int l = 0; l < 4; l++) begin
          if (pair_at(step, source_lsb(n)) != ROT_OFF)
            map[w*SOURCES + SOURCE_ROT_FIRST + 4*n + l] = code_at(step, out_lsb(n, l)) == word_code_t'(w);
        end
      end
      if (action == ACT_V_IDENTITY && w >= V_FIRST && w < X_FIRST) begin
        map[w*SOURCES +: SOURCES] = '0;
        map[w*SOURCES + SOURCE_IDENTITY] = 1'b1;
      end
    end
    return map;
  endfunction

  // Words that each lane and source can ever meet, so that the multiplexers
  // hold only the inputs the table uses
  function automatic operand_map_t operand_mask();
    operand_map_t mask;
    mask = '0;
    for (int address = 0; address < STEPS; address++) begin
      for (int lane = 0; lane < OPERANDS; lane++)
        mask[lane*WORDS +: WORDS] |= one_hot(operand_code(step_descriptor(STEP_ADDRESS_BITS'(address)), lane));
    end
    return mask;
  endfunction

  function automatic angle_map_t angle_mask();
    angle_map_t mask;
    mask = '0;
    for (int address = 0; address < STEPS; address++) begin
      for (int n = 0; n < N_ROT; n++)
        mask[n*WORDS +: WORDS] |= one_hot(angle_code(step_descriptor(STEP_ADDRESS_BITS'(address)), n));
    end
    return mask;
  endfunction

  function automatic write_map_t write_mask();
    write_map_t mask;
    mask = '0;
    for (int address = 0; address < STEPS; address++)
      mask |= write_decode(step_descriptor(STEP_ADDRESS_BITS'(address)));
    for (int w = 0; w < SCRATCH_FIRST; w++)
      mask[w*SOURCES + SOURCE_LOAD] = 1'b1;
    for (int w = X_FIRST; w < SCRATCH_FIRST; w++)
      mask[w*SOURCES + SOURCE_TAKE] = 1'b1;
    return mask;
  endfunction

  localparam operand_map_t OPERAND_MASK = operand_mask();
  localparam angle_map_t ANGLE_MASK = angle_mask();
  localparam write_map_t WRITE_MASK = write_mask();

  // Start of the pivot at a place in the sweep order (0,1) (2,3) (1,2)
  function automatic logic [STEP_ADDRESS_BITS-1:0] pivot_address(input logic [2:0] index);
    logic [STEP_ADDRESS_BITS-1:0] address;
    case (index)
      3'd1, 3'd4: address = STEP_ADDRESS_BITS'(PIVOT_START + 2 * PIVOT_STEPS);
      3'd2, 3'd5: address = STEP_ADDRESS_BITS'(PIVOT_START + PIVOT_STEPS);
      default: address = STEP_ADDRESS_BITS'(PIVOT_START);
    endcase
    return address;
  endfunction

  function automatic logic pivot_end(input logic [STEP_ADDRESS_BITS-1:0] address);
    logic last;
    last = 1'b0;
    for (int p = 0; p < 3; p++) begin
      if (address == STEP_ADDRESS_BITS'(PIVOT_START + PIVOT_STEPS * p + PIVOT_STEPS - 1))
        last = 1'b1;
    end
    return last;
  endfunction

  typedef struct packed {
    logic                         valid;
    logic [STEP_ADDRESS_BITS-1:0] address;
    logic                         take;
    logic [2:0]                   take_index;
    logic                         load;
  } pipe_t;

  // Slot control
  logic [1:0]                   state [SLOTS];
  logic [STEP_ADDRESS_BITS-1:0] address [SLOTS];
  logic [2:0]                   pivot [SLOTS];
  logic                         second [SLOTS];
  logic                         reorth [SLOTS];
  logic                         factor_written [SLOTS];
  logic [ENTRY_BITS-1:0]        entry [SLOTS];
  logic [TONE_BITS-1:0]         tone [SLOTS];
  logic [GEN_BITS-1:0]          gen [SLOTS];
  logic [3:0]                   count [SLOTS];
  logic [2:0]                   shift [SLOTS];
  logic                         two_sweeps [SLOTS];

  // Turn slot copy
  logic [1:0]                   cur_state;
  logic [STEP_ADDRESS_BITS-1:0] cur_address;
  logic [2:0]                   cur_pivot;
  logic                         cur_second;
  logic                         cur_reorth;
  logic                         cur_factor_written;
  logic [ENTRY_BITS-1:0]        cur_entry;
  logic [TONE_BITS-1:0]         cur_tone;
  logic [GEN_BITS-1:0]          cur_gen;
  logic [3:0]                   cur_count;
  logic [2:0]                   cur_shift;
  logic                         cur_two_sweeps;

  logic [SLOTS-1:0]             fetch_slot;
  logic [1:0]                   fetch_state;
  logic [STEP_ADDRESS_BITS-1:0] fetch_address;
  logic [2:0]                   fetch_pivot;
  logic                         fetch_second;
  logic                         fetch_reorth;
  logic                         fetch_factor_written;
  logic [ENTRY_BITS-1:0]        fetch_entry;
  logic [TONE_BITS-1:0]         fetch_tone;
  logic [GEN_BITS-1:0]          fetch_gen;
  logic [3:0]                   fetch_count;
  logic [2:0]                   fetch_shift;
  logic                         fetch_two_sweeps;
  logic                         fetch_run;
  step_t                        fetch_step;

  logic [1:0]                   next_state;
  logic [STEP_ADDRESS_BITS-1:0] next_address;
  logic [2:0]                   next_pivot;
  logic                         next_second;
  logic                         next_reorth;
  logic                         next_factor_written;
  logic [ENTRY_BITS-1:0]        next_entry;
  logic [TONE_BITS-1:0]         next_tone;
  logic [GEN_BITS-1:0]          next_gen;
  logic [3:0]                   next_count;
  logic [2:0]                   next_shift;
  logic                         next_two_sweeps;

  logic                         run_now;
  logic                         writeback;
  logic [SLOTS-1:0]             done_slots;
  logic [SLOTS-1:0]             write_first;
  logic [SLOTS-1:0]             write_ahead;
  logic                         write_blocked;
  logic                         load_now;
  pipe_t                        pipe [PIPE_STAGES];
  step_t                        write_step;
  write_map_t                   write_map;

  // Turn ring
  always_ff @(posedge clk) begin
    if (!rst_n)
      turn <= SLOTS'(1);
    else
      turn <= {turn[SLOTS-2:0], turn[SLOTS-1]};
  end

  assign fetch_slot = {turn[SLOTS-2:0], turn[SLOTS-1]};

  // Select the control of the slot whose turn comes next
  always_comb begin
    fetch_state = '0;
    fetch_address = '0;
    fetch_pivot = '0;
    fetch_second = 1'b0;
    fetch_reorth = 1'b0;
    fetch_factor_written = 1'b0;
    fetch_entry = '0;
    fetch_tone = '0;
    fetch_gen = '0;
    fetch_count = '0;
    fetch_shift = '0;
    fetch_two_sweeps = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      fetch_state |= state[s] & {2{fetch_slot[s]}};
      fetch_address |= address[s] & {STEP_ADDRESS_BITS{fetch_slot[s]}};
      fetch_pivot |= pivot[s] & {3{fetch_slot[s]}};
      fetch_second |= second[s] & fetch_slot[s];
      fetch_reorth |= reorth[s] & fetch_slot[s];
      fetch_factor_written |= factor_written[s] & fetch_slot[s];
      fetch_entry |= entry[s] & {ENTRY_BITS{fetch_slot[s]}};
      fetch_tone |= tone[s] & {TONE_BITS{fetch_slot[s]}};
      fetch_gen |= gen[s] & {GEN_BITS{fetch_slot[s]}};
      fetch_count |= count[s] & {4{fetch_slot[s]}};
      fetch_shift |= shift[s] & {3{fetch_slot[s]}};
      fetch_two_sweeps |= two_sweeps[s] & fetch_slot[s];
    end
  end

  assign fetch_run = fetch_state == RUN;
  assign fetch_step = step_descriptor(fetch_address);

  // Register the turn slot control
  always_ff @(posedge clk) begin
    if (!rst_n)
      cur_state <= IDLE;
    else
      cur_state <= fetch_state;
  end

  always_ff @(posedge clk) begin
    cur_address <= fetch_address;
    cur_pivot <= fetch_pivot;
    cur_second <= fetch_second;
    cur_reorth <= fetch_reorth;
    cur_factor_written <= fetch_factor_written;
    cur_entry <= fetch_entry;
    cur_tone <= fetch_tone;
    cur_gen <= fetch_gen;
    cur_count <= fetch_count;
    cur_shift <= fetch_shift;
    cur_two_sweeps <= fetch_two_sweeps;
  end

  // Decode the next step into operand selects
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < OPERANDS; lane++) begin
      operand_select[lane] <= fetch_run ? one_hot(operand_code(fetch_step, lane)) & OPERAND_MASK[lane*WORDS +: WORDS] : '0;
      operand_forget[lane] <= fetch_run && fetch_step.vec.forget && operand_code(fetch_step, lane) < word_code_t'(V_FIRST);
    end
    for (int n = 0; n < N_ROT; n++) begin
      angle_select[n] <= fetch_run ? one_hot(angle_code(fetch_step, n)) & ANGLE_MASK[n*WORDS +: WORDS] : '0;
      rot_source[n] <= fetch_run ? pair_at(fetch_step, source_lsb(n)) : ROT_OFF;
    end
    vec_kind <= fetch_run ? fetch_step.vec.kind : VEC_OFF;
    ff_shift <= fetch_shift;
  end

  // Write-back order. The result register goes to the first finished slot in
  // ring order from write_first, the slot after the last one that wrote back.
  // write_ahead holds the slots from write_first up to the turn slot, which
  // have had their turn since then; a finished one among them blocks the turn
  // slot, so a slot waits for at most 11 other write-backs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_first <= SLOTS'(1);
      write_ahead <= '0;
    end else if (writeback) begin
      write_first <= fetch_slot;
      write_ahead <= '0;
    end else if (|(fetch_slot & write_first)) begin
      write_ahead <= '0;
    end else begin
      write_ahead <= write_ahead | turn;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      done_slots[s] = state[s] == DONE;
  end

  assign write_blocked = |(write_ahead & done_slots);

  // Turn decisions
  assign run_now = cur_state == RUN;
  assign writeback = cur_state == DONE && result_free && !write_blocked;
  assign load_now = prefetch_ready && (cur_state == IDLE || writeback);
  assign prefetch_take = load_now;
  assign search_enable = run_now && cur_address == STEP_ADDRESS_BITS'(FOLD_LAST);
  assign search_entry = cur_entry;

  // Next control of the turn slot
  always_comb begin
    next_state = cur_state;
    next_address = cur_address;
    next_pivot = cur_pivot;
    next_second = cur_second;
    next_reorth = cur_reorth;
    next_factor_written = cur_factor_written;
    next_entry = cur_entry;
    next_tone = cur_tone;
    next_gen = cur_gen;
    next_count = cur_count;
    next_shift = cur_shift;
    next_two_sweeps = cur_two_sweeps;

    if (run_now) begin
      if (cur_address < STEP_ADDRESS_BITS'(FOLD_LAST)) begin
        next_address = cur_address + 1'b1;
      end else if (cur_address == STEP_ADDRESS_BITS'(FOLD_LAST)) begin
        if (take_hit) begin
          next_address = STEP_ADDRESS_BITS'(FOLD_START);
          next_tone = take_tone;
        end else begin
          next_address = STEP_ADDRESS_BITS'(PIVOT_START);
          next_pivot = '0;
          next_second = 1'b0;
        end
      end else if (cur_address < STEP_ADDRESS_BITS'(DECOMPOSE_START)) begin
        if (!pivot_end(cur_address)) begin
          next_address = cur_address + 1'b1;
        end else if (cur_pivot != 3'(SWEEP_PIVOTS - 1)) begin
          next_pivot = cur_pivot + 1'b1;
          next_address = pivot_address(cur_pivot + 1'b1);
        end else if (cur_two_sweeps && !cur_second) begin
          next_second = 1'b1;
          next_pivot = '0;
          next_address = STEP_ADDRESS_BITS'(PIVOT_START);
        end else if (cur_reorth) begin
          next_address = STEP_ADDRESS_BITS'(DECOMPOSE_START);
        end else begin
          next_state = DONE;
        end
      end else if (cur_address == STEP_ADDRESS_BITS'(REBUILD_LAST)) begin
        next_state = DONE;
      end else begin
        next_address = cur_address + 1'b1;
        if (cur_address == STEP_ADDRESS_BITS'(DECOMPOSE_START))
          next_factor_written = 1'b1;
      end
    end

    if (writeback)
      next_state = IDLE;

    // Load the prefetched entry and snapshot the configuration
    if (load_now) begin
      next_state = RUN;
      next_address = STEP_ADDRESS_BITS'(FOLD_START);
      next_pivot = '0;
      next_second = 1'b0;
      next_reorth = prefetch_count == 4'd15;
      next_factor_written = 1'b0;
      next_entry = prefetch_entry;
      next_tone = prefetch_tone;
      next_gen = prefetch_gen;
      next_count = prefetch_count;
      next_shift = cfg_ff_shift;
      next_two_sweeps = cfg_sweeps;
    end
  end

  // Update the turn slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n)
        state[s] <= IDLE;
      else if (turn[s])
        state[s] <= next_state;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (turn[s]) begin
        address[s] <= next_address;
        pivot[s] <= next_pivot;
        second[s] <= next_second;
        reorth[s] <= next_reorth;
        factor_written[s] <= next_factor_written;
        entry[s] <= next_entry;
        tone[s] <= next_tone;
        gen[s] <= next_gen;
        count[s] <= next_count;
        shift[s] <= next_shift;
        two_sweeps[s] <= next_two_sweeps;
      end
    end
  end

  // Occupancy seen by dispatch. A slot that closes its fold in this turn with
  // no pending row stops taking rows in the same cycle, so that no row is
  // left in the pending buffer behind a sweep.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = state[s] != IDLE;
      slot_entry[s] = entry[s];
      slot_accepting[s] = state[s] == RUN && address[s] <= STEP_ADDRESS_BITS'(FOLD_LAST)
                          && !(turn[s] && search_enable && !take_hit);
    end
  end

  // Entry write-back and the factor write of the re-orthonormalization pass
  assign write_request = writeback || (run_now && cur_address == STEP_ADDRESS_BITS'(DECOMPOSE_START));
  assign write_entry = cur_entry;
  assign write_factor_enable = !writeback || !cur_factor_written;
  assign write_vector_enable = writeback;
  assign write_gen_enable = writeback;
  assign write_gen = cur_gen == 2'd1 ? 2'd2 : 2'd1;
  assign write_count = cur_count + 1'b1;
  assign result_load = writeback;
  assign result_tag = {cur_entry[ENTRY_BITS-1:ENTRY_BITS-3], cur_tone, write_gen};

  // Step pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < PIPE_STAGES; k++)
        pipe[k] <= '0;
    end else begin
      pipe[0].valid <= run_now;
      pipe[0].address <= cur_address;
      pipe[0].take <= search_enable && take_hit;
      pipe[0].take_index <= take_index;
      pipe[0].load <= load_now;
      for (int k = 1; k < PIPE_STAGES; k++)
        pipe[k] <= pipe[k-1];
    end
  end

  // Decode the destinations one cycle ahead of the write-back
  assign write_step = step_descriptor(pipe[PIPE_STAGES-1].address);
  assign write_map = write_decode(write_step) & WRITE_MASK;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WRITE_WORDS; w++) begin
      if (pipe[PIPE_STAGES-1].load && w < SCRATCH_FIRST)
        write_select[w] <= source_set_t'(1) << SOURCE_LOAD;
      else if (pipe[PIPE_STAGES-1].take && w >= X_FIRST && w < SCRATCH_FIRST)
        write_select[w] <= source_set_t'(1) << SOURCE_TAKE;
      else if (pipe[PIPE_STAGES-1].valid)
        write_select[w] <= write_map[w*SOURCES +: SOURCES];
      else
        write_select[w] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      prefetch_release <= 1'b0;
      take_read <= 1'b0;
    end else begin
      write_slot <= (pipe[PIPE_STAGES-1].valid || pipe[PIPE_STAGES-1].load) ? {turn[SLOTS-3:0], turn[SLOTS-1:SLOTS-2]} : '0;
      prefetch_release <= pipe[PIPE_STAGES-1].load;
      take_read <= pipe[PIPE_STAGES-1].take;
    end
  end

  always_ff @(posedge clk) begin
    take_read_index <= pipe[PIPE_STAGES-1].take_index;
  end

endmodule

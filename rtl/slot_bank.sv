// Slot register bank

module slot_bank
  import svd_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     write,
  input  logic [SCRATCH_FIRST-1:0] write_word,
  input  logic [R_BITS-1:0]        write_data [SCRATCH_FIRST],
  output logic [R_BITS-1:0]        words [SCRATCH_FIRST]
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // V words are 12 bits wide; their upper bits are never stored
  for (genvar w = 0; w < SCRATCH_FIRST; w++) begin : g_word
    localparam int BITS = (w >= V_FIRST && w < X_FIRST) ? V_BITS : R_BITS;

    logic [BITS-1:0] value;

    always_ff @(posedge gated_clk) begin
      if (write_word[w])
        value <= write_data[w][BITS-1:0];
    end

    assign words[w] = R_BITS'(signed'(value));
  end

endmodule

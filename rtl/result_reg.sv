// Result register

module result_reg
  import svd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   load,
  input  logic [RESULT_BITS-1:0] load_data,
  output logic                   free,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RESULT_BITS-1:0] res_data,
  input  logic                   res_sent,

  // Refresh results not yet sent on vec_*: this register, then the two that
  // the collector may hold, oldest first
  output logic [2:0]             waiting_valid,
  output logic [ENTRY_BITS-1:0]  waiting_entry [3]
);

  // Tag fields: the entry address leads the tag, the generation ends it
  localparam int ENTRY_MSB = RESULT_BITS - 1;
  localparam int GEN_LSB = RESULT_BITS - TAG_BITS;

  logic                  hand;
  logic [1:0]            handed_valid;
  logic [1:0]            handed_refresh;
  logic [ENTRY_BITS-1:0] handed_entry [2];
  logic [1:0]            shifted_valid;
  logic [1:0]            shifted_refresh;
  logic [ENTRY_BITS-1:0] shifted_entry [2];

  // Accept a new result only when empty, so res_ready never reaches the
  // slot and clear logic in the same cycle.
  assign free = !res_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else if (load)
      res_valid <= 1'b1;
    else if (res_ready)
      res_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load)
      res_data <= load_data;
  end

  // Results handed to the collector, in the order it sends them. res_sent
  // comes in the cycle after the oldest one's transfer on vec_*, which ends
  // its wait in that cycle.
  assign hand = res_valid && res_ready;

  always_comb begin
    shifted_valid = handed_valid;
    shifted_refresh = handed_refresh;
    shifted_entry = handed_entry;
    if (res_sent) begin
      shifted_valid = {1'b0, handed_valid[1]};
      shifted_refresh = {1'b0, handed_refresh[1]};
      shifted_entry[0] = handed_entry[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handed_valid <= '0;
    end else begin
      handed_valid <= shifted_valid;
      if (hand)
        handed_valid[shifted_valid[0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    handed_refresh <= shifted_refresh;
    handed_entry <= shifted_entry;
    if (hand) begin
      handed_refresh[shifted_valid[0]] <= res_data[GEN_LSB +: GEN_BITS] != '0;
      handed_entry[shifted_valid[0]] <= res_data[ENTRY_MSB -: ENTRY_BITS];
    end
  end

  // Results of the post-reset clear carry generation 0 and never wait
  assign waiting_valid[0] = res_valid && res_data[GEN_LSB +: GEN_BITS] != '0;
  assign waiting_entry[0] = res_data[ENTRY_MSB -: ENTRY_BITS];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      waiting_valid[k+1] = handed_valid[k] && handed_refresh[k] && !(res_sent && k == 0);
      waiting_entry[k+1] = handed_entry[k];
    end
  end

  // Load only into an empty register; the collector holds two results and
  // sends only what it took
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load && res_valid));
      assert (!(res_sent && !handed_valid[0]));
      assert (!(hand && shifted_valid[1]));
    end
  end

endmodule

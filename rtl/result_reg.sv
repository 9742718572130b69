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
  output logic [RESULT_BITS-1:0] res_data
);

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

  // Load only into an empty register
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(load && res_valid));
  end

endmodule

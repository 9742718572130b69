// Fabric bus pipeline

module fab_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [299:0] in_data,
  output logic         out_valid,
  output logic [299:0] out_data
);

  logic         west_valid;
  logic [299:0] west_data;

  // West stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      west_valid <= 1'b0;
    else
      west_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      west_data <= in_data;
  end

  // East stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= west_valid;
  end

  always_ff @(posedge clk) begin
    if (west_valid)
      out_data <= west_data;
  end

endmodule

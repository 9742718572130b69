// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  // The pin feeds only the D input of the first stage, because ASAP7 has no
  // scan flop with an asynchronous reset. Both stages may power up unknown and
  // the chain is free of X two clocks after the pin is held low.
  always_ff @(posedge clk) begin
    stage1_n <= rst_async_n;
    stage2_n <= stage1_n;
  end

  // Bypass in test mode so scan controls the reset
  assign rst_sync_n = test_mode ? rst_async_n : stage2_n;

endmodule

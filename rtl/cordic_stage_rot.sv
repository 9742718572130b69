// Rotation CORDIC stage

module cordic_stage_rot
  import svd_pkg::*;
#(
  parameter int STAGE = 1
) (
  input  logic                        clk,
  input  logic [1:0]                  dir,
  input  logic signed [LANE_BITS-1:0] x0_in,
  input  logic signed [LANE_BITS-1:0] y0_in,
  input  logic signed [LANE_BITS-1:0] x1_in,
  input  logic signed [LANE_BITS-1:0] y1_in,
  output logic signed [LANE_BITS-1:0] x0_out,
  output logic signed [LANE_BITS-1:0] y0_out,
  output logic signed [LANE_BITS-1:0] x1_out,
  output logic signed [LANE_BITS-1:0] y1_out
);

  localparam int FIRST = 2 * STAGE - 2;
  localparam int SECOND = 2 * STAGE - 1;

  logic signed [LANE_BITS-1:0] x0_first;
  logic signed [LANE_BITS-1:0] y0_first;
  logic signed [LANE_BITS-1:0] x1_first;
  logic signed [LANE_BITS-1:0] y1_first;
  logic signed [LANE_BITS-1:0] x0_second;
  logic signed [LANE_BITS-1:0] y0_second;
  logic signed [LANE_BITS-1:0] x1_second;
  logic signed [LANE_BITS-1:0] y1_second;

  // First micro-rotation of both pairs
  assign x0_first = dir[0] ? x0_in - (y0_in >>> FIRST) : x0_in + (y0_in >>> FIRST);
  assign y0_first = dir[0] ? y0_in + (x0_in >>> FIRST) : y0_in - (x0_in >>> FIRST);
  assign x1_first = dir[0] ? x1_in - (y1_in >>> FIRST) : x1_in + (y1_in >>> FIRST);
  assign y1_first = dir[0] ? y1_in + (x1_in >>> FIRST) : y1_in - (x1_in >>> FIRST);

  // Second micro-rotation of both pairs
  assign x0_second = dir[1] ? x0_first - (y0_first >>> SECOND) : x0_first + (y0_first >>> SECOND);
  assign y0_second = dir[1] ? y0_first + (x0_first >>> SECOND) : y0_first - (x0_first >>> SECOND);
  assign x1_second = dir[1] ? x1_first - (y1_first >>> SECOND) : x1_first + (y1_first >>> SECOND);
  assign y1_second = dir[1] ? y1_first + (x1_first >>> SECOND) : y1_first - (x1_first >>> SECOND);

  always_ff @(posedge clk) begin
    x0_out <= x0_second;
    y0_out <= y0_second;
    x1_out <= x1_second;
    y1_out <= y1_second;
  end

endmodule

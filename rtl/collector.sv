// Result collector

module collector (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       res_valid,
  output logic [3:0]       res_ready,
  input  logic [3:0][399:0] res_data,

  output logic             vec_valid,
  input  logic             vec_ready,
  output logic [399:0]     vec_data,

  output logic             vec_sent,
  output logic [3:0]       res_sent
);

  logic [3:0]   grant;
  logic [1:0]   last_index;
  logic [3:0]   eligible;
  logic [3:0]   next_grant;
  logic [1:0]   next_index;
  logic         take;
  logic [399:0] take_data;
  logic [1:0]   take_index;

  logic         main_valid;
  logic [399:0] main_data;
  logic         spare_valid;
  logic [399:0] spare_data;
  logic         main_pop;
  logic         main_free;
  logic [1:0]   out_load;

  // Hold ready low in reset and in the cycle after
  assign res_ready = grant & {4{rst_n}};
  assign take = |(res_valid & res_ready);

  // Select the granted slice and stamp its index into tone[5:4]
  always_comb begin
    take_data = 400'd0;
    take_index = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (grant[k]) begin
        take_data = take_data | res_data[k];
        take_index = take_index | 2'(k);
      end
    end
    take_data[391:390] = take_index;
  end

  // Grant only when the output stage can absorb one more result after this cycle
  assign main_pop = main_valid & vec_ready;
  assign out_load = {1'b0, main_valid} + {1'b0, spare_valid} + {1'b0, take} - {1'b0, main_pop};

  // Skip a slice granted this cycle because its next result is not known yet
  assign eligible = res_valid & ~grant;

  // Pick round-robin after the last grant
  always_comb begin
    next_grant = 4'd0;
    next_index = last_index;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_index + 2'(step))]) begin
        next_grant = 4'd0;
        next_grant[2'(last_index + 2'(step))] = 1'b1;
        next_index = 2'(last_index + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 4'd0;
      last_index <= 2'd0;
    end else if (out_load < 2'd2) begin
      grant <= next_grant;
      last_index <= next_index;
    end else begin
      grant <= 4'd0;
    end
  end

  // Output stage with a spare entry
  assign main_free = ~main_valid | main_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= spare_valid | take;
      spare_valid <= spare_valid & take;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (spare_valid)
        main_data <= spare_data;
      else if (take)
        main_data <= take_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take & (~main_free | spare_valid))
      spare_data <= take_data;
  end

  // Tell each slice, in the next cycle, that one of its results was sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_sent <= 1'b0;
      res_sent <= 4'd0;
    end else begin
      vec_sent <= main_pop;
      for (int k = 0; k < 4; k++)
        res_sent[k] <= main_pop && main_data[391:390] == 2'(k);
    end
  end

  assign vec_valid = main_valid;
  assign vec_data = main_data;

endmodule

// Entry memory

module entry_ram
  import svd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Post-reset clear
  input  logic                   result_free,
  output logic                   clearing,
  output logic                   clear_result,
  output logic [ENTRY_BITS-1:0]  clear_entry,

  // Slot write-back
  input  logic                   write_request,
  input  logic [ENTRY_BITS-1:0]  write_entry,
  input  logic                   write_factor_enable,
  input  logic                   write_vector_enable,
  input  logic [FACTOR_BITS-1:0] write_factor,
  input  logic [VECTOR_BITS-1:0] write_vector,
  input  logic                   write_gen_enable,
  input  logic [GEN_BITS-1:0]    write_gen,

  // Prefetch read
  input  logic                   read_request,
  input  logic [ENTRY_BITS-1:0]  read_entry,
  output logic                   read_grant,
  output logic                   read_done,
  output logic [FACTOR_BITS-1:0] read_factor,
  output logic [VECTOR_BITS-1:0] read_vector,

  // Generation lookup
  input  logic [ENTRY_BITS-1:0]  lookup_entry,
  output logic [GEN_BITS-1:0]    lookup_gen
);

  logic [ENTRY_BITS-1:0]  clear_address;
  logic                   clear_step;
  logic                   stage_valid;
  logic                   stage_factor;
  logic                   stage_vector;
  logic [ENTRY_BITS-1:0]  stage_entry;
  logic [FACTOR_BITS-1:0] stage_factor_data;
  logic [VECTOR_BITS-1:0] stage_vector_data;
  logic [GEN_BITS-1:0]    generation [ENTRIES];
  logic                   read_data_valid;
  logic [ENTRY_BITS-1:0]  ram_address;
  logic [127:0]           factor_out [2];
  logic [127:0]           vector_out [3];

  // Identity in the vector format
  function automatic logic [VECTOR_BITS-1:0] identity_vector();
    logic [VECTOR_BITS-1:0] value;
    value = '0;
    for (int k = 0; k < 4; k++)
      value[24*(5*k) +: V_BITS] = 12'd1024;
    return value;
  endfunction

  // Clear sequencer
  assign clear_step = clearing && result_free;
  assign clear_result = clear_step;
  assign clear_entry = clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clear_step) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == ENTRY_BITS'(ENTRIES - 1))
        clearing <= 1'b0;
    end
  end

  // Write staging
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= clear_step || write_request;
  end

  always_ff @(posedge clk) begin
    if (clear_step) begin
      stage_factor <= 1'b1;
      stage_vector <= 1'b1;
      stage_entry <= clear_address;
      stage_factor_data <= '0;
      stage_vector_data <= identity_vector();
    end else if (write_request) begin
      stage_factor <= write_factor_enable;
      stage_vector <= write_vector_enable;
      stage_entry <= write_entry;
      stage_factor_data <= write_factor;
      stage_vector_data <= write_vector;
    end
  end

  // Generation per entry
  always_ff @(posedge clk) begin
    if (clear_step)
      generation[clear_address] <= '0;
    else if (write_gen_enable)
      generation[write_entry] <= write_gen;
  end

  assign lookup_gen = generation[lookup_entry];

  // Reads take the port only in a cycle with no write
  assign read_grant = read_request && !stage_valid;
  assign ram_address = stage_valid ? stage_entry : read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_data_valid <= 1'b0;
    else
      read_data_valid <= read_grant;
  end

  // Macros
  sram_256x128 factor_ram0 (
    .clk          (clk),
    .chip_enable  ((stage_valid && stage_factor) || read_grant),
    .write_enable (stage_valid && stage_factor),
    .address      (ram_address),
    .write_data   (stage_factor_data[127:0]),
    .read_data    (factor_out[0])
  );

  sram_256x128 factor_ram1 (
    .clk          (clk),
    .chip_enable  ((stage_valid && stage_factor) || read_grant),
    .write_enable (stage_valid && stage_factor),
    .address      (ram_address),
    .write_data   (stage_factor_data[255:128]),
    .read_data    (factor_out[1])
  );

  sram_256x128 vector_ram0 (
    .clk          (clk),
    .chip_enable  ((stage_valid && stage_vector) || read_grant),
    .write_enable (stage_valid && stage_vector),
    .address      (ram_address),
    .write_data   (stage_vector_data[127:0]),
    .read_data    (vector_out[0])
  );

  sram_256x128 vector_ram1 (
    .clk          (clk),
    .chip_enable  ((stage_valid && stage_vector) || read_grant),
    .write_enable (stage_valid && stage_vector),
    .address      (ram_address),
    .write_data   (stage_vector_data[255:128]),
    .read_data    (vector_out[1])
  );

  sram_256x128 vector_ram2 (
    .clk          (clk),
    .chip_enable  ((stage_valid && stage_vector) || read_grant),
    .write_enable (stage_valid && stage_vector),
    .address      (ram_address),
    .write_data   (stage_vector_data[383:256]),
    .read_data    (vector_out[2])
  );

  // Register the read data before it fans out to the slots
  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      read_factor <= {factor_out[1], factor_out[0]};
      read_vector <= {vector_out[2], vector_out[1], vector_out[0]};
    end
  end

  assign read_done = read_data_valid;

endmodule

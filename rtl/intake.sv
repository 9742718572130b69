// Row intake FIFO

module intake (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic [143:0] row_data,

  output logic [3:0]   slice_row_valid,
  input  logic [3:0]   slice_row_ready,
  input  logic         slice_clearing,
  output logic [143:0] slice_row_data,

  output logic         row_accepted
);

  // Input buffer
  logic [143:0] in_entry [2];
  logic         in_write_ptr;
  logic         in_read_ptr;
  logic [1:0]   in_count;
  logic         row_ready_q;
  logic         row_take;

  // FIFO state
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic [8:0]   fifo_count;
  logic         last_was_write;
  logic         write_wanted;
  logic         read_wanted;
  logic         write_grant;
  logic         read_grant;
  logic         read_in_flight;

  // Output stage
  logic [3:0]   main_onehot;
  logic [143:0] main_data;
  logic         main_valid;
  logic         spare_valid;
  logic [3:0]   spare_onehot;
  logic [143:0] spare_data;
  logic         main_pop;
  logic         main_free;
  logic [1:0]   out_load;
  logic         out_room;

  // SRAM pins
  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [127:0] ram0_read;
  logic [127:0] ram1_read;
  logic [143:0] arrive_data;
  logic [3:0]   arrive_onehot;

  // Hold ready low in reset and in the cycle after
  assign row_ready = row_ready_q & rst_n;
  assign row_take = row_valid & row_ready;

  // Accept into the input buffer
  always_ff @(posedge clk) begin
    if (row_take)
      in_entry[in_write_ptr] <= row_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_write_ptr <= 1'b0;
      in_read_ptr <= 1'b0;
      in_count <= 2'd0;
    end else begin
      if (row_take)
        in_write_ptr <= ~in_write_ptr;
      if (write_grant)
        in_read_ptr <= ~in_read_ptr;
      in_count <= in_count + {1'b0, row_take} - {1'b0, write_grant};
    end
  end

  // Keep ready while the buffer can still take one row after this cycle and
  // no slice is running its post-reset clear. A slice that is merely busy stalls
  // only the FIFO's read side, so the FIFO absorbs bursts meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n)
      row_ready_q <= 1'b0;
    else
      row_ready_q <= (in_count + {1'b0, row_take} - {1'b0, write_grant} < 2'd2) & ~slice_clearing;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_accepted <= 1'b0;
    else
      row_accepted <= row_take;
  end

  // Share the single SRAM port between writes and reads
  assign main_pop = main_valid & (|(main_onehot & slice_row_ready));

  // Leave the pop out of the read credit to keep the slices' ready off the SRAM pins
  assign out_load = {1'b0, main_valid} + {1'b0, spare_valid} + {1'b0, read_in_flight};
  assign out_room = out_load < 2'd2;

  assign write_wanted = (in_count != 2'd0) & ~fifo_count[8];
  assign read_wanted = (fifo_count != 9'd0) & out_room;

  // Alternate when both are due so each side gets half the cycles
  assign read_grant = read_wanted & (~write_wanted | last_was_write);
  assign write_grant = write_wanted & ~read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 8'd0;
      read_address <= 8'd0;
      fifo_count <= 9'd0;
      last_was_write <= 1'b0;
      read_in_flight <= 1'b0;
    end else begin
      if (write_grant)
        write_address <= write_address + 8'd1;
      if (read_grant)
        read_address <= read_address + 8'd1;
      fifo_count <= fifo_count + {8'd0, write_grant} - {8'd0, read_grant};
      if (write_grant | read_grant)
        last_was_write <= write_grant;
      read_in_flight <= read_grant;
    end
  end

  // Intake SRAMs
  assign ram_enable = write_grant | read_grant;
  assign ram_address = write_grant ? write_address : read_address;

  sram_256x128 intake_ram0 (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (write_grant),
    .address      (ram_address),
    .write_data   (in_entry[in_read_ptr][127:0]),
    .read_data    (ram0_read)
  );

  // Tie the unused upper bits low because the macro width is fixed
  sram_256x128 intake_ram1 (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (write_grant),
    .address      (ram_address),
    .write_data   ({112'd0, in_entry[in_read_ptr][143:128]}),
    .read_data    (ram1_read)
  );

  // Route by tone[5:4]
  assign arrive_data = {ram1_read[15:0], ram0_read};

  always_comb begin
    arrive_onehot = 4'd0;
    arrive_onehot[arrive_data[135:134]] = 1'b1;
  end

  // Take every read word in the next cycle, into the main or the spare entry,
  // because the macro does not hold its output through a later write
  assign main_valid = |main_onehot;
  assign main_free = ~main_valid | main_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_onehot <= 4'd0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      if (spare_valid)
        main_onehot <= spare_onehot;
      else if (read_in_flight)
        main_onehot <= arrive_onehot;
      else
        main_onehot <= 4'd0;
      spare_valid <= spare_valid & read_in_flight;
    end else if (read_in_flight) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (spare_valid)
        main_data <= spare_data;
      else if (read_in_flight)
        main_data <= arrive_data;
    end
  end

  // Park the word when the main entry is busy
  always_ff @(posedge clk) begin
    if (read_in_flight & (~main_free | spare_valid)) begin
      spare_data <= arrive_data;
      spare_onehot <= arrive_onehot;
    end
  end

  assign slice_row_valid = main_onehot;
  assign slice_row_data = main_data;

endmodule

// Limpkin-SVD top

module limpkin_svd (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         rst_fab_n,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic [143:0] row_data,

  output logic         vec_valid,
  input  logic         vec_ready,
  output logic [399:0] vec_data,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         fab_in_valid,
  input  logic [299:0] fab_in_data,
  output logic         fab_out_valid,
  output logic [299:0] fab_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic             core_reset_n;
  logic             reg_reset_n;
  logic             fab_reset_n;

  logic [3:0]       slice_row_valid;
  logic [3:0]       slice_row_ready;
  logic [143:0]     slice_row_data;
  logic             row_accepted;

  logic [3:0]       res_valid;
  logic [3:0]       res_ready;
  logic [3:0][399:0] res_data;
  logic             vec_sent;
  logic [3:0]       res_sent;

  logic [2:0]       cfg_ff_shift;
  logic             cfg_sweeps;

  logic [3:0]       sts_row_accepted;
  logic [3:0]       sts_row_stale;
  logic [3:0]       sts_row_late;
  logic [3:0]       sts_row_overflow;
  logic [3:0]       sts_result;
  logic [3:0]       sts_clearing;

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .test_mode   (test_mode),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .test_mode   (test_mode),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (reg_reset_n)
  );

  reset_sync u_fab_reset_sync (
    .clk         (clk_fab),
    .test_mode   (test_mode),
    .rst_async_n (rst_fab_n),
    .rst_sync_n  (fab_reset_n)
  );

  // Row intake
  intake u_intake (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_data        (row_data),
    .slice_row_valid (slice_row_valid),
    .slice_row_ready (slice_row_ready),
    .slice_clearing  (|sts_clearing),
    .slice_row_data  (slice_row_data),
    .row_accepted    (row_accepted)
  );

  // Slices

  svd_slice u_slice0 (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .row_valid        (slice_row_valid[0]),
    .row_ready        (slice_row_ready[0]),
    .row_data         (slice_row_data),
    .res_valid        (res_valid[0]),
    .res_ready        (res_ready[0]),
    .res_data         (res_data[0]),
    .res_sent         (res_sent[0]),
    .cfg_ff_shift     (cfg_ff_shift),
    .cfg_sweeps       (cfg_sweeps),
    .sts_row_accepted (sts_row_accepted[0]),
    .sts_row_stale    (sts_row_stale[0]),
    .sts_row_late     (sts_row_late[0]),
    .sts_row_overflow (sts_row_overflow[0]),
    .sts_result       (sts_result[0]),
    .sts_clearing     (sts_clearing[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  svd_slice u_slice1 (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .row_valid        (slice_row_valid[1]),
    .row_ready        (slice_row_ready[1]),
    .row_data         (slice_row_data),
    .res_valid        (res_valid[1]),
    .res_ready        (res_ready[1]),
    .res_data         (res_data[1]),
    .res_sent         (res_sent[1]),
    .cfg_ff_shift     (cfg_ff_shift),
    .cfg_sweeps       (cfg_sweeps),
    .sts_row_accepted (sts_row_accepted[1]),
    .sts_row_stale    (sts_row_stale[1]),
    .sts_row_late     (sts_row_late[1]),
    .sts_row_overflow (sts_row_overflow[1]),
    .sts_result       (sts_result[1]),
    .sts_clearing     (sts_clearing[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  svd_slice u_slice2 (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .row_valid        (slice_row_valid[2]),
    .row_ready        (slice_row_ready[2]),
    .row_data         (slice_row_data),
    .res_valid        (res_valid[2]),
    .res_ready        (res_ready[2]),
    .res_data         (res_data[2]),
    .res_sent         (res_sent[2]),
    .cfg_ff_shift     (cfg_ff_shift),
    .cfg_sweeps       (cfg_sweeps),
    .sts_row_accepted (sts_row_accepted[2]),
    .sts_row_stale    (sts_row_stale[2]),
    .sts_row_late     (sts_row_late[2]),
    .sts_row_overflow (sts_row_overflow[2]),
    .sts_result       (sts_result[2]),
    .sts_clearing     (sts_clearing[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  svd_slice u_slice3 (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .row_valid        (slice_row_valid[3]),
    .row_ready        (slice_row_ready[3]),
    .row_data         (slice_row_data),
    .res_valid        (res_valid[3]),
    .res_ready        (res_ready[3]),
    .res_data         (res_data[3]),
    .res_sent         (res_sent[3]),
    .cfg_ff_shift     (cfg_ff_shift),
    .cfg_sweeps       (cfg_sweeps),
    .sts_row_accepted (sts_row_accepted[3]),
    .sts_row_stale    (sts_row_stale[3]),
    .sts_row_late     (sts_row_late[3]),
    .sts_row_overflow (sts_row_overflow[3]),
    .sts_result       (sts_result[3]),
    .sts_clearing     (sts_clearing[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  // Result collector
  collector u_collector (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .vec_data  (vec_data),
    .vec_sent  (vec_sent),
    .res_sent  (res_sent)
  );

  // Registers
  regs u_regs (
    .clk_reg          (clk_reg),
    .rst_reg_n        (reg_reset_n),
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .cfg_ff_shift     (cfg_ff_shift),
    .cfg_sweeps       (cfg_sweeps),
    .row_accepted     (row_accepted),
    .vec_sent         (vec_sent),
    .sts_row_stale    (sts_row_stale),
    .sts_row_late     (sts_row_late),
    .sts_row_overflow (sts_row_overflow),
    .sts_clearing     (sts_clearing)
  );

  // Fabric bus
  fab_pipe u_fab_pipe (
    .clk       (clk_fab),
    .rst_n     (fab_reset_n),
    .in_valid  (fab_in_valid),
    .in_data   (fab_in_data),
    .out_valid (fab_out_valid),
    .out_data  (fab_out_data)
  );

  // Tie the top chains low until scan is stitched in the layout
  assign scan_out[35:32] = 4'd0;

endmodule

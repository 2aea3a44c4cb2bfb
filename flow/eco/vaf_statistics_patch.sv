module vaf_statistics_patch (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        idx_valid,
  input  logic        idx_ready,
  input  logic [3:0]  idx_mask,
  input  logic        setup_valid,
  input  logic        setup_ready,
  input  logic        setup_triangle,
  input  logic        launch_valid,
  input  logic        launch_ready,
  input  logic        launch_last,

  input  logic        captured_n,
  input  logic        access_write_n,
  input  logic [11:2] access_address_n,
  input  logic [31:0] access_wdata_n,
  input  logic [3:0]  access_strobe_n,
  input  logic [31:0] base_rdata,
  input  logic        base_error,
  output logic [31:0] access_rdata,
  output logic        access_error
);

  // the access registers of the layout are read at their QN pins
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_strobe;

  assign access_valid   = ~captured_n;
  assign access_write   = ~access_write_n;
  assign access_address = ~access_address_n;
  assign access_wdata   = ~access_wdata_n;
  assign access_strobe  = ~access_strobe_n;

  // counters
  logic [2:0][31:0] statistics_count;
  logic [2:0]       statistics_write;
  logic [31:0]      statistics_value;

  vaf_statistics u_statistics (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .idx_valid        (idx_valid),
    .idx_ready        (idx_ready),
    .idx_mask         (idx_mask),
    .setup_valid      (setup_valid),
    .setup_ready      (setup_ready),
    .setup_triangle   (setup_triangle),
    .launch_valid     (launch_valid),
    .launch_ready     (launch_ready),
    .launch_last      (launch_last),
    .statistics_write (statistics_write),
    .statistics_value (statistics_value),
    .statistics_count (statistics_count)
  );

  // decode and read beside the register file's own result
  vaf_statistics_access u_statistics_access (
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_strobe    (access_strobe),
    .statistics_count (statistics_count),
    .base_rdata       (base_rdata),
    .base_error       (base_error),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .statistics_write (statistics_write),
    .statistics_value (statistics_value)
  );

endmodule

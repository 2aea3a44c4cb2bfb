module vaf_statistics_access (
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [11:2]      access_address,
  input  logic [31:0]      access_wdata,
  input  logic [3:0]       access_strobe,
  input  logic [2:0][31:0] statistics_count,
  input  logic [31:0]      base_rdata,
  input  logic             base_error,
  output logic [31:0]      access_rdata,
  output logic             access_error,
  output logic [2:0]       statistics_write,
  output logic [31:0]      statistics_value
);

  // decode of 0x01C, 0x020 and 0x024
  logic [2:0] select;
  logic       selected;

  assign select[0] = access_address == 10'd7;
  assign select[1] = access_address == 10'd8;
  assign select[2] = access_address == 10'd9;
  assign selected  = |select;

  // read view
  logic [31:0] current;

  always_comb begin
    current = 32'd0;
    for (int k = 0; k < 3; k++) begin
      if (select[k]) begin
        current = statistics_count[k];
      end
    end
  end

  // value after the strobes
  for (genvar b = 0; b < 4; b++) begin : g_merge
    assign statistics_value[8 * b +: 8] = access_strobe[b] ? access_wdata[8 * b +: 8] : current[8 * b +: 8];
  end

  assign statistics_write = (access_valid && access_write) ? select : 3'd0;

  // the register file leaves these addresses unmapped, so its read is zero and its error set there
  assign access_rdata = base_rdata | (access_write ? 32'd0 : current);
  assign access_error = base_error && !selected;

endmodule

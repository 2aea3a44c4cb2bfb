module vaf_register_file #(
  parameter int SLOTS = 24
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,

  input  logic              access_valid,
  input  logic              access_write,
  input  logic [11:2]       access_address,
  input  logic [31:0]       access_wdata,
  input  logic [3:0]        access_strobe,
  output logic [31:0]       access_rdata,
  output logic              access_error,

  input  logic              status_busy,
  input  logic              err_event,
  input  logic [39:0]       err_addr,

  input  logic [2:0][31:0]  statistics_count,
  output logic [2:0]        statistics_write,
  output logic [31:0]       statistics_value,

  output logic [5:0]        cfg_release_ahead,
  output logic [4:0]        cfg_attr_count,
  output logic [15:0][39:0] cfg_desc_base,
  output logic [15:0][11:0] cfg_desc_stride,
  output logic [15:0][11:0] cfg_desc_offset,
  output logic [15:0][5:0]  cfg_desc_format
);

  localparam logic [31:0] IDENTITY = 32'h5641_4601;

  // decode
  logic       global_space;
  logic       descriptor_space;
  logic [3:0] descriptor;
  logic [1:0] field;
  logic       select_id;
  logic       select_status;
  logic       select_attr_count;
  logic       select_release_ahead;
  logic       select_slots;
  logic       select_error_low;
  logic       select_error_high;

  assign global_space         = access_address[11:5] == 7'd0;
  assign descriptor_space     = access_address[11:8] == 4'd1;
  assign descriptor           = access_address[7:4];
  assign field                = access_address[3:2];
  assign select_id            = global_space && access_address[4:2] == 3'd0;
  assign select_status        = global_space && access_address[4:2] == 3'd1;
  assign select_attr_count    = global_space && access_address[4:2] == 3'd2;
  assign select_release_ahead = global_space && access_address[4:2] == 3'd3;
  assign select_slots         = global_space && access_address[4:2] == 3'd4;
  assign select_error_low     = global_space && access_address[4:2] == 3'd5;
  assign select_error_high    = global_space && access_address[4:2] == 3'd6;

  // registers
  logic        axi_error;
  logic [39:0] error_address;
  logic [4:0]  attr_count;
  logic [5:0]  release_ahead;

  logic [39:0] base [16];
  logic [11:0] stride [16];
  logic [3:0]  format_type [16];
  logic [1:0]  format_components [16];
  logic [11:0] format_offset [16];

  // read view
  logic [31:0] descriptor_view [16];
  logic [31:0] global_view;
  logic        mapped;

  for (genvar n = 0; n < 16; n++) begin : g_view
    always_comb begin
      case (field)
        2'd0:    descriptor_view[n] = base[n][31:0];
        2'd1:    descriptor_view[n] = {24'd0, base[n][39:32]};
        2'd2:    descriptor_view[n] = {20'd0, stride[n]};
        default: descriptor_view[n] = {12'd0, format_offset[n], 2'd0, format_components[n], format_type[n]};
      endcase
    end
  end

  always_comb begin
    global_view = 32'd0;
    if (select_id) begin
      global_view = IDENTITY;
    end
    if (select_status) begin
      global_view = {30'd0, axi_error, status_busy};
    end
    if (select_attr_count) begin
      global_view = {27'd0, attr_count};
    end
    if (select_release_ahead) begin
      global_view = {26'd0, release_ahead};
    end
    if (select_slots) begin
      global_view = 32'(SLOTS);
    end
    if (select_error_low) begin
      global_view = error_address[31:0];
    end
    if (select_error_high) begin
      global_view = {24'd0, error_address[39:32]};
    end
  end

  logic [31:0] current;

  assign mapped  = descriptor_space || (global_space && access_address[4:2] != 3'd7);
  assign current = descriptor_space ? descriptor_view[descriptor] : global_view;

  // value after the strobes
  logic [31:0] merged;

  for (genvar b = 0; b < 4; b++) begin : g_merge
    assign merged[8 * b +: 8] = access_strobe[b] ? access_wdata[8 * b +: 8] : current[8 * b +: 8];
  end

  // write checks
  logic read_only;
  logic out_of_range;
  logic refused;
  logic write;

  assign read_only = select_id || select_slots || select_error_low || select_error_high;

  always_comb begin
    out_of_range = 1'b0;
    if (select_attr_count) begin
      out_of_range = merged < 32'd1 || merged > 32'd16;
    end
    if (select_release_ahead) begin
      out_of_range = merged < 32'd4 || merged > 32'(SLOTS - 4);
    end
    if (descriptor_space && field == 2'd2) begin
      out_of_range = merged > 32'd2048;
    end
  end

  assign refused = !mapped || (access_write && (read_only || out_of_range));
  assign write   = access_valid && access_write && !refused;

  logic [31:0] base_rdata;
  logic        base_error;

  assign base_rdata = (access_write || !mapped) ? 32'd0 : current;
  assign base_error = refused;

  // statistics counters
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

  // global registers
  logic error_clear;

  assign error_clear = write && select_status && access_strobe[0] && access_wdata[1];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      attr_count    <= 5'd1;
      release_ahead <= 6'd20;
      axi_error     <= 1'b0;
      error_address <= 40'd0;
    end else begin
      if (write && select_attr_count) begin
        attr_count <= merged[4:0];
      end
      if (write && select_release_ahead) begin
        release_ahead <= merged[5:0];
      end
      // a new error wins over a clear in the same cycle and is then the one recorded
      if (err_event && (!axi_error || error_clear)) begin
        error_address <= err_addr;
      end
      axi_error <= err_event || (axi_error && !error_clear);
    end
  end

  // descriptors
  for (genvar n = 0; n < 16; n++) begin : g_descriptor
    logic descriptor_clk;
    logic descriptor_write;

    assign descriptor_write = write && descriptor_space && descriptor == 4'(n);

    vaf_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (descriptor_write || core_reset),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    logic [39:0] base_value;
    logic [11:0] stride_value;
    logic [3:0]  type_value;
    logic [1:0]  components_value;
    logic [11:0] offset_value;

    always_ff @(posedge descriptor_clk) begin
      if (core_reset) begin
        base_value       <= 40'd0;
        stride_value     <= 12'd0;
        type_value       <= 4'd0;
        components_value <= 2'd0;
        offset_value     <= 12'd0;
      end else begin
        case (field)
          2'd0: base_value[31:0] <= merged;
          2'd1: base_value[39:32] <= merged[7:0];
          2'd2: stride_value <= merged[11:0];
          default: begin
            type_value       <= merged[3:0];
            components_value <= merged[5:4];
            offset_value     <= merged[19:8];
          end
        endcase
      end
    end

    assign base[n]              = base_value;
    assign stride[n]            = stride_value;
    assign format_type[n]       = type_value;
    assign format_components[n] = components_value;
    assign format_offset[n]     = offset_value;

    assign cfg_desc_base[n]   = base_value;
    assign cfg_desc_stride[n] = stride_value;
    assign cfg_desc_offset[n] = offset_value;
    assign cfg_desc_format[n] = {components_value, type_value};
  end

  assign cfg_release_ahead = release_ahead;
  assign cfg_attr_count    = attr_count;

endmodule

module vaf_apb #(
  parameter int SLOTS = 24
) (
  input  logic              pclk,
  input  logic              apb_reset,
  input  logic              apb_sel,
  input  logic              apb_enable,
  input  logic              apb_write,
  input  logic [11:2]       apb_addr,
  input  logic [31:0]       apb_wdata,
  input  logic [3:0]        apb_strb,
  output logic [31:0]       apb_rdata,
  output logic              apb_ready,
  output logic              apb_slverr,

  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,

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

  // apb input registers
  logic        sel;
  logic        enable;
  logic        busy;
  logic        command_clk;
  logic        command_write;
  logic [11:2] command_address;
  logic [31:0] command_wdata;
  logic [3:0]  command_strobe;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      sel    <= 1'b0;
      enable <= 1'b0;
    end else begin
      sel    <= apb_sel;
      enable <= apb_enable;
    end
  end

  // the command stays put from the start of an access until its acknowledge returns
  vaf_clock_gate u_command_gate (
    .clk         (pclk),
    .enable      (!busy),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write   <= apb_write;
    command_address <= apb_addr;
    command_wdata   <= apb_wdata;
    command_strobe  <= apb_strb;
  end

  // request and acknowledge, pclk side
  // A new request waits for the acknowledge of the last one to fall. After a reset of this
  // side alone the first request comes three edges after the reset, when the synchronizer
  // already shows the core's acknowledge again.
  logic        request;
  logic        acknowledge;
  logic        acknowledge_pclk;
  logic        start;
  logic        complete;
  logic        served;
  logic        ready;
  logic        response_error;
  logic [31:0] response_rdata;

  vaf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .reset    (apb_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_pclk)
  );

  // the access phase of a finished transfer is still in the input registers for two cycles
  assign start    = sel && !busy && !(served && enable);
  assign complete = request && acknowledge_pclk;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      busy    <= 1'b0;
      served  <= 1'b0;
      request <= 1'b0;
      ready   <= 1'b0;
    end else begin
      if (complete) begin
        served <= 1'b1;
      end else if (!enable) begin
        served <= 1'b0;
      end

      if (start) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end

      if (request) begin
        request <= !acknowledge_pclk;
      end else begin
        request <= busy && !acknowledge_pclk;
      end

      ready <= complete;
    end
  end

  // apb output registers
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_rdata  <= 32'd0;
      apb_slverr <= 1'b0;
    end else if (complete) begin
      apb_rdata  <= response_rdata;
      apb_slverr <= response_error;
    end
  end

  assign apb_ready = ready && !apb_reset;

  // request and acknowledge, core side
  logic        request_core;
  logic        captured;
  logic        capture;
  logic        capture_clk;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_strobe;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        response_clk;

  vaf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (request),
    .sync_out (request_core)
  );

  assign capture = request_core && !acknowledge && !captured;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      captured    <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      captured    <= capture;
      acknowledge <= request_core && (acknowledge || captured);
    end
  end

  vaf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write   <= command_write;
    access_address <= command_address;
    access_wdata   <= command_wdata;
    access_strobe  <= command_strobe;
  end

  vaf_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (captured),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= access_rdata;
    response_error <= access_error;
  end

  // register file
  vaf_register_file #(
    .SLOTS (SLOTS)
  ) u_register_file (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .access_valid      (captured),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_strobe     (access_strobe),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .status_busy       (status_busy),
    .err_event         (err_event),
    .err_addr          (err_addr),
    .statistics_count  (statistics_count),
    .statistics_write  (statistics_write),
    .statistics_value  (statistics_value),
    .cfg_release_ahead (cfg_release_ahead),
    .cfg_attr_count    (cfg_attr_count),
    .cfg_desc_base     (cfg_desc_base),
    .cfg_desc_stride   (cfg_desc_stride),
    .cfg_desc_offset   (cfg_desc_offset),
    .cfg_desc_format   (cfg_desc_format)
  );

endmodule

module vaf_statistics (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,

  input  logic             idx_valid,
  input  logic             idx_ready,
  input  logic [3:0]       idx_mask,
  input  logic             setup_valid,
  input  logic             setup_ready,
  input  logic             setup_triangle,
  input  logic             launch_valid,
  input  logic             launch_ready,
  input  logic             launch_last,

  input  logic [2:0]       statistics_write,
  input  logic [31:0]      statistics_value,
  output logic [2:0][31:0] statistics_count
);

  // transfers registered at their ports
  logic [3:0] index_event;
  logic       setup_event;
  logic       launch_event;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      index_event  <= 4'd0;
      setup_event  <= 1'b0;
      launch_event <= 1'b0;
    end else begin
      index_event  <= (idx_valid && idx_ready) ? idx_mask : 4'd0;
      setup_event  <= setup_valid && setup_ready && setup_triangle;
      launch_event <= launch_valid && launch_ready && launch_last;
    end
  end

  // second stage
  // setup and launch sit on the east edge and this stage carries their bit west, and the index takes
  // the same stage so that the three counters have one latency
  logic [2:0] index_increment;
  logic       setup_increment;
  logic       launch_increment;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      index_increment  <= 3'd0;
      setup_increment  <= 1'b0;
      launch_increment <= 1'b0;
    end else begin
      index_increment  <= 3'(index_event[0]) + 3'(index_event[1]) + 3'(index_event[2]) + 3'(index_event[3]);
      setup_increment  <= setup_event;
      launch_increment <= launch_event;
    end
  end

  // counters
  logic [2:0][31:0] increment;
  logic [2:0][31:0] count;
  logic             counter_enable;
  logic             counter_clk;

  assign increment[0] = 32'(index_increment);
  assign increment[1] = 32'(setup_increment);
  assign increment[2] = 32'(launch_increment);

  // the reset opens the gate as well, so the counters clear with the ports idle
  assign counter_enable = (|index_increment) || setup_increment || launch_increment || (|statistics_write) || core_reset;

  vaf_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // a write replaces the count, and the event of the same edge is lost with the old value
  always_ff @(posedge counter_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (core_reset) begin
        count[k] <= 32'd0;
      end else if (statistics_write[k]) begin
        count[k] <= statistics_value;
      end else begin
        count[k] <= count[k] + increment[k];
      end
    end
  end

  assign statistics_count = count;

endmodule

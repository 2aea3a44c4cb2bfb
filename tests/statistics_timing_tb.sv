`timescale 1ns/1ps

// the register file reads access_rdata at the access edge, which is not visible at the block's ports,
// so the counters' latency and the write that meets a transfer are checked on the two modules here
module statistics_timing_tb;

  logic             clk = 0;
  logic             core_reset = 1;
  logic             idx_valid = 0;
  logic [3:0]       idx_mask = 4'b0000;
  logic             setup_valid = 0;
  logic             launch_valid = 0;
  logic             access_valid = 0;
  logic             access_write = 0;
  logic [11:2]      access_address = 10'd7;
  logic [31:0]      access_wdata = 32'd0;
  logic [3:0]       access_strobe = 4'h0;
  logic [2:0][31:0] count;
  logic [2:0]       statistics_write;
  logic [31:0]      statistics_value;
  logic [31:0]      rdata;
  logic             error;
  int               edge_number = 0;
  int               failures = 0;

  vaf_statistics u_statistics (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (1'b0),
    .idx_valid        (idx_valid),
    .idx_ready        (1'b1),
    .idx_mask         (idx_mask),
    .setup_valid      (setup_valid),
    .setup_ready      (1'b1),
    .setup_triangle   (1'b1),
    .launch_valid     (launch_valid),
    .launch_ready     (1'b1),
    .launch_last      (1'b1),
    .statistics_write (statistics_write),
    .statistics_value (statistics_value),
    .statistics_count (count)
  );

  vaf_statistics_access u_statistics_access (
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_strobe    (access_strobe),
    .statistics_count (count),
    .base_rdata       (32'd0),
    .base_error       (1'b1),
    .access_rdata     (rdata),
    .access_error     (error),
    .statistics_write (statistics_write),
    .statistics_value (statistics_value)
  );

  always #0.4715 clk = ~clk;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  // the next edge's inputs, set between edges
  task automatic step();
    @(negedge clk);
  endtask

  task automatic transfer(input int counter, input bit on);
    idx_valid    = on && counter == 0;
    idx_mask     = 4'b1111;
    setup_valid  = on && counter == 1;
    launch_valid = on && counter == 2;
  endtask

  // what the response register takes at the coming edge
  task automatic read_at_edge(input int counter, output logic [31:0] value);
    access_valid   = 1;
    access_write   = 0;
    access_address = 10'(7 + counter);
    #0.1;
    value = rdata;
    @(negedge clk);
    access_valid = 0;
  endtask

  task automatic restart();
    transfer(0, 0);
    access_valid = 0;
    core_reset   = 1;
    repeat (2) step();
    core_reset = 0;
    step();
  endtask

  // a transfer at edge E is in every read at A >= E + 3 and in none before
  task automatic latency(input int counter);
    logic [31:0] value;
    int          unit;
    unit = counter == 0 ? 4 : 1;
    for (int offset = 1; offset <= 5; offset++) begin
      restart();
      transfer(counter, 1);
      step();
      transfer(counter, 0);
      repeat (offset - 1) step();
      read_at_edge(counter, value);
      if (value !== (offset >= 3 ? unit : 0) || error !== 1'b0) begin
        $display("FAIL counter %0d: read %0d edges after the transfer gave %0d (error %b)", counter, offset, value, error);
        failures++;
      end
    end
  endtask

  // a write at A replaces the count, loses the transfer of A - 2 and keeps those of A - 1 and later
  task automatic write_meets_transfer(input int counter);
    logic [31:0] value;
    int          unit;
    int          expected;
    unit = counter == 0 ? 4 : 1;
    for (int offset = -2; offset <= 5; offset++) begin
      restart();
      for (int cycle = 0; cycle < 12; cycle++) begin
        transfer(counter, cycle == 6 - offset);
        access_valid   = cycle == 6;
        access_write   = cycle == 6;
        access_address = 10'(7 + counter);
        access_wdata   = 32'h0000_1000;
        access_strobe  = 4'hF;
        step();
      end
      transfer(counter, 0);
      access_valid = 0;
      access_write = 0;
      read_at_edge(counter, value);
      expected = offset <= 1 ? 32'h1000 + unit : 32'h1000;
      if (value !== expected) begin
        $display("FAIL counter %0d: transfer at A %s %0d gave %0h after the write, expected %0h", counter,
                 offset >= 0 ? "-" : "+", offset >= 0 ? offset : -offset, value, expected);
        failures++;
      end
    end
  endtask

  initial begin
    for (int counter = 0; counter < 3; counter++) begin
      latency(counter);
      write_meets_transfer(counter);
    end
    if (failures == 0) begin
      $display("CHECK PASS statistics timing: read latency of 3 edges and the write rule on all three counters");
    end else begin
      $display("CHECK FAIL statistics timing: %0d cases", failures);
      $error("statistics timing");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("CHECK FAIL statistics timing: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule

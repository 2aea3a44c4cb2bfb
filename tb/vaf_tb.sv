module vaf_tb;

  import vaf_ref_model::*;
  import vaf_stimulus::*;

  // clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  real period_ns = 0.943;
  realtime clk_high;
  realtime clk_low;
  string test_name = "";
  string boundary_part = "";
  int seed = 0;
  longint unsigned cycle_limit = 200000;

  // index port
  logic         idx_valid = 0;
  logic         idx_ready;
  logic [127:0] idx_index = 0;
  logic [3:0]   idx_mask = 0;
  logic [3:0]   idx_restart = 0;
  logic [1:0]   idx_topology = 0;
  logic         idx_first = 0;
  logic         idx_last = 0;

  // APB
  logic         apb_sel = 0;
  logic         apb_enable = 0;
  logic         apb_write = 0;
  logic [11:0]  apb_addr = 0;
  logic [31:0]  apb_wdata = 0;
  logic [3:0]   apb_strb = 0;
  logic [2:0]   apb_prot = 0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  // AXI read
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [6:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [6:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // shader launch, setup, slot return
  logic         launch_valid;
  logic         launch_ready;
  logic [511:0] launch_data;
  logic [5:0]   launch_slot;
  logic [31:0]  launch_index;
  logic [1:0]   launch_group;
  logic         launch_last;
  logic         setup_valid;
  logic         setup_ready;
  logic [31:0]  setup_data;
  logic         ret_valid;
  logic [15:0]  scan_out;

  vaf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_strb     (apb_strb),
    .apb_prot     (apb_prot),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .idx_valid    (idx_valid),
    .idx_ready    (idx_ready),
    .idx_index    (idx_index),
    .idx_mask     (idx_mask),
    .idx_restart  (idx_restart),
    .idx_topology (idx_topology),
    .idx_first    (idx_first),
    .idx_last     (idx_last),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arid     (axi_arid),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rid      (axi_rid),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .launch_valid (launch_valid),
    .launch_ready (launch_ready),
    .launch_data  (launch_data),
    .launch_slot  (launch_slot),
    .launch_index (launch_index),
    .launch_group (launch_group),
    .launch_last  (launch_last),
    .setup_valid  (setup_valid),
    .setup_ready  (setup_ready),
    .setup_data   (setup_data),
    .ret_valid    (ret_valid)
  );

  // bench view of each synchronized reset: the edge on which the logic behind a port is reset
  logic [1:0] core_reset_samples = 2'b11;
  logic [1:0] apb_reset_samples = 2'b11;
  wire link_reset = ~core_reset_samples[1];
  wire apb_link_reset = ~apb_reset_samples[1];
  logic checking = 0;
  logic apb_checking = 0;
  int out_of_reset_edges = 0;
  int core_reset_falls = 0;
  longint unsigned pcycle = 0;

  vaf_l2_model l2 (
    .clk         (clk),
    .link_reset  (link_reset),
    .checking    (checking),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  vaf_shader_model shader (
    .clk          (clk),
    .link_reset   (link_reset),
    .checking     (checking),
    .launch_valid (launch_valid),
    .launch_ready (launch_ready),
    .launch_data  (launch_data),
    .launch_slot  (launch_slot),
    .launch_index (launch_index),
    .launch_group (launch_group),
    .launch_last  (launch_last),
    .ret_valid    (ret_valid)
  );

  vaf_setup_model setup (
    .clk         (clk),
    .link_reset  (link_reset),
    .checking    (checking),
    .setup_valid (setup_valid),
    .setup_ready (setup_ready),
    .setup_data  (setup_data)
  );

  // cycle count and reset samples
  always @(posedge clk) begin
    core_reset_samples <= {core_reset_samples[0], rst_n};
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    apb_reset_samples <= {apb_reset_samples[0], presetn};
    pcycle <= pcycle + 1;
  end

  // no handshake on or after the edge that resets its logic
  always @(posedge clk) begin
    if (link_reset) begin
      model::model_core_reset();
      draw_boundaries::forget();
      checking <= 1;
      out_of_reset_edges = 0;
      if (idx_ready !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || launch_valid !== 1'b0 || setup_valid !== 1'b0) begin
        fail($sformatf("handshake output high on an edge that resets the core: idx_ready %b arvalid %b rready %b launch_valid %b setup_valid %b",
                       idx_ready, axi_arvalid, axi_rready, launch_valid, setup_valid));
      end
    end else if (checking) begin
      out_of_reset_edges++;
      if ($isunknown(idx_ready) || $isunknown(axi_rready)) begin
        fail("idx_ready or axi_rready is unknown");
      end
      if (out_of_reset_edges > 2 && axi_rready !== 1'b1) begin
        fail("axi_rready low while the core is out of reset");
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_link_reset) begin
      apb_checking <= 1;
      if (apb_ready !== 1'b0) begin
        fail("apb_ready high on an edge that resets the APB slave");
      end
    end else if (apb_checking && apb_sel === 1'b1 && apb_enable === 1'b1 && $isunknown(apb_ready)) begin
      fail("apb_ready is unknown during an access");
    end
  end

  // transfers that the statistics count
  always @(posedge clk) begin
    if (!link_reset) begin
      if (idx_valid === 1'b1 && idx_ready === 1'b1) begin
        model::count_transfer(0, cycle, $countones(idx_mask));
      end
      if (setup_valid === 1'b1 && setup_ready === 1'b1 && setup_data[18] === 1'b1) begin
        model::count_transfer(1, cycle, 1);
      end
      if (launch_valid === 1'b1 && launch_ready === 1'b1 && launch_last === 1'b1) begin
        model::count_transfer(2, cycle, 1);
      end
    end
  end

  // index source

  beat_t source_current;
  bit source_presenting = 0;
  bit source_flush = 0;
  int source_idle = 0;
  bit source_open_before = 0;
  int source_state_before = 0;
  bit setup_low_seen = 0;

  function automatic bit source_busy();
    return index_stream::queue.size() > 0 || source_presenting;
  endfunction

  always @(posedge clk) begin
    if (source_flush) begin
      index_stream::queue.delete();
      source_presenting = 0;
      source_flush = 0;
    end
    // setup_ready low at any edge from the beat before up to this one
    if (setup_ready !== 1'b1) begin
      setup_low_seen = 1;
    end
    if (checking && !link_reset && source_presenting && idx_ready === 1'b1) begin
      source_open_before = draw_open;
      source_state_before = model::primitive_state();
      model::accept_beat(source_current);
      draw_boundaries::observe(source_current, source_open_before, source_state_before, setup_low_seen);
      setup_low_seen = setup_ready !== 1'b1;
      last_progress = cycle;
      source_presenting = 0;
      source_idle = 0;
    end
    if (!source_presenting) begin
      if (index_stream::queue.size() > 0 && source_idle >= index_stream::queue[0].gap) begin
        source_current = index_stream::queue.pop_front();
        source_presenting = 1;
      end else begin
        source_idle++;
      end
    end
    if (source_presenting) begin
      idx_valid <= 1;
      idx_index <= source_current.index;
      idx_mask <= source_current.mask;
      idx_restart <= source_current.restart;
      idx_topology <= source_current.topology;
      idx_first <= source_current.first;
      idx_last <= source_current.last;
    end else begin
      idx_valid <= 0;
      idx_index <= {$urandom, $urandom, $urandom, $urandom};
      idx_mask <= 4'($urandom);
      idx_restart <= 4'($urandom);
      idx_topology <= 2'($urandom);
      idx_first <= 1'($urandom);
      idx_last <= 1'($urandom);
    end
  end

  task automatic flush_source();
    source_flush = 1;
    @(posedge clk);
    #(clk_high / 2);
  endtask

  // APB master: one process performs every access in the order the tests queued them

  task automatic apb_sync();
    while (!apb_queue::idle()) begin
      @(posedge pclk);
    end
  endtask

  task automatic read_now(input bit [11:0] address, output bit [31:0] data);
    apb_queue::read(address);
    apb_sync();
    data = apb_queue::last_data;
  endtask

  function automatic void check_write(apb_request_t request, bit slverr, bit cut, longint unsigned start, longint unsigned finish);
    bit expected;
    model::format_write_done(request.address);
    if (model::is_counter(request.address)) begin
      if (!cut && slverr !== 1'b0) begin
        fail($sformatf("write of %h to counter %h set apb_slverr", request.data, request.address));
      end
      model::count_write(model::counter_of(request.address), request.data, request.strobe, start, finish, cut);
      return;
    end
    if (cut) begin
      ambiguous_write[{request.address[11:2], 2'b00}] = {request.strobe, request.data};
    end else begin
      ambiguous_write.delete({request.address[11:2], 2'b00});
      expected = model::register_write(request.address, request.data, request.strobe);
      if (slverr !== expected) begin
        fail($sformatf("write of %h (strobes %b) to %h: apb_slverr %b, expected %b", request.data, request.strobe, request.address, slverr, expected));
      end
    end
  endfunction

  function automatic void check_read(apb_request_t request, bit [31:0] data, bit slverr, bit crossed, longint unsigned start, longint unsigned finish,
                                     int launches_before);
    bit [31:0] nearest;
    bit mapped;
    bit known;
    bit [31:0] expected;
    bit [31:0] alternative;
    bit [11:0] a;
    a = {request.address[11:2], 2'b00};
    expected = model::register_value(a, mapped, known);
    if (slverr !== !mapped) begin
      fail($sformatf("read of %h: apb_slverr %b, expected %b", request.address, slverr, !mapped));
    end
    if (!mapped && data !== 0) begin
      fail($sformatf("read of unmapped %h returned %h", request.address, data));
    end
    if (crossed || !mapped) begin
      return;
    end
    if (model::is_counter(a)) begin
      if (!model::count_read(model::counter_of(a), data, start, finish, nearest)) begin
        fail($sformatf("read of counter %h between edges %0d and %0d: %h, expected %h at the first of them", a, start, finish, data, nearest));
      end
      return;
    end
    if (request.status) begin
      if (data[31:2] != 0) begin
        fail($sformatf("STATUS %h has reserved bits set", data));
      end
      if (!data[0] && miss_pending && miss_pending_since + 8 < start && vertices_started + vertices_completed == launches_before) begin
        fail("STATUS.busy reads 0 while an accepted miss has not launched");
      end
    end
    if (!known) begin
      return;
    end
    if (ambiguous_write.exists(a)) begin
      alternative = model::register_after_write(a, ambiguous_write[a][31:0], ambiguous_write[a][35:32]);
      if (data !== expected && data !== alternative) begin
        fail($sformatf("read of %h after a cut write: %h, expected %h or %h", request.address, data, expected, alternative));
      end else begin
        model::register_set(a, data);
      end
      ambiguous_write.delete(a);
    end else if (data !== expected) begin
      fail($sformatf("read of %h: %h, expected %h", request.address, data, expected));
    end
  endfunction

  initial begin : apb_server
    apb_request_t request;
    bit [31:0] data;
    bit slverr;
    bit aborted;
    int falls;
    int waited;
    int launches_before;
    bit started_in_core_reset;
    longint unsigned start;
    forever begin
      while (apb_queue::idle()) begin
        @(posedge pclk);
      end
      request = apb_queue::requests.pop_front();
      falls = core_reset_falls;
      aborted = 0;
      data = 0;
      slverr = 0;
      waited = 0;
      launches_before = vertices_started + vertices_completed;
      if (request.immediate) begin
        apb_sel = 1;
        apb_enable = 0;
        apb_write = request.write;
        apb_addr = request.address;
        apb_wdata = request.data;
        apb_strb = request.strobe;
        apb_prot = 3'($urandom);
      end else begin
        @(posedge pclk);
        apb_sel <= 1;
        apb_enable <= 0;
        apb_write <= request.write;
        apb_addr <= request.address;
        apb_wdata <= request.data;
        apb_strb <= request.strobe;
        apb_prot <= 3'($urandom);
      end
      start = cycle;
      started_in_core_reset = rst_n === 1'b0;
      if (request.write) begin
        model::format_write_start(request.address);
      end

      // setup phase, then wait states until apb_ready; presetn low abandons the access
      @(posedge pclk);
      if (presetn === 1'b0) begin
        aborted = 1;
      end else begin
        apb_enable <= 1;
        forever begin
          @(posedge pclk);
          if (presetn === 1'b0) begin
            aborted = 1;
            break;
          end
          if (apb_ready === 1'b1) begin
            data = apb_rdata;
            slverr = apb_slverr;
            if ($isunknown({apb_rdata, apb_slverr})) begin
              fail($sformatf("APB access to %h completed with unknown data or response", request.address));
            end
            break;
          end
          waited++;
          if (waited > 300) begin
            fail($sformatf("APB access to %h never completed", request.address));
            aborted = 1;
            break;
          end
        end
      end
      apb_sel <= 0;
      apb_enable <= 0;
      apb_write <= 1'($urandom);
      apb_addr <= 12'($urandom);
      apb_wdata <= $urandom;
      apb_strb <= 4'($urandom);

      if (!aborted && started_in_core_reset && (rst_n !== 1'b1 || link_reset)) begin
        fail($sformatf("APB access to %h that started in core reset completed before the core left reset", request.address));
      end
      if (request.write) begin
        check_write(request, slverr, aborted || core_reset_falls != falls, start, cycle);
      end else if (!aborted) begin
        check_read(request, data, slverr, core_reset_falls != falls, start, cycle, launches_before);
      end
      apb_queue::last_data = data;
      apb_queue::served++;
      apb_queue::forget(request, apb_queue::served);
    end
  end

  // waits run in processes of their own, so that each call site stays small

  int busy_requests = 0;
  int busy_answers = 0;
  int drain_requests = 0;
  int drain_answers = 0;
  int drain_quiet = 0;
  int drain_waited = 0;

  task automatic wait_not_busy();
    busy_requests++;
    while (busy_answers != busy_requests) begin
      @(posedge pclk);
    end
  endtask

  initial begin : busy_poller
    bit [31:0] status;
    forever begin
      while (busy_requests <= busy_answers) begin
        @(posedge pclk);
      end
      apb_sync();
      status = 1;
      for (int i = 0; i < 60 && status[0] && !stop_requested; i++) begin
        apb_queue::read(12'h004);
        apb_sync();
        status = apb_queue::last_data;
      end
      if (status[0]) begin
        fail("STATUS.busy never cleared");
      end
      busy_answers++;
    end
  end

  // waits until every queued beat is taken and everything due has been seen
  task automatic wait_drained();
    drain_requests++;
    while (drain_answers != drain_requests) begin
      @(posedge clk);
    end
  endtask

  always @(posedge clk) begin
    if (drain_answers < drain_requests) begin
      drain_waited++;
      if (source_busy() || model::work_pending()) begin
        drain_quiet = 0;
      end else begin
        drain_quiet++;
      end
      if (drain_waited > 8000) begin
        index_stream::drain_report(index_stream::queue.size() + int'(source_presenting));
      end
      if (drain_quiet >= 24 || drain_waited > 8000 || stop_requested) begin
        drain_quiet = 0;
        drain_waited = 0;
        drain_answers++;
      end
    end
  end

  task automatic pulse_core_reset(input int length);
    @(posedge clk);
    #(clk_high / 2);
    rst_n = 0;
    core_reset_falls++;
    repeat (length) @(posedge clk);
    #(clk_high / 2);
    rst_n = 1;
  endtask

  task automatic pulse_apb_reset(input int length);
    @(posedge pclk);
    #(3ns);
    presetn = 0;
    repeat (length) @(posedge pclk);
    #(3ns);
    presetn = 1;
  endtask

  task automatic start_run(input int core_length, input int apb_length);
    fork
      begin
        repeat (core_length) @(posedge clk);
        #(clk_high / 2);
        rst_n = 1;
      end
      begin
        repeat (apb_length) @(posedge pclk);
        #(3ns);
        presetn = 1;
      end
    join
    repeat (4) @(posedge clk);
  endtask

  // figures and the end of a run

  real figure_miss_rate = -1.0;
  real figure_hit_rate = -1.0;
  int figure_hit_latency = -1;
  bit finishing = 0;
  int stall_cycles = 0;
  bit run_started = 0;

  function automatic void finish_run();
    finishing = 1;
    $finish(0);
  endfunction

  // the verdict comes last, after every process has stopped
  final begin
    if (figure_miss_rate >= 0.0) begin
      $display("FIGURE miss_vertices_per_cycle %0.4f", figure_miss_rate);
    end
    if (figure_hit_rate >= 0.0) begin
      $display("FIGURE hit_triangles_per_cycle %0.4f", figure_hit_rate);
    end
    if (figure_hit_latency >= 0) begin
      $display("FIGURE hit_latency_cycles %0d", figure_hit_latency);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d beats, %0d vertices, %0d triangles, %0d tokens, %0d ends of draw, %0d line reads, %0d APB accesses",
             test_name, beats_accepted, vertices_completed, triangles_seen, tokens_seen, ends_seen, l2_reads, apb_queue::served);
    if (error_count == 0 && finishing) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("testbench found %0d errors", error_count);
    end
  end

  task automatic final_checks();
    bit [31:0] status;
    bit [31:0] counts [COUNTERS];
    wait_drained();
    model::judge_hit_latencies(1);
    read_now(12'h004, status);
    if (status[0]) begin
      fail("STATUS.busy still set after the traffic drained");
    end
    if (miss_pending) begin
      fail("an accepted miss never launched");
    end

    // every count against the model, read with the ports idle after busy reads 0
    for (int k = 0; k < COUNTERS; k++) begin
      read_now(COUNTER_BASE + 12'(4 * k), counts[k]);
    end
    $display("counters: IA_VERTICES %0d, IA_PRIMITIVES %0d, VS_INVOCATIONS %0d", counts[0], counts[1], counts[2]);
    if (!status[0] && !counters_written && counts[0] - counts[2] != 32'(lanes_since_reset - launches_since_reset)) begin
      fail($sformatf("IA_VERTICES - VS_INVOCATIONS is %0d, but %0d lanes were served without a launch",
                     counts[0] - counts[2], lanes_since_reset - launches_since_reset));
    end
  endtask

  // watchdog
  always @(posedge clk) begin
    if (!link_reset && (source_busy() || model::work_pending()) && last_progress + 1 < cycle) begin
      stall_cycles++;
    end else begin
      stall_cycles = 0;
    end
    if (checking && !link_reset && !finishing && stall_cycles > 6000) begin
      fail($sformatf("no progress for 6000 cycles: %0d beats queued, %0d setup items due, %0d reads outstanding",
                     index_stream::queue.size() + int'(source_presenting), expected_setup.size(), l2_outstanding));
      stop_requested = 1;
    end
    if (cycle > cycle_limit && !finishing) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      stop_requested = 1;
    end
    if (stop_requested && !finishing) begin
      finish_run();
    end
  end

  // tests

  task automatic test_stream();
    bit [39:0] bases [4];
    string names [3];
    int sequence_topologies [6] = '{2, 2, 2, 2, 0, 1};
    int sequence_length = 1024;
    bit [31:0] values[$];
    bit none[$];
    int first_vertex;
    real rate;
    real worst;
    bases[0] = 40'h00_0010_0000;
    bases[1] = 40'h00_0020_0004;
    bases[2] = 40'h00_0030_0008;
    bases[3] = 40'h00_0040_000C;
    names = '{"list", "strip", "fan"};
    start_run(CORE_RESET_MIN + 4, 10);
    l2_order = 0;
    l2_latency_min = 32;
    l2_latency_max = 32;
    credit_delay_min = CREDIT_RETURN;
    credit_delay_max = CREDIT_RETURN;
    worst = 1.0e9;

    // every topology at every base: a strip or a fan forms a triangle and releases a slot each cycle
    for (int t = 0; t < 3; t++) begin
      for (int b = 0; b < 4; b++) begin
        wait_drained();
        wait_not_busy();
        apb_queue::configure_stream(bases[b], 4);
        apb_sync();
        index_stream::sequence_values(values, 32'(1000 * b + 10000 * t), 256);
        first_vertex = vertex_cycles.size();
        index_stream::push_draw(values, none, t, 0, 1, 1, 0);
        wait_drained();
        rate = model::window_rate(vertex_cycles, first_vertex + 64, first_vertex + 248);
        $display("stream %s at base %h: %0.4f vertices per cycle", names[t], bases[b], rate);
        if (rate < 1.0) begin
          fail($sformatf("stream as a %s at base %h sustains %0.4f vertices per cycle, below one", names[t], bases[b], rate));
        end
        if (rate < worst) begin
          worst = rate;
        end
      end
    end
    final_checks();

    // from a core reset, four fans, a list and a strip of 1,024 indices each, offered back to back
    pulse_core_reset(CORE_RESET_MIN);
    repeat (4) @(posedge clk);
    apb_queue::configure_stream(bases[0], 4);
    apb_sync();
    first_vertex = vertex_cycles.size();
    foreach (sequence_topologies[d]) begin
      index_stream::sequence_values(values, 32'(40000 + 2000 * d), sequence_length);
      index_stream::push_draw(values, none, sequence_topologies[d], 0, 1, 1, 0);
    end

    // the draws together can take longer than one drain may wait, so their launches are awaited first
    while (vertex_cycles.size() < first_vertex + sequence_length * $size(sequence_topologies) && !stop_requested) begin
      @(posedge clk);
    end
    wait_drained();
    foreach (sequence_topologies[d]) begin
      rate = model::window_rate(vertex_cycles, first_vertex + sequence_length * d + 200, first_vertex + sequence_length * d + 900);
      $display("stream %s, draw %0d of %0d back to back: %0.4f vertices per cycle", names[sequence_topologies[d]], d + 1,
               $size(sequence_topologies), rate);
      if (rate < 1.0) begin
        fail($sformatf("stream as a %s, draw %0d of %0d back to back after a core reset, sustains %0.4f vertices per cycle, below one",
                       names[sequence_topologies[d]], d + 1, $size(sequence_topologies), rate));
      end
      if (rate < worst) begin
        worst = rate;
      end
    end
    final_checks();
    figure_miss_rate = worst;
  endtask

  // all-hit phase: warm up with at most SLOTS - RELEASE_AHEAD indices so that nothing is released
  task automatic hit_draw(input int draw_topology, input int warm_count, input int hit_count, input int tag, input bit [31:0] start);
    bit [31:0] warm[$];
    bit [31:0] values[$];
    bit none[$];
    warm.delete();
    for (int i = 0; i < warm_count; i++) begin
      warm.push_back(start + 32'(7 * i));
    end
    index_stream::clear_knobs();
    index_stream::push_draw(warm, none, draw_topology, 0, 1, 0, 0);
    wait_drained();
    repeat (30) @(posedge clk);
    hit_phase = 1;
    index_stream::pick_values(values, warm, hit_count);
    index_stream::push_draw(values, none, draw_topology, tag, 0, 0, 0);
    index_stream::hole_percent = 30;
    index_stream::restart_percent = 15;
    index_stream::gap_max = 2;
    index_stream::pick_values(values, warm, 48);
    index_stream::push_draw(values, none, draw_topology, 4, 0, 1, 0);
    index_stream::clear_knobs();
    wait_drained();
    hit_phase = 0;
  endtask

  // after a core reset the first SLOTS - RELEASE_AHEAD misses keep their slots, so every later index of the draw
  // equal to one of them must hit. A leading beat of lead misses shifts the slots against the lanes, so that over
  // the four leads every slot from 3 up is written by every miss rank of a beat.
  task automatic fresh_slot_hits(input int release_value, input int lead, input int topology_code);
    bit [31:0] warm[$];
    bit [31:0] head[$];
    bit [31:0] rest[$];
    bit [31:0] values[$];
    bit [31:0] value;
    bit taken [bit [31:0]];
    bit none[$];
    wait_not_busy();
    pulse_core_reset(CORE_RESET_MIN);
    apb_queue::set_release_ahead(release_value);
    apb_sync();
    while (warm.size() < SLOTS - release_value) begin
      value = $urandom;
      if (!taken.exists(value)) begin
        taken[value] = 1;
        warm.push_back(value);
      end
    end
    foreach (warm[i]) begin
      if (i < lead) begin
        head.push_back(warm[i]);
      end else begin
        rest.push_back(warm[i]);
      end
    end
    index_stream::clear_knobs();
    if (lead > 0) begin
      index_stream::push_draw(head, none, topology_code, 0, 1, 0, 0);
    end
    index_stream::push_draw(rest, none, topology_code, 0, lead == 0, 0, 0);
    wait_drained();
    repeat (10) @(posedge clk);
    hit_phase = 1;
    index_stream::pick_values(values, warm, 4 * warm.size());
    index_stream::hole_percent = 20;
    index_stream::restart_percent = 10;
    index_stream::push_draw(values, none, topology_code, 0, 0, 1, 0);
    index_stream::clear_knobs();
    wait_drained();
    hit_phase = 0;
  endtask

  // all-hit beats while RELEASE_AHEAD is raised from low to high. After a core reset the fillers and the hit set are
  // all live, so every beat hits until the raise, and the raise releases at most as many slots as there are fillers.
  // The fillers are allocated ahead of the hit set, so that releases of the earliest allocated slot take them between
  // beats and leave the hits. A fan keeps its first vertex in the hit set, since assembly holds that slot for the
  // whole draw. Release order is free at the ports, so a round may still see misses, and the triangles around a miss
  // are not held to the limit.
  task automatic release_raise_hits(input int topology_code, input int low, input int high, input int fillers, input int delay,
                                    input bit rotating, output int round_measured);
    bit [31:0] warm[$];
    bit [31:0] warm_draw[$];
    bit [31:0] values[$];
    bit [31:0] order[$];
    bit taken [bit [31:0]];
    bit [31:0] value;
    bit none[$];
    int beats_before;
    int measured;
    int launched;
    string names [3];
    names = '{"list", "strip", "fan"};
    wait_drained();
    wait_not_busy();
    pulse_core_reset(CORE_RESET_MIN);
    apb_queue::set_descriptor(0, 40'h7000, 4, 9, 1, 0);
    apb_queue::set_release_ahead(low);
    apb_sync();
    credit_delay_min = 1;
    credit_delay_max = CREDIT_RETURN;
    while (warm.size() < 4 + fillers) begin
      value = $urandom;
      if (!taken.exists(value)) begin
        taken[value] = 1;
        warm.push_back(value);
      end
    end

    // warm draw, fillers ahead of the hit set warm[0] to warm[3]
    if (topology_code == 2) begin
      warm_draw.push_back(warm[0]);
    end
    for (int i = 4; i < warm.size(); i++) begin
      warm_draw.push_back(warm[i]);
    end
    for (int i = topology_code == 2 ? 1 : 0; i < 4; i++) begin
      warm_draw.push_back(warm[i]);
    end
    index_stream::clear_knobs();
    index_stream::push_draw(warm_draw, none, topology_code, 0, 1, 0, 0);
    wait_drained();
    repeat (10) @(posedge clk);

    // about 160 triangles of the hit set, a beat offered at every edge, and the raise 20 to 60 cycles after the first
    // beat is taken
    hit_phase = 1;
    for (int b = 0; b < (topology_code == 0 ? 120 : 40); b++) begin
      order = '{warm[0], warm[1], warm[2], warm[3]};
      if (rotating) begin
        for (int r = 0; r < b % 4; r++) begin
          order.push_back(order.pop_front());
        end
      end else begin
        order.shuffle();
      end
      foreach (order[k]) begin
        values.push_back(order[k]);
      end
    end
    beats_before = beats_accepted;
    index_stream::push_draw(values, none, topology_code, 5, 0, 1, 0);
    while (beats_accepted == beats_before) begin
      @(posedge clk);
    end
    repeat (delay) @(posedge clk);
    hit_phase = 0;
    measured = hit_triangles_counted;
    launched = vertices_completed;
    hit_count_from = cycle;
    apb_queue::set_release_ahead(high);
    apb_sync();
    wait_drained();
    model::judge_hit_latencies(1);
    $display("RELEASE_AHEAD %0d to %0d during all-hit %s beats after %0d fillers: %0d triangles measured after the raise, %0d misses",
             low, high, names[topology_code], fillers, hit_triangles_counted - measured, vertices_completed - launched);
    round_measured = hit_triangles_counted - measured;
  endtask

  task automatic test_hits();
    int low;
    int high;
    int round_measured;
    int raise_measured;
    real rate;
    real worst;
    start_run(CORE_RESET_MIN + 4, 10);
    l2_order = 0;
    l2_latency_min = 32;
    l2_latency_max = 32;
    apb_queue::set_attr_count(2);
    apb_queue::set_descriptor(0, 40'h6000, 8, 9, 2, 0);
    apb_queue::set_descriptor(1, 40'h6000, 8, 4, 4, 0);
    apb_sync();
    statistics_wrap_preset();
    for (int t = 0; t < 3; t++) begin
      hit_draw(t, SLOTS - 20, t == 0 ? 360 : 240, t + 1, 32'h0001_0000 * (t + 1));
    end
    for (int lead = 0; lead < 4; lead++) begin
      fresh_slot_hits(20, lead, lead % 3);
      fresh_slot_hits(4, lead, (lead + 1) % 3);
    end

    // RELEASE_AHEAD raised during all-hit beats, first from 4 to 20 under a fan and a list of 16, then at random
    // a round whose hits find a released slot can have every triangle near a launch, so only the rounds together
    // must measure some
    release_raise_hits(2, 4, 20, 12, $urandom_range(20, 60), 1, round_measured);
    raise_measured = round_measured;

    // list beats occupy the index test in most cycles, so the first releases after the raise nearly always meet a
    // beat there, where a fan's often fall between beats
    release_raise_hits(0, 4, 20, 12, $urandom_range(20, 60), 0, round_measured);
    raise_measured += round_measured;
    for (int round = 0; round < 8; round++) begin
      low = $urandom_range(4, 12);
      high = $urandom_range(low + 1, SLOTS - 4);
      release_raise_hits(round % 3, low, high, $urandom_range(SLOTS - 3 - high, SLOTS - 4 - low), $urandom_range(20, 60), 0,
                         round_measured);
      raise_measured += round_measured;
    end
    if (raise_measured == 0) begin
      fail("testbench: no all-hit triangle was measured after any raise of RELEASE_AHEAD");
    end
    apb_queue::set_release_ahead(20);
    apb_sync();
    statistics_wrap_check();
    statistics_setup_held();
    final_checks();
    worst = 1.0e9;
    for (int tag = 1; tag <= 3; tag++) begin
      rate = index_stream::tagged_rate(tag);
      $display("hits %s: %0.4f triangles per cycle", tag == 1 ? "list" : tag == 2 ? "strip" : "fan", rate);
      if (rate < 1.0) begin
        fail($sformatf("all-hit %s traffic sustains %0.4f triangles per cycle, below one", tag == 1 ? "list" : tag == 2 ? "strip" : "fan", rate));
      end
      if (rate < worst) begin
        worst = rate;
      end
    end
    model::judge_hit_latencies(1);
    $display("hits: %0d triangles measured, worst latency %0d cycles", hit_triangles_measured, worst_hit_latency);
    if (hit_triangles_measured == 0) begin
      fail("no all-hit triangle was measured");
    end
    figure_hit_rate = worst;
    figure_hit_latency = worst_hit_latency;
  endtask

  function automatic bit [30:0] scramble(bit [30:0] x);
    return (x * 31'h2545_F491) ^ 31'h5BD1_E995;
  endfunction

  task automatic test_virus();
    bit [31:0] values[$];
    bit none[$];
    bit [39:0] base;
    longint unsigned start;
    int first_vertex;
    realtime window_start_ns;
    realtime window_end_ns;
    start_run(CORE_RESET_MIN + 4, 10);
    memory_alternating = 1;
    l2_order = 0;
    l2_latency_min = 32;
    l2_latency_max = 32;
    base = 40'h12_0000_0000;
    apb_queue::set_attr_count(4);
    apb_queue::set_descriptor(0, base, 64, 9, 4, 0);
    apb_queue::set_descriptor(1, base, 64, 8, 4, 16);
    apb_queue::set_descriptor(2, base, 64, 4, 4, 32);
    apb_queue::set_descriptor(3, base, 64, 1, 4, 48);
    apb_sync();
    // consecutive vertices alternate between 0x55 and 0xAA lines and never repeat
    values.delete();
    for (int n = 0; n < 1600; n++) begin
      values.push_back({scramble(31'(n >> 1)), 1'(n)});
    end
    first_vertex = vertex_cycles.size();
    start = cycle;
    window_start_ns = 0;
    window_end_ns = 0;
    // the power window: from the 64th vertex out, once every unit is busy, to the eighth vertex before the last
    fork
      begin
        while (vertex_cycles.size() < first_vertex + 64) @(posedge clk);
        window_start_ns = $realtime;
        while (vertex_cycles.size() < first_vertex + values.size() - 8) @(posedge clk);
        window_end_ns = $realtime;
      end
    join_none
    index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
    wait_drained();
    $display("virus: %0d vertices from cycle %0d to %0d, %0.4f per cycle in the window", vertices_completed - first_vertex, start, cycle,
             model::window_rate(vertex_cycles, first_vertex + 64, vertex_cycles.size() - 8));
    if (window_start_ns == 0 || window_end_ns <= window_start_ns) begin
      fail("the virus window was not reached");
    end
    $display("FIGURE virus_window_start_ns %0.3f", window_start_ns);
    $display("FIGURE virus_window_end_ns %0.3f", window_end_ns);
    final_checks();
  endtask

  function automatic bit [31:0] random_format();
    int type_code;
    type_code = $urandom_range(99) < 30 ? $urandom_range(14, 15) : $urandom_range(13);
    return {12'd0, 12'($urandom_range(255)), 2'b00, 2'($urandom), 4'(type_code)};
  endfunction

  // DESC_FORMAT of attributes 0 to 7 rewritten about every 50 cycles while vertices are in flight, from and to the
  // reserved types too. The model leaves only the rewritten attribute of a vertex in flight unchecked.
  task automatic formats_in_flight();
    bit [31:0] values[$];
    bit none[$];
    bit [31:0] format;
    int strides [8];
    int n;
    int writes;
    int checked;
    int unchecked;
    strides = '{0, 4, 8, 12, 16, 24, 64, 100};
    memory_special = 0;
    l2_order = 2;
    l2_latency_min = 10;
    l2_latency_max = 120;
    writes = 0;
    checked = checked_results;
    unchecked = unchecked_results;
    for (int phase = 0; phase < 3; phase++) begin
      wait_drained();
      wait_not_busy();
      apb_queue::set_attr_count($urandom_range(2, 8));
      for (int d = 0; d < 8; d++) begin
        format = random_format();
        apb_queue::set_descriptor(d, {8'h3E, 32'($urandom)}, strides[$urandom_range(7)], format[3:0], format[5:4] + 1, format[19:8]);
      end
      apb_sync();
      launch_ready_percent = 70;
      index_stream::hole_percent = 10;
      index_stream::gap_max = 1;
      index_stream::stream_values(values, 32'(100000 * phase), 1200, 20, 1, 30);
      index_stream::push_draw(values, none, phase, 0, 1, 1, 0);
      index_stream::clear_knobs();
      while (source_busy()) begin
        repeat ($urandom_range(10)) @(posedge clk);
        n = $urandom_range(7);
        apb_queue::write(12'h10C + 12'(16 * n), random_format());
        apb_sync();
        writes++;
      end
      wait_drained();
      launch_ready_percent = 100;
    end
    $display("formats in flight: %0d format writes during traffic, %0d attribute results checked, %0d left unchecked after a write", writes,
             checked_results - checked, unchecked_results - unchecked);
  endtask

  task automatic test_formats();
    int strides [16];
    bit [39:0] bases [16];
    int counts [4];
    int high_strides [8];
    bit [31:0] values[$];
    bit none[$];
    strides = '{0, 1, 2, 3, 4, 5, 8, 12, 16, 24, 36, 64, 100, 257, 1000, 2048};
    high_strides = '{2048, 2047, 1920, 1152, 1665, 255, 1408, 640};
    counts = '{1, 3, 5, 13};
    for (int n = 0; n < 16; n++) begin
      bases[n] = 0;
    end
    bases[13] = 40'hFF_FFFF_FF00;
    bases[14] = 40'h12_FFFF_FFC0;
    start_run(CORE_RESET_MIN + 4, 10);
    memory_special = 1;
    l2_order = 1;
    l2_latency_min = 20;
    l2_latency_max = 60;

    // every type with every component count, at offsets that cross lines
    for (int configuration = 0; configuration < 4; configuration++) begin
      wait_drained();
      wait_not_busy();
      apb_queue::set_attr_count(16);
      // the packed and reserved types ignore the component count, so they keep their first format
      for (int n = 0; n < 16; n++) begin
        if (n < 10 || configuration == 0) begin
          apb_queue::set_descriptor(n, bases[n], strides[n], n, ((n + configuration) % 4) + 1, (n * 37 + configuration * 1001 + 1) % 4096);
        end
      end
      apb_sync();
      index_stream::random_values(values, 24, 0, 4095);
      index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
    end

    // attribute counts that leave lanes unused
    for (int c = 0; c < 4; c++) begin
      wait_drained();
      wait_not_busy();
      apb_queue::set_attr_count(counts[c]);
      apb_sync();
      index_stream::random_values(values, 12, 0, 4095);
      index_stream::push_draw(values, none, 1, 0, 1, 1, 0);
    end

    // packed 3 x FP32 at stride 12 crosses a line every fifth or sixth vertex
    wait_drained();
    wait_not_busy();
    apb_queue::set_attr_count(4);
    apb_queue::set_descriptor(0, 0, 12, 9, 3, 0);
    apb_queue::set_descriptor(1, 0, 12, 9, 2, 4);
    apb_queue::set_descriptor(2, 0, 12, 8, 4, 2);
    apb_queue::set_descriptor(3, 0, 12, 0, 4, 9);
    apb_sync();
    index_stream::sequence_values(values, 0, 48);
    index_stream::push_draw(values, none, 0, 0, 1, 1, 0);

    // high bits of every descriptor field and of the index, with line data that depends on every address bit
    wait_drained();
    wait_not_busy();
    memory_special = 0;
    apb_queue::set_attr_count(16);
    for (int configuration = 0; configuration < 3; configuration++) begin
      for (int n = 0; n < 16; n++) begin
        apb_queue::set_descriptor(n, {4'hF, 36'({$urandom, $urandom})}, high_strides[(n + 3 * configuration) % 8], $urandom_range(13),
                                  $urandom_range(1, 4), 12'h800 | 12'($urandom));
      end
      apb_sync();
      values.delete();
      for (int i = 0; i < 20; i++) begin
        values.push_back($urandom | (32'(i % 8) << 29));
      end
      index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
      wait_drained();
      wait_not_busy();
    end
    formats_in_flight();
    final_checks();
  endtask

  task automatic test_topology();
    bit [31:0] values[$];
    bit restarts[$];
    bit none[$];
    start_run(CORE_RESET_MIN + 4, 10);
    l2_order = 1;
    l2_latency_min = 16;
    l2_latency_max = 48;
    apb_queue::set_descriptor(0, 40'h3000, 4, 9, 1, 0);
    apb_sync();

    // random draws of each topology, 3 being reserved and taken as a list
    index_stream::hole_percent = 25;
    index_stream::restart_percent = 10;
    index_stream::gap_max = 2;
    for (int t = 0; t < 4; t++) begin
      index_stream::random_values(values, 60, 0, 30);
      index_stream::push_draw(values, none, t, 0, 1, 1, 0);
    end
    index_stream::clear_knobs();

    // a draw of one beat, its end riding on its only triangle
    index_stream::push_beat(10, 11, 12, 99, 4'b0111, 4'b1000, 0, 1, 1);
    // an empty draw
    index_stream::push_beat(1, 2, 3, 4, 4'b0000, 4'b1111, 1, 1, 1);
    // a strip whose end of draw comes in a beat of its own
    index_stream::sequence_values(values, 1, 7);
    index_stream::push_draw(values, none, 1, 0, 1, 1, 1);
    // a list whose last beat leaves a partial triangle
    index_stream::push_beat(20, 21, 22, 23, 4'b1111, 4'b0000, 0, 1, 0);
    index_stream::push_beat(24, 0, 0, 0, 4'b0001, 4'b0000, 0, 0, 1);
    // a list whose last beat completes a triangle begun in the beat before
    index_stream::sequence_values(values, 30, 6);
    index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
    // duplicates inside a beat
    index_stream::push_beat(5, 5, 5, 5, 4'b1111, 4'b0000, 1, 1, 0);
    index_stream::push_beat(7, 8, 7, 8, 4'b1111, 4'b0000, 1, 0, 1);
    index_stream::push_beat(9, 9, 9, 1, 4'b1111, 4'b0000, 0, 1, 0);
    index_stream::push_beat(2, 9, 2, 2, 4'b1111, 4'b0000, 0, 0, 1);
    // restart on the first lane of a draw, and restart bits on empty lanes
    index_stream::push_beat(40, 41, 42, 43, 4'b1111, 4'b0001, 2, 1, 0);
    index_stream::push_beat(44, 45, 46, 47, 4'b0101, 4'b1010, 2, 0, 0);
    index_stream::push_beat(48, 49, 50, 51, 4'b1110, 4'b0011, 2, 0, 1);
    // restarts inside a fan and a strip
    index_stream::sequence_values(values, 60, 13);
    restarts = '{0, 0, 0, 0, 1, 0, 0, 1, 0, 0, 0, 0, 1};
    index_stream::push_draw(values, restarts, 2, 0, 1, 1, 0);
    index_stream::push_draw(values, restarts, 1, 0, 1, 1, 0);
    // beats after idx_last without idx_first continue the draw, each idx_last with its own end
    index_stream::push_beat(80, 81, 82, 83, 4'b1111, 4'b0000, 1, 1, 1);
    index_stream::push_beat(82, 83, 84, 85, 4'b1111, 4'b0000, 0, 0, 1);
    index_stream::push_beat(0, 0, 0, 0, 4'b0000, 4'b0000, 2, 0, 1);
    // a draw left open is closed by the next idx_first without an end of draw
    index_stream::push_beat(90, 91, 92, 93, 4'b1111, 4'b0000, 0, 1, 0);
    // extreme index values
    values = '{32'hFFFF_FFFF, 0, 32'h8000_0000, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 0};
    index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
    wait_drained();

    // long draws with hits, misses and releases
    index_stream::hole_percent = 10;
    index_stream::restart_percent = 3;
    index_stream::gap_max = 1;
    for (int t = 0; t < 3; t++) begin
      index_stream::random_values(values, 150, 100, 150);
      index_stream::push_draw(values, none, t, 0, 1, 1, 0);
    end
    index_stream::clear_knobs();
    final_checks();
  endtask

  task automatic test_backpressure();
    bit [31:0] values[$];
    bit none[$];
    start_run(CORE_RESET_MIN + 4, 10);
    apb_queue::set_attr_count(5);
    for (int n = 0; n < 4; n++) begin
      apb_queue::set_descriptor(n, 40'h9000, 16, 9, 1, 4 * n);
    end
    apb_queue::set_descriptor(4, 40'hA_0000, 4, 0, 4, 0);
    apb_sync();
    credit_delay_min = 1;
    credit_delay_max = CREDIT_RETURN;
    for (int phase = 0; phase < 6; phase++) begin
      l2_order = 0;
      l2_latency_min = 32;
      l2_latency_max = 32;
      case (phase)
        0: launch_ready_percent = 50;
        1: setup_ready_percent = 40;
        2: begin
          l2_arready_percent = 30;
          l2_arready_hold_until = cycle + 80;
          l2_order = 1;
          l2_latency_min = 20;
          l2_latency_max = 80;
        end
        3: begin
          // pauses long enough for every vertex of a line to retire before the next one coalesces with it
          index_stream::hole_percent = 30;
          index_stream::gap_max = 4;
          index_stream::pause_percent = 8;
          index_stream::pause_length = 100;
        end
        4: begin
          launch_ready_percent = 60;
          setup_ready_percent = 60;
          l2_arready_percent = 50;
          index_stream::gap_max = 2;
          l2_order = 2;
          l2_latency_min = 10;
          l2_latency_max = 100;
          l2_gap_percent = 20;
        end
        default: begin
          launch_hold_until = cycle + 300;
          setup_hold_until = cycle + 500;
        end
      endcase
      index_stream::stream_values(values, 32'(phase * 1000), 150, 15, 1, 20);
      index_stream::push_draw(values, none, phase % 3, 0, 1, 1, 0);
      wait_drained();
      launch_ready_percent = 100;
      setup_ready_percent = 100;
      l2_arready_percent = 100;
      l2_gap_percent = 0;
      index_stream::clear_knobs();
    end
    line_reuse_pressure();
    final_checks();
  endtask

  task automatic check_axi_error(input bit expect_error);
    bit [31:0] status;
    bit [31:0] low;
    bit [31:0] high;
    bit [39:0] seen;
    read_now(12'h004, status);
    if (status[1] !== expect_error) begin
      fail($sformatf("STATUS.axi_error %b, expected %b", status[1], expect_error));
    end
    if (expect_error) begin
      read_now(12'h014, low);
      read_now(12'h018, high);
      seen = {high[7:0], low};
      if (high[31:8] != 0) begin
        fail($sformatf("ERR_ADDR_HI %h has reserved bits set", high));
      end
      if (seen != error_beat_lines[0] && seen != error_completed_lines[0]) begin
        fail($sformatf("ERR_ADDR %h, expected the first line in error, %h", seen, error_beat_lines[0]));
      end
    end
  endtask

  // lines reused over several epochs while the shader stops for longer than a free scan. During a stop the
  // last-line registers move on from lines that waiting vertices still need, and the lines are scarce, so one
  // freed too early is read again for another address and shows as wrong data. In the last draw the reserved
  // types leave the first three groups one allocation at a time, so they never wait in the coalescing stage.
  task automatic line_reuse_pressure();
    bit [31:0] values[$];
    bit none[$];
    bit [39:0] base;
    l2_order = 2;
    l2_latency_min = 10;
    l2_latency_max = 40;
    l2_gap_percent = 0;
    apb_queue::set_attr_count(16);
    for (int variant = 0; variant < 5; variant++) begin
      wait_drained();
      wait_not_busy();
      for (int n = 0; n < 16; n++) begin
        base = 40'h3C_0000_0000 + 40'(n) * 40'h10_0000;
        if (variant == 4) begin
          if (n >= 12) begin
            apb_queue::set_descriptor(n, base, 128, 9, 4, 56);
          end else if (n % 4 < 2) begin
            apb_queue::set_descriptor(n, base + 40'(8 * ((5 * n) % 8)), 8, 9, 1, 0);
          end else begin
            apb_queue::set_descriptor(n, base, 8, 14, 1, 0);
          end
        end else if (n % 4 == variant) begin
          apb_queue::set_descriptor(n, base, 128, 9, 4, 56);
        end else begin
          apb_queue::set_descriptor(n, base + 40'(8 * ((5 * n) % 8)), 8, 9, 1, 0);
        end
      end
      apb_sync();
      index_stream::sequence_values(values, 32'(65536 * variant), variant < 4 ? 350 : 700);
      index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
      while (source_busy()) begin
        repeat ($urandom_range(20, 60)) @(posedge clk);
        launch_hold_until = cycle + 250;
        repeat (250) @(posedge clk);
      end
    end
    wait_drained();
  endtask

  // descriptors of different groups that read the same lines
  task automatic shared_line_draws();
    bit [31:0] values[$];
    bit none[$];
    bit [39:0] regions [4];
    int strides [5];
    int region;
    regions = '{40'h4D_0000_0000, 40'h4D_0000_2000, 40'h4D_0001_0000, 40'h4C_FFFF_FFC0};
    strides = '{0, 4, 8, 12, 16};
    l2_order = 2;
    l2_latency_min = 10;
    l2_latency_max = 120;

    // descriptors 1 and 9 read the same lines and descriptor 5 others, so a last-line register that holds the
    // line of another descriptor shows as wrong data
    wait_drained();
    wait_not_busy();
    apb_queue::set_attr_count(12);
    for (int n = 0; n < 12; n++) begin
      region = n % 4 == 1 ? (n == 5 ? 1 : 0) : 2 + (n % 2);
      apb_queue::set_descriptor(n, regions[region], 4, 9, 1, 4 * (n / 4));
    end
    apb_sync();
    index_stream::sequence_values(values, 32'h0010_0000, 96);
    index_stream::push_draw(values, none, 1, 0, 1, 1, 0);

    // random sharing over all sixteen descriptors, with pauses in the index stream
    for (int configuration = 0; configuration < 4; configuration++) begin
      wait_drained();
      wait_not_busy();
      apb_queue::set_attr_count(configuration == 0 ? 16 : 8 + 2 * configuration);
      for (int n = 0; n < 16; n++) begin
        apb_queue::set_descriptor(n, regions[$urandom_range(3)], strides[$urandom_range(4)], 9, $urandom_range(1, 4), $urandom_range(63));
      end
      apb_sync();
      index_stream::gap_max = 3;
      index_stream::pause_percent = 5;
      index_stream::pause_length = 20;
      index_stream::stream_values(values, 32'h0020_0000 + 32'(configuration * 4096), 80, 10, 1, 8);
      index_stream::push_draw(values, none, configuration % 3, 0, 1, 1, 0);
      index_stream::clear_knobs();
    end
    wait_drained();
  endtask

  // a line that no vertex and no last-line register refers to goes back to the free lines. After a core reset
  // descriptor 0 is left on line 60 and then turns reserved, so the next draw invalidates its register and
  // nothing fills it again. A draw that needs far more than 128 lines, with the L2 holding every beat back,
  // must then have all 128 lines reading at once.
  task automatic full_line_reads();
    bit [31:0] values[$];
    bit none[$];
    bit [39:0] base;
    bit [39:0] last_line;
    int last_id;
    int reads_before;
    int peak;
    longint unsigned window_end;
    base = 40'h6B_0000_0000;
    l2_order = 0;
    l2_latency_min = 32;
    l2_latency_max = 32;

    // from a core reset, twenty lines a vertex with descriptor 0 alone in group 0
    // no line can be freed before its data returns, so with the L2 holding it the lines go out in order and the
    // fourth vertex's attribute 0 takes line 60
    wait_drained();
    wait_not_busy();
    pulse_core_reset(CORE_RESET_MIN);
    apb_queue::set_attr_count(16);
    apb_queue::set_descriptor(0, base, 64, 9, 1, 0);
    for (int n = 1; n < 16; n++) begin
      if (n < 4) begin
        apb_queue::set_descriptor(n, base + 40'(n) * 40'h10_0000, 128, 14, 1, 0);
      end else if (n < 11) begin
        apb_queue::set_descriptor(n, base + 40'(n) * 40'h10_0000, 128, 9, 4, 56);
      end else begin
        apb_queue::set_descriptor(n, base + 40'(n) * 40'h10_0000, 128, 9, 1, 0);
      end
    end
    apb_sync();
    l2_latency_min = 300;
    l2_latency_max = 300;
    index_stream::sequence_values(values, 32'h0030_0000, 4);
    last_line = base + 40'(values[3]) * 40'd64;
    last_id = -1;
    index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
    window_end = cycle + 300;
    while (cycle < window_end && last_id < 0) begin
      @(posedge clk);
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1 && axi_araddr == last_line) begin
        last_id = int'(axi_arid);
      end
    end
    if (last_id != 60) begin
      fail($sformatf("testbench: attribute 0 of the fourth vertex read with ID %0d, expected line 60 after 60 reads from a core reset", last_id));
    end
    l2_latency_min = 32;
    l2_latency_max = 32;
    wait_drained();

    // reserved type, no read
    wait_not_busy();
    apb_queue::set_attr_count(1);
    apb_queue::set_descriptor(0, base, 64, 14, 1, 0);
    apb_sync();
    reads_before = l2_reads;
    index_stream::sequence_values(values, 32'h0031_0000, 48);
    index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
    wait_drained();
    if (l2_reads != reads_before) begin
      fail($sformatf("%0d line reads for a draw whose only attribute is of a reserved type", l2_reads - reads_before));
    end
    repeat (300) @(posedge clk);

    // fifteen attributes that cross lines, 30 lines a vertex
    wait_not_busy();
    apb_queue::set_attr_count(16);
    for (int n = 1; n < 16; n++) begin
      apb_queue::set_descriptor(n, base + 40'(n) * 40'h10_0000, 128, 9, 4, 56);
    end
    apb_sync();
    l2_latency_min = 1000;
    l2_latency_max = 1000;
    index_stream::sequence_values(values, 32'h0032_0000, 12);
    index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
    peak = 0;
    window_end = cycle + 900;
    while (cycle < window_end) begin
      @(posedge clk);
      if (l2_outstanding > peak) begin
        peak = l2_outstanding;
      end
    end
    $display("full line reads: %0d reads outstanding at most while the L2 held its data", peak);
    if (peak != 128) begin
      fail($sformatf("%0d line reads outstanding at most, with 360 lines needed and every line free before the draw", peak));
    end
    l2_latency_min = 32;
    l2_latency_max = 32;
    wait_drained();
  endtask

  task automatic test_rchannel();
    bit [31:0] values[$];
    bit none[$];
    bit [31:0] status;
    bit [39:0] base;
    start_run(CORE_RESET_MIN + 4, 10);
    base = 40'h5A_0000_1000;
    apb_queue::set_attr_count(4);
    apb_queue::set_descriptor(0, base, 24, 9, 2, 0);
    apb_queue::set_descriptor(1, base, 24, 9, 2, 8);
    apb_queue::set_descriptor(2, base, 24, 4, 3, 16);
    apb_queue::set_descriptor(3, base, 24, 8, 4, 60);
    apb_sync();
    credit_delay_min = 1;
    credit_delay_max = CREDIT_RETURN;

    // interleaved beats with errors
    l2_order = 2;
    l2_latency_min = 10;
    l2_latency_max = 150;
    l2_gap_percent = 20;
    error_one_in = 5;
    error_salt = 1;
    error_beat_lines.delete();
    error_completed_lines.delete();
    index_stream::stream_values(values, 0, 150, 10, 1, 12);
    index_stream::push_draw(values, none, 1, 0, 1, 1, 0);
    wait_drained();
    check_axi_error(error_beat_lines.size() > 0);
    apb_queue::write(12'h004, 32'h1);
    read_now(12'h004, status);
    if (status[1] !== (error_beat_lines.size() > 0)) begin
      fail("a write of 1 to STATUS.busy changed STATUS.axi_error");
    end
    apb_queue::write(12'h004, 32'h2);
    read_now(12'h004, status);
    if (status[1] !== 1'b0) begin
      fail("STATUS.axi_error not cleared by a write of 1");
    end

    // whole lines out of order, no errors
    error_one_in = 0;
    error_beat_lines.delete();
    error_completed_lines.delete();
    l2_order = 1;
    l2_gap_percent = 0;
    index_stream::stream_values(values, 5000, 100, 10, 1, 12);
    index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
    wait_drained();
    check_axi_error(0);

    // errors again after the clear
    error_one_in = 4;
    error_salt = 2;
    l2_order = 2;
    l2_gap_percent = 30;
    index_stream::stream_values(values, 9000, 100, 10, 1, 12);
    index_stream::push_draw(values, none, 2, 0, 1, 1, 0);
    wait_drained();
    check_axi_error(error_beat_lines.size() > 0);
    if (error_beat_lines.size() == 0) begin
      fail("testbench: the L2 returned no error response");
    end
    error_one_in = 0;
    l2_gap_percent = 0;

    shared_line_draws();
    full_line_reads();
    final_checks();
  endtask

  // every descriptor field, ATTR_COUNT and RELEASE_AHEAD written and read back twice, the second time with the
  // complement in the opposite order, so that each bit is seen at both levels and no write reaches another field
  task automatic register_sweep();
    bit [31:0] word [4];
    bit [11:0] address;
    int n;
    int attr_values [2];
    int release_values [2];
    attr_values = '{5, 10};
    release_values = '{11, 20};
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < 16; step++) begin
        n = pass == 0 ? step : 15 - step;
        for (int field = 0; field < 4; field++) begin
          word[field] = 32'(model::mix64(64'(4 * n + field) ^ 64'h5EED_0000));
          if (pass == 1) begin
            word[field] = ~word[field];
          end
        end
        word[2] = {21'd0, word[2][10:0]};
        for (int f = 0; f < 4; f++) begin
          address = 12'h100 + 12'(16 * n + 4 * (pass == 0 ? f : 3 - f));
          apb_queue::write(address, word[address[3:2]]);
        end
      end
      apb_queue::write(12'h008, attr_values[pass]);
      apb_queue::write(12'h00C, release_values[pass]);
      for (int a = 12'h100; a < 12'h200; a += 4) begin
        apb_queue::read(12'(a));
      end
      apb_queue::read(12'h008);
      apb_queue::read(12'h00C);
    end

    // top bits of the stride and of ATTR_COUNT
    for (int d = 0; d < 16; d++) begin
      apb_queue::write(12'h108 + 12'(16 * d), 2048);
    end
    apb_queue::write(12'h008, 16);
    for (int d = 0; d < 16; d++) begin
      apb_queue::read(12'h108 + 12'(16 * d));
    end
    apb_queue::read(12'h008);
    apb_queue::write(12'h008, 1);
    apb_sync();
  endtask

  // pipeline statistics

  function automatic bit [11:0] counter_address(int k);
    return COUNTER_BASE + 12'(4 * k);
  endfunction

  task automatic expect_counter(input int k, input bit [31:0] expected, input string when);
    bit [31:0] data;
    read_now(counter_address(k), data);
    if (data !== expected) begin
      fail($sformatf("counter %h %s: %h, expected %h", counter_address(k), when, data, expected));
    end
  endtask

  // index beats of hits on lanes 0 to 3 with a restart on every lane, so no triangle forms; lane counts 1 to 4 in turn
  function automatic void push_lane_ruler(int beats);
    bit [3:0] masks [4];
    masks = '{4'b0001, 4'b0011, 4'b0111, 4'b1111};
    for (int b = 0; b < beats; b++) begin
      index_stream::push_beat(0, 1, 2, 3, masks[(b * 3) % 4], 4'hF, 1, 0, 0);
    end
  endfunction

  // a write of each strobe pattern into a dense run of counted transfers, then a read of the settled count
  task automatic meet_counter(input int k);
    bit [31:0] warm[$];
    bit [31:0] values[$];
    bit none[$];
    bit [3:0] strobes [4];
    strobes = '{4'hF, 4'h0, 4'b1110, 4'b0001};
    for (int s = 0; s < 4; s++) begin
      wait_drained();
      wait_not_busy();
      case (k)
        0: push_lane_ruler(160);
        1: begin
          // an all-hit strip on four warm slots gives setup one triangle a cycle
          pulse_core_reset(CORE_RESET_MIN);
          apb_queue::configure_stream(40'hD000, 1);
          apb_sync();
          warm = '{32'd0, 32'd7, 32'd14, 32'd21};
          index_stream::push_draw(warm, none, 1, 0, 1, 0, 0);
          wait_drained();
          index_stream::pick_values(values, warm, 160);
          index_stream::push_draw(values, none, 1, 0, 0, 1, 0);
        end
        default: begin
          index_stream::sequence_values(values, 32'h0010_0000 + 32'(s * 4096), 200);
          index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
        end
      endcase
      repeat (k == 2 ? 60 : 12) @(posedge clk);
      apb_queue::write(counter_address(k), 32'h0100_0000 * 32'(s + 1) + 32'h0000_8000, strobes[s]);
      apb_queue::read(counter_address(k));
      apb_sync();
      wait_drained();
      apb_queue::read(counter_address(k));
      apb_sync();
      if (k == 2) begin
        // the miss stream used other slots, so the four warm ones are fetched again
        pulse_core_reset(CORE_RESET_MIN);
        index_stream::push_beat(0, 1, 2, 3, 4'hF, 4'hF, 1, 1, 0);
      end
    end
  endtask

  task automatic statistics_meeting();
    wait_drained();
    wait_not_busy();
    pulse_core_reset(CORE_RESET_MIN);
    apb_queue::configure_stream(40'hD000, 1);
    apb_sync();
    // the first four misses after a core reset keep their slots, so later beats of 0 to 3 hit
    index_stream::push_beat(0, 1, 2, 3, 4'hF, 4'hF, 1, 1, 0);
    for (int k = 0; k < COUNTERS; k++) begin
      meet_counter(k);
    end
    wait_drained();
  endtask

  // the map edges around the counters, and strobed writes of each counter with the ports idle
  task automatic statistics_map();
    bit [31:0] data;
    for (int k = 0; k < COUNTERS; k++) begin
      apb_queue::write(counter_address(k), 32'hA5A5_0F00 + 32'(k));
      apb_queue::read(counter_address(k));
      apb_queue::write(counter_address(k), 32'h1234_5678, 4'b0110);
      apb_queue::read(counter_address(k));
      apb_queue::write(counter_address(k), 32'hFFFF_FFFF, 4'b0000);
      apb_queue::read(counter_address(k));
    end
    apb_queue::read(12'h027);
    apb_queue::write(12'h028, 32'hFFFF_FFFF);
    apb_queue::read(12'h028);
    apb_queue::write(12'h0FF, 32'hFFFF_FFFF);
    apb_queue::read(12'h0FF);
    for (int k = 0; k < COUNTERS; k++) begin
      expect_counter(k, {8'hA5, 16'h3456, 8'(k)}, "after writes outside the map");
      apb_queue::write(counter_address(k), 0);
      apb_queue::read(counter_address(k));
    end
    apb_sync();
  endtask

  // each counter preset near the top, then all-hit beats of four lanes carry it through zero
  task automatic statistics_wrap_preset();
    apb_queue::write(counter_address(0), 32'hFFFF_FFF0);
    apb_queue::write(counter_address(1), 32'hFFFF_FFF0);
    apb_queue::write(counter_address(2), 32'hFFFF_FFFE);
    for (int k = 0; k < COUNTERS; k++) begin
      apb_queue::read(counter_address(k));
    end
    apb_sync();
  endtask

  task automatic statistics_wrap_check();
    bit [31:0] data;
    for (int k = 0; k < COUNTERS; k++) begin
      read_now(counter_address(k), data);
      if (data >= 32'hFFFF_FFF0) begin
        fail($sformatf("counter %h did not wrap: %h", counter_address(k), data));
      end
    end
  endtask

  // an all-hit draw while setup holds ready low: busy falls with triangles queued, and the count follows setup
  task automatic statistics_setup_held();
    bit [31:0] values[$];
    bit none[$];
    bit [31:0] data;
    int queued;
    wait_drained();
    wait_not_busy();
    pulse_core_reset(CORE_RESET_MIN);
    apb_queue::configure_stream(40'hB000, 1);
    apb_sync();
    setup_hold_until = cycle + 2000;
    for (int i = 0; i < 40; i++) begin
      values.push_back(32'(i % 4));
    end
    index_stream::push_draw(values, none, 1, 0, 1, 1, 0);
    while (source_busy()) begin
      @(posedge clk);
    end
    wait_not_busy();
    queued = expected_setup.size();
    for (int k = 0; k < COUNTERS; k++) begin
      apb_queue::read(counter_address(k));
    end
    apb_sync();
    if (cycle >= setup_hold_until || queued == 0) begin
      fail("testbench: no triangle waited for setup when the counters were read");
    end
    setup_hold_until = cycle;
    wait_drained();
    for (int k = 0; k < COUNTERS; k++) begin
      apb_queue::read(counter_address(k));
    end
    apb_sync();
  endtask

  // each reset alone with the ports idle: a core reset clears every counter, an APB reset keeps them
  task automatic statistics_idle_resets();
    bit [31:0] data;
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        wait_drained();
        wait_not_busy();
        for (int j = 0; j < COUNTERS; j++) begin
          apb_queue::write(counter_address(j), 32'h0000_0100 * 32'(j + 1) + 32'(k));
        end
        apb_sync();
        if (kind == 0) begin
          fork
            pulse_core_reset(CORE_RESET_MIN);
            begin
              repeat (3) @(posedge clk);
              // waits through the reset and is performed in the first cycle the core allows
              apb_queue::read(counter_address(k), 1);
            end
          join
        end else begin
          pulse_apb_reset(APB_RESET_MIN);
          apb_queue::read(counter_address(k), 1);
        end
        apb_sync();
        data = apb_queue::last_data;
        if (kind == 0 && data != 0) begin
          fail($sformatf("counter %h reads %h after a core reset with the ports idle", counter_address(k), data));
        end
        if (kind == 1 && data != 32'h0000_0100 * 32'(k + 1) + 32'(k)) begin
          fail($sformatf("counter %h reads %h after an APB reset alone", counter_address(k), data));
        end
        for (int j = 0; j < COUNTERS; j++) begin
          apb_queue::read(counter_address(j));
        end
        apb_sync();
      end
    end
  endtask

  // each reset alone in mid-traffic, with a counter read as the first access after it
  task automatic statistics_traffic_resets();
    bit [31:0] values[$];
    bit none[$];
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        wait_drained();
        wait_not_busy();
        apb_queue::configure_stream(40'hC000, 4);
        apb_sync();
        index_stream::stream_values(values, 32'(8000 + 1000 * (3 * kind + k)), 200, 30, 1, 24);
        index_stream::push_draw(values, none, k, 0, 1, 1, 0);
        repeat (80 + 20 * k) @(posedge clk);
        if (kind == 0) begin
          fork
            pulse_core_reset(CORE_RESET_MIN);
            begin
              repeat (3) @(posedge clk);
              flush_source();
              index_stream::random_values(values, 24, 0, 30);
              index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
              apb_queue::read(counter_address(k), 1);
            end
          join
        end else begin
          pulse_apb_reset(APB_RESET_MIN);
          apb_queue::read(counter_address(k), 1);
        end
        for (int j = 0; j < COUNTERS; j++) begin
          apb_queue::read(counter_address(j));
        end
        apb_sync();
      end
    end
    wait_drained();
  endtask

  task automatic test_apb();
    bit [31:0] data;
    bit [31:0] values[$];
    bit none[$];
    bit [11:0] unmapped [6];
    start_run(CORE_RESET_MIN + 4, 10);

    // reset values; STATUS and the error address are checked here, the rest against the model
    read_now(12'h004, data);
    if (data != 0) begin
      fail($sformatf("STATUS after reset %h", data));
    end
    read_now(12'h014, data);
    if (data != 0) begin
      fail($sformatf("ERR_ADDR_LO after reset %h", data));
    end
    read_now(12'h018, data);
    if (data != 0) begin
      fail($sformatf("ERR_ADDR_HI after reset %h", data));
    end
    apb_queue::read(12'h000);
    apb_queue::read(12'h008);
    apb_queue::read(12'h00C);
    apb_queue::read(12'h010);
    for (int n = 0; n < 16; n++) begin
      for (int r = 0; r < 4; r++) begin
        apb_queue::read(12'h100 + 12'(16 * n + 4 * r));
      end
    end
    register_sweep();

    // field widths and reserved bits
    apb_queue::write(12'h130, 32'hFFFF_FFFF);
    apb_queue::read(12'h130);
    apb_queue::write(12'h134, 32'hFFFF_FFFF);
    apb_queue::read(12'h134);
    apb_queue::write(12'h138, 2048);
    apb_queue::write(12'h138, 2049);
    apb_queue::write(12'h138, 4095);
    apb_queue::read(12'h138);
    apb_queue::write(12'h13C, 32'hFFFF_FFFF);
    apb_queue::read(12'h13C);

    // byte strobes, with the range checked on the merged value
    apb_queue::write(12'h130, 32'h1234_5678, 4'b0101);
    apb_queue::read(12'h130);
    apb_queue::write(12'h138, 32'h0000_0700, 4'b0010);
    apb_queue::write(12'h138, 32'h0000_0009, 4'b0001);
    apb_queue::write(12'h138, 32'h0000_0900, 4'b0010);
    apb_queue::read(12'h138);
    apb_queue::write(12'h00C, 32'h0000_0000, 4'b0000);
    apb_queue::write(12'h13C, 32'hAB12_3456, 4'b1010);
    apb_queue::read(12'h13C);

    // legal ranges
    apb_queue::write(12'h008, 0);
    apb_queue::write(12'h008, 17);
    apb_queue::write(12'h008, 31);
    apb_queue::write(12'h008, 16);
    apb_queue::read(12'h008);
    apb_queue::write(12'h008, 1);
    apb_queue::write(12'h00C, 3);
    apb_queue::write(12'h00C, SLOTS - 3);
    apb_queue::write(12'h00C, 63);
    apb_queue::write(12'h00C, 0);
    apb_queue::write(12'h00C, 4);
    apb_queue::read(12'h00C);
    apb_queue::write(12'h00C, SLOTS - 4);
    apb_queue::read(12'h00C);
    apb_queue::write(12'h00C, 16);

    // read-only and unmapped addresses
    apb_queue::write(12'h000, 0);
    apb_queue::write(12'h010, 5);
    apb_queue::write(12'h014, 32'hFFFF_FFFF);
    apb_queue::write(12'h018, 32'hFF);
    apb_queue::read(12'h000);
    apb_queue::read(12'h010);
    read_now(12'h014, data);
    if (data != 0) begin
      fail($sformatf("ERR_ADDR_LO took a write: %h", data));
    end
    unmapped = '{12'h028, 12'h0FF, 12'h0FC, 12'h200, 12'h7F0, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_queue::write(unmapped[i], 32'hFFFF_FFFF);
      apb_queue::read(unmapped[i]);
    end

    // address bits 1 and 0 are ignored
    apb_queue::read(12'h00F);
    apb_queue::write(12'h00D, 20);
    apb_queue::read(12'h00C);
    apb_queue::write(12'h00E, 16);
    apb_sync();
    statistics_map();

    // accesses during traffic
    apb_queue::configure_stream(40'hD000, 4);
    apb_sync();
    l2_order = 2;
    l2_latency_min = 20;
    l2_latency_max = 60;
    index_stream::stream_values(values, 0, 400, 20, 1, 24);
    index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
    for (int round = 0; round < 2; round++) begin
      apb_queue::read(12'h004);
      apb_queue::read(12'h000);
      apb_queue::write(12'h00C, 4);
      apb_queue::read(12'h00C);
      apb_queue::read(12'h004);
      apb_queue::write(12'h00C, SLOTS - 4);
      apb_queue::write(12'h00C, 3);
      apb_queue::write(12'h00C, SLOTS - 3);
      apb_queue::read(12'h00C);
      // descriptor 15 is not used while ATTR_COUNT is 4
      apb_queue::write(12'h1F8, 100 + round);
      apb_queue::read(12'h1F8);
      apb_queue::read(12'h300);
      apb_queue::write(12'h010, 7);
      apb_queue::read(12'h010);
      apb_queue::write(12'h00C, 20);
      apb_queue::read(12'h004);
      apb_sync();
    end
    wait_drained();

    // release ahead at both ends of its range: the warm-up fits, so every later index hits. Only a core reset
    // guarantees that the first SLOTS - RELEASE_AHEAD misses keep their slots, so each phase starts with one.
    l2_order = 0;
    l2_latency_min = 32;
    l2_latency_max = 32;
    wait_not_busy();
    pulse_core_reset(CORE_RESET_MIN);
    apb_queue::configure_stream(40'hD000, 4);
    apb_queue::set_release_ahead(4);
    apb_sync();
    hit_draw(1, SLOTS - 4, 80, 0, 32'h0040_0000);
    wait_not_busy();
    pulse_core_reset(CORE_RESET_MIN);
    apb_queue::configure_stream(40'hD000, 4);
    apb_queue::set_release_ahead(SLOTS - 4);
    apb_sync();
    hit_draw(2, 4, 80, 0, 32'h0050_0000);
    wait_not_busy();
    apb_queue::set_release_ahead(20);
    statistics_meeting();
    final_checks();
  endtask

  // the shortest stream that release 1.2 got wrong, a strip of one triangle continued after idx_last, and the same
  // over two beats and in each topology; the second pass holds setup_ready low across every boundary
  task automatic boundary_directed();
    int triangles_before;
    for (int pass = 0; pass < 2; pass++) begin
      wait_drained();
      wait_not_busy();
      triangles_before = triangles_seen;
      if (pass == 1) begin
        setup_hold_until = cycle + 300;
      end

      // strip
      index_stream::push_beat(10, 11, 12, 0, 4'b0111, 4'b0000, 1, 1, 1);
      index_stream::push_beat(13, 14, 15, 16, 4'b1111, 4'b0000, 0, 0, 1);
      index_stream::push_beat(20, 21, 22, 23, 4'b1111, 4'b0000, 1, 1, 0);
      index_stream::push_beat(24, 0, 0, 0, 4'b0001, 4'b0000, 2, 0, 1);
      index_stream::push_beat(25, 26, 27, 28, 4'b1111, 4'b0000, 0, 0, 0);
      index_stream::push_beat(29, 0, 0, 0, 4'b0001, 4'b0000, 2, 0, 1);

      // list with one and two vertices dropped at idx_last
      index_stream::push_beat(30, 31, 32, 33, 4'b1111, 4'b0000, 0, 1, 1);
      index_stream::push_beat(34, 35, 36, 37, 4'b1111, 4'b0000, 1, 0, 1);
      index_stream::push_beat(38, 39, 0, 0, 4'b0011, 4'b0000, 3, 1, 1);
      index_stream::push_beat(40, 41, 42, 0, 4'b0111, 4'b0000, 2, 0, 1);

      // fan with its first vertex held at idx_last
      index_stream::push_beat(50, 51, 52, 53, 4'b1111, 4'b0000, 2, 1, 1);
      index_stream::push_beat(54, 55, 56, 57, 4'b1111, 4'b0000, 1, 0, 1);
      index_stream::push_beat(58, 0, 0, 0, 4'b0001, 4'b0000, 2, 1, 1);
      index_stream::push_beat(59, 60, 61, 0, 4'b0111, 4'b0000, 0, 0, 1);
      wait_drained();
      if (triangles_seen - triangles_before != 17) begin
        fail($sformatf("testbench: %0d triangles from the directed draw boundaries, expected 17", triangles_seen - triangles_before));
      end
    end
  endtask

  // random sequences, each reaching one draw boundary in one primitive state, until each has been seen with
  // setup_ready low at least once
  task automatic boundary_random();
    int rounds;
    wait_drained();
    wait_not_busy();
    apb_queue::configure_stream(40'hE000, 1);
    apb_sync();
    l2_order = 2;
    l2_latency_min = 10;
    l2_latency_max = 60;
    setup_ready_percent = 50;
    launch_ready_percent = 80;
    if (draw_boundaries::dropped_state >= 0) begin
      $display("draw boundaries: state %s left out of the stream", draw_boundaries::state_names[draw_boundaries::dropped_state]);
    end
    rounds = 0;
    while (rounds < 8 && !draw_boundaries::covered()) begin
      draw_boundaries::push_round();
      wait_drained();
      rounds++;
    end
    setup_ready_percent = 100;
    launch_ready_percent = 100;
    $display("draw boundaries: %0d random sequences in %0d rounds", draw_boundaries::sequences, rounds);
    draw_boundaries::report();
  endtask

  // ATTR_COUNT written from 10 to 3 after the block has issued k reads for a beat of four vertices (k = 1 to 40),
  // with AR held low from the k-th read until the write has completed. Every attribute needs a line of its own, so
  // the write lands between the groups of some vertex.
  task automatic attr_count_in_flight();
    int misfits;
    int waited;
    wait_drained();
    wait_not_busy();
    l2_order = 0;
    l2_latency_min = 32;
    l2_latency_max = 32;
    for (int n = 0; n < 12; n++) begin
      apb_queue::set_descriptor(n, 40'(n + 1) << 32, 2048, 9, 4, 0);
    end
    for (int k = 1; k <= 40; k++) begin
      wait_drained();
      wait_not_busy();
      apb_queue::set_attr_count(10);
      apb_sync();
      misfits = misfit_vertices;
      l2_read_limit = l2_reads + k;
      index_stream::push_beat(1000, 1001, 1002, 1003, 4'hF, 4'h0, 0, 1, 1);
      waited = 0;
      while (l2_reads < l2_read_limit && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (l2_reads < l2_read_limit) begin
        fail($sformatf("testbench: only %0d of %0d line reads issued for four vertices of ten attributes", l2_reads + k - l2_read_limit, k));
      end
      attr_count_old = 10;
      attr_count_new = 3;
      attr_count_doubt = 1;
      apb_queue::set_attr_count(3);
      apb_sync();
      l2_read_limit = 32'h7FFF_FFFF;
      wait_drained();
      attr_count_doubt = 0;
      if (misfit_vertices != misfits) begin
        $display("ATTR_COUNT written after %0d reads: %0d vertices fit neither count", k, misfit_vertices - misfits);
      end
    end
    $display("ATTR_COUNT written in flight: %0d vertices with the old count, %0d with the new, %0d with neither", fit_old_vertices,
             fit_new_vertices, misfit_vertices);
    wait_not_busy();
    apb_queue::set_attr_count(1);
    apb_sync();
  endtask

  task automatic test_draws();
    bit [31:0] values[$];
    bit none[$];
    bit [31:0] status;
    start_run(CORE_RESET_MIN + 4, 10);
    if (boundary_part != "") begin
      if (boundary_part != "random") begin
        boundary_directed();
      end
      if (boundary_part != "directed") begin
        boundary_random();
      end
      final_checks();
      return;
    end
    l2_order = 1;
    l2_latency_min = 20;
    l2_latency_max = 40;
    apb_queue::set_attr_count(3);
    apb_queue::set_descriptor(0, 40'h2_0000, 4, 9, 1, 0);
    apb_queue::set_descriptor(1, 40'h3_0000, 4, 0, 4, 0);
    apb_queue::set_descriptor(2, 40'h4_0000, 4, 5, 2, 0);
    apb_sync();

    // STATUS.busy during a draw, with launches held so that misses stay pending, and after it
    index_stream::sequence_values(values, 0, 40);
    launch_hold_until = cycle + 400;
    index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
    repeat (40) @(posedge clk);
    read_now(12'h004, status);
    if (status[0] !== 1'b1) begin
      fail("STATUS.busy reads 0 while accepted misses wait for launch");
    end
    wait_drained();
    wait_not_busy();

    // new data at the same addresses; the first vertex shares a line with the last one read
    memory_generation++;
    values.reverse();
    index_stream::push_draw(values, none, 1, 0, 1, 1, 0);
    wait_drained();
    wait_not_busy();

    // draws back to back with overlapping indices
    index_stream::random_values(values, 40, 100, 130);
    index_stream::push_draw(values, none, 1, 0, 1, 1, 0);
    index_stream::random_values(values, 40, 110, 140);
    index_stream::push_draw(values, none, 2, 0, 1, 1, 0);
    index_stream::push_beat(120, 121, 122, 0, 4'b0111, 4'b0000, 0, 1, 1);
    index_stream::push_beat(0, 0, 0, 0, 4'b0000, 4'b0000, 0, 1, 1);
    index_stream::random_values(values, 30, 100, 140);
    index_stream::push_draw(values, none, 0, 0, 1, 1, 1);
    wait_drained();

    // attribute count and descriptors changed between draws
    wait_not_busy();
    apb_queue::set_attr_count(9);
    apb_queue::set_descriptor(3, 40'h5_0000, 8, 8, 4, 0);
    apb_queue::set_descriptor(4, 40'h5_0000, 8, 10, 4, 0);
    apb_queue::set_descriptor(5, 40'h5_0000, 8, 3, 2, 6);
    apb_queue::set_descriptor(6, 40'h6_0000, 12, 9, 3, 0);
    apb_queue::set_descriptor(7, 40'h6_0000, 12, 14, 4, 0);
    apb_queue::set_descriptor(8, 40'h6_0000, 12, 7, 1, 2);
    apb_sync();
    index_stream::random_values(values, 40, 0, 60);
    index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
    wait_drained();
    wait_not_busy();
    memory_generation++;
    apb_queue::set_attr_count(1);
    apb_sync();
    index_stream::push_draw(values, none, 2, 0, 1, 1, 0);
    attr_count_in_flight();
    boundary_directed();
    boundary_random();
    final_checks();
  endtask

  task automatic test_credits();
    bit [31:0] values[$];
    bit restarts[$];
    bit none[$];
    int release_values [3];
    start_run(CORE_RESET_MIN + 4, 10);
    apb_queue::set_descriptor(0, 40'hB000, 4, 9, 1, 0);
    apb_sync();
    credit_delay_min = CREDIT_RETURN;
    credit_delay_max = CREDIT_RETURN;

    // a strip restarted after every two indices forms no triangle, only tokens
    l2_order = 1;
    l2_latency_min = 150;
    l2_latency_max = 200;
    index_stream::sequence_values(values, 0, 200);
    restarts.delete();
    for (int i = 0; i < 200; i++) begin
      restarts.push_back(i % 2 == 0);
    end
    index_stream::push_draw(values, restarts, 1, 0, 1, 1, 0);
    wait_drained();

    // fans, strips and split list triangles longer than SLOTS, hitting the oldest live vertices
    release_values = '{20, 4, SLOTS - 4};
    l2_latency_min = 60;
    l2_latency_max = 100;
    for (int r = 0; r < 3; r++) begin
      wait_not_busy();
      apb_queue::set_release_ahead(release_values[r]);
      apb_sync();
      for (int t = 0; t < 3; t++) begin
        index_stream::hole_percent = t == 1 ? 0 : 30;
        index_stream::stream_values(values, 32'(10000 * (r + 1) + 1000 * t), 70, 20, SLOTS - release_values[r] - 2, SLOTS - release_values[r] + 2);
        index_stream::push_draw(values, none, 2 - t, 0, 1, 1, 0);
      end
      index_stream::clear_knobs();
      wait_drained();
    end
    wait_not_busy();
    apb_queue::set_release_ahead(20);
    final_checks();
  endtask

  // resets

  task automatic test_resets();
    bit [31:0] values[$];
    bit none[$];
    start_run(CORE_RESET_MIN, APB_RESET_MIN);
    apb_queue::configure_stream(40'hC000, 4);
    apb_sync();
    l2_order = 2;
    l2_latency_min = 60;
    l2_latency_max = 90;
    setup_ready_percent = 50;
    credit_delay_min = 1;
    credit_delay_max = CREDIT_RETURN;

    // core reset alone, shortest length, with reads and tokens outstanding
    index_stream::stream_values(values, 0, 400, 20, 1, 24);
    index_stream::push_draw(values, none, 1, 0, 1, 1, 0);
    repeat (220) @(posedge clk);
    $display("core reset at cycle %0d with %0d reads outstanding and %0d credits due", cycle, l2_outstanding, credit_due.size());
    if (l2_outstanding == 0) begin
      fail("testbench: no read outstanding when the core reset was asserted");
    end
    fork
      pulse_core_reset(CORE_RESET_MIN);
      begin
        repeat (3) @(posedge clk);
        flush_source();
        // the next draw waits on the port through the reset, so it is offered in the first cycle after
        index_stream::random_values(values, 24, 0, 30);
        index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
        // an access that starts in core reset waits and is then performed on the reset registers
        apb_queue::write(12'h00C, 20, 4'hF, 1);
      end
    join
    apb_queue::read(12'h00C);
    apb_queue::read(12'h008);
    apb_queue::read(12'h100);
    apb_sync();
    wait_drained();

    // APB reset alone in mid-traffic; the core and its registers keep running
    wait_not_busy();
    apb_queue::configure_stream(40'hC000, 4);
    apb_sync();
    index_stream::stream_values(values, 2000, 300, 20, 1, 24);
    index_stream::push_draw(values, none, 2, 0, 1, 1, 0);
    repeat (100) @(posedge clk);
    apb_queue::read(12'h000);
    repeat (2) @(posedge pclk);
    pulse_apb_reset(APB_RESET_MIN);
    // an access in the first cycle after the APB reset ends
    apb_queue::write(12'h00C, 12, 4'hF, 1);
    apb_queue::read(12'h00C);
    apb_queue::read(12'h008);
    apb_queue::read(12'h108);
    apb_sync();
    wait_drained();

    // both resets together at their shortest length, in mid-traffic
    index_stream::stream_values(values, 4000, 300, 20, 1, 24);
    index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
    repeat (150) @(posedge clk);
    fork
      pulse_core_reset(CORE_RESET_MIN);
      pulse_apb_reset(APB_RESET_MIN);
      begin
        repeat (3) @(posedge clk);
        flush_source();
        index_stream::random_values(values, 16, 0, 20);
        index_stream::push_draw(values, none, 2, 0, 1, 1, 0);
      end
    join
    apb_queue::read(12'h00C, 1);
    apb_queue::read(12'h008);
    apb_sync();
    wait_drained();

    // a longer core reset that cuts an APB write in flight
    apb_queue::configure_stream(40'hE000, 4);
    apb_sync();
    index_stream::stream_values(values, 6000, 200, 20, 1, 24);
    index_stream::push_draw(values, none, 1, 0, 1, 1, 0);
    repeat (120) @(posedge clk);
    apb_queue::write(12'h00C, 12);
    repeat (20) @(posedge clk);
    fork
      pulse_core_reset(2 * CORE_RESET_MIN);
      begin
        repeat (4) @(posedge clk);
        flush_source();
      end
    join
    // a read in the first cycle after the core reset ends
    apb_queue::read(12'h00C);
    apb_sync();
    index_stream::random_values(values, 30, 0, 40);
    index_stream::push_draw(values, none, 0, 0, 1, 1, 0);
    wait_drained();
    setup_ready_percent = 100;
    statistics_traffic_resets();
    statistics_idle_resets();
    final_checks();
  endtask

  task automatic test_reset_sweep();
    int length;
    longint unsigned begin_cycle;
    int value;
    start_run(CORE_RESET_MIN, APB_RESET_MIN);

    // length of one transfer in pclk cycles
    begin_cycle = pcycle;
    apb_queue::write(12'h00C, 20);
    apb_sync();
    length = int'(pcycle - begin_cycle);
    $display("one APB write takes %0d pclk cycles", length);

    // a reset asserted in each cycle of a transfer: APB alone, core alone, both
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= length + 2; offset++) begin
        value = 4 + (offset * 3 + kind * 5) % (SLOTS - 8);
        @(posedge pclk);
        #(1ns);
        apb_queue::write(12'h00C, value);
        repeat (offset + 1) @(posedge pclk);
        #(1ns + 3ns * ((offset + kind) % 3));
        fork
          if (kind != 1) begin
            presetn = 0;
            repeat (APB_RESET_MIN) @(posedge pclk);
            #(3ns);
            presetn = 1;
          end
          if (kind != 0) begin
            rst_n = 0;
            core_reset_falls++;
            repeat (CORE_RESET_MIN) @(posedge clk);
            #(clk_high / 2);
            rst_n = 1;
          end
        join
        // an access in the first cycle after the reset ends
        apb_queue::read(12'h00C, kind != 1);
        apb_sync();
      end
    end
    final_checks();
  endtask

  initial begin
    int dropped;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    void'($value$plusargs("error_limit=%d", error_limit));
    // one part of the draw boundaries alone, and a primitive state left out of their stream
    void'($value$plusargs("boundaries=%s", boundary_part));
    if ($value$plusargs("drop_state=%d", dropped)) begin
      draw_boundaries::dropped_state = dropped;
    end
    if ($test$plusargs("trace")) begin
      trace = 1;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    clk_high = real'($rtoi(period_ns * 500.0)) * 1ps;
    clk_low = real'($rtoi(period_ns * 1000.0 + 0.5)) * 1ps - clk_high;
    fork
      forever begin
        #(clk_low);
        clk = 1;
        #(clk_high);
        clk = 0;
      end
      begin
        // pclk runs at an odd phase to clk
        #(3.217ns);
        forever begin
          pclk = 1;
          #(5ns);
          pclk = 0;
          #(5ns);
        end
      end
    join_none
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    if (!(test_name inside {"stream", "hits", "virus", "formats", "topology", "backpressure", "rchannel", "apb", "draws", "credits", "resets", "reset_sweep"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    run_started = 1;
  end

  // each run in a process of its own
  initial begin
    wait (run_started);
    if (test_name == "stream") begin
      test_stream();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "hits") begin
      test_hits();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "virus") begin
      test_virus();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "formats") begin
      test_formats();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "topology") begin
      test_topology();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "rchannel") begin
      test_rchannel();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "apb") begin
      test_apb();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "draws") begin
      test_draws();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "credits") begin
      test_credits();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_run();
    end
  end

endmodule

module vaf_fetch_gen (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,

  input  logic [3:0]        miss_valid,
  input  logic [3:0][31:0]  miss_index,
  input  logic [3:0][5:0]   miss_slot,
  input  logic              miss_first,
  output logic              vq_room,

  input  logic [4:0]        cfg_attr_count,
  input  logic [15:0][39:0] cfg_desc_base,
  input  logic [15:0][11:0] cfg_desc_stride,
  input  logic [15:0][11:0] cfg_desc_offset,
  input  logic [15:0][5:0]  cfg_desc_format,

  output logic              axi_arvalid,
  input  logic              axi_arready,
  output logic [39:0]       axi_araddr,
  output logic [6:0]        axi_arid,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,

  input  logic              free_line_valid,
  input  logic [6:0]        free_line_number,
  input  logic              line_alloc_ready,
  output logic              line_alloc_valid,
  output logic [6:0]        line_alloc_number,
  output logic [33:0]       line_alloc_address,
  output logic [3:0]        line_touch_valid,
  output logic [3:0][6:0]   line_touch_number,
  output logic [3:0]        commit_epoch,
  output logic [15:0]       last_line_hold,
  output logic [15:0][6:0]  last_line_number,

  output logic              rob_write_valid,
  output logic [127:0]      rob_write_data,
  input  logic              rob_release,
  input  logic [6:0]        rob_head_sequence
);

  // three beats keep the generator busy at one vertex per cycle, and a deeper queue only adds miss latency
  localparam int BEATS = 3;

  logic advance;

  // vertex queue, one beat of up to four misses per entry
  logic [1:0]                  queue_head;
  logic [1:0]                  queue_tail;
  logic [1:0]                  queue_count;
  logic [BEATS-1:0][3:0]       queue_mask;
  logic [BEATS-1:0]            queue_first;
  logic [BEATS-1:0][3:0][31:0] queue_index;
  logic [BEATS-1:0][3:0][5:0]  queue_slot;
  logic                        first_pending;
  logic                        push;
  logic                        pop;

  assign push = |miss_valid;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return entry == 2'(BEATS - 1) ? 2'd0 : entry + 2'd1;
  endfunction

  for (genvar e = 0; e < BEATS; e++) begin : g_queue_entry
    logic            entry_clk;
    logic [3:0][31:0] entry_index;
    logic [3:0][5:0]  entry_slot;

    vaf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && queue_tail == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_index <= miss_index;
      entry_slot  <= miss_slot;
    end

    assign queue_index[e] = entry_index;
    assign queue_slot[e]  = entry_slot;
  end

  // head entry, selected without an index so that no read passes the last entry
  logic [3:0]       head_mask;
  logic             head_first;
  logic [3:0][31:0] head_index;
  logic [3:0][5:0]  head_slot;

  always_comb begin
    head_mask  = queue_mask[0];
    head_first = queue_first[0];
    head_index = queue_index[0];
    head_slot  = queue_slot[0];
    for (int e = 1; e < BEATS; e++) begin
      if (queue_head == 2'(e)) begin
        head_mask  = queue_mask[e];
        head_first = queue_first[e];
        head_index = queue_index[e];
        head_slot  = queue_slot[e];
      end
    end
  end

  // vertex and group selection
  logic [3:0]  lane_pick;
  logic [1:0]  lane_number;
  logic [1:0]  group_count;
  logic        vertex_valid;
  logic        vertex_last;
  logic        vertex_take;
  logic [3:0]  vertex_used;

  // a vertex keeps the count that its first group read, so a write between its groups cannot split it
  logic [4:0] held_count;
  logic [4:0] vertex_count;

  assign vertex_count = group_count == 2'd0 ? cfg_attr_count : held_count;

  always_ff @(posedge clk) begin
    if (vertex_take && group_count == 2'd0) begin
      held_count <= cfg_attr_count;
    end
  end

  assign lane_pick    = head_mask & (~head_mask + 4'd1);
  assign vertex_valid = queue_count != 2'd0;
  assign vertex_last  = {1'b0, group_count + 2'd1, 2'b0} >= vertex_count || group_count == 2'd3;
  assign vertex_take  = vertex_valid && advance;
  assign pop          = vertex_take && vertex_last && (head_mask & ~lane_pick) == 4'd0;

  always_comb begin
    lane_number = 2'd0;
    for (int k = 3; k > 0; k--) begin
      if (lane_pick[k]) begin
        lane_number = 2'(k);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_used
    assign vertex_used[k] = {1'b0, group_count, 2'(k)} < vertex_count;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      queue_mask    <= '0;
      queue_first   <= '0;
      first_pending <= 1'b0;
      group_count   <= '0;
      vq_room       <= 1'b0;
    end else begin
      if (push) begin
        queue_mask[queue_tail]  <= miss_valid;
        queue_first[queue_tail] <= miss_first || first_pending;
        queue_tail              <= next_entry(queue_tail);
      end

      // a first beat without misses still starts a draw for the misses behind it
      if (push) begin
        first_pending <= 1'b0;
      end else if (miss_first) begin
        first_pending <= 1'b1;
      end

      if (vertex_take) begin
        queue_first[queue_head] <= 1'b0;
        group_count             <= vertex_last ? 2'd0 : group_count + 2'd1;
        if (vertex_last) begin
          queue_mask[queue_head] <= head_mask & ~lane_pick;
        end
      end

      if (pop) begin
        queue_head <= next_entry(queue_head);
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};

      // registered room: the index test pushes a cycle after it samples the room, so the beat pushed now and
      // the one that the present room allows both count against the next cycle's room
      vq_room <= ({1'b0, queue_count} + {2'b0, push} + {2'b0, vq_room}) <= 3'(BEATS - 1);
    end
  end

  // stage 1: vertex and group
  logic        stage1_valid;
  logic [31:0] stage1_index;
  logic [5:0]  stage1_slot;
  logic [1:0]  stage1_group;
  logic        stage1_last;
  logic        stage1_first;
  logic [3:0]  stage1_used;
  logic [3:0][11:0] stage1_stride;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= vertex_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vertex_take) begin
      stage1_index <= head_index[lane_number];
      stage1_slot  <= head_slot[lane_number];
      stage1_group <= group_count;
      stage1_last  <= vertex_last;
      stage1_first <= head_first && group_count == 2'd0;
      stage1_used  <= vertex_used;
      for (int k = 0; k < 4; k++) begin
        stage1_stride[k] <= cfg_desc_stride[{group_count, 2'(k)}];
      end
    end
  end

  // stage 2: carry-save address, the stride is read a stage early for the multiplier
  logic              stage2_valid;
  logic [31:0]       stage2_index;
  logic [5:0]        stage2_slot;
  logic [1:0]        stage2_group;
  logic              stage2_last;
  logic              stage2_first;
  logic [3:0]        stage2_used;
  logic [3:0][39:0]  stage2_sum;
  logic [3:0][39:0]  stage2_carry;
  logic [3:0][5:0]   stage2_format;
  logic [3:0][39:0]  address_sum;
  logic [3:0][39:0]  address_carry;
  logic              stage2_clk;

  for (genvar k = 0; k < 4; k++) begin : g_address_sum
    logic [3:0] descriptor;

    assign descriptor = {stage1_group, 2'(k)};

    vaf_address_sum u_address_sum (
      .index  (stage1_index),
      .stride (stage1_stride[k]),
      .base   (cfg_desc_base[descriptor]),
      .offset (cfg_desc_offset[descriptor]),
      .sum    (address_sum[k]),
      .carry  (address_carry[k])
    );
  end

  vaf_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (advance && stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_index <= stage1_index;
    stage2_slot  <= stage1_slot;
    stage2_group <= stage1_group;
    stage2_last  <= stage1_last;
    stage2_first <= stage1_first;
    stage2_used  <= stage1_used;
    stage2_sum   <= address_sum;
    stage2_carry <= address_carry;
    for (int k = 0; k < 4; k++) begin
      stage2_format[k] <= cfg_desc_format[{stage1_group, 2'(k)}];
    end
  end

  // stage 3: byte address, lines and crossing
  logic              stage3_valid;
  logic [31:0]       stage3_index;
  logic [5:0]        stage3_slot;
  logic [1:0]        stage3_group;
  logic              stage3_last;
  logic              stage3_first;
  logic [3:0]        stage3_used;
  logic [3:0]        stage3_need;
  logic [3:0]        stage3_cross;
  logic [3:0][33:0]  stage3_line_a;
  logic [3:0][33:0]  stage3_line_b;
  logic [3:0][5:0]   stage3_offset;
  logic [3:0][6:0]   low_sum;
  logic [3:0][33:0]  line_a;
  logic [3:0][33:0]  line_b;
  logic [3:0][4:0]   element_size;
  logic [3:0][6:0]   element_end;
  logic              stage3_clk;

  for (genvar k = 0; k < 4; k++) begin : g_line_address
    vaf_element_size u_element_size (
      .format (stage2_format[k]),
      .size   (element_size[k])
    );

    // the low six bits of the carry-save pair add to at most 101 for any input, so a byte offset that carries
    // is at most 37, its element never crosses, and line B is taken without the carry
    assign low_sum[k]     = {1'b0, stage2_sum[k][5:0]} + {1'b0, stage2_carry[k][5:0]};
    assign line_a[k]      = stage2_sum[k][39:6] + stage2_carry[k][39:6] + {33'b0, low_sum[k][6]};
    assign line_b[k]      = stage2_sum[k][39:6] + stage2_carry[k][39:6] + 34'd1;
    assign element_end[k] = {1'b0, low_sum[k][5:0]} + {2'b0, element_size[k]};

    assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
      stage2_valid |-> !(low_sum[k][6] && element_end[k] > 7'd64));
  end

  vaf_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (advance && stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    stage3_index <= stage2_index;
    stage3_slot  <= stage2_slot;
    stage3_group <= stage2_group;
    stage3_last  <= stage2_last;
    stage3_first <= stage2_first;
    stage3_used  <= stage2_used;
    for (int k = 0; k < 4; k++) begin
      stage3_need[k]   <= stage2_used[k] && element_size[k] != 5'd0;
      stage3_cross[k]  <= element_end[k] > 7'd64;
      stage3_line_a[k] <= line_a[k];
      stage3_line_b[k] <= line_b[k];
      stage3_offset[k] <= low_sum[k][5:0];
    end
  end

  // last-line registers, one per descriptor
  logic [15:0]       last_line_match;
  logic [15:0][33:0] last_line_address;

  // address compares, position 2k is line A of lane k and 2k+1 its line B
  // they see the last-line registers as the group ahead leaves them, since it commits when this group moves up
  logic              coalesce_valid;
  logic [3:0]        coalesce_need;
  logic [3:0]        coalesce_cross;
  logic [1:0]        coalesce_group;
  logic              coalesce_first;
  logic [3:0][33:0]  coalesce_line_a;
  logic [3:0][33:0]  coalesce_line_b;
  logic [7:0]        compare_need;
  logic [7:0][33:0]  compare_address;
  logic [3:0]        ahead_match;
  logic [3:0][33:0]  ahead_address;
  logic [7:0]        compare_hit;
  logic [27:0]       compare_same;

  for (genvar k = 0; k < 4; k++) begin : g_ahead
    logic [3:0] descriptor;
    logic       forward;

    assign descriptor = {stage3_group, 2'(k)};
    assign forward    = coalesce_valid && coalesce_group == stage3_group && coalesce_need[k];

    assign ahead_match[k]   = !stage3_first
                              && (forward || (last_line_match[descriptor] && !(coalesce_valid && coalesce_first)));
    assign ahead_address[k] = !forward ? last_line_address[descriptor]
                              : coalesce_cross[k] ? coalesce_line_b[k] : coalesce_line_a[k];

    assign compare_need[2*k]      = stage3_need[k];
    assign compare_need[2*k+1]    = stage3_need[k] && stage3_cross[k];
    assign compare_address[2*k]   = stage3_line_a[k];
    assign compare_address[2*k+1] = stage3_line_b[k];
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      compare_hit[p] = compare_need[p] && ahead_match[p/2] && compare_address[p] == ahead_address[p/2];
      for (int q = 0; q < p; q++) begin
        compare_same[p*(p-1)/2+q] = compare_need[p] && compare_need[q] && compare_address[p] == compare_address[q];
      end
    end
  end

  // stage 4: coalescing
  logic [31:0]       coalesce_index;
  logic [5:0]        coalesce_slot;
  logic              coalesce_last;
  logic [3:0]        coalesce_used;
  logic [3:0][5:0]   coalesce_offset;
  logic [7:0]        coalesce_hit;
  logic [27:0]       coalesce_same;
  logic              stage4_clk;

  vaf_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (advance && stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      coalesce_valid <= 1'b0;
    end else if (advance) begin
      coalesce_valid <= stage3_valid;
    end
  end

  always_ff @(posedge stage4_clk) begin
    coalesce_index  <= stage3_index;
    coalesce_slot   <= stage3_slot;
    coalesce_group  <= stage3_group;
    coalesce_last   <= stage3_last;
    coalesce_first  <= stage3_first;
    coalesce_used   <= stage3_used;
    coalesce_need   <= stage3_need;
    coalesce_cross  <= stage3_cross;
    coalesce_line_a <= stage3_line_a;
    coalesce_line_b <= stage3_line_b;
    coalesce_offset <= stage3_offset;
    coalesce_hit    <= compare_hit;
    coalesce_same   <= compare_same;
  end

  logic [7:0]       need;
  logic [7:0][33:0] need_address;
  logic [3:0]       lane_hold;
  logic [3:0][6:0]  lane_last_number;
  logic [7:0]       hit_last;
  logic [7:0][7:0]  same;
  logic [7:0][3:0]  served_by;
  logic [7:0]       from_last;
  logic [7:0][6:0]  last_source_number;
  logic [7:0][7:0]  representative;
  logic [7:0]       alloc_mask;
  logic [7:0]       alloc_done;
  logic [7:0][6:0]  alloc_number;
  logic [7:0]       pending;
  logic [7:0]       alloc_pick;
  logic             address_ready;
  logic             alloc_now;
  logic             rob_room;
  logic             commit;
  logic [6:0]       rob_used;
  logic [6:0]       commit_sequence;
  logic [7:0][6:0]  final_number;
  logic [3:0][6:0]  lane_number_a;
  logic [3:0][6:0]  lane_number_b;

  for (genvar k = 0; k < 4; k++) begin : g_need
    logic [3:0] descriptor;

    assign descriptor          = {coalesce_group, 2'(k)};
    assign need[2*k]           = coalesce_valid && coalesce_need[k];
    assign need[2*k+1]         = coalesce_valid && coalesce_need[k] && coalesce_cross[k];
    assign need_address[2*k]   = coalesce_line_a[k];
    assign need_address[2*k+1] = coalesce_line_b[k];
    assign lane_hold[k]        = last_line_hold[descriptor];
    assign lane_last_number[k] = last_line_number[descriptor];
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      hit_last[p] = coalesce_valid && coalesce_hit[p];
      same[p][p]  = need[p];
      for (int q = 0; q < p; q++) begin
        same[p][q] = coalesce_valid && coalesce_same[p*(p-1)/2+q];
        same[q][p] = same[p][q];
      end
    end
  end

  // a line already held by a last-line register of the group serves every position with its address
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        served_by[p][k] = (same[p][2*k] && hit_last[2*k]) || (same[p][2*k+1] && hit_last[2*k+1]);
      end
      from_last[p] = |served_by[p];
      last_source_number[p] = '0;
      for (int k = 3; k >= 0; k--) begin
        if (served_by[p][k]) begin
          last_source_number[p] = lane_last_number[k];
        end
      end
      representative[p] = same[p] & (~same[p] + 8'd1);
      alloc_mask[p]     = need[p] && !from_last[p] && representative[p][p];
    end
  end

  // one new line per cycle
  assign pending       = alloc_mask & ~alloc_done;
  assign alloc_pick    = pending & (~pending + 8'd1);
  assign alloc_now     = coalesce_valid && pending != 8'd0 && free_line_valid && line_alloc_ready && address_ready;
  assign commit        = coalesce_valid && rob_room && (pending & ~(alloc_now ? alloc_pick : 8'd0)) == 8'd0;
  assign advance       = !coalesce_valid || commit;

  always_comb begin
    line_alloc_address = '0;
    for (int p = 0; p < 8; p++) begin
      if (alloc_pick[p]) begin
        line_alloc_address = need_address[p];
      end
    end
  end

  assign line_alloc_valid  = alloc_now;
  assign line_alloc_number = free_line_number;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      alloc_done <= '0;
    end else if (advance) begin
      alloc_done <= '0;
    end else if (alloc_now) begin
      alloc_done <= alloc_done | alloc_pick;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (alloc_now && alloc_pick[p]) begin
        alloc_number[p] <= free_line_number;
      end
    end
  end

  // line number of every position
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      final_number[p] = '0;
      if (from_last[p]) begin
        final_number[p] = last_source_number[p];
      end else begin
        for (int q = 0; q < 8; q++) begin
          if (representative[p][q]) begin
            final_number[p] = (alloc_now && alloc_pick[q]) ? free_line_number : alloc_number[q];
          end
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      lane_number_a[k] = final_number[2*k];
      lane_number_b[k] = coalesce_cross[k] ? final_number[2*k+1] : final_number[2*k];
    end
  end

  // read address queue of two, its output register drives the port
  // the port's ready only opens clock gates, it reaches no data input
  logic        address_valid;
  logic        spare_valid;
  logic [40:0] address_data;
  logic [40:0] spare_data;
  logic        address_free;
  logic        address_clk;
  logic        spare_clk;

  assign address_ready = !spare_valid;
  assign address_free  = axi_arready || !address_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      address_valid <= 1'b0;
      spare_valid   <= 1'b0;
    end else if (address_free) begin
      address_valid <= spare_valid || alloc_now;
      spare_valid   <= 1'b0;
    end else if (alloc_now) begin
      spare_valid   <= 1'b1;
    end
  end

  vaf_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_free && (spare_valid || alloc_now)),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  vaf_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (alloc_now && !spare_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge address_clk) begin
    address_data <= spare_valid ? spare_data : {free_line_number, line_alloc_address};
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= {free_line_number, line_alloc_address};
  end

  assign axi_arvalid = address_valid && !core_reset;
  assign axi_araddr  = {address_data[33:0], 6'b0};
  assign axi_arid    = address_data[40:34];
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;

  // last-line register update at commit
  logic       epoch_end;
  logic       ghost_pending;
  logic [3:0] ghost_epoch;

  assign epoch_end = rob_release && rob_head_sequence[2:0] == 3'h7;

  for (genvar d = 0; d < 16; d++) begin : g_last_line
    logic        update;
    logic [1:0]  lane;
    logic        line_clk;
    logic [6:0]  number_q;
    logic [33:0] address_q;

    assign lane   = 2'(d % 4);
    assign update = commit && coalesce_group == 2'(d / 4) && coalesce_need[lane];

    vaf_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      number_q  <= lane_number_b[lane];
      address_q <= coalesce_cross[lane] ? coalesce_line_b[lane] : coalesce_line_a[lane];
    end

    assign last_line_number[d]  = number_q;
    assign last_line_address[d] = address_q;

    // an invalidated register keeps its line until the reorder buffer has released every entry of that time
    always_ff @(posedge clk) begin
      if (core_reset) begin
        last_line_match[d]  <= 1'b0;
        last_line_hold[d] <= 1'b0;
      end else if (update) begin
        last_line_match[d]  <= 1'b1;
        last_line_hold[d] <= 1'b1;
      end else begin
        if (commit && coalesce_first) begin
          last_line_match[d] <= 1'b0;
        end
        if (epoch_end && ghost_pending && ghost_epoch == rob_head_sequence[6:3] && !last_line_match[d]) begin
          last_line_hold[d] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ghost_pending <= 1'b0;
      ghost_epoch   <= '0;
    end else if (commit && coalesce_first) begin
      ghost_pending <= 1'b1;
      ghost_epoch   <= commit_sequence[6:3];
    end else if (epoch_end && ghost_epoch == rob_head_sequence[6:3]) begin
      ghost_pending <= 1'b0;
    end
  end

  // a line leaving a last-line register stays held by the entries committed up to now
  for (genvar k = 0; k < 4; k++) begin : g_touch
    assign line_touch_valid[k]  = commit && coalesce_need[k] && lane_hold[k];
    assign line_touch_number[k] = lane_last_number[k];
  end

  assign commit_epoch = commit_sequence[6:3];

  // registered room: fewer than 63 entries now leaves room for a commit in this cycle and one in the next
  assign rob_used = commit_sequence - rob_head_sequence;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit_sequence <= '0;
      rob_room        <= 1'b0;
    end else begin
      if (commit) begin
        commit_sequence <= commit_sequence + 7'd1;
      end
      rob_room <= rob_used < 7'd63;
    end
  end

  // reorder buffer write
  logic [127:0] entry;
  logic         write_clk;

  always_comb begin
    entry          = '0;
    entry[31:0]    = coalesce_index;
    entry[37:32]   = coalesce_slot;
    entry[39:38]   = coalesce_group;
    entry[40]      = coalesce_last;
    entry[44:41]   = coalesce_need;
    entry[127:125] = 3'(coalesce_used[0]) + 3'(coalesce_used[1]) + 3'(coalesce_used[2]) + 3'(coalesce_used[3]);
    for (int k = 0; k < 4; k++) begin
      entry[45+20*k +: 6] = coalesce_offset[k];
      entry[51+20*k +: 7] = lane_number_a[k];
      entry[58+20*k +: 7] = lane_number_b[k];
    end
  end

  vaf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rob_write_valid <= 1'b0;
    end else begin
      rob_write_valid <= commit;
    end
  end

  always_ff @(posedge write_clk) begin
    rob_write_data <= entry;
  end

endmodule

module vaf_index_test #(
  parameter int SLOTS = 24
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 idx_valid,
  output logic                 idx_ready,
  input  logic [127:0]         idx_index,
  input  logic [3:0]           idx_mask,
  input  logic [3:0]           idx_restart,
  input  logic [1:0]           idx_topology,
  input  logic                 idx_first,
  input  logic                 idx_last,

  output logic [3:0]           miss_valid,
  output logic [3:0][31:0]     miss_index,
  output logic [3:0][5:0]      miss_slot,
  output logic                 miss_first,
  input  logic                 vq_room,

  input  logic [5:0]           cfg_release_ahead,
  output logic                 status_busy,

  output logic                 beat_valid,
  output logic [3:0][5:0]      beat_slot,
  output logic [2:0][5:0]      beat_held_slot,
  output logic [2:0]           beat_triangles,
  output logic [3:0][8:0]      beat_corner,
  output logic                 beat_last,
  output logic [8:0]           beat_launches,
  output logic [3:0][8:0]      beat_lane_launches,
  output logic                 token_valid,
  output logic [5:0]           token_slot,
  output logic                 hold_tokens,
  output logic [2:0]           waiting_triangles,

  input  logic [6:0]           queue_count,
  input  logic [3:0]           setup_backlog,
  input  logic [2:0]           tokens_pending,
  input  logic                 token_beat,
  input  logic [2:0]           tokens_next,
  input  logic [2:0]           token_age_next,
  input  logic [8:0]           launch_count
);

  localparam int BEAT_WIDTH = 140;
  localparam int QUEUE_DEPTH = 64;

  // vertex source codes of a triangle corner
  localparam logic [2:0] SOURCE_OLDER = 3'd0;
  localparam logic [2:0] SOURCE_NEWER = 3'd1;
  localparam logic [2:0] SOURCE_ANCHOR = 3'd2;

  localparam logic [1:0] TOPOLOGY_STRIP = 2'd1;
  localparam logic [1:0] TOPOLOGY_FAN = 2'd2;

  // input slice
  logic                  admit;
  logic                  slice_ready;
  logic                  test_valid;
  logic [BEAT_WIDTH-1:0] test_beat;
  logic                  go;

  vaf_skid #(
    .WIDTH (BEAT_WIDTH)
  ) u_input_slice (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (idx_valid && admit),
    .in_ready  (slice_ready),
    .in_data   ({idx_last, idx_first, idx_topology, idx_restart, idx_mask, idx_index}),
    .out_valid (test_valid),
    .out_ready (go),
    .out_data  (test_beat)
  );

  assign idx_ready = slice_ready && admit;

  logic [3:0][31:0] test_index;
  logic [3:0]       test_mask;
  logic [3:0]       test_restart;
  logic [1:0]       test_topology;
  logic             test_first;
  logic             test_last;

  assign test_index    = test_beat[127:0];
  assign test_mask     = test_beat[131:128];
  assign test_restart  = test_beat[135:132];
  assign test_topology = test_beat[137:136];
  assign test_first    = test_beat[138];
  assign test_last     = test_beat[139];

  // cache state
  logic [SLOTS-1:0][31:0] tag;
  logic [SLOTS-1:0]       tag_valid;
  logic [SLOTS-1:0]       live;

  // released slots, oldest at head
  logic [5:0]             release_ahead;
  logic [SLOTS-1:0][5:0]  fifo;
  logic [5:0]             fifo_head;
  logic [5:0]             fifo_tail;
  logic [5:0]             fifo_count;
  // the earliest allocated live slots in allocation order, the rest of them in the FIFO entries from the tail
  localparam int OLDEST = 8;

  logic [OLDEST-1:0][5:0] oldest_slot;
  logic [3:0]             oldest_count;
  logic [8:0]             miss_count;

  // assembly state after the last tested beat
  logic [1:0]             draw_topology;
  logic [1:0]             vertex_count;
  logic                   strip_odd;
  logic [5:0]             older_slot;
  logic [5:0]             newer_slot;
  logic [5:0]             anchor_slot;
  logic                   first_pending;
  logic [2:0]             beat_writes;

  function automatic logic [5:0] slot_add(input logic [5:0] slot, input logic [2:0] step);
    logic [6:0] sum;
    sum = {1'b0, slot} + {4'd0, step};
    if (sum >= 7'(SLOTS)) begin
      sum = sum - 7'(SLOTS);
    end
    return sum[5:0];
  endfunction

  // next counts, selected late by the number of misses
  logic [4:0][5:0] head_next;
  logic [4:0][5:0] count_next;
  logic [4:0][5:0] count_grown;
  logic [4:0][8:0] misses_next;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      head_next[k] = slot_add(fifo_head, 3'(k));
      count_next[k] = fifo_count - 6'(k);
      count_grown[k] = fifo_count + 6'd1 - 6'(k);
      misses_next[k] = miss_count + 9'(k);
    end
  end

  // tag compare
  logic [3:0]            lane;
  logic [3:0][SLOTS-1:0] hit_vector;
  logic [3:0]            hit;

  assign lane = test_valid ? test_mask : 4'd0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        hit_vector[i][s] = tag_valid[s] && (tag[s] == test_index[i]) && lane[i] && !test_first;
      end
      hit[i] = |hit_vector[i];
    end
  end

  // in-beat deduplication
  logic [3:0] duplicate;
  logic [3:0] miss;
  logic [3:0][1:0] owner;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      duplicate[i] = 1'b0;
      owner[i] = 2'(i);
      for (int j = i - 1; j >= 0; j--) begin
        if (lane[j] && test_index[j] == test_index[i]) begin
          duplicate[i] = 1'b1;
          owner[i] = 2'(j);
        end
      end
      miss[i] = lane[i] && !hit[i] && !duplicate[i];
    end
  end

  // allocation from the released slots
  logic [3:0][1:0]       miss_rank;
  logic [2:0]            miss_total;
  logic [3:0][5:0]       head_slot;
  logic [3:0]            head_present;
  logic [3:0][SLOTS-1:0] head_select;
  logic [3:0][31:0]      allocated_index;
  logic [3:0][5:0]       lane_slot;
  logic [3:0][5:0]       hit_slot;

  always_comb begin
    miss_total = '0;
    for (int i = 0; i < 4; i++) begin
      miss_rank[i] = miss_total[1:0];
      miss_total = miss_total + 3'(miss[i]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_present[k] = fifo_count > 6'(k);
      for (int s = 0; s < SLOTS; s++) begin
        head_select[k][s] = head_present[k] && head_slot[k] == 6'(s);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      allocated_index[k] = '0;
      for (int i = 0; i < 4; i++) begin
        if (miss[i] && miss_rank[i] == 2'(k)) begin
          allocated_index[k] = allocated_index[k] | test_index[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hit_slot[i] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (hit_vector[i][s]) begin
          hit_slot[i] = hit_slot[i] | 6'(s);
        end
      end
      lane_slot[i] = hit[i] ? hit_slot[i] : head_slot[miss_rank[owner[i]]];
    end
  end

  // acceptance
  logic [5:0] unplaced;
  logic [5:0] unplaced_before;
  logic [5:0] reserve;
  logic       slots_ok;
  logic       room_ok;
  logic [2:0] triangle_total;
  logic [2:0] test_writes;
  logic [2:0] tested_beats;
  logic [7:0] queue_need;
  logic       queue_ok;

  // misses leave RELEASE_AHEAD - 4 slots in the FIFO, so a slot is reused about RELEASE_AHEAD misses after its
  // release and its credit is back in time. Without this a burst drains the FIFO and it never refills. Misses
  // also leave the newest slots whose tokens are not yet queued, counted as last cycle's plus the one in flight.
  logic [5:0] unplaced_bound;
  logic       tokens_reserved;
  logic [4:0] slots_enough;

  assign unplaced        = 6'(tokens_pending) + 6'(token_valid);
  assign unplaced_bound  = unplaced_before + 6'(token_valid);
  assign tokens_reserved = release_ahead < 6'd4 + unplaced_bound;
  assign reserve         = tokens_reserved ? unplaced_bound : release_ahead - 6'd4;

  // a beat without misses takes no slot, so it does not wait for the reserve
  always_comb begin
    slots_enough[0] = 1'b1;
    for (int k = 1; k < 5; k++) begin
      slots_enough[k] = 7'(k) + 7'(reserve) <= 7'(fifo_count);
    end
  end

  assign slots_ok = slots_enough[miss_total];
  assign room_ok  = miss_total == 3'd0 || vq_room;

  // room is kept for triangles and ends of draw in flight only. A token of its own goes only into room left over,
  // and primitive assembly holds up to five tokens meanwhile, so releases stop at five unplaced tokens.
  assign test_writes  = triangle_total + 3'(test_last && triangle_total == 3'd0);
  assign tested_beats = test_valid ? test_writes : 3'd0;
  assign queue_need   = {1'b0, queue_count} + 8'(beat_writes == 3'd0 ? 3'd1 : beat_writes);

  logic [4:0] queue_room;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      queue_room[k] = queue_need + 8'(k) <= 8'(QUEUE_DEPTH);
    end
    queue_ok = queue_room[4];
    for (int k = 0; k < 4; k++) begin
      if (tested_beats == 3'(k)) begin
        queue_ok = queue_room[k];
      end
    end
  end

  assign go = test_valid && slots_ok && room_ok && queue_ok;

  logic [2:0] allocate_count;

  assign allocate_count = go ? miss_total : 3'd0;

  // tag write into the allocated slots
  logic [SLOTS-1:0]       tag_write;
  logic [SLOTS-1:0][31:0] tag_data;
  logic [SLOTS-1:0]       tag_clock;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tag_write[s] = 1'b0;
      tag_data[s] = '0;
      for (int k = 0; k < 4; k++) begin
        tag_write[s] = tag_write[s] | (head_select[k][s] && miss_total > 3'(k));
        tag_data[s] = tag_data[s] | (allocated_index[k] & {32{head_select[k][s]}});
      end
      tag_write[s] = tag_write[s] && go;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_tag
    vaf_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_write[s]),
      .test_enable (scan_en),
      .gated_clk   (tag_clock[s])
    );

    logic [31:0] entry;

    always_ff @(posedge tag_clock[s]) begin
      entry <= tag_data[s];
    end

    assign tag[s] = entry;
  end

  // triangle plan of the tested beat
  logic       effective_list;
  logic       effective_strip;
  logic       effective_fan;
  logic [1:0] effective_topology;
  logic [3:0] triangle;
  logic [3:0][2:0] corner_a;
  logic [3:0][2:0] corner_b;
  logic [1:0] next_count;
  logic       next_odd;
  logic [2:0] next_older;
  logic [2:0] next_newer;
  logic [2:0] next_anchor;

  assign effective_topology = test_first ? test_topology : draw_topology;
  assign effective_strip = effective_topology == TOPOLOGY_STRIP;
  assign effective_fan   = effective_topology == TOPOLOGY_FAN;
  assign effective_list  = !effective_strip && !effective_fan;

  always_comb begin
    logic [1:0] position;
    logic       odd;
    logic [2:0] previous;
    logic [2:0] before_previous;
    logic [2:0] start;

    position = test_first ? 2'd0 : vertex_count;
    odd = test_first ? 1'b0 : strip_odd;
    previous = SOURCE_NEWER;
    before_previous = SOURCE_OLDER;
    start = SOURCE_ANCHOR;
    triangle = '0;
    corner_a = '0;
    corner_b = '0;
    triangle_total = '0;

    for (int i = 0; i < 4; i++) begin
      if (test_mask[i]) begin
        if (test_restart[i]) begin
          position = 2'd0;
          odd = 1'b0;
        end
        if (position == 2'd0) begin
          start = 3'(4 + i);
        end
        triangle[i] = position == 2'd2;
        triangle_total = triangle_total + 3'(position == 2'd2);
        if (effective_fan) begin
          corner_a[i] = start;
          corner_b[i] = previous;
        end else if (effective_strip && odd) begin
          corner_a[i] = previous;
          corner_b[i] = before_previous;
        end else begin
          corner_a[i] = before_previous;
          corner_b[i] = previous;
        end
        before_previous = previous;
        previous = 3'(4 + i);
        if (position == 2'd2) begin
          odd = !odd;
          position = effective_list ? 2'd0 : 2'd2;
        end else begin
          position = position + 2'd1;
        end
      end
    end

    next_count = test_last ? 2'd0 : position;
    next_odd = test_last ? 1'b0 : odd;
    next_older = before_previous;
    next_newer = previous;
    next_anchor = start;
  end

  // triangles in setup order, each as the source codes of its corners {c, b, a}
  logic [3:0][8:0] ordered_corner;

  always_comb begin
    logic [1:0] rank;
    rank = '0;
    ordered_corner = '0;
    for (int i = 0; i < 4; i++) begin
      if (triangle[i]) begin
        ordered_corner[rank] = {3'(4 + i), corner_b[i], corner_a[i]};
        rank = rank + 2'd1;
      end
    end
  end

  function automatic logic [5:0] source_slot(input logic [2:0] source, input logic [3:0][5:0] lanes,
                                             input logic [5:0] older, input logic [5:0] newer,
                                             input logic [5:0] anchor);
    case (source)
      SOURCE_OLDER:  return older;
      SOURCE_NEWER:  return newer;
      SOURCE_ANCHOR: return anchor;
      3'd4:          return lanes[0];
      3'd5:          return lanes[1];
      3'd6:          return lanes[2];
      3'd7:          return lanes[3];
      default:       return older;
    endcase
  endfunction

  // held slots and release
  // the slots held before this beat, with the slots the beat references, cover every slot held after it
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] excluded;
  logic             release_enable;
  logic [OLDEST-1:0] candidate;
  logic [OLDEST-1:0] release_first;
  logic             release_valid;
  logic [5:0]       release_slot;
  logic [SLOTS-1:0] release_select;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      held[s] = (vertex_count != 2'd0 && newer_slot == 6'(s))
             || (vertex_count == 2'd2 && older_slot == 6'(s))
             || (vertex_count != 2'd0 && draw_topology == TOPOLOGY_FAN && anchor_slot == 6'(s));
      excluded[s] = held[s] || hit_vector[0][s] || hit_vector[1][s] || hit_vector[2][s] || hit_vector[3][s];
    end
  end

  // slots taken by this beat no longer count as released
  logic [4:0] release_below;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      release_below[k] = fifo_count < release_ahead + 6'(k);
    end
  end

  assign release_enable = (release_below[0] || (go && release_below[miss_total])) && unplaced < 6'd5;

  // the earliest allocated slot that is live and not excluded. At most three slots are held and four hit, so
  // with more than seven live slots one of the eight oldest can always be released.
  logic [SLOTS-1:0] free_slot;

  assign free_slot = live & ~excluded;

  always_comb begin
    for (int j = 0; j < OLDEST; j++) begin
      candidate[j] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        candidate[j] = candidate[j] | (oldest_slot[j] == 6'(s) && free_slot[s]);
      end
      candidate[j] = candidate[j] && 4'(j) < oldest_count;
    end
    release_first = candidate & ~(candidate - OLDEST'(1));
    release_valid = release_enable && candidate != '0;
    release_slot = '0;
    for (int j = 0; j < OLDEST; j++) begin
      release_slot = release_slot | (oldest_slot[j] & {6{release_first[j]}});
    end
    for (int s = 0; s < SLOTS; s++) begin
      release_select[s] = release_valid && release_slot == 6'(s);
    end
  end

  // the four head slots are registered so allocation starts from flops, and they are refilled from the eight
  // entries ahead of the head, with the entry written this cycle taken from the release
  logic [7:0][5:0] ahead_slot;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [5:0] position;
      position = slot_add(fifo_head, 3'(j));
      ahead_slot[j] = '0;
      for (int e = 0; e < SLOTS; e++) begin
        if (position == 6'(e)) begin
          ahead_slot[j] = fifo[e];
        end
      end
      if (fifo_count == 6'(j)) begin
        ahead_slot[j] = release_slot;
      end
    end
  end

  // cache and released-slot state

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_valid <= '0;
      live <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        fifo[s] <= 6'(s);
      end
      fifo_head <= '0;
      for (int k = 0; k < 4; k++) begin
        head_slot[k] <= 6'(k);
      end
      fifo_tail <= '0;
      fifo_count <= 6'(SLOTS);
      release_ahead <= 6'd20;
      unplaced_before <= '0;
      miss_count <= '0;
    end else begin
      // the setting is copied here, away from the register file, to start the slot checks from a flop
      release_ahead <= cfg_release_ahead;
      unplaced_before <= unplaced;
      for (int s = 0; s < SLOTS; s++) begin
        tag_valid[s] <= tag_write[s] || (tag_valid[s] && !(go && test_first) && !release_select[s]);
        live[s] <= tag_write[s] || (live[s] && !release_select[s]);
      end
      // the entry at the tail is unused unless every slot is released
      for (int e = 0; e < SLOTS; e++) begin
        if (fifo_count != 6'(SLOTS) && fifo_tail == 6'(e)) begin
          fifo[e] <= release_slot;
        end
      end
      fifo_head <= head_next[allocate_count];
      for (int k = 0; k < 4; k++) begin
        head_slot[k] <= ahead_slot[3'(k) + allocate_count];
      end
      fifo_tail <= slot_add(fifo_tail, 3'(release_valid));
      fifo_count <= release_valid ? count_grown[allocate_count] : count_next[allocate_count];
      miss_count <= misses_next[allocate_count];
    end
  end

  // oldest live slots
  // a release closes its gap, and the window refills from the FIFO entry that holds the next oldest live slot,
  // or from the slots taken this cycle while every live slot fits in the window
  logic [5:0]        live_count;
  logic [5:0]        next_oldest;
  logic [OLDEST-1:0] shift_down;
  logic [3:0]        kept_count;

  assign live_count = 6'(SLOTS) - fifo_count;

  always_comb begin
    logic [5:0] position;
    position = slot_add(slot_add(fifo_tail, 3'd4), 3'd4);
    next_oldest = '0;
    for (int e = 0; e < SLOTS; e++) begin
      if (position == 6'(e)) begin
        next_oldest = fifo[e];
      end
    end
    shift_down = '0;
    for (int j = 0; j < OLDEST; j++) begin
      shift_down[j] = release_valid && (release_first & OLDEST'((1 << (j + 1)) - 1)) != '0;
    end
    kept_count = oldest_count - 4'(release_valid);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      oldest_count <= '0;
    end else if (live_count > 6'(OLDEST)) begin
      oldest_count <= 4'(OLDEST);
    end else begin
      oldest_count <= 4'(OLDEST) < kept_count + 4'(allocate_count) ? 4'(OLDEST) : kept_count + 4'(allocate_count);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < OLDEST; j++) begin
      logic [5:0] entry;
      entry = j + 1 < OLDEST && shift_down[j] ? oldest_slot[(j + 1) % OLDEST] : oldest_slot[j];
      if (4'(j) >= kept_count) begin
        if (live_count > 6'(OLDEST)) begin
          entry = next_oldest;
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (4'(j) == kept_count + 4'(k)) begin
              entry = head_slot[k];
            end
          end
        end
      end
      oldest_slot[j] <= entry;
    end
  end

  // assembly state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      draw_topology <= '0;
      vertex_count <= '0;
      strip_odd <= 1'b0;
      first_pending <= 1'b0;
    end else if (go) begin
      draw_topology <= effective_topology;
      vertex_count <= next_count;
      strip_odd <= next_odd;
      first_pending <= (test_first || first_pending) && miss_total == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      older_slot <= source_slot(next_older, lane_slot, older_slot, newer_slot, anchor_slot);
      newer_slot <= source_slot(next_newer, lane_slot, older_slot, newer_slot, anchor_slot);
      anchor_slot <= source_slot(next_anchor, lane_slot, older_slot, newer_slot, anchor_slot);
    end
  end

  // miss push to the fetch side
  always_ff @(posedge clk) begin
    if (core_reset) begin
      miss_valid <= '0;
      miss_first <= 1'b0;
    end else begin
      miss_valid <= go ? miss : 4'd0;
      miss_first <= go && miss_total != 3'd0 && (test_first || first_pending);
    end
  end

  always_ff @(posedge clk) begin
    miss_index <= test_index;
    miss_slot <= lane_slot;
  end

  // beat to primitive assembly
  // every beat waits for the launch of all misses up to its own, and a triangle only for the misses up to its
  // last lane, which is never too early since vertices launch in miss order
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
      beat_triangles <= '0;
      beat_writes <= '0;
      token_valid <= 1'b0;
      beat_launches <= '0;
    end else begin
      beat_valid <= go;
      beat_triangles <= go ? triangle_total : 3'd0;
      beat_writes <= go ? test_writes : 3'd0;
      token_valid <= release_valid;
      beat_launches <= misses_next[allocate_count];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      beat_lane_launches[i] <= misses_next[3'(miss_rank[i]) + 3'(miss[i])];
    end
    beat_slot <= lane_slot;
    beat_held_slot <= {anchor_slot, newer_slot, older_slot};
    beat_corner <= ordered_corner;
    beat_last <= test_last;
    token_slot <= release_slot;
  end

  // hit latency admission
  // finish times count edges until setup has taken every beat ahead if it stays ready, saturated at 15
  function automatic logic [3:0] finish_after(input logic [3:0] ahead, input logic [3:0] earliest,
                                              input logic [2:0] beats);
    logic [4:0] sum;
    if (beats == 3'd0) begin
      return ahead;
    end
    sum = 5'(ahead > earliest ? ahead : earliest) + 5'(beats);
    return sum[4] ? 4'd15 : sum[3:0];
  endfunction

  logic [2:0] waiting_next;
  logic       token_beat_next;
  logic [2:0] pending_writes;
  logic [2:0] tested_writes;
  logic [3:0] finish_pending;
  logic [3:0] finish_tested;
  logic [3:0] finish_accepted;
  logic       list_after_test;
  logic       list_after_accept;
  logic       accepting;
  logic       busy;
  logic       admit_next;

  // a token beat of primitive assembly takes an edge at which no triangle is written
  assign token_beat_next = tokens_next != 3'd0 && (4'(tokens_next) + 4'd1 >= 4'(waiting_next)
                                                   || token_age_next == 3'd7);
  assign pending_writes = beat_writes != 3'd0 ? beat_writes : 3'(token_beat);
  assign tested_writes = tested_beats != 3'd0 ? tested_beats : 3'(token_beat_next);
  assign finish_pending = finish_after(setup_backlog, 4'd2, pending_writes);
  assign finish_tested = finish_after(finish_pending, 4'd3, tested_writes);

  // a first beat yields at most two triangles, and a list beat at most two
  assign list_after_test = test_valid && test_first ? effective_list : !(draw_topology == TOPOLOGY_STRIP
                                                                         || draw_topology == TOPOLOGY_FAN);
  assign finish_accepted = finish_after(finish_tested, 4'd4, list_after_test ? 3'd2 : 3'd4);
  assign list_after_accept = idx_first ? !(idx_topology == TOPOLOGY_STRIP || idx_topology == TOPOLOGY_FAN)
                                       : list_after_test;
  assign accepting = idx_valid && idx_ready;
  assign busy = miss_count != launch_count;

  // while a miss waits for its launch the queue is held up anyway, so the bound is dropped and misses stream
  // at full rate
  always_comb begin
    if (accepting) begin
      admit_next = busy || finish_accepted <= (list_after_accept ? 4'd9 : 4'd7);
    end else begin
      admit_next = busy || finish_tested <= (list_after_test ? 4'd9 : 4'd7);
    end
  end

  // slot protocol invariants
  for (genvar i = 0; i < 4; i++) begin : g_check
    assert property (@(posedge clk) disable iff (core_reset !== 1'b0) $onehot0(hit_vector[i]))
      else $error("index on lane %0d matches more than one tag", i);
  end

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) fifo_count <= 6'(SLOTS))
    else $error("more released slots than slots");

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) (tag_valid & ~live) == '0)
    else $error("valid tag on a released slot");

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
                  32'(oldest_count) == (live_count > 6'(OLDEST) ? OLDEST : 32'(live_count)))
    else $error("oldest slots do not match the live count");

  for (genvar j = 0; j < OLDEST; j++) begin : g_oldest_check
    assert property (@(posedge clk) disable iff (core_reset !== 1'b0) 4'(j) < oldest_count |-> live[oldest_slot[j]])
      else $error("oldest slot %0d is not live", j);
  end

  // the launch gate compares counts modulo 512
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) 9'(miss_count - launch_count) < 9'd128)
    else $error("too many misses waiting for launch");

  // tokens wait for the triangles of the beat in the index test, unless they hold up its slots
  assign waiting_next = test_valid && !tokens_reserved ? triangle_total : 3'd0;

  // primitive assembly writes no token beat in the cycle after a beat is accepted while no miss is outstanding
  always_ff @(posedge clk) begin
    if (core_reset) begin
      admit <= 1'b0;
      hold_tokens <= 1'b0;
      waiting_triangles <= '0;
      status_busy <= 1'b0;
    end else begin
      admit <= admit_next;
      hold_tokens <= accepting && !busy;
      waiting_triangles <= waiting_next;
      status_busy <= busy || test_valid || !slice_ready;
    end
  end

endmodule

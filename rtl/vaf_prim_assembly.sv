module vaf_prim_assembly (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,

  input  logic            beat_valid,
  input  logic [3:0][5:0] beat_slot,
  input  logic [2:0][5:0] beat_held_slot,
  input  logic [2:0]      beat_triangles,
  input  logic [3:0][8:0] beat_corner,
  input  logic            beat_last,
  input  logic [8:0]      beat_launches,
  input  logic [3:0][8:0] beat_lane_launches,
  input  logic            token_valid,
  input  logic [5:0]      token_slot,
  input  logic            hold_tokens,
  input  logic [2:0]      waiting_triangles,

  output logic [6:0]      queue_count,
  output logic [3:0]      setup_backlog,
  output logic [2:0]      tokens_pending,
  output logic            token_beat,
  output logic [2:0]      tokens_next,
  output logic [2:0]      token_age_next,
  output logic [8:0]      launch_count,

  input  logic            vtx_launched,

  output logic            setup_valid,
  input  logic            setup_ready,
  output logic [31:0]     setup_data
);

  localparam int DEPTH = 64;

  // a token of its own needs this much room, as the next beat's triangles may follow it at once
  localparam int TOKEN_ROOM = 5;

  // longest wait of a token for the triangles of the beat in the index test
  localparam int TOKEN_WAIT = 7;

  // queue entry: setup beat in [26:0], launches it waits for in [35:27]
  localparam int ENTRY_WIDTH = 36;

  // triangle formation
  function automatic logic [5:0] corner_slot(input logic [2:0] source, input logic [3:0][5:0] lanes,
                                             input logic [2:0][5:0] held);
    case (source)
      3'd0:    return held[0];
      3'd1:    return held[1];
      3'd2:    return held[2];
      3'd4:    return lanes[0];
      3'd5:    return lanes[1];
      3'd6:    return lanes[2];
      3'd7:    return lanes[3];
      default: return held[0];
    endcase
  endfunction

  // triangle count is zero unless the beat is valid
  logic [2:0]       triangle_total;
  logic [3:0][17:0] compact_triangle;

  assign triangle_total = beat_triangles;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      compact_triangle[j] = {corner_slot(beat_corner[j][8:6], beat_slot, beat_held_slot),
                             corner_slot(beat_corner[j][5:3], beat_slot, beat_held_slot),
                             corner_slot(beat_corner[j][2:0], beat_slot, beat_held_slot)};
    end
  end

  // release tokens waiting for a triangle to ride on, oldest first
  // index test releases only while at most four tokens are unplaced, so five entries never overflow
  logic [4:0][5:0] pending_slot;
  logic [4:0][8:0] pending_launches;
  logic [4:0][2:0] pending_age;
  logic [2:0]      pending_count;

  logic [4:0][5:0] offer_slot;
  logic [4:0][8:0] offer_launches;
  logic [4:0][2:0] offer_age;
  logic [2:0]      offer_count;

  always_comb begin
    for (int q = 0; q < 5; q++) begin
      if (3'(q) < pending_count) begin
        offer_slot[q] = pending_slot[q];
        offer_launches[q] = pending_launches[q];
        offer_age[q] = pending_age[q];
      end else begin
        offer_slot[q] = token_slot;
        offer_launches[q] = beat_launches;
        offer_age[q] = 3'd0;
      end
    end
    offer_count = pending_count + 3'(token_valid);
  end

  // launch counts wrap, and a waiting beat is never more than 112 launches away from the count, so the sign of
  // the 9-bit difference decides
  function automatic logic behind(input logic [8:0] count, input logic [8:0] needed);
    return 9'(count - needed) >= 9'd256;
  endfunction

  // beats written this cycle
  logic                        draw_end;
  logic                        ripe;
  logic                        flush;
  logic                        own_beat;
  logic [2:0]                  shift;
  logic [2:0]                  placed;
  logic [2:0]                  writes;
  logic [3:0][ENTRY_WIDTH-1:0] item;

  assign draw_end = beat_valid && beat_last;

  // tokens wait for the triangles of the beat in the index test, which releases go on filling, so that strips
  // and fans at one vertex a cycle send every token on a triangle. The oldest token takes a beat of its own when
  // the waiting tokens and the one arriving fill those triangles, or after TOKEN_WAIT cycles, but not in the cycle
  // after an index beat is accepted, because the hit latency admission counts token beats up to the next edge only.
  assign ripe = pending_count != 3'd0 && (4'(pending_count) + 4'(token_valid) >= 4'(waiting_triangles)
                                          || pending_age[0] == 3'(TOKEN_WAIT));
  assign flush = ripe && !hold_tokens && queue_count <= 7'(DEPTH - TOKEN_ROOM);
  assign own_beat = triangle_total == 3'd0 && (draw_end || flush);

  // the newest token must ride on the last triangle, so tokens are aligned to the end when all fit
  assign shift = offer_count <= triangle_total ? triangle_total - offer_count : 3'd0;

  always_comb begin
    if (triangle_total != 3'd0) begin
      placed = offer_count < triangle_total ? offer_count : triangle_total;
      writes = triangle_total;
    end else begin
      placed = 3'(own_beat && offer_count != 3'd0);
      writes = 3'(own_beat);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0] q;
      logic       carries;
      logic [5:0] rider;
      logic [8:0] rider_launches;
      logic [8:0] triangle_launches;
      q = 3'(j) - shift;
      carries = 3'(j) >= shift && q < offer_count;
      rider = '0;
      rider_launches = '0;
      for (int t = 0; t < 5; t++) begin
        if (carries && q == 3'(t)) begin
          rider = offer_slot[t];
          rider_launches = offer_launches[t];
        end
      end
      // a triangle waits for the launches up to its last lane, and for those of the token it carries
      triangle_launches = beat_lane_launches[beat_corner[j][7:6]];
      if (carries && behind(triangle_launches, rider_launches)) begin
        triangle_launches = rider_launches;
      end
      if (triangle_total != 3'd0) begin
        item[j] = {triangle_launches,
                   beat_last && 3'(j + 1) == triangle_total,
                   carries,
                   rider,
                   1'b1,
                   compact_triangle[j]};
      end else begin
        item[j] = {draw_end ? beat_launches : offer_launches[0],
                   draw_end,
                   offer_count != 3'd0,
                   offer_count != 3'd0 ? offer_slot[0] : 6'd0,
                   1'b0,
                   18'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_count <= '0;
    end else begin
      pending_count <= offer_count - placed;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 5; q++) begin
      logic [2:0] from;
      from = placed + 3'(q);
      if (from < 3'd5) begin
        pending_slot[q] <= offer_slot[from];
        pending_launches[q] <= offer_launches[from];
        pending_age[q] <= offer_age[from] + 3'(offer_age[from] != 3'(TOKEN_WAIT));
      end
    end
  end

  // token beat at this edge and tokens waiting after it, for the hit latency admission
  always_comb begin
    token_age_next = '0;
    for (int q = 0; q < 5; q++) begin
      if (placed == 3'(q)) begin
        token_age_next = offer_age[q] + 3'(offer_age[q] != 3'(TOKEN_WAIT));
      end
    end
  end

  assign tokens_pending = pending_count;
  assign tokens_next = offer_count - placed;
  assign token_beat = flush;

  // queue of setup beats in four banks, so each bank takes at most one write a cycle
  logic [5:0]                  write_pointer;
  logic [5:0]                  read_pointer;
  logic [3:0][ENTRY_WIDTH-1:0] bank_data;
  logic [3:0]                  bank_write;
  logic [3:0][3:0]             bank_row;
  logic [DEPTH-1:0]            entry_write;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] j;
      j = 2'(b) - write_pointer[1:0];
      bank_data[b] = item[j];
      bank_write[b] = 3'(j) < writes;
      bank_row[b] = write_pointer[5:2] + 4'(2'(b) < write_pointer[1:0]);
    end
    for (int e = 0; e < DEPTH; e++) begin
      entry_write[e] = bank_write[e % 4] && bank_row[e % 4] == 4'(e / 4);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                   entry_clock;
    logic [ENTRY_WIDTH-1:0] stored;

    vaf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= bank_data[e % 4];
    end

    assign entry[e] = stored;
  end

  // launch gate at the head
  logic [ENTRY_WIDTH-1:0] head;
  logic [8:0]             launched;
  logic                   head_ready;
  logic                   pop;
  logic                   setup_full;
  logic [26:0]            setup_beat;
  logic [6:0]             queue_next;
  logic                   full_next;

  assign head = entry[read_pointer];
  assign launched = launch_count + 9'(vtx_launched);
  assign head_ready = queue_count != 7'd0 && !behind(launched, head[35:27]);
  assign pop = head_ready && (!setup_full || setup_ready);
  assign queue_next = queue_count + 7'(writes) - 7'(pop);
  assign full_next = pop || (setup_full && !setup_ready);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      launch_count <= '0;
    end else begin
      write_pointer <= write_pointer + 6'(writes);
      read_pointer <= read_pointer + 6'(pop);
      queue_count <= queue_next;
      launch_count <= launch_count + 9'(vtx_launched);
    end
  end

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) 8'(queue_count) + 8'(writes) - 8'(pop) <= 8'(DEPTH))
    else $error("setup beat queue overflow");

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) offer_count - placed <= 3'd5)
    else $error("pending token overflow");

  // setup output slice
  always_ff @(posedge clk) begin
    if (core_reset) begin
      setup_full <= 1'b0;
    end else begin
      setup_full <= full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      setup_beat <= head[26:0];
    end
  end

  assign setup_valid = setup_full && !core_reset;
  assign setup_data = {5'd0, setup_beat};

  // edges until setup has taken every formed beat if it stays ready, saturated at 15, for the hit latency
  // admission; a beat in the queue needs one edge more than the one in the output slice
  logic [7:0] backlog_next;

  assign backlog_next = 8'(queue_next) + 8'(full_next) + 8'(!full_next && queue_next != 7'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      setup_backlog <= '0;
    end else begin
      setup_backlog <= backlog_next > 8'd15 ? 4'd15 : backlog_next[3:0];
    end
  end

endmodule

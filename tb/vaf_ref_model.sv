package vaf_ref_model;

  localparam int SLOTS = 24;
  localparam int CREDIT_RETURN = 8;
  localparam int CORE_RESET_MIN = 34;
  localparam int APB_RESET_MIN = 3;
  localparam int HIT_LATENCY_LIMIT = 9;
  localparam bit [31:0] ID_VALUE = 32'h5641_4601;
  localparam bit [31:0] FP32_ONE = 32'h3F80_0000;

  // run state
  longint unsigned cycle = 0;
  int error_count = 0;
  int error_limit = 40;
  bit stop_requested = 0;
  bit trace = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (error_count >= error_limit) begin
      stop_requested = 1;
    end
  endfunction

  // L2 contents

  bit [511:0] line_override [bit [33:0]];
  int unsigned memory_generation = 0;
  bit memory_alternating = 0;
  bit memory_special = 0;
  int unsigned error_one_in = 0;
  longint unsigned error_salt = 0;

  // registers

  bit [31:0] desc_base_lo [16];
  bit [7:0] desc_base_hi [16];
  bit [11:0] desc_stride [16];
  bit [19:0] desc_format [16];
  bit [4:0] attr_count = 1;
  bit [5:0] release_ahead = 20;

  // writes that a reset cut: each may or may not have landed, and survives a later core reset
  bit [35:0] ambiguous_write [bit [11:0]];

  // conversion to FP32

  // index stream and primitive assembly

  typedef struct {
    bit [127:0] index;
    bit [3:0] mask;
    bit [3:0] restart;
    bit [1:0] topology;
    bit first;
    bit last;
    int gap;
    int tag;
  } beat_t;

  // every accepted index; a skippable entry may be a hit, the others must miss
  typedef struct {
    bit [31:0] index;
    int draw;
    bit skippable;
    bit duplicate;
    int segment;
    longint unsigned accept_cycle;
  } entry_t;

  typedef struct {
    bit is_end;
    bit with_triangle;
    int position0;
    int position1;
    int position2;
    int draw;
    longint unsigned accept_cycle;
    int tag;
  } setup_item_t;

  entry_t entries[$];
  int nonskippable_count = 0;
  int last_nonskippable = -1;
  int cursors[$];
  setup_item_t expected_setup[$];

  int draw_number = 0;
  bit draw_open = 0;
  int topology = 0;
  bit seen_in_draw [bit [31:0]];
  int primitive_count = 0;
  int primitive_first = 0;
  int primitive_previous = 0;
  int primitive_older = 0;
  int list_positions[$];
  int beats_accepted = 0;
  int beat_triangles = 0;
  int closed_state = 0;

  bit miss_pending = 0;
  longint unsigned miss_pending_since = 0;

  // slots as the shader sees them

  bit slot_live [64];
  bit [31:0] slot_index [64];
  longint unsigned slot_launch_cycle [64];
  int slot_match_count [64];
  int slot_match_draw [64][4];
  int slot_match_position [64][4];
  int expected_slot_fifo[$];

  bit launch_in_vertex = 0;
  int launch_next_group = 0;
  int current_slot = 0;
  bit [31:0] current_index = 0;
  int current_match_count = 0;
  int current_match_draw [4];
  int current_match_position [4];
  longint unsigned current_accept_cycle = 0;

  // while ATTR_COUNT is written with vertices in flight, each vertex is held whole and judged against both counts
  bit attr_count_doubt = 0;
  int attr_count_old = 0;
  int attr_count_new = 0;
  int held_beats = 0;
  bit [511:0] held_data [4];
  int held_group [4];
  bit held_last [4];
  int misfit_vertices = 0;
  int fit_old_vertices = 0;
  int fit_new_vertices = 0;

  // DESC_FORMAT writes in progress, and the edge at which the last one of each descriptor completed
  bit format_writing [16];
  longint unsigned format_written [16];
  int unchecked_results = 0;
  int checked_results = 0;

  int vertices_started = 0;
  int vertices_completed = 0;
  int credits_returned = 0;
  longint unsigned credit_due[$];
  longint unsigned last_credit_due = 0;
  int credit_delay_min = 1;
  int credit_delay_max = CREDIT_RETURN;
  int tokens_seen = 0;
  int triangles_seen = 0;
  int ends_seen = 0;
  bit hit_phase = 0;
  int worst_hit_latency = 0;
  int hit_triangles_measured = 0;

  // an all-hit triangle is judged once every launch that could show a miss outstanding at its beat has been seen:
  // a beat with a miss looks like one of hits until its vertex is launched, up to this many cycles later
  localparam int MISS_LAUNCH_WINDOW = 100;
  longint unsigned hit_accepts[$];
  int hit_latencies[$];
  longint unsigned hit_sent[$];
  longint unsigned hit_count_from = 0;
  int hit_triangles_counted = 0;
  longint unsigned vertex_cycles[$];
  longint unsigned triangle_cycles[$];
  int triangle_tags[$];
  longint unsigned last_progress = 0;

  // L2 partner state

  int l2_order = 0;            // 0 in order, 1 whole lines out of order, 2 beats interleaved
  int l2_latency_min = 32;
  int l2_latency_max = 32;
  int l2_arready_percent = 100;
  longint unsigned l2_arready_hold_until = 0;
  int l2_read_limit = 32'h7FFF_FFFF;
  int l2_gap_percent = 0;
  int l2_outstanding = 0;
  int l2_reads = 0;
  bit [39:0] error_beat_lines[$];
  bit [39:0] error_completed_lines[$];

  // shader and setup partner state
  int launch_ready_percent = 100;
  longint unsigned launch_hold_until = 0;
  int setup_ready_percent = 100;
  longint unsigned setup_hold_until = 0;

  // pipeline statistics: IA_VERTICES, IA_PRIMITIVES, VS_INVOCATIONS
  localparam int COUNTERS = 3;
  localparam bit [11:0] COUNTER_BASE = 12'h01C;
  localparam int READ_LAG = 3;

  typedef struct {
    int counter;
    longint unsigned edge_number;
    int amount;
  } count_event_t;

  // each count is a base plus the transfers from one edge on; while the access edges of recent accesses are
  // known only to lie in windows, every pair that fits what was read is kept
  typedef struct {
    int counter;
    bit [31:0] base;
    longint unsigned from;
  } count_state_t;

  count_event_t count_events[$];
  count_state_t count_states[$];

  // since the last core reset, for the hit check
  longint unsigned lanes_since_reset = 0;
  longint unsigned launches_since_reset = 0;
  bit counters_written = 0;

  // functions stay out of line, which keeps the bench quick to build
  class model;

    static function longint unsigned mix64(longint unsigned value);
      longint unsigned x;
      x = value + 64'h9E37_79B9_7F4A_7C15;
      x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
      return x ^ (x >> 31);
    endfunction

    // half words that reach the corner cases of every format
    static function bit [15:0] special_halfword(int unsigned n);
      case (n % 24)
        0: return 16'h0000;
        1: return 16'h8000;
        2: return 16'h7C00;
        3: return 16'hFC00;
        4: return 16'h7E00;
        5: return 16'h7C01;
        6: return 16'hFE01;
        7: return 16'h0001;
        8: return 16'h8001;
        9: return 16'h03FF;
        10: return 16'h0400;
        11: return 16'h3C00;
        12: return 16'hBC00;
        13: return 16'h7BFF;
        14: return 16'h807F;
        15: return 16'h7F80;
        16: return 16'hFFFF;
        17: return 16'h0200;
        18: return 16'h8081;
        19: return 16'h7FFF;
        20: return 16'h0180;
        21: return 16'h8200;
        22: return 16'hC000;
        default: return 16'h4001;
      endcase
    endfunction

    static function bit [511:0] line_data(bit [33:0] line);
      bit [511:0] data;
      if (line_override.exists(line)) begin
        return line_override[line];
      end
      if (memory_alternating) begin
        return line[0] ? {64{8'hAA}} : {64{8'h55}};
      end
      if (memory_special && line[1:0] == 2'b00) begin
        for (int h = 0; h < 32; h++) begin
          data[16*h +: 16] = special_halfword(h + int'(line[9:2]));
        end
        return data;
      end
      for (int w = 0; w < 8; w++) begin
        data[64*w +: 64] = mix64({30'd0, line} ^ (longint'(memory_generation) << 40) ^ (longint'(w) << 56));
      end
      return data;
    endfunction

    static function bit line_error(bit [33:0] line);
      if (error_one_in == 0) begin
        return 0;
      end
      return (mix64({30'd0, line} ^ error_salt) % error_one_in) == 0;
    endfunction

    // bit b set: beat b of the line carries the error response
    static function bit [1:0] line_error_beats(bit [33:0] line);
      longint unsigned h;
      h = mix64({30'd0, line} ^ error_salt ^ 64'h0123_4567_89AB_CDEF);
      case (h % 3)
        0: return 2'b01;
        1: return 2'b10;
        default: return 2'b11;
      endcase
    endfunction

    static function bit [1:0] line_error_response(bit [33:0] line);
      return mix64({30'd0, line} ^ 64'h5A5A) % 2 == 0 ? 2'd2 : 2'd3;
    endfunction

    static function void reset_registers();
      for (int n = 0; n < 16; n++) begin
        desc_base_lo[n] = 0;
        desc_base_hi[n] = 0;
        desc_stride[n] = 0;
        desc_format[n] = 0;
      end
      attr_count = 1;
      release_ahead = 20;
    endfunction

    static function bit [31:0] register_value(bit [11:0] address, output bit mapped, output bit known);
      bit [11:0] a;
      int n;
      a = {address[11:2], 2'b00};
      mapped = 1;
      known = 1;
      if (a >= 12'h100 && a < 12'h200) begin
        n = int'(a[7:4]);
        case (a[3:2])
          2'd0: return desc_base_lo[n];
          2'd1: return {24'd0, desc_base_hi[n]};
          2'd2: return {20'd0, desc_stride[n]};
          default: return {12'd0, desc_format[n]};
        endcase
      end
      case (a)
        12'h000: return ID_VALUE;
        12'h008: return {27'd0, attr_count};
        12'h00C: return {26'd0, release_ahead};
        12'h010: return SLOTS;
        12'h004, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024: begin
          known = 0;
          return 0;
        end
        default: begin
          mapped = 0;
          return 0;
        end
      endcase
    endfunction

    // applies a write, returns the expected apb_slverr
    static function bit register_write(bit [11:0] address, bit [31:0] wdata, bit [3:0] strobe);
      bit [11:0] a;
      bit mapped;
      bit known;
      bit [31:0] old;
      bit [31:0] merged;
      int n;
      a = {address[11:2], 2'b00};
      old = register_value(a, mapped, known);
      for (int b = 0; b < 4; b++) begin
        merged[8*b +: 8] = strobe[b] ? wdata[8*b +: 8] : old[8*b +: 8];
      end
      if (!mapped) begin
        return 1;
      end
      if (a >= 12'h100 && a < 12'h200) begin
        n = int'(a[7:4]);
        case (a[3:2])
          2'd0: desc_base_lo[n] = merged;
          2'd1: desc_base_hi[n] = merged[7:0];
          2'd2: begin
            if (merged > 2048) begin
              return 1;
            end
            desc_stride[n] = merged[11:0];
          end
          default: desc_format[n] = {merged[19:8], 2'b00, merged[5:0]};
        endcase
        return 0;
      end
      case (a)
        12'h004, 12'h01C, 12'h020, 12'h024: return 0;
        12'h008: begin
          if (merged < 1 || merged > 16) begin
            return 1;
          end
          attr_count = merged[4:0];
          return 0;
        end
        12'h00C: begin
          if (merged < 4 || merged > SLOTS - 4) begin
            return 1;
          end
          release_ahead = merged[5:0];
          return 0;
        end
        default: return 1;
      endcase
    endfunction

    // forces a register of the model to a value read back from the block
    static function void register_set(bit [11:0] address, bit [31:0] value);
      bit [11:0] a;
      int n;
      a = {address[11:2], 2'b00};
      if (a >= 12'h100 && a < 12'h200) begin
        n = int'(a[7:4]);
        case (a[3:2])
          2'd0: desc_base_lo[n] = value;
          2'd1: desc_base_hi[n] = value[7:0];
          2'd2: desc_stride[n] = value[11:0];
          default: desc_format[n] = {value[19:8], 2'b00, value[5:0]};
        endcase
      end else if (a == 12'h008) begin
        attr_count = value[4:0];
      end else if (a == 12'h00C) begin
        release_ahead = value[5:0];
      end
    endfunction

    // value the register would hold after the write, the model left as it was
    static function bit [31:0] register_after_write(bit [11:0] address, bit [31:0] wdata, bit [3:0] strobe);
      bit mapped;
      bit known;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit refused;
      old_value = register_value(address, mapped, known);
      refused = register_write(address, wdata, strobe);
      new_value = register_value(address, mapped, known);
      register_set(address, old_value);
      return new_value;
    endfunction

    // nearest FP32, ties to even; every value here is zero or a normal number
    static function bit [31:0] fp32_of_real(real value);
      bit [63:0] b;
      bit [24:0] kept;
      int exponent;
      b = $realtobits(value);
      if (b[62:52] == 0) begin
        return {b[63], 31'd0};
      end
      kept = {2'b01, b[51:29]};
      exponent = int'(b[62:52]) - 1023 + 127;
      if (b[28] && ((|b[27:0]) || kept[0])) begin
        kept = kept + 1;
        if (kept[24]) begin
          kept = kept >> 1;
          exponent++;
        end
      end
      return {b[63], 8'(exponent), kept[22:0]};
    endfunction

    static function bit [31:0] unorm_to_fp32(longint unsigned x, int bits);
      if (x == 0) begin
        return 0;
      end
      return fp32_of_real(real'(x) / real'((longint'(1) << bits) - 1));
    endfunction

    static function bit [31:0] snorm_to_fp32(longint x, int bits);
      real r;
      if (x == 0) begin
        return 0;
      end
      r = real'(x) / real'((longint'(1) << (bits - 1)) - 1);
      if (r < -1.0) begin
        r = -1.0;
      end
      return fp32_of_real(r);
    endfunction

    static function bit [31:0] integer_to_fp32(longint x);
      return fp32_of_real(real'(x));
    endfunction

    static function bit [31:0] fp16_to_fp32(bit [15:0] h);
      bit [9:0] mantissa;
      int top;
      mantissa = h[9:0];
      if (h[14:10] == 0) begin
        if (mantissa == 0) begin
          return {h[15], 31'd0};
        end
        top = 9;
        while (!mantissa[top]) begin
          top--;
        end
        return {h[15], 8'(top + 103), 23'({13'd0, mantissa} << (23 - top))};
      end
      if (h[14:10] == 5'h1F) begin
        if (mantissa == 0) begin
          return {h[15], 8'hFF, 23'd0};
        end
        return {h[15], 8'hFF, 1'b1, mantissa[8:0], 13'd0};
      end
      return {h[15], 8'(int'(h[14:10]) + 112), mantissa, 13'd0};
    endfunction

    static function int element_size(bit [5:0] format);
      int components;
      components = int'(format[5:4]) + 1;
      case (format[3:0])
        4'd0, 4'd1, 4'd2, 4'd3: return components;
        4'd4, 4'd5, 4'd6, 4'd7, 4'd8: return 2 * components;
        4'd9: return 4 * components;
        4'd10, 4'd11, 4'd12, 4'd13: return 4;
        default: return 0;
      endcase
    endfunction

    static function bit [127:0] convert_element(bit [5:0] format, bit [7:0] bytes [16]);
      bit [31:0] c [4];
      int components;
      bit [31:0] word;
      bit [15:0] half;
      longint value;
      components = int'(format[5:4]) + 1;
      word = {bytes[3], bytes[2], bytes[1], bytes[0]};
      c[0] = 0;
      c[1] = 0;
      c[2] = 0;
      c[3] = FP32_ONE;
      case (format[3:0])
        4'd0: for (int i = 0; i < components; i++) c[i] = unorm_to_fp32(bytes[i], 8);
        4'd1: for (int i = 0; i < components; i++) begin
          value = $signed(bytes[i]);
          c[i] = snorm_to_fp32(value, 8);
        end
        4'd2: for (int i = 0; i < components; i++) c[i] = integer_to_fp32(bytes[i]);
        4'd3: for (int i = 0; i < components; i++) begin
          value = $signed(bytes[i]);
          c[i] = integer_to_fp32(value);
        end
        4'd4: for (int i = 0; i < components; i++) c[i] = unorm_to_fp32({bytes[2*i+1], bytes[2*i]}, 16);
        4'd5: for (int i = 0; i < components; i++) begin
          half = {bytes[2*i+1], bytes[2*i]};
          value = $signed(half);
          c[i] = snorm_to_fp32(value, 16);
        end
        4'd6: for (int i = 0; i < components; i++) c[i] = integer_to_fp32({bytes[2*i+1], bytes[2*i]});
        4'd7: for (int i = 0; i < components; i++) begin
          half = {bytes[2*i+1], bytes[2*i]};
          value = $signed(half);
          c[i] = integer_to_fp32(value);
        end
        4'd8: for (int i = 0; i < components; i++) c[i] = fp16_to_fp32({bytes[2*i+1], bytes[2*i]});
        4'd9: for (int i = 0; i < components; i++) c[i] = {bytes[4*i+3], bytes[4*i+2], bytes[4*i+1], bytes[4*i]};
        4'd10: begin
          c[0] = unorm_to_fp32(word[9:0], 10);
          c[1] = unorm_to_fp32(word[19:10], 10);
          c[2] = unorm_to_fp32(word[29:20], 10);
          c[3] = unorm_to_fp32(word[31:30], 2);
        end
        4'd11: begin
          value = $signed(word[9:0]);
          c[0] = snorm_to_fp32(value, 10);
          value = $signed(word[19:10]);
          c[1] = snorm_to_fp32(value, 10);
          value = $signed(word[29:20]);
          c[2] = snorm_to_fp32(value, 10);
          value = $signed(word[31:30]);
          c[3] = snorm_to_fp32(value, 2);
        end
        4'd12: begin
          c[0] = integer_to_fp32(word[9:0]);
          c[1] = integer_to_fp32(word[19:10]);
          c[2] = integer_to_fp32(word[29:20]);
          c[3] = integer_to_fp32(word[31:30]);
        end
        4'd13: begin
          value = $signed(word[9:0]);
          c[0] = integer_to_fp32(value);
          value = $signed(word[19:10]);
          c[1] = integer_to_fp32(value);
          value = $signed(word[29:20]);
          c[2] = integer_to_fp32(value);
          value = $signed(word[31:30]);
          c[3] = integer_to_fp32(value);
        end
        default: ;
      endcase
      return {c[3], c[2], c[1], c[0]};
    endfunction

    static function bit [39:0] attribute_address(int a, bit [31:0] index);
      longint unsigned address;
      address = longint'({desc_base_hi[a], desc_base_lo[a]}) + longint'(index) * longint'(desc_stride[a]) + longint'(desc_format[a][19:8]);
      return address[39:0];
    endfunction

    static function bit [127:0] expected_attribute(int a, bit [31:0] index);
      bit [5:0] format;
      bit [39:0] address;
      bit [39:0] byte_address;
      bit [33:0] first_line;
      bit [33:0] line;
      bit [511:0] first_data;
      bit [511:0] data;
      bit [7:0] bytes [16];
      bit error;
      int size;
      format = desc_format[a][5:0];
      address = attribute_address(a, index);
      size = element_size(format);
      error = 0;
      for (int i = 0; i < 16; i++) begin
        bytes[i] = 0;
      end
      first_line = address[39:6];
      first_data = line_data(first_line);
      for (int i = 0; i < size; i++) begin
        byte_address = address + 40'(i);
        line = byte_address[39:6];
        if (line == first_line) begin
          data = first_data;
        end else begin
          data = line_data(line);
        end
        if (line_error(line)) begin
          error = 1;
        end
        bytes[i] = data[8*byte_address[5:0] +: 8];
      end
      if (error) begin
        for (int i = 0; i < 16; i++) begin
          bytes[i] = 0;
        end
      end
      return convert_element(format, bytes);
    endfunction

    static function bit [511:0] expected_group(bit [31:0] index, int group, int count);
      bit [511:0] data;
      int a;
      data = 0;
      for (int k = 0; k < 4; k++) begin
        a = 4 * group + k;
        if (a < count) begin
          data[128*k +: 128] = expected_attribute(a, index);
        end
      end
      return data;
    endfunction

    static function void format_write_start(bit [11:0] address);
      if (address[11:8] == 4'h1 && address[3:2] == 2'd3) begin
        format_writing[address[7:4]] = 1;
      end
    endfunction

    static function void format_write_done(bit [11:0] address);
      if (address[11:8] == 4'h1 && address[3:2] == 2'd3) begin
        format_writing[address[7:4]] = 0;
        format_written[address[7:4]] = cycle;
      end
    endfunction

    // lanes whose format was written while the vertex was in flight; their data is undefined
    static function bit [3:0] free_lanes(int group, int count);
      bit [3:0] free;
      int a;
      free = 0;
      for (int k = 0; k < 4; k++) begin
        a = 4 * group + k;
        free[k] = a < count && (format_writing[a] || format_written[a] >= current_accept_cycle);
      end
      return free;
    endfunction

    static function bit [511:0] lanes_cleared(bit [511:0] data, bit [3:0] lanes);
      for (int k = 0; k < 4; k++) begin
        if (lanes[k]) begin
          data[128*k +: 128] = 0;
        end
      end
      return data;
    endfunction

    static function bit held_fits(int count);
      int groups;
      bit [3:0] free;
      groups = (count + 3) / 4;
      if (held_beats != groups) begin
        return 0;
      end
      for (int i = 0; i < held_beats; i++) begin
        free = free_lanes(i, count);
        if (held_group[i] != i || held_last[i] != (i == groups - 1)
            || lanes_cleared(held_data[i], free) !== lanes_cleared(expected_group(current_index, i, count), free)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // a vertex launched across an ATTR_COUNT write must carry the old count or the new one in every group
    static function void judge_held_vertex();
      int counts [2];
      bit [511:0] expected;
      counts = '{attr_count_old, attr_count_new};
      if (held_fits(attr_count_old)) begin
        fit_old_vertices++;
        return;
      end
      if (held_fits(attr_count_new)) begin
        fit_new_vertices++;
        return;
      end
      misfit_vertices++;
      fail($sformatf("index %h launched as %0d groups that fit neither the old ATTR_COUNT %0d nor the new %0d", current_index, held_beats,
                     attr_count_old, attr_count_new));
      for (int i = 0; i < held_beats; i++) begin
        $display("  group %0d launch_last %0b", held_group[i], held_last[i]);
        foreach (counts[c]) begin
          if (i < (counts[c] + 3) / 4) begin
            expected = expected_group(current_index, i, counts[c]);
            for (int k = 0; k < 4; k++) begin
              if (held_data[i][128*k +: 128] !== expected[128*k +: 128]) begin
                $display("    lane %0d (attribute %0d): data %h, with ATTR_COUNT %0d expected %h", k, 4 * i + k, held_data[i][128*k +: 128], counts[c],
                         expected[128*k +: 128]);
              end
            end
          end
        end
      end
    endfunction

    static function int group_count();
      return (int'(attr_count) + 3) / 4;
    endfunction

    static function void update_pending();
      int highest;
      bit pending;
      highest = -1;
      foreach (cursors[i]) begin
        if (cursors[i] > highest) begin
          highest = cursors[i];
        end
      end
      pending = cursors.size() > 0 && highest <= last_nonskippable;
      if (pending && !miss_pending) begin
        miss_pending_since = cycle;
      end
      miss_pending = pending;
    endfunction

    static function void push_triangle(int p0, int p1, int p2, int tag);
      setup_item_t item;
      item.is_end = 0;
      item.with_triangle = 1;
      item.position0 = p0;
      item.position1 = p1;
      item.position2 = p2;
      item.draw = draw_number;
      item.accept_cycle = cycle;
      item.tag = tag;
      expected_setup.push_back(item);
    endfunction

    static function void restart_primitive();
      primitive_count = 0;
      list_positions.delete();
    endfunction

    // primitive state for the boundary counts: list 0 to 2 pending, strip 0, 1, 2 even, 2 odd, fan 0 to 2
    static function int primitive_state();
      int pending;
      pending = primitive_count > 2 ? 2 : primitive_count;
      case (topology)
        1: return 3 + pending + int'(pending == 2 && (primitive_count - 2) % 2 == 1);
        2: return 7 + pending;
        default: return list_positions.size();
      endcase
    endfunction

    static function int feed_vertex(int position, int tag);
      int formed;
      formed = 0;
      case (topology)
        1: begin
          if (primitive_count >= 2) begin
            if ((primitive_count - 2) % 2 == 0) begin
              push_triangle(primitive_older, primitive_previous, position, tag);
            end else begin
              push_triangle(primitive_previous, primitive_older, position, tag);
            end
            formed = 1;
          end
          primitive_older = primitive_previous;
          primitive_previous = position;
        end
        2: begin
          if (primitive_count == 0) begin
            primitive_first = position;
          end else if (primitive_count >= 2) begin
            push_triangle(primitive_first, primitive_previous, position, tag);
            formed = 1;
          end
          primitive_previous = position;
        end
        default: begin
          list_positions.push_back(position);
          if (list_positions.size() == 3) begin
            push_triangle(list_positions[0], list_positions[1], list_positions[2], tag);
            list_positions.delete();
            formed = 1;
          end
        end
      endcase
      primitive_count++;
      return formed;
    endfunction

    static function void accept_beat(beat_t beat);
      int formed;
      bit [31:0] value;
      entry_t e;
      setup_item_t item;
      formed = 0;
      beats_accepted++;
      if (trace) begin
        $display("cycle %0d beat %h mask %b restart %b topology %0d first %0b last %0b", cycle, beat.index, beat.mask, beat.restart, beat.topology,
                 beat.first, beat.last);
      end
      if (beat.first) begin
        draw_number++;
        draw_open = 1;
        topology = beat.topology == 2'd3 ? 0 : int'(beat.topology);
        seen_in_draw.delete();
        restart_primitive();
      end else if (!draw_open) begin
        // a beat after idx_last without idx_first continues with the same topology and tags
        draw_open = 1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (beat.mask[lane]) begin
          value = beat.index[32*lane +: 32];
          e.duplicate = 0;
          for (int earlier = 0; earlier < lane; earlier++) begin
            if (beat.mask[earlier] && beat.index[32*earlier +: 32] == value) begin
              e.duplicate = 1;
            end
          end
          if (beat.restart[lane]) begin
            restart_primitive();
          end
          e.index = value;
          e.draw = draw_number;
          e.skippable = e.duplicate || seen_in_draw.exists(value);
          e.segment = nonskippable_count;
          e.accept_cycle = cycle;
          if (!e.skippable) begin
            nonskippable_count++;
            last_nonskippable = entries.size();
          end
          entries.push_back(e);
          seen_in_draw[value] = 1;
          formed += feed_vertex(entries.size() - 1, beat.tag);
        end
      end
      if (beat.last) begin
        item.is_end = 1;
        item.with_triangle = formed > 0;
        item.position0 = 0;
        item.position1 = 0;
        item.position2 = 0;
        item.draw = draw_number;
        item.accept_cycle = cycle;
        item.tag = 0;
        expected_setup.push_back(item);
        draw_open = 0;
        closed_state = primitive_state();
        restart_primitive();
      end
      beat_triangles = formed;
      update_pending();
    endfunction

    static function int segment_of(int position);
      if (position < entries.size()) begin
        return entries[position].segment;
      end
      return nonskippable_count;
    endfunction

    static function void note_match(int draw, int position);
      for (int i = 0; i < current_match_count; i++) begin
        if (current_match_draw[i] == draw) begin
          if (position < current_match_position[i]) begin
            current_match_position[i] = position;
          end
          return;
        end
      end
      if (current_match_count < 4) begin
        current_match_draw[current_match_count] = draw;
        current_match_position[current_match_count] = position;
        current_match_count++;
      end
    endfunction

    // a launch is the next miss: some entry reachable over entries that may be hits
    static function bit match_launch(bit [31:0] value);
      int next_cursors[$];
      int segment;
      current_match_count = 0;
      foreach (cursors[i]) begin
        for (int p = cursors[i]; p < entries.size(); p++) begin
          if (entries[p].index == value && !entries[p].duplicate) begin
            next_cursors.push_back(p + 1);
            note_match(entries[p].draw, p);
          end
          if (!entries[p].skippable) begin
            break;
          end
        end
      end
      if (next_cursors.size() == 0) begin
        return 0;
      end
      next_cursors.sort();
      cursors.delete();
      foreach (next_cursors[i]) begin
        segment = segment_of(next_cursors[i]);
        if (cursors.size() == 0 || segment_of(cursors[cursors.size() - 1]) != segment) begin
          cursors.push_back(next_cursors[i]);
        end
      end
      return 1;
    endfunction

    static function bit slot_holds(int slot, int position);
      for (int i = 0; i < slot_match_count[slot]; i++) begin
        if (slot_match_draw[slot][i] == entries[position].draw && slot_match_position[slot][i] <= position) begin
          return 1;
        end
      end
      return 0;
    endfunction

    static function void check_launch(bit [511:0] data, bit [5:0] slot, bit [31:0] index, bit [1:0] group, bit last);
      int groups;
      int expected_slot;
      bit [511:0] expected;
      bit [3:0] free;
      bit complete;
      groups = group_count();
      last_progress = cycle;
      if (trace) begin
        $display("cycle %0d launch slot %0d index %h group %0d last %0b", cycle, slot, index, group, last);
      end
      if (!launch_in_vertex) begin
        vertices_started++;
        if (group != 0) begin
          fail($sformatf("launch of index %h starts with group %0d", index, group));
        end
        if (expected_slot_fifo.size() == 0) begin
          fail($sformatf("launch of index %h in slot %0d, but no release token has freed a slot", index, slot));
        end else begin
          expected_slot = expected_slot_fifo.pop_front();
          if (int'(slot) != expected_slot) begin
            fail($sformatf("launch of index %h in slot %0d, expected slot %0d (released order)", index, slot, expected_slot));
          end
        end
        if (vertices_started > SLOTS + credits_returned) begin
          fail($sformatf("vertex %0d launched with only %0d credits returned", vertices_started, credits_returned));
        end
        if (slot >= SLOTS) begin
          fail($sformatf("launch names slot %0d, beyond SLOTS", slot));
        end else if (slot_live[slot]) begin
          fail($sformatf("launch into slot %0d while it holds index %h with no release token", slot, slot_index[slot]));
        end
        if (hit_phase) begin
          fail($sformatf("launch of index %h while every index should hit", index));
        end
        if (!match_launch(index)) begin
          fail($sformatf("launch of index %h does not follow the order of misses in the index stream", index));
        end
        update_pending();
        current_accept_cycle = cycle;
        for (int i = 0; i < current_match_count; i++) begin
          if (entries[current_match_position[i]].accept_cycle < current_accept_cycle) begin
            current_accept_cycle = entries[current_match_position[i]].accept_cycle;
          end
        end
        launch_in_vertex = 1;
        launch_next_group = 0;
        held_beats = 0;
        current_slot = slot;
        current_index = index;
      end else if (int'(slot) != current_slot || index != current_index) begin
        fail($sformatf("group %0d names slot %0d index %h inside the vertex of slot %0d index %h", group, slot, index, current_slot, current_index));
      end
      if (attr_count_doubt) begin
        held_data[held_beats] = data;
        held_group[held_beats] = int'(group);
        held_last[held_beats] = last;
        held_beats++;
        if (!last && held_beats < 4) begin
          return;
        end
        judge_held_vertex();
        complete = 1;
      end else begin
        if (int'(group) != launch_next_group) begin
          fail($sformatf("index %h launched group %0d, expected group %0d", current_index, group, launch_next_group));
        end
        free = free_lanes(int'(group), int'(attr_count));
        expected = expected_group(current_index, int'(group), int'(attr_count));
        unchecked_results += $countones(free);
        checked_results += (int'(group) < int'(attr_count) / 4 ? 4 : int'(attr_count) % 4) - $countones(free);
        for (int k = 0; k < 4; k++) begin
          if (!free[k] && data[128*k +: 128] !== expected[128*k +: 128]) begin
            fail($sformatf("index %h group %0d lane %0d (attribute %0d): data %h, expected %h", current_index, group, k, 4 * group + k, data[128*k +: 128], expected[128*k +: 128]));
          end
        end
        if (last != (int'(group) == groups - 1)) begin
          fail($sformatf("index %h group %0d: launch_last %0b with %0d groups per vertex", current_index, group, last, groups));
        end
        complete = last || int'(group) + 1 >= groups;
      end
      launch_next_group = int'(group) + 1;
      if (complete) begin
        if (current_slot < SLOTS) begin
          slot_live[current_slot] = 1;
          slot_index[current_slot] = current_index;
          slot_launch_cycle[current_slot] = cycle;
          slot_match_count[current_slot] = current_match_count;
          for (int i = 0; i < 4; i++) begin
            slot_match_draw[current_slot][i] = current_match_draw[i];
            slot_match_position[current_slot][i] = current_match_position[i];
          end
        end
        launch_in_vertex = 0;
        vertices_completed++;
        vertex_cycles.push_back(cycle);
      end
    endfunction

    static function void schedule_credit();
      longint unsigned due;
      due = cycle + longint'(credit_delay_min + $urandom_range(credit_delay_max - credit_delay_min));
      if (due <= last_credit_due) begin
        due = last_credit_due + 1;
      end
      last_credit_due = due;
      credit_due.push_back(due);
    endfunction

    // the limit holds only when no miss was outstanding at the beat and the last launch was three edges or more
    // before it, so a launch from two edges before the beat to the window after it leaves the triangle unjudged
    static function void judge_hit_latencies(bit all);
      longint unsigned accept;
      longint unsigned sent;
      int latency;
      bit outstanding;
      while (hit_accepts.size() > 0 && (all || hit_accepts[0] + MISS_LAUNCH_WINDOW < cycle)) begin
        accept = hit_accepts.pop_front();
        latency = hit_latencies.pop_front();
        sent = hit_sent.pop_front();
        outstanding = 0;
        for (int i = vertex_cycles.size() - 1; i >= 0 && vertex_cycles[i] + 2 >= accept; i--) begin
          if (vertex_cycles[i] <= accept + MISS_LAUNCH_WINDOW) begin
            outstanding = 1;
          end
        end
        if (!outstanding) begin
          hit_triangles_measured++;
          if (accept >= hit_count_from) begin
            hit_triangles_counted++;
          end
          if (latency > worst_hit_latency) begin
            worst_hit_latency = latency;
          end
          if (latency > HIT_LATENCY_LIMIT) begin
            fail($sformatf("all-hit triangle took %0d cycles from its last index to setup, sent at cycle %0d", latency,
                           sent));
          end
        end
      end
    endfunction

    static function void check_vertex(string name, int slot, int position);
      entry_t e;
      e = entries[position];
      if (slot >= SLOTS || !slot_live[slot]) begin
        fail($sformatf("triangle vertex %s names slot %0d, which holds no launched vertex (expected index %h)", name, slot, e.index));
      end else if (slot_index[slot] != e.index) begin
        fail($sformatf("triangle vertex %s names slot %0d holding index %h, expected index %h", name, slot, slot_index[slot], e.index));
      end else if (!slot_holds(slot, position)) begin
        fail($sformatf("triangle vertex %s names slot %0d holding index %h of another draw or a later miss", name, slot, e.index));
      end else if (slot_launch_cycle[slot] >= cycle) begin
        fail($sformatf("triangle vertex %s names slot %0d in the cycle its vertex launched", name, slot));
      end
    endfunction

    static function void check_setup(bit [31:0] data);
      bit triangle;
      bit release_valid;
      bit end_of_draw;
      int slot;
      int latency;
      setup_item_t item;
      triangle = data[18];
      release_valid = data[25];
      end_of_draw = data[26];
      last_progress = cycle;
      if (trace) begin
        $display("cycle %0d setup %h: triangle %0b %0d %0d %0d, release %0b %0d, end %0b", cycle, data, triangle, data[5:0], data[11:6], data[17:12],
                 release_valid, data[24:19], end_of_draw);
      end
      if (data[31:27] != 0) begin
        fail($sformatf("setup_data %h has reserved bits set", data));
      end
      if (!triangle && !release_valid && !end_of_draw) begin
        fail($sformatf("setup beat %h carries nothing", data));
      end
      if ((!triangle && data[17:0] != 0) || (!release_valid && data[24:19] != 0)) begin
        fail($sformatf("setup beat %h has slot fields set for an absent triangle or release", data));
      end
      if (triangle) begin
        triangles_seen++;
        if (expected_setup.size() == 0 || expected_setup[0].is_end) begin
          fail($sformatf("unexpected triangle %0d %0d %0d", data[5:0], data[11:6], data[17:12]));
        end else begin
          item = expected_setup.pop_front();
          check_vertex("A", int'(data[5:0]), item.position0);
          check_vertex("B", int'(data[11:6]), item.position1);
          check_vertex("C", int'(data[17:12]), item.position2);
          if (cycle <= item.accept_cycle) begin
            fail("triangle sent in the cycle its last index was accepted");
          end
          latency = int'(cycle - item.accept_cycle);
          if (item.tag > 0) begin
            hit_accepts.push_back(item.accept_cycle);
            hit_latencies.push_back(latency);
            hit_sent.push_back(cycle);
          end
          judge_hit_latencies(0);
          triangle_cycles.push_back(cycle);
          triangle_tags.push_back(item.tag);
        end
      end
      if (release_valid) begin
        slot = int'(data[24:19]);
        tokens_seen++;
        if (slot >= SLOTS || !slot_live[slot]) begin
          fail($sformatf("release token for slot %0d, which holds no launched vertex", slot));
        end else if (slot_launch_cycle[slot] >= cycle) begin
          fail($sformatf("release token for slot %0d in the cycle its vertex launched", slot));
        end
        if (slot < SLOTS) begin
          slot_live[slot] = 0;
        end
        expected_slot_fifo.push_back(slot);
        schedule_credit();
      end
      if (end_of_draw) begin
        ends_seen++;
        if (expected_setup.size() == 0 || !expected_setup[0].is_end) begin
          fail("end of draw while triangles of the draw are still due, or no draw ended");
        end else begin
          item = expected_setup.pop_front();
          if (item.with_triangle && !triangle) begin
            fail($sformatf("end of draw %0d should ride on the beat of its last triangle", item.draw));
          end else if (!item.with_triangle && triangle) begin
            fail($sformatf("end of draw %0d rides on a triangle, but its last beat completed none", item.draw));
          end
        end
      end else if (triangle && expected_setup.size() > 0 && expected_setup[0].is_end && expected_setup[0].with_triangle) begin
        item = expected_setup.pop_front();
        fail($sformatf("end of draw %0d missing from the beat of its last triangle", item.draw));
      end
    endfunction

    // pipeline statistics

    static function bit is_counter(bit [11:0] address);
      bit [11:0] a;
      a = {address[11:2], 2'b00};
      return a == 12'h01C || a == 12'h020 || a == 12'h024;
    endfunction

    static function int counter_of(bit [11:0] address);
      return int'(({address[11:2], 2'b00} - COUNTER_BASE) >> 2);
    endfunction

    static function void count_transfer(int k, longint unsigned edge_number, int amount);
      count_event_t item;
      if (amount == 0) begin
        return;
      end
      item.counter = k;
      item.edge_number = edge_number;
      item.amount = amount;
      count_events.push_back(item);
      if (k == 0) begin
        lanes_since_reset += amount;
      end else if (k == 2) begin
        launches_since_reset += amount;
      end
    endfunction

    // transfers between two edges, both included
    static function bit [31:0] count_sum(int k, longint unsigned first, longint signed last);
      bit [31:0] total;
      total = 0;
      for (int i = 0; i < count_events.size(); i++) begin
        if (count_events[i].counter == k && count_events[i].edge_number >= first && longint'(count_events[i].edge_number) <= last) begin
          total += 32'(count_events[i].amount);
        end
      end
      return total;
    endfunction

    static function bit [31:0] count_at(int k, bit [31:0] base, longint unsigned from, longint unsigned access);
      return base + count_sum(k, from, longint'(access) - READ_LAG);
    endfunction

    static function bit [31:0] strobe_merge(bit [31:0] old, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] merged;
      for (int b = 0; b < 4; b++) begin
        merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
      end
      return merged;
    endfunction

    static function void count_add_state(ref count_state_t states[$], input int k, input bit [31:0] base, input longint unsigned from);
      count_state_t state;
      foreach (states[i]) begin
        if (states[i].counter == k && states[i].base == base && states[i].from == from) begin
          return;
        end
      end
      state.counter = k;
      state.base = base;
      state.from = from;
      states.push_back(state);
    endfunction

    // events older than every state's start are no longer needed
    static function void count_prune();
      longint unsigned oldest;
      oldest = cycle;
      foreach (count_states[i]) begin
        if (count_states[i].from < oldest) begin
          oldest = count_states[i].from;
        end
      end
      while (count_events.size() > 0 && count_events[0].edge_number + 8 < oldest) begin
        void'(count_events.pop_front());
      end
      if (count_states.size() > 2000) begin
        fail("testbench: too many open counter states");
      end
    endfunction

    // a write whose access edge lies in [first, last]: the count at that edge takes the strobed bytes, transfers at
    // the edge two before it are lost and later ones add to the new value; cut marks one that a reset may have dropped
    static function void count_write(int k, bit [31:0] data, bit [3:0] strobe, longint unsigned first, longint unsigned last, bit cut);
      count_state_t states[$];
      counters_written = 1;
      foreach (count_states[i]) begin
        if (count_states[i].counter != k || cut) begin
          states.push_back(count_states[i]);
        end
        if (count_states[i].counter == k) begin
          for (longint unsigned w = first; w <= last; w++) begin
            count_add_state(states, k, strobe_merge(count_at(k, count_states[i].base, count_states[i].from, w), data, strobe), w - 1);
          end
        end
      end
      count_states = states;
      count_prune();
    endfunction

    // a write at a known access edge
    static function void count_write_at(int k, longint unsigned access, bit [31:0] data, bit [3:0] strobe);
      count_write(k, data, strobe, access, access, 0);
    endfunction

    // checks a read whose access edge lies in [first, last] and keeps the states that fit it
    static function bit count_read(int k, bit [31:0] data, longint unsigned first, longint unsigned last, output bit [31:0] nearest);
      count_state_t states[$];
      bit found;
      found = 0;
      nearest = 0;
      foreach (count_states[i]) begin
        if (count_states[i].counter != k) begin
          states.push_back(count_states[i]);
          continue;
        end
        if (!found) begin
          nearest = count_at(k, count_states[i].base, count_states[i].from, first);
        end
        for (longint unsigned a = first; a <= last; a++) begin
          if (count_at(k, count_states[i].base, count_states[i].from, a) == data) begin
            count_add_state(states, k, data, a - 2);
            found = 1;
          end
        end
      end
      if (!found) begin
        if (trace) begin
          $display("counter %0d: read [%0d, %0d] data %h fits none of:", k, first, last, data);
          foreach (count_states[i]) begin
            if (count_states[i].counter == k) begin
              $display("  base %h from %0d", count_states[i].base, count_states[i].from);
            end
          end
          foreach (count_events[i]) begin
            if (count_events[i].counter == k && count_events[i].edge_number + 200 > first) begin
              $display("  event %0d +%0d", count_events[i].edge_number, count_events[i].amount);
            end
          end
        end
        return 0;
      end
      count_states = states;
      count_prune();
      return 1;
    endfunction

    static function void count_reset(longint unsigned edge_number);
      count_state_t state;
      count_events.delete();
      count_states.delete();
      for (int k = 0; k < COUNTERS; k++) begin
        state.counter = k;
        state.base = 0;
        state.from = edge_number + 1;
        count_states.push_back(state);
      end
      lanes_since_reset = 0;
      launches_since_reset = 0;
      counters_written = 0;
    endfunction

    static function void model_core_reset();
      reset_registers();
      count_reset(cycle);
      entries.delete();
      nonskippable_count = 0;
      last_nonskippable = -1;
      cursors.delete();
      cursors.push_back(0);
      expected_setup.delete();
      draw_open = 0;
      restart_primitive();
      for (int s = 0; s < 64; s++) begin
        slot_live[s] = 0;
        slot_index[s] = 0;
        slot_launch_cycle[s] = 0;
        slot_match_count[s] = 0;
      end
      expected_slot_fifo.delete();
      for (int s = 0; s < SLOTS; s++) begin
        expected_slot_fifo.push_back(s);
      end
      launch_in_vertex = 0;
      vertices_started = 0;
      credits_returned = 0;
      credit_due.delete();
      last_credit_due = 0;
      miss_pending = 0;
    endfunction

    static function bit work_pending();
      return expected_setup.size() > 0 || miss_pending || launch_in_vertex || credit_due.size() > 0 || l2_outstanding > 0;
    endfunction

    static function real window_rate(longint unsigned times[$], int first, int last);
      if (first < 0 || last >= times.size() || last <= first || times[last] <= times[first]) begin
        return 0.0;
      end
      return real'(last - first) / real'(times[last] - times[first]);
    endfunction

  endclass

endpackage

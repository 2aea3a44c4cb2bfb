module vaf_rob #(
  parameter int SLOTS = 24
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,

  input  logic              ret_valid,
  input  logic [15:0][5:0]  cfg_desc_format,

  input  logic              rob_write_valid,
  input  logic [127:0]      rob_write_data,
  output logic              rob_release,
  output logic [6:0]        rob_head_sequence,

  output logic [7:0]        line_read_enable,
  output logic [7:0][6:0]   line_read_row,
  input  logic [127:0]      line_arrived,
  input  logic [127:0]      line_error,
  input  logic              line_read_hold,

  output logic              ex_valid,
  output logic [3:0]        ex_lane_take,
  output logic              ex_end,
  output logic [3:0]        ex_lane_used,
  output logic [3:0][5:0]   ex_lane_offset,
  output logic [3:0][5:0]   ex_lane_format,
  output logic [3:0]        ex_lane_error,
  output logic [5:0]        ex_slot,
  output logic [31:0]       ex_index,
  output logic [1:0]        ex_group,
  output logic              ex_last,
  input  logic              ex_credit
);

  localparam int OUT_CREDITS = 8;

  // entry storage, two macros side by side
  logic [6:0]   write_sequence;
  logic [6:0]   fetch_sequence;
  logic         fetch_issue;
  logic [127:0] read_data;

  for (genvar h = 0; h < 2; h++) begin : g_macro
    vaf_ram_64x64 u_ram (
      .clk          (clk),
      .read_enable  (fetch_issue),
      .read_row     (fetch_sequence[5:0]),
      .read_data    (read_data[64*h +: 64]),
      .write_enable (rob_write_valid),
      .write_row    (write_sequence[5:0]),
      .write_data   (rob_write_data[64*h +: 64])
    );
  end

  // entry pipeline: macro output, lookup stage, issue stage, read stage
  logic read_valid;
  logic lookup_valid;
  logic lookup_load;
  logic lookup_ready;
  logic lookup_advance;
  logic issue_valid;
  logic issue_leave;

  assign lookup_load = read_valid && (!lookup_valid || lookup_advance);
  assign fetch_issue = fetch_sequence != write_sequence && (!read_valid || lookup_load);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_sequence <= '0;
      fetch_sequence <= '0;
      read_valid     <= 1'b0;
    end else begin
      if (rob_write_valid) begin
        write_sequence <= write_sequence + 7'd1;
      end
      if (fetch_issue) begin
        fetch_sequence <= fetch_sequence + 7'd1;
      end
      read_valid <= fetch_issue || (read_valid && !lookup_load);
    end
  end

  // lookup stage
  logic [127:0]    lookup_entry;
  logic            lookup_clk;
  logic [1:0]      lookup_group;
  logic [3:0]      lookup_used;
  logic [3:0][5:0] lookup_offset;
  logic [3:0][6:0] lookup_line_a;
  logic [3:0][6:0] lookup_line_b;
  logic [3:0][5:0] lookup_format;
  logic [3:0][4:0] lookup_size;
  logic [3:0]      lookup_has_line;
  logic [3:0][6:0] lookup_end;
  logic [3:0]      lookup_cross;
  logic [3:0][7:0] lookup_macro;
  logic [3:0][7:0] lookup_use_b;
  logic [3:0]      lookup_lane_ready;
  logic [3:0]      lookup_error;
  logic [5:0][3:0] lookup_same;

  vaf_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_load),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
    end else if (lookup_load) begin
      lookup_valid <= 1'b1;
    end else if (lookup_advance) begin
      lookup_valid <= 1'b0;
    end
  end

  // formats are read with the entry, so that the lookup stage starts from registers
  always_ff @(posedge lookup_clk) begin
    lookup_entry <= read_data;
    for (int k = 0; k < 4; k++) begin
      lookup_format[k] <= cfg_desc_format[{read_data[39:38], 2'(k)}];
    end
  end

  assign lookup_group = lookup_entry[39:38];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign lookup_offset[k] = lookup_entry[45+20*k +: 6];
    assign lookup_line_a[k] = lookup_entry[51+20*k +: 7];
    assign lookup_line_b[k] = lookup_entry[58+20*k +: 7];

    vaf_element_size u_element_size (
      .format (lookup_format[k]),
      .size   (lookup_size[k])
    );

    // the fetch generator decided which lanes hold a line, from the format it read. A format written since then
    // changes only the rows read from those lines, so every line waited for and read is one that the entry holds.
    assign lookup_used[k]     = lookup_entry[127:125] > 3'(k);
    assign lookup_has_line[k] = lookup_entry[41+k];
    assign lookup_end[k]      = {1'b0, lookup_offset[k]} + {2'b0, lookup_size[k]} - 7'd1;
    assign lookup_cross[k]    = lookup_end[k][6];

    // macros of the element, line B in the low macros when it crosses
    logic [7:0] after_first;
    logic [7:0] before_last;

    assign after_first        = 8'hff << lookup_offset[k][5:3];
    assign before_last        = 8'hff >> (3'd7 - lookup_end[k][5:3]);
    assign lookup_macro[k]    = !lookup_has_line[k] ? 8'h00
                                : lookup_cross[k] ? (after_first | before_last) : (after_first & before_last);
    assign lookup_use_b[k]    = lookup_cross[k] ? ~after_first : 8'h00;

    // line B equals line A when the element does not cross
    assign lookup_lane_ready[k] = !lookup_has_line[k]
                                  || (line_arrived[lookup_line_a[k]] && line_arrived[lookup_line_b[k]]);
    assign lookup_error[k]      = lookup_has_line[k]
                                  && (line_error[lookup_line_a[k]] || line_error[lookup_line_b[k]]);
  end

  // line equalities of every lane pair: A with A, A with B, B with A, B with B
  for (genvar i = 0; i < 4; i++) begin : g_same_i
    for (genvar j = i + 1; j < 4; j++) begin : g_same_j
      localparam int PAIR = (i == 0) ? j - 1 : i + j;

      assign lookup_same[PAIR][0] = lookup_line_a[i] == lookup_line_a[j];
      assign lookup_same[PAIR][1] = lookup_line_a[i] == lookup_line_b[j];
      assign lookup_same[PAIR][2] = lookup_line_b[i] == lookup_line_a[j];
      assign lookup_same[PAIR][3] = lookup_line_b[i] == lookup_line_b[j];
    end
  end

  assign lookup_ready   = &lookup_lane_ready;
  assign lookup_advance = lookup_valid && lookup_ready && (!issue_valid || issue_leave);

  // issue stage
  logic [31:0]     issue_index;
  logic [5:0]      issue_slot;
  logic [1:0]      issue_group;
  logic            issue_last;
  logic [3:0]      issue_used;
  logic [3:0][5:0] issue_offset;
  logic [3:0][5:0] issue_format;
  logic [3:0]      issue_error;
  logic [3:0][7:0] issue_macro;
  logic [3:0][7:0] issue_use_b;
  logic [3:0][6:0] issue_line_a;
  logic [3:0][6:0] issue_line_b;
  logic [5:0][3:0] issue_same;
  logic [5:0]      issue_conflict;
  logic            issue_started;
  logic [3:0]      issue_done;
  logic            issue_clk;

  vaf_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (lookup_advance),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_index    <= lookup_entry[31:0];
    issue_slot     <= lookup_entry[37:32];
    issue_group    <= lookup_group;
    issue_last     <= lookup_entry[40];
    issue_used     <= lookup_used;
    issue_offset   <= lookup_offset;
    issue_format   <= lookup_format;
    issue_error    <= lookup_error;
    issue_macro    <= lookup_macro;
    issue_use_b    <= lookup_use_b;
    issue_line_a   <= lookup_line_a;
    issue_line_b   <= lookup_line_b;
    issue_same     <= lookup_same;
  end

  // lanes that need one macro in two rows
  for (genvar i = 0; i < 4; i++) begin : g_pair_i
    for (genvar j = i + 1; j < 4; j++) begin : g_pair_j
      localparam int PAIR = (i == 0) ? j - 1 : i + j;
      logic [7:0] clash;

      for (genvar m = 0; m < 8; m++) begin : g_clash
        logic same_row;

        always_comb begin
          case ({issue_use_b[i][m], issue_use_b[j][m]})
            2'b00:   same_row = issue_same[PAIR][0];
            2'b01:   same_row = issue_same[PAIR][1];
            2'b10:   same_row = issue_same[PAIR][2];
            default: same_row = issue_same[PAIR][3];
          endcase
        end

        assign clash[m] = issue_macro[i][m] && issue_macro[j][m] && !same_row;
      end

      assign issue_conflict[PAIR] = |clash;
    end
  end

  // credits
  // a credit that comes back in this cycle is spent at once, so that neither credit loop adds a cycle
  logic [5:0] slot_credit;
  logic [3:0] out_credit;
  logic       return_q;
  logic       credit_ok;
  logic       issue;
  logic       issue_first;
  logic [3:0] pick;
  logic       take_end;

  assign credit_ok   = issue_started || ((issue_group != 2'd0 || slot_credit != 6'd0 || return_q)
                                          && (out_credit != 4'd0 || ex_credit));
  assign issue       = issue_valid && credit_ok && !line_read_hold;
  assign issue_first = issue && !issue_started;

  // lanes in order, each unless it clashes with a lane taken before it in this read
  always_comb begin
    pick[0] = !issue_done[0];
    pick[1] = !issue_done[1] && !(pick[0] && issue_conflict[0]);
    pick[2] = !issue_done[2] && !(pick[0] && issue_conflict[1]) && !(pick[1] && issue_conflict[3]);
    pick[3] = !issue_done[3] && !(pick[0] && issue_conflict[2]) && !(pick[1] && issue_conflict[4])
              && !(pick[2] && issue_conflict[5]);
  end

  assign take_end    = (issue_done | pick) == 4'hf;
  assign issue_leave = issue && take_end;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_valid   <= 1'b0;
      issue_started <= 1'b0;
      issue_done    <= '0;
    end else if (lookup_advance) begin
      issue_valid   <= 1'b1;
      issue_started <= 1'b0;
      issue_done    <= '0;
    end else if (issue_leave) begin
      issue_valid   <= 1'b0;
    end else if (issue) begin
      issue_started <= 1'b1;
      issue_done    <= issue_done | pick;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      return_q    <= 1'b0;
      slot_credit <= 6'(SLOTS);
      out_credit  <= 4'(OUT_CREDITS);
    end else begin
      return_q    <= ret_valid;
      slot_credit <= slot_credit + {5'b0, return_q} - {5'b0, issue_first && issue_group == 2'd0};
      out_credit  <= out_credit + {3'b0, ex_credit} - {3'b0, issue_first};
    end
  end

  // macro rows for this read
  logic [7:0]      read_enable;
  logic [7:0][6:0] read_row;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      read_enable[m] = 1'b0;
      read_row[m]    = '0;
      for (int k = 3; k >= 0; k--) begin
        if (pick[k] && issue_macro[k][m]) begin
          read_enable[m] = 1'b1;
          read_row[m]    = issue_use_b[k][m] ? issue_line_b[k] : issue_line_a[k];
        end
      end
    end
  end

  // read stage: the macros are read at the edge that loads the extraction sideband, so their data and the
  // sideband are valid in the same cycle
  logic read_clk;

  vaf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  assign line_read_enable = issue ? read_enable : 8'h00;
  assign line_read_row    = read_row;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ex_valid <= 1'b0;
    end else begin
      ex_valid <= issue;
    end
  end

  always_ff @(posedge read_clk) begin
    ex_lane_take   <= pick;
    ex_end         <= take_end;
    ex_lane_used   <= issue_used;
    ex_lane_offset <= issue_offset;
    ex_lane_format <= issue_format;
    ex_lane_error  <= issue_error;
    ex_slot        <= issue_slot;
    ex_index       <= issue_index;
    ex_group       <= issue_group;
    ex_last        <= issue_last;
  end

  // release of the entry and its line references with its last read
  assign rob_release = ex_valid && ex_end;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rob_head_sequence <= '0;
    end else if (rob_release) begin
      rob_head_sequence <= rob_head_sequence + 7'd1;
    end
  end

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    return_q |-> slot_credit < 6'(SLOTS) || (issue_first && issue_group == 2'd0));

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    ex_credit |-> out_credit < 4'(OUT_CREDITS) || issue_first);

endmodule

module vaf #(
  parameter int SLOTS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_wdata,
  input  logic [3:0]   apb_strb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   apb_prot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [127:0] idx_index,
  input  logic [3:0]   idx_mask,
  input  logic [3:0]   idx_restart,
  input  logic [1:0]   idx_topology,
  input  logic         idx_first,
  input  logic         idx_last,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [6:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [6:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         launch_valid,
  input  logic         launch_ready,
  output logic [511:0] launch_data,
  output logic [5:0]   launch_slot,
  output logic [31:0]  launch_index,
  output logic [1:0]   launch_group,
  output logic         launch_last,

  output logic         setup_valid,
  input  logic         setup_ready,
  output logic [31:0]  setup_data,

  input  logic         ret_valid
);

  // scan chains are stitched in layout
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic apb_reset;

  vaf_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset)
  );

  vaf_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .test_mode   (test_mode),
    .reset       (apb_reset)
  );

  // index side to miss side
  logic [3:0]        miss_valid;
  logic [3:0][31:0]  miss_index;
  logic [3:0][5:0]   miss_slot;
  logic              miss_first;
  logic              vq_room;

  // launch events and status
  logic              vtx_launched;
  logic              status_busy;

  // configuration
  logic [5:0]        cfg_release_ahead;
  logic [4:0]        cfg_attr_count;
  logic [15:0][39:0] cfg_desc_base;
  logic [15:0][11:0] cfg_desc_stride;
  logic [15:0][11:0] cfg_desc_offset;
  logic [15:0][5:0]  cfg_desc_format;
  logic              err_event;
  logic [39:0]       err_addr;

  // pipeline statistics
  logic [2:0][31:0]  statistics_count;
  logic [2:0]        statistics_write;
  logic [31:0]       statistics_value;

  // line buffer reads toward extraction
  logic [7:0][63:0]  lb_rdata;
  logic              ex_valid;
  logic [3:0]        ex_lane_take;
  logic              ex_end;
  logic [3:0]        ex_lane_used;
  logic [3:0][5:0]   ex_lane_offset;
  logic [3:0][5:0]   ex_lane_format;
  logic [3:0]        ex_lane_error;
  logic [5:0]        ex_slot;
  logic [31:0]       ex_index;
  logic [1:0]        ex_group;
  logic              ex_last;
  logic              ex_credit;

  // index side internal
  logic              beat_valid;
  logic [3:0][5:0]   beat_slot;
  logic [2:0][5:0]   beat_held_slot;
  logic [2:0]        beat_triangles;
  logic [3:0][8:0]   beat_corner;
  logic              beat_last;
  logic [8:0]        beat_launches;
  logic [3:0][8:0]   beat_lane_launches;
  logic              token_valid;
  logic [5:0]        token_slot;
  logic [6:0]        queue_count;
  logic [3:0]        setup_backlog;
  logic [2:0]        tokens_pending;
  logic              hold_tokens;
  logic [2:0]        waiting_triangles;
  logic              token_beat;
  logic [2:0]        tokens_next;
  logic [2:0]        token_age_next;
  logic [8:0]        launch_count;

  // miss side internal
  logic              free_line_valid;
  logic [6:0]        free_line_number;
  logic              line_alloc_ready;
  logic              line_alloc_valid;
  logic [6:0]        line_alloc_number;
  logic [33:0]       line_alloc_address;
  logic [3:0]        line_touch_valid;
  logic [3:0][6:0]   line_touch_number;
  logic [3:0]        commit_epoch;
  logic [15:0]       last_line_hold;
  logic [15:0][6:0]  last_line_number;
  logic              rob_write_valid;
  logic [127:0]      rob_write_data;
  logic              rob_release;
  logic [6:0]        rob_head_sequence;
  logic [7:0]        line_read_enable;
  logic [7:0][6:0]   line_read_row;
  logic [127:0]      line_arrived;
  logic [127:0]      line_error;
  logic              line_read_hold;

  // extraction to conversion
  logic              group_valid;
  logic              group_ready;
  logic [3:0][127:0] group_data;
  logic [3:0]        group_lane_used;
  logic [3:0][5:0]   group_lane_format;
  logic [3:0]        group_lane_error;
  logic [5:0]        group_slot;
  logic [31:0]       group_index;
  logic [1:0]        group_number;
  logic              group_last;

  // index test
  vaf_index_test #(
    .SLOTS (SLOTS)
  ) u_index_test (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .idx_valid          (idx_valid),
    .idx_ready          (idx_ready),
    .idx_index          (idx_index),
    .idx_mask           (idx_mask),
    .idx_restart        (idx_restart),
    .idx_topology       (idx_topology),
    .idx_first          (idx_first),
    .idx_last           (idx_last),
    .miss_valid         (miss_valid),
    .miss_index         (miss_index),
    .miss_slot          (miss_slot),
    .miss_first         (miss_first),
    .vq_room            (vq_room),
    .cfg_release_ahead  (cfg_release_ahead),
    .status_busy        (status_busy),
    .beat_valid         (beat_valid),
    .beat_slot          (beat_slot),
    .beat_held_slot     (beat_held_slot),
    .beat_triangles     (beat_triangles),
    .beat_corner        (beat_corner),
    .beat_last          (beat_last),
    .beat_launches      (beat_launches),
    .beat_lane_launches (beat_lane_launches),
    .token_valid        (token_valid),
    .token_slot         (token_slot),
    .hold_tokens        (hold_tokens),
    .waiting_triangles  (waiting_triangles),
    .queue_count        (queue_count),
    .setup_backlog      (setup_backlog),
    .tokens_pending     (tokens_pending),
    .token_beat         (token_beat),
    .tokens_next        (tokens_next),
    .token_age_next     (token_age_next),
    .launch_count       (launch_count)
  );

  // primitive assembly
  vaf_prim_assembly u_prim_assembly (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_slot          (beat_slot),
    .beat_held_slot     (beat_held_slot),
    .beat_triangles     (beat_triangles),
    .beat_corner        (beat_corner),
    .beat_last          (beat_last),
    .beat_launches      (beat_launches),
    .beat_lane_launches (beat_lane_launches),
    .token_valid        (token_valid),
    .token_slot         (token_slot),
    .hold_tokens        (hold_tokens),
    .waiting_triangles  (waiting_triangles),
    .queue_count        (queue_count),
    .setup_backlog      (setup_backlog),
    .tokens_pending     (tokens_pending),
    .token_beat         (token_beat),
    .tokens_next        (tokens_next),
    .token_age_next     (token_age_next),
    .launch_count       (launch_count),
    .vtx_launched       (vtx_launched),
    .setup_valid        (setup_valid),
    .setup_ready        (setup_ready),
    .setup_data         (setup_data)
  );

  // fetch generator
  vaf_fetch_gen u_fetch_gen (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .miss_valid         (miss_valid),
    .miss_index         (miss_index),
    .miss_slot          (miss_slot),
    .miss_first         (miss_first),
    .vq_room            (vq_room),
    .cfg_attr_count     (cfg_attr_count),
    .cfg_desc_base      (cfg_desc_base),
    .cfg_desc_stride    (cfg_desc_stride),
    .cfg_desc_offset    (cfg_desc_offset),
    .cfg_desc_format    (cfg_desc_format),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_arid           (axi_arid),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .free_line_valid    (free_line_valid),
    .free_line_number   (free_line_number),
    .line_alloc_ready   (line_alloc_ready),
    .line_alloc_valid   (line_alloc_valid),
    .line_alloc_number  (line_alloc_number),
    .line_alloc_address (line_alloc_address),
    .line_touch_valid   (line_touch_valid),
    .line_touch_number  (line_touch_number),
    .commit_epoch       (commit_epoch),
    .last_line_hold     (last_line_hold),
    .last_line_number   (last_line_number),
    .rob_write_valid    (rob_write_valid),
    .rob_write_data     (rob_write_data),
    .rob_release        (rob_release),
    .rob_head_sequence  (rob_head_sequence)
  );

  // line buffer
  vaf_line_buffer u_line_buffer (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rid            (axi_rid),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .free_line_valid    (free_line_valid),
    .free_line_number   (free_line_number),
    .line_alloc_ready   (line_alloc_ready),
    .line_alloc_valid   (line_alloc_valid),
    .line_alloc_number  (line_alloc_number),
    .line_alloc_address (line_alloc_address),
    .line_touch_valid   (line_touch_valid),
    .line_touch_number  (line_touch_number),
    .commit_epoch       (commit_epoch),
    .last_line_hold     (last_line_hold),
    .last_line_number   (last_line_number),
    .rob_release        (rob_release),
    .rob_head_sequence  (rob_head_sequence),
    .line_read_enable   (line_read_enable),
    .line_read_row      (line_read_row),
    .line_arrived       (line_arrived),
    .line_error         (line_error),
    .line_read_hold     (line_read_hold),
    .lb_rdata           (lb_rdata),
    .err_event          (err_event),
    .err_addr           (err_addr)
  );

  // reorder buffer
  vaf_rob #(
    .SLOTS (SLOTS)
  ) u_rob (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .ret_valid         (ret_valid),
    .cfg_desc_format   (cfg_desc_format),
    .rob_write_valid   (rob_write_valid),
    .rob_write_data    (rob_write_data),
    .rob_release       (rob_release),
    .rob_head_sequence (rob_head_sequence),
    .line_read_enable  (line_read_enable),
    .line_read_row     (line_read_row),
    .line_arrived      (line_arrived),
    .line_error        (line_error),
    .line_read_hold    (line_read_hold),
    .ex_valid          (ex_valid),
    .ex_lane_take      (ex_lane_take),
    .ex_end            (ex_end),
    .ex_lane_used      (ex_lane_used),
    .ex_lane_offset    (ex_lane_offset),
    .ex_lane_format    (ex_lane_format),
    .ex_lane_error     (ex_lane_error),
    .ex_slot           (ex_slot),
    .ex_index          (ex_index),
    .ex_group          (ex_group),
    .ex_last           (ex_last),
    .ex_credit         (ex_credit)
  );

  // extraction
  vaf_extract u_extract (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .lb_rdata          (lb_rdata),
    .ex_valid          (ex_valid),
    .ex_lane_take      (ex_lane_take),
    .ex_end            (ex_end),
    .ex_lane_used      (ex_lane_used),
    .ex_lane_offset    (ex_lane_offset),
    .ex_lane_format    (ex_lane_format),
    .ex_lane_error     (ex_lane_error),
    .ex_slot           (ex_slot),
    .ex_index          (ex_index),
    .ex_group          (ex_group),
    .ex_last           (ex_last),
    .group_valid       (group_valid),
    .group_ready       (group_ready),
    .group_data        (group_data),
    .group_lane_used   (group_lane_used),
    .group_lane_format (group_lane_format),
    .group_lane_error  (group_lane_error),
    .group_slot        (group_slot),
    .group_index       (group_index),
    .group_number      (group_number),
    .group_last        (group_last)
  );

  // conversion and launch
  vaf_convert u_convert (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .group_valid       (group_valid),
    .group_ready       (group_ready),
    .group_data        (group_data),
    .group_lane_used   (group_lane_used),
    .group_lane_format (group_lane_format),
    .group_lane_error  (group_lane_error),
    .group_slot        (group_slot),
    .group_index       (group_index),
    .group_number      (group_number),
    .group_last        (group_last),
    .launch_valid      (launch_valid),
    .launch_ready      (launch_ready),
    .launch_data       (launch_data),
    .launch_slot       (launch_slot),
    .launch_index      (launch_index),
    .launch_group      (launch_group),
    .launch_last       (launch_last),
    .ex_credit         (ex_credit),
    .vtx_launched      (vtx_launched)
  );

  // configuration
  vaf_apb #(
    .SLOTS (SLOTS)
  ) u_apb (
    .pclk              (pclk),
    .apb_reset         (apb_reset),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_addr          (apb_addr[11:2]),
    .apb_wdata         (apb_wdata),
    .apb_strb          (apb_strb),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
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

  // pipeline statistics
  vaf_statistics u_statistics (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .idx_valid        (idx_valid),
    .idx_ready        (idx_ready),
    .idx_mask         (idx_mask),
    .setup_valid      (setup_valid),
    .setup_ready      (setup_ready),
    .setup_triangle   (setup_data[18]),
    .launch_valid     (launch_valid),
    .launch_ready     (launch_ready),
    .launch_last      (launch_last),
    .statistics_write (statistics_write),
    .statistics_value (statistics_value),
    .statistics_count (statistics_count)
  );

endmodule

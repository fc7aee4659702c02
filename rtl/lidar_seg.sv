// lidar_seg: four-head lidar range-image segmentation and clustering.
// Returns are classified as ground or object, joined into components by a
// streaming union-find, and each component leaves as a descriptor once it
// has gone quiet for T columns.
module lidar_seg #(
  parameter int NEIGHBOR_DIRS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // return stream
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [63:0]  ret_data,

  // label stream
  output logic         lbl_valid,
  input  logic         lbl_ready,
  output logic [31:0]  lbl_data,

  // object stream
  output logic         obj_valid,
  input  logic         obj_ready,
  output logic [127:0] obj_data,

  // configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_sin,
  output logic         ring_sout,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic ring_rst_sync_n;

  lidar_rst_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  lidar_rst_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // cross-unit control
  logic                cfg_enable;
  logic                ingest_en;
  logic [9:0]          cfg_timeout;
  logic [3:0][15:0]    cfg_slope;
  logic [3:0][15:0]    cfg_height;
  logic [3:0][15:0]    cfg_k1;
  logic [3:0][15:0]    cfg_k2;
  logic                elev_we;
  logic [7:0]          elev_row;
  logic [31:0]         elev_data;
  logic                clear_start;
  logic                flush_start;
  logic                fe_idle;
  logic                be_idle;
  logic                label_idle;
  logic                fe_clear_done;
  logic                be_clear_done;
  logic                flush_done;
  logic                find_error;
  logic                exhausted;
  logic [9:0]          live_count;

  // front end to back end
  logic                fe_valid;
  logic                be_ready;
  logic [1:0]          fe_head;
  logic [7:0]          fe_row;
  logic [10:0]         fe_col;
  logic [15:0]         fe_range;
  logic [7:0]          fe_height;
  logic [1:0]          fe_class;
  logic [3:0]          fe_conn;
  logic [8:0]          fe_left_label;
  logic [8:0]          fe_diag_lo_label;
  logic [8:0]          fe_diag_hi_label;

  // previous-column write from the back end
  logic                pw_valid;
  logic [1:0]          pw_head;
  logic [7:0]          pw_row;
  logic [31:0]         pw_entry;

  // configuration ring and core settings
  logic        update_request;
  logic        update_acknowledge;
  logic [3:0]  update_target;
  logic [1:0]  update_index;
  logic [7:0]  update_row;
  logic [31:0] update_data;
  logic        status_toggle;
  logic        status_echo;
  logic [15:0] status_snapshot;

  cfg_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_sync_n),
    .scan_en            (scan_en),
    .ring_sin           (ring_sin),
    .ring_shift         (ring_shift),
    .ring_capture       (ring_capture),
    .ring_update        (ring_update),
    .ring_sout          (ring_sout),
    .update_request     (update_request),
    .update_acknowledge (update_acknowledge),
    .update_target      (update_target),
    .update_index       (update_index),
    .update_row         (update_row),
    .update_data        (update_data),
    .status_toggle      (status_toggle),
    .status_snapshot    (status_snapshot),
    .status_echo        (status_echo)
  );

  cfg_sync u_sync (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .update_request     (update_request),
    .update_acknowledge (update_acknowledge),
    .update_target      (update_target),
    .update_index       (update_index),
    .update_row         (update_row),
    .update_data        (update_data),
    .status_toggle      (status_toggle),
    .status_snapshot    (status_snapshot),
    .status_echo        (status_echo),
    .cfg_enable         (cfg_enable),
    .ingest_en          (ingest_en),
    .cfg_timeout        (cfg_timeout),
    .cfg_slope          (cfg_slope),
    .cfg_height         (cfg_height),
    .cfg_k1             (cfg_k1),
    .cfg_k2             (cfg_k2),
    .elev_we            (elev_we),
    .elev_row           (elev_row),
    .elev_data          (elev_data),
    .clear_start        (clear_start),
    .flush_start        (flush_start),
    .fe_idle            (fe_idle),
    .be_idle            (be_idle),
    .label_idle         (label_idle),
    .fe_clear_done      (fe_clear_done),
    .be_clear_done      (be_clear_done),
    .flush_done         (flush_done),
    .find_error         (find_error),
    .exhausted          (exhausted),
    .live_count         (live_count)
  );

  // front end: ingest, previous-column lane, ground filter, neighbour test
  logic        advance_ingest;
  logic        advance_prev;
  logic        advance_ground;
  logic        fe_output_busy;

  logic        elev_en;
  logic        elev_write;
  logic [7:0]  elev_addr;
  logic [31:0] elev_wr_data;
  logic [31:0] elev_rd_data;

  logic        entry_valid;
  logic [1:0]  entry_head;
  logic [7:0]  entry_row;

  logic [7:0]       stage1_row;
  logic [10:0]      stage1_column;
  logic             stage2_valid;
  logic [1:0]       stage2_head;
  logic [7:0]       stage2_row;
  logic [10:0]      stage2_column;
  logic [15:0]      stage2_range;
  logic [15:0]      stage3_range;
  logic [1:0][31:0] stage3_cosine;
  logic [1:0][34:0] stage3_sine;
  logic             stage6_valid;
  logic [1:0]       stage6_head;
  logic [7:0]       stage6_row;
  logic [10:0]      stage6_column;
  logic [15:0]      stage6_range;
  logic             stage6_flag;
  logic [7:0]       stage6_height;
  logic [1:0]       ground_class;

  logic        prev0_rd_en;
  logic [8:0]  prev0_rd_addr;
  logic [31:0] prev0_rd_data;
  logic        prev0_wr_en;
  logic [8:0]  prev0_wr_addr;
  logic [31:0] prev0_wr_data;
  logic        prev1_rd_en;
  logic [8:0]  prev1_rd_addr;
  logic [31:0] prev1_rd_data;
  logic        prev1_wr_en;
  logic [8:0]  prev1_wr_addr;
  logic [31:0] prev1_wr_data;
  logic [31:0] prev_read_data;
  logic        prev_read_ignore;

  ret_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_data        (ret_data),
    .ingest_en       (ingest_en),
    .fe_clear_done   (fe_clear_done),
    .advance         (advance_ingest),
    .output_busy     (fe_output_busy),
    .fe_idle         (fe_idle),
    .elev_we         (elev_we),
    .elev_row        (elev_row),
    .elev_data       (elev_data),
    .elev_en         (elev_en),
    .elev_write      (elev_write),
    .elev_addr       (elev_addr),
    .elev_wr_data    (elev_wr_data),
    .elev_rd_data    (elev_rd_data),
    .entry_valid     (entry_valid),
    .entry_head      (entry_head),
    .entry_row       (entry_row),
    .stage1_row      (stage1_row),
    .stage1_column   (stage1_column),
    .stage2_valid    (stage2_valid),
    .stage2_head     (stage2_head),
    .stage2_row      (stage2_row),
    .stage2_column   (stage2_column),
    .stage2_range    (stage2_range),
    .stage3_range    (stage3_range),
    .stage3_cosine   (stage3_cosine),
    .stage3_sine     (stage3_sine),
    .stage6_valid    (stage6_valid),
    .stage6_head     (stage6_head),
    .stage6_row      (stage6_row),
    .stage6_column   (stage6_column),
    .stage6_range    (stage6_range),
    .stage6_flag     (stage6_flag)
  );

  sram_1p_256x32 u_elev (
    .clk     (clk),
    .en      (elev_en),
    .we      (elev_write),
    .addr    (elev_addr),
    .wr_data (elev_wr_data),
    .rd_data (elev_rd_data)
  );

  prev_lane u_prev_lane (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .advance       (advance_prev),
    .entry_valid   (entry_valid),
    .entry_head    (entry_head),
    .entry_row     (entry_row),
    .pw_valid      (pw_valid),
    .pw_head       (pw_head),
    .pw_row        (pw_row),
    .pw_entry      (pw_entry),
    .clear_start   (clear_start),
    .fe_clear_done (fe_clear_done),
    .prev0_rd_en   (prev0_rd_en),
    .prev0_rd_addr (prev0_rd_addr),
    .prev0_rd_data (prev0_rd_data),
    .prev0_wr_en   (prev0_wr_en),
    .prev0_wr_addr (prev0_wr_addr),
    .prev0_wr_data (prev0_wr_data),
    .prev1_rd_en   (prev1_rd_en),
    .prev1_rd_addr (prev1_rd_addr),
    .prev1_rd_data (prev1_rd_data),
    .prev1_wr_en   (prev1_wr_en),
    .prev1_wr_addr (prev1_wr_addr),
    .prev1_wr_data (prev1_wr_data),
    .read_data     (prev_read_data),
    .read_ignore   (prev_read_ignore)
  );

  sram_2p_512x32 u_prev0 (
    .clk     (clk),
    .rd_en   (prev0_rd_en),
    .rd_addr (prev0_rd_addr),
    .rd_data (prev0_rd_data),
    .wr_en   (prev0_wr_en),
    .wr_addr (prev0_wr_addr),
    .wr_data (prev0_wr_data)
  );

  sram_2p_512x32 u_prev1 (
    .clk     (clk),
    .rd_en   (prev1_rd_en),
    .rd_addr (prev1_rd_addr),
    .rd_data (prev1_rd_data),
    .wr_en   (prev1_wr_en),
    .wr_addr (prev1_wr_addr),
    .wr_data (prev1_wr_data)
  );

  ground_filter u_ground (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .advance         (advance_ground),
    .cfg_slope       (cfg_slope),
    .cfg_height      (cfg_height),
    .stage2_valid    (stage2_valid),
    .stage2_head     (stage2_head),
    .stage2_column   (stage2_column),
    .stage3_cosine   (stage3_cosine),
    .stage3_sine     (stage3_sine),
    .stage6_valid    (stage6_valid),
    .stage6_head     (stage6_head),
    .stage6_flag     (stage6_flag),
    .ground_class    (ground_class),
    .stage6_height   (stage6_height)
  );

  neighbor_test #(
    .NEIGHBOR_DIRS (NEIGHBOR_DIRS)
  ) u_neighbor (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .clear_start      (clear_start),
    .entry_head       (entry_head),
    .stage1_row       (stage1_row),
    .stage1_column    (stage1_column),
    .stage2_valid     (stage2_valid),
    .stage2_head      (stage2_head),
    .stage2_row       (stage2_row),
    .stage2_column    (stage2_column),
    .stage2_range     (stage2_range),
    .read_data        (prev_read_data),
    .read_ignore      (prev_read_ignore),
    .stage3_range     (stage3_range),
    .cfg_k1           (cfg_k1),
    .cfg_k2           (cfg_k2),
    .stage6_valid     (stage6_valid),
    .stage6_head      (stage6_head),
    .stage6_row       (stage6_row),
    .stage6_column    (stage6_column),
    .stage6_range     (stage6_range),
    .stage6_height    (stage6_height),
    .ground_class     (ground_class),
    .advance_ingest   (advance_ingest),
    .advance_prev     (advance_prev),
    .advance_ground   (advance_ground),
    .output_busy      (fe_output_busy),
    .fe_valid         (fe_valid),
    .be_ready         (be_ready),
    .fe_head          (fe_head),
    .fe_row           (fe_row),
    .fe_col           (fe_col),
    .fe_range         (fe_range),
    .fe_height        (fe_height),
    .fe_class         (fe_class),
    .fe_conn          (fe_conn),
    .fe_left_label    (fe_left_label),
    .fe_diag_lo_label (fe_diag_lo_label),
    .fe_diag_hi_label (fe_diag_hi_label)
  );

  // ------------------------------------------------------------------
  // back end: union-find, accumulator lanes, emitter, output queues
  // ------------------------------------------------------------------

  // parent macros
  logic         parent0_en;
  logic         parent0_we;
  logic [8:0]   parent0_addr;
  logic [15:0]  parent0_wr_data;
  logic [15:0]  parent0_rd_data;
  logic         parent1_en;
  logic         parent1_we;
  logic [8:0]   parent1_addr;
  logic [15:0]  parent1_wr_data;
  logic [15:0]  parent1_rd_data;

  // accumulator macros
  logic [2:0]         acc_rd_en;
  logic [2:0][8:0]    acc_rd_addr;
  logic [2:0][31:0]   acc_rd_data;
  logic [2:0]         acc_wr_en;
  logic [2:0][8:0]    acc_wr_addr;
  logic [2:0][31:0]   acc_wr_data;
  logic [2:0][31:0]   acc_fwd_word;

  // union-find to the lanes, the emitter and the queues
  logic         be_word_valid;
  logic [31:0]  be_word_data;
  logic         label_almost_full;
  logic         be_merge_valid;
  logic [8:0]   be_merge_child;
  logic [8:0]   be_merge_root;
  logic [1:0]   be_merge_head;
  logic [10:0]  be_merge_column;
  logic         object_almost_full;
  logic         acc_valid;
  logic         acc_read;
  logic [1:0]   acc_kind;
  logic         acc_use_held;
  logic [8:0]   acc_label;
  logic         acc_beat;
  logic [1:0]   acc_head;
  logic [10:0]  acc_column;
  logic [31:0]  acc_word0;
  logic [31:0]  acc_word1;
  logic [31:0]  acc_word2;
  logic [511:0] free_map;
  logic         label_alloc;
  logic [3:0]   held_valid;
  logic [3:0][8:0] held_label;

  // emitter
  logic         emit_req;
  logic [8:0]   emit_label;
  logic         emit_force;
  logic         emit_free_valid;
  logic [8:0]   emit_free_label;
  logic         emit_busy;
  logic         obj_empty;
  logic         desc_accepted;
  logic         desc_valid;
  logic [105:0] desc_data;

  union_find #(
    .NEIGHBOR_DIRS (NEIGHBOR_DIRS)
  ) u_uf (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .clear_start        (clear_start),
    .be_clear_done      (be_clear_done),
    .be_idle            (be_idle),
    .find_error         (find_error),
    .exhausted          (exhausted),
    .fe_valid           (fe_valid),
    .be_ready           (be_ready),
    .fe_head            (fe_head),
    .fe_row             (fe_row),
    .fe_col             (fe_col),
    .fe_range           (fe_range),
    .fe_height          (fe_height),
    .fe_class           (fe_class),
    .fe_conn            (fe_conn),
    .fe_left_label      (fe_left_label),
    .fe_diag_lo_label   (fe_diag_lo_label),
    .fe_diag_hi_label   (fe_diag_hi_label),
    .pw_valid           (pw_valid),
    .pw_head            (pw_head),
    .pw_row             (pw_row),
    .pw_entry           (pw_entry),
    .parent0_en         (parent0_en),
    .parent0_we         (parent0_we),
    .parent0_addr       (parent0_addr),
    .parent0_wr_data    (parent0_wr_data),
    .parent0_rd_data    (parent0_rd_data),
    .parent1_en         (parent1_en),
    .parent1_we         (parent1_we),
    .parent1_addr       (parent1_addr),
    .parent1_wr_data    (parent1_wr_data),
    .parent1_rd_data    (parent1_rd_data),
    .word_valid         (be_word_valid),
    .word_data          (be_word_data),
    .label_almost_full  (label_almost_full),
    .merge_valid        (be_merge_valid),
    .merge_child        (be_merge_child),
    .merge_root         (be_merge_root),
    .merge_head         (be_merge_head),
    .merge_column       (be_merge_column),
    .object_almost_full (object_almost_full),
    .acc_valid          (acc_valid),
    .acc_read           (acc_read),
    .acc_kind           (acc_kind),
    .acc_use_held       (acc_use_held),
    .acc_label          (acc_label),
    .acc_beat           (acc_beat),
    .acc_head           (acc_head),
    .acc_column         (acc_column),
    .acc_word0          (acc_word0),
    .acc_word1          (acc_word1),
    .acc_word2          (acc_word2),
    .emit_force         (emit_force),
    .emit_free_valid    (emit_free_valid),
    .emit_free_label    (emit_free_label),
    .emit_busy          (emit_busy),
    .free_map           (free_map),
    .label_alloc        (label_alloc),
    .held_valid         (held_valid),
    .held_label         (held_label)
  );

  acc_lane #(.WORD(0)) u_acc_lane0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .acc_valid    (acc_valid),
    .acc_read     (acc_read),
    .acc_kind     (acc_kind),
    .acc_use_held (acc_use_held),
    .acc_label    (acc_label),
    .acc_word     (acc_word0),
    .emit_req     (emit_req),
    .emit_label   (emit_label),
    .rd_en        (acc_rd_en[0]),
    .rd_addr      (acc_rd_addr[0]),
    .rd_data      (acc_rd_data[0]),
    .wr_en        (acc_wr_en[0]),
    .wr_addr      (acc_wr_addr[0]),
    .wr_data      (acc_wr_data[0]),
    .fwd_word     (acc_fwd_word[0])
  );

  acc_lane #(.WORD(1)) u_acc_lane1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .acc_valid    (acc_valid),
    .acc_read     (acc_read),
    .acc_kind     (acc_kind),
    .acc_use_held (acc_use_held),
    .acc_label    (acc_label),
    .acc_word     (acc_word1),
    .emit_req     (emit_req),
    .emit_label   (emit_label),
    .rd_en        (acc_rd_en[1]),
    .rd_addr      (acc_rd_addr[1]),
    .rd_data      (acc_rd_data[1]),
    .wr_en        (acc_wr_en[1]),
    .wr_addr      (acc_wr_addr[1]),
    .wr_data      (acc_wr_data[1]),
    .fwd_word     (acc_fwd_word[1])
  );

  acc_lane #(.WORD(2)) u_acc_lane2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .acc_valid    (acc_valid),
    .acc_read     (acc_read),
    .acc_kind     (acc_kind),
    .acc_use_held (acc_use_held),
    .acc_label    (acc_label),
    .acc_word     (acc_word2),
    .emit_req     (emit_req),
    .emit_label   (emit_label),
    .rd_en        (acc_rd_en[2]),
    .rd_addr      (acc_rd_addr[2]),
    .rd_data      (acc_rd_data[2]),
    .wr_en        (acc_wr_en[2]),
    .wr_addr      (acc_wr_addr[2]),
    .wr_data      (acc_wr_data[2]),
    .fwd_word     (acc_fwd_word[2])
  );

  emitter u_emitter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_timeout     (cfg_timeout),
    .clear_start     (clear_start),
    .flush_start     (flush_start),
    .flush_done      (flush_done),
    .live_count      (live_count),
    .free_map        (free_map),
    .label_alloc     (label_alloc),
    .held_valid      (held_valid),
    .held_label      (held_label),
    .acc_valid       (acc_valid),
    .acc_read        (acc_read),
    .acc_label       (acc_label),
    .acc_beat        (acc_beat),
    .acc_head        (acc_head),
    .acc_column      (acc_column),
    .emit_req        (emit_req),
    .emit_label      (emit_label),
    .emit_force      (emit_force),
    .acc0_word       (acc_fwd_word[0]),
    .acc1_word       (acc_fwd_word[1]),
    .acc2_word       (acc_fwd_word[2]),
    .emit_free_valid (emit_free_valid),
    .emit_free_label (emit_free_label),
    .emit_busy       (emit_busy),
    .obj_empty       (obj_empty),
    .desc_accepted   (desc_accepted),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data)
  );

  label_out u_lbl_out (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .word_valid        (be_word_valid),
    .word_data         (be_word_data),
    .label_almost_full (label_almost_full),
    .label_idle        (label_idle),
    .lbl_valid         (lbl_valid),
    .lbl_data          (lbl_data),
    .lbl_ready         (lbl_ready)
  );

  obj_out u_obj_out (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .merge_valid        (be_merge_valid),
    .merge_child        (be_merge_child),
    .merge_root         (be_merge_root),
    .merge_head         (be_merge_head),
    .merge_column       (be_merge_column),
    .object_almost_full (object_almost_full),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .obj_empty          (obj_empty),
    .desc_accepted      (desc_accepted),
    .obj_valid          (obj_valid),
    .obj_data           (obj_data),
    .obj_ready          (obj_ready)
  );

  // macros driven by the back end
  sram_1p_512x16 u_parent0 (
    .clk     (clk),
    .en      (parent0_en),
    .we      (parent0_we),
    .addr    (parent0_addr),
    .wr_data (parent0_wr_data),
    .rd_data (parent0_rd_data)
  );

  sram_1p_512x16 u_parent1 (
    .clk     (clk),
    .en      (parent1_en),
    .we      (parent1_we),
    .addr    (parent1_addr),
    .wr_data (parent1_wr_data),
    .rd_data (parent1_rd_data)
  );

  sram_2p_512x32 u_acc0 (
    .clk     (clk),
    .rd_en   (acc_rd_en[0]),
    .rd_addr (acc_rd_addr[0]),
    .rd_data (acc_rd_data[0]),
    .wr_en   (acc_wr_en[0]),
    .wr_addr (acc_wr_addr[0]),
    .wr_data (acc_wr_data[0])
  );

  sram_2p_512x32 u_acc1 (
    .clk     (clk),
    .rd_en   (acc_rd_en[1]),
    .rd_addr (acc_rd_addr[1]),
    .rd_data (acc_rd_data[1]),
    .wr_en   (acc_wr_en[1]),
    .wr_addr (acc_wr_addr[1]),
    .wr_data (acc_wr_data[1])
  );

  sram_2p_512x32 u_acc2 (
    .clk     (clk),
    .rd_en   (acc_rd_en[2]),
    .rd_addr (acc_rd_addr[2]),
    .rd_data (acc_rd_data[2]),
    .wr_en   (acc_wr_en[2]),
    .wr_addr (acc_wr_addr[2]),
    .wr_data (acc_wr_data[2])
  );

  // scan chains are stitched in the flow; the ports stand here so that the
  // RTL and the layout have the same ports
  assign scan_out = 9'd0;

endmodule

`timescale 1ns/1ps

// lidar_seg top-level testbench
module lidar_seg_tb;

  // Memory sizes
  localparam int SCRIPT_DEPTH = 1 << 18;
  localparam int LABEL_DEPTH  = 1 << 18;
  localparam int OBJECT_DEPTH = 1 << 16;
  localparam int USE_DEPTH    = 1 << 19;
  localparam int CELL_DEPTH   = 1 << 22;
  localparam int HISTORY      = 4096;

  // Timing and limits
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS  = 3.3;
  localparam int  CLEAR_CYCLES   = 512;
  // minimum reset lengths of the specification (Clocks, resets and modes)
  localparam int  CORE_RESET_CYCLES = 20;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  LATENCY_LIMIT  = 14;
  localparam int  QUIET_CYCLES   = 64;
  localparam int  STALL_LIMIT    = 60000;
  localparam int  RING_TRIES     = 40;
  localparam int  RING_GAP       = 12;
  localparam int  ERROR_LIMIT    = 10;

  // Script opcodes
  localparam logic [3:0] OP_BEAT   = 4'd0;
  localparam logic [3:0] OP_FRAME  = 4'd1;
  localparam logic [3:0] OP_IDLE   = 4'd2;
  localparam logic [3:0] OP_SETTLE = 4'd3;
  localparam logic [3:0] OP_STATUS = 4'd4;
  localparam logic [3:0] OP_MASK   = 4'd5;
  localparam logic [3:0] OP_HOLD   = 4'd6;
  localparam logic [3:0] OP_END    = 4'd7;
  localparam logic [3:0] OP_RESTART = 4'd8;
  localparam logic [3:0] OP_FRAME_LIVE = 4'd9;

  // Update frame targets
  localparam logic [3:0] TARGET_CONTROL   = 4'd1;
  localparam logic [3:0] TARGET_TIMEOUT   = 4'd2;
  localparam logic [3:0] TARGET_GROUND    = 4'd3;
  localparam logic [3:0] TARGET_BEAM      = 4'd4;
  localparam logic [3:0] TARGET_ELEVATION = 4'd5;

  // Status word bits
  localparam int ST_BUSY       = 0;
  localparam int ST_DROPPED    = 1;
  localparam int ST_ENABLED    = 2;
  localparam int ST_FLUSHING   = 3;
  localparam int ST_CLEARING   = 7;

  // Label use states
  localparam byte USE_OPEN   = 0;
  localparam byte USE_CHILD  = 1;
  localparam byte USE_CLOSED = 2;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ret_valid = 1'b0;
  logic         ret_ready;
  logic [63:0]  ret_data = '0;
  logic         lbl_valid;
  logic         lbl_ready = 1'b0;
  logic [31:0]  lbl_data;
  logic         obj_valid;
  logic         obj_ready = 1'b0;
  logic [127:0] obj_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_sin = 1'b0;
  logic         ring_sout;
  logic         ring_shift = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  lidar_seg dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_data     (ret_data),
    .lbl_valid    (lbl_valid),
    .lbl_ready    (lbl_ready),
    .lbl_data     (lbl_data),
    .obj_valid    (obj_valid),
    .obj_ready    (obj_ready),
    .obj_data     (obj_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_sin     (ring_sin),
    .ring_sout    (ring_sout),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run options
  string test_name = "";
  string case_root = "tests/cases";
  real   clk_period_ns = 8.47;
  int    seed = 1;
  longint max_cycles = 1000000;
  bit    trace = 1'b0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Failure reporting
  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
      $display("BENCH FAIL: %s", message);
    end
    $error("%s", message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  // Case files
  logic [79:0]  script_mem [SCRIPT_DEPTH];
  logic [47:0]  label_mem  [LABEL_DEPTH];
  logic [147:0] object_mem [OBJECT_DEPTH];
  int script_length = 0;
  int label_length = 0;
  int object_length = 0;
  int script_beats = 0;
  int comp_index [65536];
  logic [63:0]  merge_mem  [LABEL_DEPTH];
  int merge_length = 0;
  int restart_pc = -1;
  int model_merge_first [65536];
  int model_merge_next [LABEL_DEPTH];

  function automatic bit file_readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {case_root, "/", name};
    foreach (comp_index[i]) comp_index[i] = -1;
    if (!file_readable({folder, "/script.hex"}) || !file_readable({folder, "/labels.hex"})
        || !file_readable({folder, "/objects.hex"}) || !file_readable({folder, "/merges.hex"})) begin
      fail($sformatf("case files missing in %s", folder));
      return;
    end
    $readmemh({folder, "/script.hex"}, script_mem);
    $readmemh({folder, "/labels.hex"}, label_mem);
    $readmemh({folder, "/objects.hex"}, object_mem);
    $readmemh({folder, "/merges.hex"}, merge_mem);

    script_length = -1;
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      if (&script_mem[i]) begin
        script_length = i;
        break;
      end
      if (script_mem[i][79:76] == OP_BEAT) script_beats++;
      if (script_mem[i][79:76] == OP_RESTART) script_beats = 0;
    end
    label_length = -1;
    for (int i = 0; i < LABEL_DEPTH; i++) begin
      if (&label_mem[i]) begin
        label_length = i;
        break;
      end
    end
    object_length = -1;
    for (int i = 0; i < OBJECT_DEPTH; i++) begin
      if (&object_mem[i]) begin
        object_length = i;
        break;
      end
      if (comp_index[object_mem[i][143:128]] >= 0)
        fail($sformatf("objects.hex lists component %0d twice", object_mem[i][143:128]));
      comp_index[object_mem[i][143:128]] = i;
    end

    merge_length = -1;
    foreach (model_merge_first[c]) model_merge_first[c] = -1;
    for (int i = LABEL_DEPTH - 1; i >= 0; i--) model_merge_next[i] = -1;
    for (int i = 0; i < LABEL_DEPTH; i++) begin
      if (&merge_mem[i]) begin
        merge_length = i;
        break;
      end
    end
    for (int i = merge_length - 1; i >= 0; i--) begin
      model_merge_next[i] = model_merge_first[merge_mem[i][15:0]];
      model_merge_first[merge_mem[i][15:0]] = i;
    end
    for (int i = 0; i < script_length; i++)
      if (script_mem[i][79:76] == OP_RESTART) restart_pc = i;

    if (script_length < 0 || label_length < 0 || object_length < 0 || merge_length < 0)
      fail($sformatf("a file in %s has no end line", folder));
    else if (label_length != script_beats)
      fail($sformatf("%s: %0d beats in script.hex but %0d lines in labels.hex", folder, script_beats,
                     label_length));
    $display("case %s: %0d script lines, %0d checked beats, %0d components, %0d merges", name,
             script_length, script_beats, object_length, merge_length);
  endtask

  // Reset synchronizer models
  // Both resets pass a three-stage synchronizer, so the logic behind the
  // ports is in reset from the third edge after the port falls to the third
  // edge after it rises.
  logic [2:0] core_sync = '0;
  logic [2:0] ring_sync = '0;
  bit         checks_on = 1'b0;
  bit         ring_checks_on = 1'b0;

  always @(posedge clk) core_sync <= {core_sync[1:0], rst_n};
  always @(posedge ring_clk) ring_sync <= {ring_sync[1:0], ring_rst_n};

  wire core_in_reset = !core_sync[2];
  wire ring_in_reset = !ring_sync[2];

  // Stream protocol
  assert property (@(posedge clk) disable iff (core_in_reset || !checks_on)
                   lbl_valid && !lbl_ready |=> lbl_valid && $stable(lbl_data))
    else fail("label stream dropped or changed a word before it was accepted");

  assert property (@(posedge clk) disable iff (core_in_reset || !checks_on)
                   obj_valid && !obj_ready |=> obj_valid && $stable(obj_data))
    else fail("object stream dropped or changed a record before it was accepted");

  // Ports in reset
  assert property (@(posedge clk) disable iff (!checks_on)
                   core_in_reset |-> !ret_ready && !lbl_valid && !obj_valid)
    else fail("a core port offers a transfer during core reset");

  assert property (@(posedge ring_clk) disable iff (!ring_checks_on)
                   ring_in_reset |-> !ring_sout)
    else fail("ring_sout is high during ring reset");

  // Core-side counters
  longint cycle = 0;
  longint last_progress = 0;
  int     beats_accepted = 0;
  int     words_accepted = 0;
  int     records_accepted = 0;
  longint accept_cycle [HISTORY];
  logic [63:0] accept_data [HISTORY];
  int     last_column [4] = '{-1, -1, -1, -1};
  longint last_word_cycle = 0;
  longint no_accept_before = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint valid_run = 0;
  longint valid_span = 0;
  longint release_cycle = -1;
  longint first_ready_cycle = -1;
  longint first_accept_after_release = -1;
  bit     in_reset_seen = 1'b0;
  bit     hold_stall_seen = 1'b0;
  int     lbl_low_run = 0;
  logic [127:0] last_record = '0;

  // Latency figure
  bit     measure_latency = 1'b0;
  int     latency_max = -1;
  int     latency_beat = -1;
  longint lbl_low_cycle = -1;

  // Back-pressure
  int lbl_hold = 0;
  int obj_hold = 0;
  bit random_backpressure = 1'b0;
  int lbl_burst = 0;
  int obj_burst = 0;
  bit lbl_burst_ready = 1'b1;
  bit obj_burst_ready = 1'b1;

  always @(negedge clk) begin
    if (lbl_hold > 0) lbl_hold--;
    if (obj_hold > 0) obj_hold--;
    if (random_backpressure) begin
      if (lbl_burst == 0) begin
        lbl_burst_ready = ($urandom_range(99) < 60);
        lbl_burst = lbl_burst_ready ? $urandom_range(48, 1) : $urandom_range(40, 1);
      end
      if (obj_burst == 0) begin
        obj_burst_ready = ($urandom_range(99) < 50);
        obj_burst = obj_burst_ready ? $urandom_range(48, 1) : $urandom_range(80, 1);
      end
      lbl_burst--;
      obj_burst--;
    end else begin
      lbl_burst_ready = 1'b1;
      obj_burst_ready = 1'b1;
    end
    lbl_ready = (lbl_hold == 0) && lbl_burst_ready;
    obj_ready = (obj_hold == 0) && obj_burst_ready;
  end

  // Output checking state
  bit     checking = 1'b0;
  int     segment_base = 0;
  int     first_use = 0;
  int     use_count = 0;
  int     label_use [512];
  int     use_label [USE_DEPTH];
  byte    use_head  [USE_DEPTH];
  byte    use_state [USE_DEPTH];
  int     use_parent [USE_DEPTH];
  int     set_comp [USE_DEPTH];
  int     set_root [USE_DEPTH];
  int     set_merge_first [USE_DEPTH];
  int     set_merge_last [USE_DEPTH];
  int     merge_column [LABEL_DEPTH];
  int     merge_link [LABEL_DEPTH];
  int     cell_use [CELL_DEPTH];
  bit     comp_claimed [65536];
  int     described = 0;
  int     merges_seen = 0;

  typedef struct {
    logic [127:0] data;
    int           stamp;
  } record_t;

  record_t pending [$];

  function automatic string describe(logic [127:0] r);
    if (r[127:126] == 2'd2)
      return $sformatf("merge child %0d root %0d head %0d column %0d", r[8:0], r[17:9], r[19:18],
                       r[30:20]);
    return $sformatf("descriptor label %0d head %0d count %0d columns %0d..%0d rows %0d..%0d range %0d..%0d height %0d..%0d flush %0d",
                     r[8:0], r[10:9], r[18:11], r[29:19], r[40:30], r[48:41], r[56:49], r[72:57],
                     r[88:73], $signed(r[96:89]), $signed(r[104:97]), r[105]);
  endfunction

  function automatic string number_list(int values [$]);
    string text;
    text = "";
    foreach (values[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", values[i])};
    return text;
  endfunction

  function automatic int find_set(int u);
    int root;
    int next;
    root = u;
    while (use_parent[root] != root) root = use_parent[root];
    while (use_parent[u] != root) begin
      next = use_parent[u];
      use_parent[u] = root;
      u = next;
    end
    return root;
  endfunction

  function automatic int current_use(int label);
    if (label_use[label] >= first_use) return label_use[label];
    return -1;
  endfunction

  function automatic void begin_segment();
    first_use = use_count;
    foreach (label_use[i]) label_use[i] = -1;
    foreach (comp_claimed[i]) comp_claimed[i] = 1'b0;
    pending.delete();
    described = 0;
    merges_seen = 0;
    segment_base = beats_accepted;
    if (words_accepted != beats_accepted)
      fail($sformatf("%0d label words outstanding where a checked run starts",
                     beats_accepted - words_accepted));
  endfunction

  function automatic int new_use(int label, int head);
    int u;
    u = use_count;
    if (u >= USE_DEPTH) begin
      fail("bench use table is full");
      return 0;
    end
    use_count++;
    use_label[u] = label;
    use_head[u] = byte'(head);
    use_state[u] = USE_OPEN;
    use_parent[u] = u;
    set_comp[u] = -1;
    set_root[u] = label;
    set_merge_first[u] = -1;
    set_merge_last[u] = -1;
    label_use[label] = u;
    return u;
  endfunction

  function automatic void take_merge(logic [127:0] r);
    int child;
    int root;
    int head;
    int column;
    int child_use;
    int root_use;
    int child_set;
    int root_set;
    int owner;
    int merge;
    child = r[8:0];
    root = r[17:9];
    head = r[19:18];
    column = r[30:20];
    merge = merges_seen;
    merges_seen++;
    if (r[125:31] != '0) fail($sformatf("merge record with unused bits set: %h", r));
    child_use = current_use(child);
    root_use = current_use(root);
    if (child_use < 0 || use_state[child_use] != USE_OPEN || use_head[child_use] != head) begin
      fail($sformatf("%s: child is not in use on that head", describe(r)));
      return;
    end
    if (root_use < 0 || use_state[root_use] != USE_OPEN || use_head[root_use] != head) begin
      fail($sformatf("%s: root is not in use on that head", describe(r)));
      return;
    end
    if (root >= child) fail($sformatf("%s: the root must be the lower label", describe(r)));
    child_set = find_set(child_use);
    root_set = find_set(root_use);
    if (set_root[child_set] != child || set_root[root_set] != root) begin
      fail($sformatf("%s: label %0d already belongs to root %0d", describe(r),
                     (set_root[child_set] != child) ? child : root,
                     (set_root[child_set] != child) ? set_root[child_set] : set_root[root_set]));
      return;
    end
    if (set_comp[child_set] >= 0 && set_comp[root_set] >= 0
        && set_comp[child_set] != set_comp[root_set])
      fail($sformatf("%s joins model components %0d and %0d", describe(r), set_comp[child_set],
                     set_comp[root_set]));
    use_parent[child_set] = root_set;
    if (set_comp[root_set] < 0) set_comp[root_set] = set_comp[child_set];
    use_state[child_use] = USE_CHILD;

    // Merge columns of the joined set
    merge_column[merge] = column;
    merge_link[merge] = -1;
    if (set_merge_first[child_set] >= 0) begin
      if (set_merge_last[root_set] >= 0) merge_link[set_merge_last[root_set]] = set_merge_first[child_set];
      else set_merge_first[root_set] = set_merge_first[child_set];
      set_merge_last[root_set] = set_merge_last[child_set];
    end
    if (set_merge_last[root_set] >= 0) merge_link[set_merge_last[root_set]] = merge;
    else set_merge_first[root_set] = merge;
    set_merge_last[root_set] = merge;

    owner = cell_use[{head[1:0], column[10:0], root[8:0]}] - 1;
    if (owner < first_use || owner >= use_count || find_set(owner) != root_set)
      fail($sformatf("%s: no return labelled %0d at that head and column", describe(r), root));
  endfunction

  function automatic void take_descriptor(logic [127:0] r);
    int label;
    int head;
    int u;
    int s;
    int comp;
    int index;
    logic [147:0] expected;
    logic [127:0] mask;
    int dut_columns [$];
    int model_columns [$];
    label = r[8:0];
    head = r[10:9];
    if (r[125:106] != '0) fail($sformatf("descriptor with unused bits set: %h", r));
    u = current_use(label);
    if (u < 0 || use_state[u] != USE_OPEN || use_head[u] != head) begin
      fail($sformatf("%s: label is not in use on that head", describe(r)));
      return;
    end
    s = find_set(u);
    if (set_root[s] != label) begin
      fail($sformatf("%s: label was merged into %0d", describe(r), set_root[s]));
      return;
    end
    comp = set_comp[s];
    if (comp < 0) begin
      fail($sformatf("%s: no labelled return of this component was seen", describe(r)));
      return;
    end
    index = comp_index[comp];
    if (index < 0) begin
      fail($sformatf("%s: the model has no descriptor for component %0d", describe(r), comp));
      return;
    end
    if (comp_claimed[comp]) begin
      fail($sformatf("%s: component %0d was already described", describe(r), comp));
      return;
    end
    expected = object_mem[index];
    mask = ~128'h1ff;
    if (expected[144]) mask[105] = 1'b0;
    if ((r & mask) != (expected[127:0] & mask))
      fail($sformatf("component %0d: got %s, expected %s", comp, describe(r),
                     describe(expected[127:0])));

    // Merges of the component, compared by column
    for (int m = set_merge_first[s]; m >= 0; m = merge_link[m]) dut_columns.push_back(merge_column[m]);
    for (int k = model_merge_first[comp]; k >= 0; k = model_merge_next[k])
      model_columns.push_back(int'(merge_mem[k][28:18]));
    dut_columns.sort();
    model_columns.sort();
    if (dut_columns != model_columns)
      fail($sformatf("component %0d (%s): merge records at columns {%s}, the model merges at {%s}",
                     comp, describe(r), number_list(dut_columns), number_list(model_columns)));

    comp_claimed[comp] = 1'b1;
    described++;
    use_state[u] = USE_CLOSED;
  endfunction

  function automatic void take_record(logic [127:0] r);
    case (r[127:126])
      2'd1: take_descriptor(r);
      2'd2: take_merge(r);
      default: fail($sformatf("object record of unknown kind: %h", r));
    endcase
  endfunction

  function automatic void drain_records(int limit);
    while (pending.size() > 0 && pending[0].stamp <= limit) begin
      take_record(pending[0].data);
      void'(pending.pop_front());
    end
  endfunction

  // A record can only be placed exactly in the label stream when every beat
  // accepted before it has its word checked. A word of label L that meets a
  // record still waiting to close L stays with L's open use when it fits
  // there, or starts the use that the record closes when L has none open.
  // Otherwise the records up to that one are taken first.
  function automatic void take_object_word(int index, int label, int head, int column, int comp);
    int u;
    int s;
    int closer;
    closer = -1;
    foreach (pending[k]) begin
      if (pending[k].data[8:0] == label) begin
        closer = k;
        break;
      end
    end
    u = current_use(label);
    if (closer >= 0) begin
      if (u < 0 || use_state[u] != USE_OPEN) begin
        closer = -1;
      end else if (use_head[u] == head) begin
        s = find_set(u);
        if (set_comp[s] < 0 || set_comp[s] == comp) closer = -1;
      end
      for (int k = 0; k <= closer; k++) begin
        take_record(pending[0].data);
        void'(pending.pop_front());
      end
      u = current_use(label);
    end
    if (u >= 0 && use_state[u] == USE_OPEN) begin
      if (use_head[u] != head) begin
        fail($sformatf("beat %0d: label %0d on head %0d while it is in use on head %0d", index,
                       label, head, use_head[u]));
        return;
      end
    end else begin
      u = new_use(label, head);
    end
    s = find_set(u);
    if (set_comp[s] < 0) set_comp[s] = comp;
    else if (set_comp[s] != comp)
      fail($sformatf("beat %0d: label %0d (root %0d) joins model components %0d and %0d", index,
                     label, set_root[s], set_comp[s], comp));
    cell_use[{head[1:0], column[10:0], label[8:0]}] = u + 1;
  endfunction

  function automatic void take_word(logic [31:0] word);
    int index;
    int local_index;
    logic [47:0] expected;
    logic [63:0] beat;
    index = words_accepted;
    words_accepted++;
    last_word_cycle = cycle;
    if (words_accepted > beats_accepted) begin
      fail($sformatf("label word %h without an accepted beat", word));
      return;
    end
    if (measure_latency && lbl_low_cycle < accept_cycle[index % HISTORY]) begin
      if (cycle - accept_cycle[index % HISTORY] > latency_max) begin
        latency_max = int'(cycle - accept_cycle[index % HISTORY]);
        latency_beat = index - segment_base;
      end
    end
    beat = accept_data[index % HISTORY];
    if (word[29:28] != beat[44:43] || word[27:20] != beat[31:24] || word[19:9] != beat[42:32]) begin
      fail($sformatf("label word head %0d row %0d column %0d for beat head %0d row %0d column %0d",
                     word[29:28], word[27:20], word[19:9], beat[44:43], beat[31:24], beat[42:32]));
      return;
    end
    if ((word[31:30] == 2'd0) != !beat[45])
      fail($sformatf("label word class %0d for a beat with return flag %0d (head %0d row %0d column %0d)",
                     word[31:30], beat[45], beat[44:43], beat[31:24], beat[42:32]));
    if (word[31:30] < 2'd2 && word[8:0] != 9'd0)
      fail($sformatf("class %0d label word carries label %0d", word[31:30], word[8:0]));
    if (!checking) return;
    local_index = index - segment_base;
    if (local_index >= label_length) begin
      fail($sformatf("extra label word %h after the last beat", word));
      return;
    end
    drain_records(index);
    expected = label_mem[local_index];
    if (word[31:9] != expected[31:9]) begin
      fail($sformatf("beat %0d: label word class %0d head %0d row %0d column %0d, expected class %0d head %0d row %0d column %0d",
                     local_index, word[31:30], word[29:28], word[27:20], word[19:9],
                     expected[31:30], expected[29:28], expected[27:20], expected[19:9]));
      return;
    end
    if (word[31:30] != 2'd2) begin
      if (word[8:0] != expected[8:0])
        fail($sformatf("beat %0d: class %0d word with label %0d, expected %0d", local_index,
                       word[31:30], word[8:0], expected[8:0]));
      return;
    end
    if (expected[47:32] == 16'hffff) begin
      fail($sformatf("beat %0d: labels.hex gives no component for an object return", local_index));
      return;
    end
    take_object_word(local_index, word[8:0], word[29:28], word[19:9], expected[47:32]);
  endfunction

  function automatic void take_object(logic [127:0] r);
    records_accepted++;
    last_record = r;
    if (!checking) return;
    pending.push_back('{data: r, stamp: beats_accepted});
    drain_records(words_accepted);
  endfunction

  task automatic end_segment();
    int open_uses;
    int first_open;
    int missing;
    int first_missing;
    drain_records(32'h7fffffff);
    if (words_accepted - segment_base != label_length)
      fail($sformatf("%0d label words, expected %0d", words_accepted - segment_base, label_length));
    missing = 0;
    for (int i = 0; i < object_length; i++) begin
      if (object_mem[i][145] && !comp_claimed[object_mem[i][143:128]]) begin
        if (missing == 0) first_missing = i;
        missing++;
      end
    end
    if (missing > 0)
      fail($sformatf("%0d components never described, the first is %0d (%s)", missing,
                     object_mem[first_missing][143:128], describe(object_mem[first_missing][127:0])));
    open_uses = 0;
    for (int u = first_use; u < use_count; u++) begin
      if (use_state[u] == USE_OPEN) begin
        if (open_uses == 0) first_open = u;
        open_uses++;
      end
    end
    if (open_uses > 0)
      fail($sformatf("%0d label uses have returns but no descriptor, the first is label %0d on head %0d",
                     open_uses, use_label[first_open], use_head[first_open]));
    $display("segment: %0d beats, %0d descriptors of %0d components, %0d merge records",
             words_accepted - segment_base, described, object_length, merges_seen);
  endtask

  // Core-side monitor
  // Outputs count only once the first power-on reset has been released. A
  // gate-level run starts from random or all-ones registers, which may offer
  // words before the reset synchronizer has acted.
  bit started;
  initial started = 1'b0;

  always @(posedge clk) if (started) begin
    cycle++;
    if (ret_valid) valid_run++;

    if (ret_valid && ret_ready) begin
      if (cycle < no_accept_before)
        fail($sformatf("beat accepted %0d cycles before the table clear can have finished",
                       no_accept_before - cycle));
      accept_cycle[beats_accepted % HISTORY] = cycle;
      accept_data[beats_accepted % HISTORY] = ret_data;
      last_column[ret_data[44:43]] = int'(ret_data[42:32]);
      beats_accepted++;
      last_progress = cycle;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
        valid_span = 0;
        valid_run = 1;
      end
      valid_span += valid_run;
      valid_run = 0;
      last_accept_cycle = cycle;
      if (release_cycle >= 0 && first_accept_after_release < 0) first_accept_after_release = cycle;
    end
    if (ret_ready && release_cycle >= 0 && first_ready_cycle < 0) first_ready_cycle = cycle;
    if (lbl_ready) lbl_low_run = 0;
    else lbl_low_run++;
    if (ret_valid && !ret_ready && lbl_low_run > 32) hold_stall_seen = 1'b1;
    if (!lbl_ready) lbl_low_cycle = cycle;

    if (trace && ret_valid && ret_ready)
      $display("%0d beat %0d: %h", cycle, beats_accepted - 1, ret_data);
    if (trace && lbl_valid && lbl_ready)
      $display("%0d word %0d: class %0d head %0d row %0d column %0d label %0d", cycle,
               words_accepted - segment_base, lbl_data[31:30], lbl_data[29:28], lbl_data[27:20],
               lbl_data[19:9], lbl_data[8:0]);
    if (trace && obj_valid && obj_ready) $display("%0d record: %s", cycle, describe(obj_data));
    if (lbl_valid && lbl_ready) begin
      take_word(lbl_data);
      last_progress = cycle;
    end
    // Ingest stays stopped from before a flush's first descriptor to after its
    // last, so every beat accepted by then came before the flush, and its label
    // word must already have been taken.
    if (obj_valid && obj_ready && obj_data[127:126] == 2'd1 && obj_data[105] &&
        words_accepted != beats_accepted)
      fail($sformatf("flush descriptor taken while %0d label words of earlier beats were still waiting",
                     beats_accepted - words_accepted));
    if (obj_valid && obj_ready) begin
      take_object(obj_data);
      last_progress = cycle;
    end

    // Core reset entry and release
    if (core_in_reset && checks_on) begin
      if (!in_reset_seen) begin
        in_reset_seen = 1'b1;
        checking = 1'b0;
        pending.delete();
      end
      words_accepted = beats_accepted;
    end
    if (!core_in_reset && in_reset_seen) begin
      in_reset_seen = 1'b0;
      release_cycle = cycle;
      first_ready_cycle = -1;
      first_accept_after_release = -1;
      no_accept_before = cycle + CLEAR_CYCLES;
    end

    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d cycles (%0d beats accepted, %0d label words)",
                     STALL_LIMIT, beats_accepted, words_accepted));
      $finish;
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: cycle limit of %0d reached", max_cycles));
      $finish;
    end
  end

  // Ring access
  // Inputs change at the falling ring_clk edge and act at the next rising
  // edge, where ring_sout is sampled before that edge shifts it.
  bit ring_handshake_open = 1'b0;
  bit ring_locked = 1'b0;
  bit ring_in_use = 1'b0;
  bit traffic_running = 1'b0;
  bit fast_frame_ok = 1'b0;
  logic [47:0] last_status = '0;
  bit fast_frames_sent = 1'b0;
  bit flush_unsettled = 1'b0;
  bit enable_state = 1'b0;
  bit flush_since_beat = 1'b0;

  task automatic ring_step(input bit shift, input bit capture, input bit update, input bit sin);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    ring_sin = sin;
    @(posedge ring_clk);
  endtask

  task automatic ring_release();
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_sin = 1'b0;
  endtask

  task automatic ring_idle(int cycles);
    ring_release();
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Capture the status word and shift it out while shifting frame_in in
  task automatic ring_exchange(input logic [47:0] frame_in, output logic [47:0] status);
    ring_step(1'b0, 1'b1, 1'b0, 1'b0);
    for (int k = 47; k >= 0; k--) begin
      ring_step(1'b1, 1'b0, 1'b0, frame_in[k]);
      status[k] = ring_sout;
    end
  endtask

  task automatic ring_status(output logic [47:0] status);
    logic [47:0] word;
    wait (!ring_locked);
    ring_in_use = 1'b1;
    ring_exchange(48'd0, word);
    ring_release();
    ring_in_use = 1'b0;
    status = word;
    if (word[47:18] != '0) fail($sformatf("status word %h has bits set above bit 17", word));
    last_progress = cycle;
  endtask

  task automatic ring_wait_idle();
    logic [47:0] status;
    if (!ring_handshake_open) return;
    ring_idle(RING_GAP);
    for (int tries = 0; ; tries++) begin
      ring_status(status);
      if (!status[ST_BUSY]) break;
      if (tries == RING_TRIES) begin
        fail("status busy bit never clears after an update");
        break;
      end
    end
    if (fast_frames_sent && status[ST_DROPPED])
      fail("an update sent right after another one was dropped");
    fast_frames_sent = 1'b0;
    ring_handshake_open = 1'b0;
  endtask

  // Shift a frame in until the captured status shows no open handshake
  task automatic ring_load(input logic [47:0] frame);
    logic [47:0] status;
    if (ring_handshake_open) ring_idle(RING_GAP);
    for (int tries = 0; ; tries++) begin
      ring_exchange(frame, status);
      last_status = status;
      if (!status[ST_BUSY]) break;
      if (tries == RING_TRIES) begin
        fail($sformatf("ring stays busy, frame %h not sent", frame));
        break;
      end
    end
  endtask

  // Update edge, with the controls left high until ring_release
  task automatic ring_commit(input logic [47:0] frame);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_handshake_open = 1'b1;
    last_progress = cycle;
    if (frame[47:44] == TARGET_CONTROL) begin
      enable_state = frame[0];
      if (frame[1]) begin
        flush_since_beat = 1'b1;
        flush_unsettled = 1'b1;
        if (!traffic_running) no_accept_before = cycle + CLEAR_CYCLES;
      end
    end
  endtask

  // Back-to-back frames skip the status capture when the core had nothing
  // in flight and no flush pending at the previous update, because its
  // handshake then closes in about ten ring cycles, well inside the 48
  // shifts. The next status read checks that no update was dropped.
  task automatic ring_send(input logic [47:0] frame);
    wait (!ring_locked);
    ring_in_use = 1'b1;
    if (ring_handshake_open && fast_frame_ok) begin
      for (int k = 47; k >= 0; k--) ring_step(1'b1, 1'b0, 1'b0, frame[k]);
      fast_frames_sent = 1'b1;
    end else begin
      ring_load(frame);
    end
    ring_commit(frame);
    fast_frame_ok = words_accepted == beats_accepted && lbl_hold == 0 && obj_hold == 0
                    && !random_backpressure && !traffic_running && !flush_unsettled
                    && release_cycle >= 0 && cycle > release_cycle + 2 * CLEAR_CYCLES
                    && cycle - last_word_cycle > QUIET_CYCLES;
    ring_release();
    ring_in_use = 1'b0;
  endtask

  function automatic logic [47:0] make_frame(logic [3:0] target, logic [3:0] index, logic [7:0] row,
                                             logic [31:0] data);
    return {target, index, row, data};
  endfunction

  // Stimulus
  task automatic release_valid();
    if (ret_valid) begin
      @(negedge clk);
      ret_valid = 1'b0;
    end
  endtask

  task automatic drive_beat(input logic [63:0] data);
    int target;
    target = beats_accepted + 1;
    @(negedge clk);
    ret_data = data;
    ret_valid = 1'b1;
    wait (beats_accepted >= target);
    flush_since_beat = 1'b0;
  endtask

  task automatic wait_drained();
    forever begin
      @(posedge clk);
      if (words_accepted == beats_accepted && cycle - last_word_cycle >= QUIET_CYCLES
          && lbl_hold == 0)
        break;
    end
  endtask

  task automatic settle();
    logic [47:0] status;
    int good;
    good = 0;
    if (!hold_first) release_valid();
    ring_wait_idle();
    for (int tries = 0; good < 2; tries++) begin
      wait_drained();
      ring_status(status);
      if (!status[ST_BUSY] && !status[ST_FLUSHING] && !status[ST_CLEARING]) good++;
      else good = 0;
      if (tries == 200) begin
        fail($sformatf("core never settles, status %h", status));
        break;
      end
    end
    flush_unsettled = 1'b0;
  endtask

  function automatic string status_text(logic [47:0] s);
    return $sformatf("busy %0d dropped %0d enabled %0d flushing %0d find_error %0d exhausted %0d refused %0d clearing %0d live %0d",
                     s[0], s[1], s[2], s[3], s[4], s[5], s[6], s[7], s[17:8]);
  endfunction

  task automatic check_status(input logic [47:0] expected, input logic [47:0] mask, input int line);
    logic [47:0] status;
    settle();
    ring_status(status);
    if ((status & mask) != (expected & mask))
      fail($sformatf("script line %0d: status %s, expected %s under mask %h", line,
                     status_text(status), status_text(expected), mask));
  endtask

  // Script interpreter
  // When hold_first is set the first beat is already on ret_data with
  // ret_valid high, and the frames before it are sent without dropping it.
  bit   hold_first = 1'b0;
  bit   held_accepted = 1'b0;
  bit   skip_elevation = 1'b0;
  int   beat_hook = -1;
  bit   hook_reached = 1'b0;
  bit   live_frame_busy = 1'b0;
  bit   live_frame_open = 1'b0;

  // Shift a frame in and commit it while the script's next beats stream on,
  // so the core has to stop ingest and drain the back end before applying it
  task automatic live_frame(input logic [47:0] frame);
    live_frame_busy = 1'b1;
    live_frame_open = 1'b1;
    traffic_running = 1'b1;
    fork
      begin
        ring_send(frame);
        traffic_running = 1'b0;
        live_frame_busy = 1'b0;
      end
    join_none
  endtask

  task automatic run_script(input int start_pc);
    logic [79:0] line;
    logic [3:0]  op;
    logic [47:0] expected_status;
    int          beat_number;
    beat_number = 0;
    expected_status = '0;
    for (int pc = start_pc; pc < script_length; pc++) begin
      line = script_mem[pc];
      op = line[79:76];
      if (op != OP_BEAT && op != OP_HOLD && op != OP_FRAME_LIVE && !hold_first) release_valid();
      if (op != OP_BEAT && op != OP_HOLD && live_frame_open) begin
        wait (!live_frame_busy);
        live_frame_open = 1'b0;
      end
      case (op)
        OP_BEAT: begin
          if (ring_handshake_open && !hold_first && !live_frame_open) ring_wait_idle();
          if (beat_number == beat_hook) hook_reached = 1'b1;
          if (hold_first) begin
            if (ret_data != line[63:0]) fail("held beat differs from the script's first beat");
            wait (held_accepted);
            hold_first = 1'b0;
            flush_since_beat = 1'b0;
          end else begin
            drive_beat(line[63:0]);
          end
          beat_number++;
        end
        OP_FRAME: begin
          if (!(skip_elevation && line[47:44] == TARGET_ELEVATION && !enable_state))
            ring_send(line[47:0]);
        end
        OP_FRAME_LIVE: live_frame(line[47:0]);
        OP_IDLE: repeat (int'(line[63:0])) @(posedge clk);
        OP_SETTLE: settle();
        OP_STATUS: expected_status = line[47:0];
        OP_MASK: check_status(expected_status, line[47:0], pc);
        OP_HOLD: begin
          if (line[64]) lbl_hold = int'(line[31:0]);
          if (line[65]) obj_hold = int'(line[31:0]);
        end
        OP_END: break;
        OP_RESTART: begin
          if (test_name != "reset") fail($sformatf("restart line %0d outside the reset run", pc));
          break;
        end
        default: fail($sformatf("script line %0d has unknown opcode %0d", pc, op));
      endcase
    end
    release_valid();
  endtask

  // Run a case from the script to the final flush and check every output
  task automatic run_segment(input int start_pc);
    logic [47:0] status;
    begin_segment();
    checking = 1'b1;
    run_script(start_pc);
    if (!flush_since_beat) ring_send(make_frame(TARGET_CONTROL, 4'd0, 8'd0, {30'd0, 1'b1, enable_state}));
    settle();
    ring_status(status);
    if (status[17:8] != 0) fail($sformatf("%0d labels still live after the final flush", status[17:8]));
    end_segment();
    checking = 1'b0;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    repeat (6) @(negedge ring_clk);
    checks_on = 1'b1;
    ring_checks_on = 1'b1;
    started = 1'b1;
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // Reset run

  bit          stop_frames = 1'b0;
  bit          stop_traffic = 1'b0;
  bit          frames_running = 1'b0;
  int          random_column [4];
  int          random_row [4];
  logic [7:0]  config_keys [$];
  logic [63:0] first_beat = '0;
  int          probe_row = -1;
  int          probe_height = 0;
  int          probe_column = 0;

  // Settings the case writes, so that random frames never leave one behind
  // that the next replay does not overwrite
  task automatic scan_case_settings();
    int best;
    logic signed [15:0] sine;
    logic signed [31:0] z;
    bit first_found;
    best = -1;
    first_found = 1'b0;
    config_keys.delete();
    if (restart_pc < 0) fail("the reset case has no restart line");
    for (int pc = restart_pc + 1; pc < script_length; pc++) begin
      if (script_mem[pc][79:76] == OP_BEAT && !first_found) begin
        first_beat = script_mem[pc][63:0];
        first_found = 1'b1;
      end
      if (script_mem[pc][79:76] != OP_FRAME) continue;
      if (script_mem[pc][47:44] == TARGET_GROUND || script_mem[pc][47:44] == TARGET_BEAM) begin
        if (!(script_mem[pc][47:40] inside {config_keys})) config_keys.push_back(script_mem[pc][47:40]);
      end
      if (script_mem[pc][47:44] == TARGET_ELEVATION) begin
        sine = script_mem[pc][31:16];
        if (best < 0 || (sine < 0 ? -sine : sine) > best) begin
          best = (sine < 0) ? -sine : sine;
          probe_row = script_mem[pc][39:32];
          z = (32'sd2000 * sine) >>> 15;
          probe_height = z >>> 4;
          if (probe_height > 127) probe_height = 127;
          if (probe_height < -128) probe_height = -128;
        end
      end
    end
    if (!first_found) fail("the reset case has no beat");
    if (best <= 0) fail("the reset case writes no elevation row with a nonzero sine");
  endtask

  task automatic random_traffic();
    logic [63:0] beat;
    int head;
    int target;
    traffic_running = 1'b1;
    while (!stop_traffic) begin
      head = $urandom_range(3);
      random_row[head]++;
      if (random_row[head] == 256 || $urandom_range(299) == 0) begin
        random_row[head] = 0;
        random_column[head] = (random_column[head] + 1) % 2048;
      end
      beat = {$urandom, $urandom};
      beat[15:0] = 16'(3000 + $urandom_range(60));
      beat[31:24] = 8'(random_row[head]);
      beat[42:32] = 11'(random_column[head]);
      beat[44:43] = 2'(head);
      beat[45] = ($urandom_range(99) < 65);
      target = beats_accepted + 1;
      @(negedge clk);
      ret_data = beat;
      ret_valid = 1'b1;
      wait (beats_accepted >= target || stop_traffic);
      if (stop_traffic) break;
      if ($urandom_range(15) == 0) begin
        @(negedge clk);
        ret_valid = 1'b0;
        repeat ($urandom_range(20)) @(posedge clk);
      end
    end
    traffic_running = 1'b0;
  endtask

  function automatic logic [47:0] random_setting_frame();
    logic [7:0] key;
    int pick;
    pick = $urandom_range(2);
    if (pick == 0 || config_keys.size() == 0)
      return make_frame(TARGET_TIMEOUT, 4'd0, 8'd0, $urandom);
    key = config_keys[$urandom_range(config_keys.size() - 1)];
    return make_frame(key[7:4], key[3:0], 8'd0, $urandom);
  endfunction

  // Random frames end with a settings frame whose handshake is left open,
  // which the next replay overwrites. Elevation frames are left out because
  // the replays after a reset rely on the table written at the start.
  task automatic random_frames();
    logic [47:0] frame;
    int pick;
    frames_running = 1'b1;
    while (!stop_frames) begin
      pick = $urandom_range(99);
      if (pick < 15)
        frame = make_frame(TARGET_CONTROL, 4'd0, 8'd0,
                           {29'd0, 1'($urandom_range(1)), ($urandom_range(7) == 0),
                            ($urandom_range(9) != 0)});
      else if (pick < 90) frame = random_setting_frame();
      else if (pick < 94) frame = make_frame(4'd0, 4'($urandom), 8'($urandom), $urandom);
      else frame = make_frame(4'($urandom_range(15, 6)), 4'($urandom), 8'($urandom), $urandom);
      ring_send(frame);
      ring_idle($urandom_range(10));
    end
    ring_send(random_setting_frame());
    frames_running = 1'b0;
  endtask

  task automatic random_state(int cycles);
    stop_frames = 1'b0;
    stop_traffic = 1'b0;
    checking = 1'b0;
    foreach (random_column[h]) begin
      random_column[h] = 1000 + $urandom_range(500);
      random_row[h] = $urandom_range(255);
    end
    fork
      random_traffic();
      random_frames();
    join_none
    repeat (cycles) @(posedge clk);
    stop_frames = 1'b1;
    wait (!frames_running);
    repeat ($urandom_range(30)) @(posedge clk);
    stop_traffic = 1'b1;
    wait (!traffic_running);
  endtask

  task automatic core_reset_pulse(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // The first control is allowed at the fourth rising ring_clk edge after
  // ring_rst_n rises. A pattern shifted in from that edge must come back
  // whole, behind 48 zeros from the cleared shift register.
  task automatic ring_reset_pulse(int length);
    logic [47:0] pattern;
    logic [47:0] seen;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_handshake_open = 1'b0;
    repeat (3) @(posedge ring_clk);
    pattern = 48'({$urandom, $urandom});
    for (int k = 47; k >= 0; k--) begin
      ring_step(1'b1, 1'b0, 1'b0, pattern[k]);
      seen[k] = ring_sout;
    end
    if (seen != '0) fail($sformatf("ring shift register reads %h after ring reset, not zero", seen));
    for (int k = 47; k >= 0; k--) begin
      ring_step(1'b1, 1'b0, 1'b0, 1'b0);
      seen[k] = ring_sout;
    end
    ring_release();
    if (seen != pattern)
      fail($sformatf("ring shifted in %h from the fourth edge after reset but returned %h", pattern,
                     seen));
  endtask

  // Core reset with ret_valid held high. The replay's first beat replaces
  // the random one while the logic behind ret_ready is in reset.
  task automatic core_reset_held(int length);
    fork
      core_reset_pulse(length);
      begin
        wait (core_in_reset);
        @(negedge clk);
        ret_data = first_beat;
        ret_valid = 1'b1;
      end
    join
    hold_first = 1'b1;
    held_accepted = 1'b0;
    fork
      drop_held_beat(beats_accepted + 1);
    join_none
  endtask

  task automatic drop_held_beat(int target);
    wait (beats_accepted >= target);
    @(negedge clk);
    ret_valid = 1'b0;
    held_accepted = 1'b1;
  endtask

  task automatic check_first_access(string episode);
    if (first_accept_after_release != first_ready_cycle)
      fail($sformatf("%s: first beat accepted at cycle %0d, ret_ready first high at %0d", episode,
                     first_accept_after_release, first_ready_cycle));
  endtask

  // Ring reset during checked traffic, after random shifts and captures,
  // which the core must not notice
  task automatic ring_reset_in_traffic();
    wait (hook_reached);
    wait (!ring_in_use && !ring_handshake_open);
    ring_locked = 1'b1;
    repeat (40) ring_step(1'($urandom_range(1)), $urandom_range(3) == 0, 1'b0, 1'($urandom_range(1)));
    ring_release();
    ring_reset_pulse(RING_RESET_CYCLES);
    ring_locked = 1'b0;
  endtask

  // A one-return component on head 3 times out T columns later, so T is
  // read back from the column of the empty beat that lets its descriptor out.
  task automatic probe_timeout(output int measured);
    logic [63:0]  beat;
    logic [127:0] expected;
    int           records_before;
    measured = -1;
    records_before = records_accepted;
    probe_column = (last_column[3] + 100) % 2048;
    for (int k = 0; k <= 16; k++) begin
      beat = '0;
      beat[15:0] = 16'd2000;
      beat[31:24] = 8'(probe_row);
      beat[42:32] = 11'(probe_column + k);
      beat[44:43] = 2'd3;
      beat[45] = (k == 0);
      drive_beat(beat);
      release_valid();
      repeat (48) @(posedge clk);
      if (records_accepted != records_before) begin
        measured = k - 1;
        break;
      end
    end
    expected = '0;
    expected[127:126] = 2'd1;
    expected[10:9] = 2'd3;
    expected[18:11] = 8'd1;
    expected[29:19] = 11'(probe_column);
    expected[40:30] = 11'(probe_column);
    expected[48:41] = 8'(probe_row);
    expected[56:49] = 8'(probe_row);
    expected[72:57] = 16'd2000;
    expected[88:73] = 16'd2000;
    expected[96:89] = 8'(probe_height);
    expected[104:97] = 8'(probe_height);
    if (records_accepted != records_before + 1 || (last_record & ~128'h1ff) != expected)
      fail($sformatf("probe component: %0d records, last %s, expected %s",
                     records_accepted - records_before, describe(last_record), describe(expected)));
  endtask

  // A timeout frame has a ring reset starting k ring cycles from its update
  // edge, and a beam frame whose low data bits would read as T = 9 is sent
  // at the first legal edge after the release. T must come out as the old
  // or the new value.
  string sweep_record = "";

  task automatic sweep_ring_point(int offset);
    int      measured;
    realtime update_time;
    wait (!ring_locked);
    ring_load(make_frame(TARGET_TIMEOUT, 4'd0, 8'd0, 32'd6));
    ring_release();
    update_time = $realtime + 4.5 * RING_PERIOD_NS;
    fork
      begin
        repeat (4) @(posedge ring_clk);
        ring_commit(make_frame(TARGET_TIMEOUT, 4'd0, 8'd0, 32'd6));
        ring_release();
      end
      begin
        #(update_time + (offset + 0.5) * RING_PERIOD_NS - $realtime);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
      end
    join
    ring_handshake_open = 1'b0;
    ring_send(make_frame(TARGET_BEAM, 4'd3, 8'd0, 32'h0000_0009));
    if (last_status[ST_DROPPED] || last_status[ST_BUSY])
      fail($sformatf("ring reset at update %0d: first status after release %s", offset,
                     status_text(last_status)));
    ring_send(make_frame(TARGET_CONTROL, 4'd0, 8'd0, 32'd7));
    ring_wait_idle();
    probe_timeout(measured);
    if (measured != 3 && measured != 6)
      fail($sformatf("ring reset at update %0d ring cycles: T reads %0d, expected 3 or 6", offset,
                     measured));
    sweep_record = {sweep_record, $sformatf(" %0d", measured)};
    ring_send(make_frame(TARGET_TIMEOUT, 4'd0, 8'd0, 32'd3));
  endtask

  // The same timeout frame with a core reset starting k clk cycles from its
  // update edge, from before the request reaches the core to after the
  // core has dropped its acknowledge. The core comes back with the default
  // T = 8 or applies the request that was still open at its release (T = 6),
  // never the old T = 3.
  task automatic sweep_core_point(int offset);
    int      measured;
    realtime update_time;
    wait (!ring_locked);
    ring_load(make_frame(TARGET_TIMEOUT, 4'd0, 8'd0, 32'd6));
    ring_release();
    update_time = $realtime + 2.5 * RING_PERIOD_NS;
    fork
      begin
        repeat (2) @(posedge ring_clk);
        ring_commit(make_frame(TARGET_TIMEOUT, 4'd0, 8'd0, 32'd6));
        ring_release();
      end
      begin
        #(update_time + offset * clk_period_ns - $realtime);
        core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    ring_send(make_frame(TARGET_CONTROL, 4'd0, 8'd0, 32'd5));
    ring_wait_idle();
    probe_timeout(measured);
    if (measured != 6 && measured != 8)
      fail($sformatf("core reset at update %0d clk cycles: T reads %0d, expected 6 or 8", offset,
                     measured));
    sweep_record = {sweep_record, $sformatf(" %0d", measured)};
    ring_send(make_frame(TARGET_TIMEOUT, 4'd0, 8'd0, 32'd3));
  endtask

  // Updates while the core is held in reset: the first one stays open and
  // is applied after the release, the second one finds the ring busy and
  // only sets dropped. A control frame with bit 2 clears dropped again.
  task automatic updates_in_core_reset();
    logic [47:0] status;
    logic [47:0] frame;
    int measured;
    @(negedge clk);
    rst_n = 1'b0;
    ring_send(make_frame(TARGET_TIMEOUT, 4'd0, 8'd0, 32'd5));
    frame = make_frame(TARGET_TIMEOUT, 4'd0, 8'd0, 32'd7);
    wait (!ring_locked);
    for (int k = 47; k >= 0; k--) ring_step(1'b1, 1'b0, 1'b0, frame[k]);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_release();
    ring_status(status);
    if (!status[ST_BUSY] || !status[ST_DROPPED])
      fail($sformatf("two updates during core reset: status %s, expected busy and dropped",
                     status_text(status)));
    @(negedge clk);
    rst_n = 1'b1;
    ring_send(make_frame(TARGET_CONTROL, 4'd0, 8'd0, 32'd5));
    ring_wait_idle();
    ring_status(status);
    if (status[ST_DROPPED])
      fail($sformatf("dropped survives a control frame with bit 2: %s", status_text(status)));
    probe_timeout(measured);
    if (measured != 5)
      fail($sformatf("updates during core reset: T reads %0d, expected 5 from the first update",
                     measured));
  endtask

  task automatic run_reset_test();
    scan_case_settings();

    // The case's first part, then random traffic and frames, then a core
    // reset alone at minimum length in mid-traffic
    $display("reset: core reset alone from a random state (cycle %0d)", cycle);
    skip_elevation = 1'b1;
    run_script(0);
    skip_elevation = 1'b0;
    random_state(3000);
    core_reset_held(CORE_RESET_CYCLES);

    // Checked replay, with a ring reset alone in its traffic
    $display("reset: checked replay with a ring reset alone in traffic (cycle %0d)", cycle);
    hook_reached = 1'b0;
    beat_hook = label_length / 3;
    fork
      ring_reset_in_traffic();
    join_none
    run_segment(restart_pc + 1);
    check_first_access("core reset alone");
    wait (!ring_locked);
    beat_hook = -1;

    // Both resets together at minimum length from a random state
    $display("reset: both resets together from a random state (cycle %0d)", cycle);
    random_state(3000);
    fork
      core_reset_held(CORE_RESET_CYCLES);
      ring_reset_pulse(RING_RESET_CYCLES);
    join
    skip_elevation = 1'b1;
    run_segment(restart_pc + 1);
    check_first_access("both resets");

    // Updates during a long core reset
    $display("reset: updates during core reset (cycle %0d)", cycle);
    updates_in_core_reset();

    // Resets swept across a ring-to-core transfer
    $display("reset: resets swept across a transfer (cycle %0d)", cycle);
    ring_send(make_frame(TARGET_CONTROL, 4'd0, 8'd0, 32'd5));
    ring_send(make_frame(TARGET_GROUND, 4'd3, 8'd0, 32'd0));
    ring_send(make_frame(TARGET_TIMEOUT, 4'd0, 8'd0, 32'd3));
    for (int offset = -4; offset < 12; offset++) sweep_ring_point(offset);
    $display("reset: T after a ring reset at update - 4..+11 ring cycles:%s", sweep_record);
    sweep_record = "";
    for (int offset = -8; offset < 40; offset++) sweep_core_point(offset);
    $display("reset: T after a core reset at update - 8..+39 clk cycles:%s", sweep_record);
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    foreach (label_use[i]) label_use[i] = -1;
    foreach (cell_use[i]) cell_use[i] = 0;
    if (test_name == "") begin
      fail("no +test=NAME given");
      $finish;
    end
    load_case(test_name);
    power_on_reset();
    random_backpressure = (test_name == "backpressure");
    measure_latency = (test_name == "latency");

    if (test_name == "reset") run_reset_test();
    else run_segment(0);

    if (test_name == "workload") begin
      if (last_accept_cycle <= first_accept_cycle) fail("workload accepted no beats");
      else
        $display("FIGURE returns_per_cycle %0.4f", real'(beats_accepted) / real'(valid_span));
    end
    if (test_name == "merges") begin
      if (merges_seen == 0) fail("the merges run saw no merge record");
      else
        $display("FIGURE merge_stall_cycles %0.2f", real'(valid_span - beats_accepted) / real'(merges_seen));
    end
    if (test_name == "latency") begin
      if (latency_max < 0) fail("no label latency was measured");
      $display("FIGURE label_latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT)
        fail($sformatf("label word of beat %0d left %0d cycles after its beat, limit %0d",
                       latency_beat, latency_max, LATENCY_LIMIT));
    end
    if (test_name == "backpressure" && !hold_stall_seen)
      fail("ret_ready never fell while the label stream was held");

    $display("run ends at cycle %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  end

endmodule

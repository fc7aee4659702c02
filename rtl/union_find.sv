// Union-find of the back end, stages 8 to 11
// A beat reads the parents of its previous-column labels at stage 8 and
// captures them at the macro pins at 9, while its labels are looked up in the
// bitmaps and the merge list. Stage 10 looks up the parents and resolves every
// candidate to a root or to a label still to be read, so that stage 11 decides
// from registers: the beat takes the lowest free label, joins its single root,
// or merges the highest root into the lowest and decides again. The upper
// neighbour needs no read, since it is the label of the head's previous beat
// and still a root. With diagonals, neither does a label that the previous
// beat joined, and at four directions one that it left resolved in its
// head's entries, so a head that sends its rows in order reads only its high
// diagonal. Copy 1 has
// no read of its own at two directions, so while it is free it reads ahead
// the parent of the parent that copy 0 just gave the stage-10 beat, and a
// find that needs exactly that entry next skips its own read.
module union_find
  import lidar_pkg::*;
#(
  parameter int NEIGHBOR_DIRS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // control and status
  input  logic clear_start,
  output logic be_clear_done,
  output logic be_idle,
  output logic find_error,
  output logic exhausted,

  // beat from the front end
  input  logic fe_valid,
  output logic be_ready,
  input  logic [1:0]  fe_head,
  input  logic [7:0]  fe_row,
  input  logic [10:0] fe_col,
  input  logic [15:0] fe_range,
  input  logic [7:0]  fe_height,
  input  logic [1:0]  fe_class,
  input  logic [3:0]  fe_conn,
  input  logic [8:0]  fe_left_label,
  input  logic [8:0]  fe_diag_lo_label,
  input  logic [8:0]  fe_diag_hi_label,

  // previous-column write
  output logic        pw_valid,
  output logic [1:0]  pw_head,
  output logic [7:0]  pw_row,
  output logic [31:0] pw_entry,

  // parent table, two copies
  output logic        parent0_en,
  output logic        parent0_we,
  output logic [8:0]  parent0_addr,
  output logic [15:0] parent0_wr_data,
  input  logic [15:0] parent0_rd_data,
  output logic        parent1_en,
  output logic        parent1_we,
  output logic [8:0]  parent1_addr,
  output logic [15:0] parent1_wr_data,
  input  logic [15:0] parent1_rd_data,

  // label word
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic label_almost_full,

  // merge record
  output logic        merge_valid,
  output logic [8:0]  merge_child,
  output logic [8:0]  merge_root,
  output logic [1:0]  merge_head,
  output logic [10:0] merge_column,
  input  logic object_almost_full,

  // accumulator operation at stage 12
  output logic        acc_valid,
  output logic        acc_read,
  output logic [1:0]  acc_kind,
  output logic        acc_use_held,
  output logic [8:0]  acc_label,
  output logic        acc_beat,
  output logic [1:0]  acc_head,
  output logic [10:0] acc_column,
  output logic [31:0] acc_word0,
  output logic [31:0] acc_word1,
  output logic [31:0] acc_word2,

  // emitter
  input  logic       emit_force,
  input  logic       emit_free_valid,
  input  logic [8:0] emit_free_label,
  input  logic       emit_busy,
  output logic [511:0]    free_map,
  output logic            label_alloc,
  output logic [3:0]      held_valid,
  output logic [3:0][8:0] held_label
);

  localparam int DIRS = NEIGHBOR_DIRS;
  localparam int LIST_DEPTH = 8;

  // candidate 1 is the upper neighbour, the others come from the previous column
  localparam int UPPER = 1;

  // Stage 11 states. A find reads, waits for the pins, then looks up and at
  // the same time reads the next parent in case the chain goes on.
  localparam logic [1:0] ST_DECIDE = 2'd0;
  localparam logic [1:0] ST_READ   = 2'd1;
  localparam logic [1:0] ST_DATA   = 2'd2;
  localparam logic [1:0] ST_LOOKUP = 2'd3;

  // accumulator operations
  localparam logic [1:0] OP_NEW   = 2'd0;
  localparam logic [1:0] OP_JOIN  = 2'd1;
  localparam logic [1:0] OP_CHILD = 2'd2;

  // Lowest set bit of 16 bits as a balanced tree, as {valid, index}
  function automatic logic [4:0] lowest_set(input logic [15:0] bits);
    logic [15:0]      valid;
    logic [15:0][3:0] index;
    valid = bits;
    for (int i = 0; i < 16; i++) begin
      index[i] = 4'(i);
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < (8 >> level); i++) begin
        index[i] = valid[2*i] ? index[2*i] : index[2*i+1];
        valid[i] = valid[2*i] | valid[2*i+1];
      end
    end
    return {valid[0], index[0]};
  endfunction

  // Lowest free label above the label being taken, as {valid, label}, with
  // the taken label the lowest one in the map. It is either in the taken
  // label's own group of 16 or it is the lowest one of the next group that
  // has a free label. The group tree carries whole labels, so no late
  // select of a group follows it.
  function automatic logic [9:0] next_free(input logic [511:0] map, input logic [8:0] taken);
    logic [31:0]      valid;
    logic [31:0][8:0] label;
    logic [4:0]       lowest;
    logic [4:0]       own;
    for (int g = 0; g < 32; g++) begin
      lowest   = lowest_set(map[16*g +: 16]);
      valid[g] = lowest[4] & (5'(g) != taken[8:4]);
      label[g] = {5'(g), lowest[3:0]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        label[i] = valid[2*i] ? label[2*i] : label[2*i+1];
        valid[i] = valid[2*i] | valid[2*i+1];
      end
    end
    own = lowest_set(map[{taken[8:4], 4'd0} +: 16] & ~(16'd1 << taken[3:0]));
    if (own[4]) begin
      return {1'b1, taken[8:4], own[3:0]};
    end
    return {valid[0], label[0]};
  endfunction

  // Resolve a candidate from what is known of its label and of the label's
  // parent, as {done, drop, error, label}. A done candidate carries its root
  // and the others the label that has to be read next.
  function automatic logic [11:0] resolve(input logic [8:0] label, input logic label_root,
                                          input logic label_free, input logic listed,
                                          input logic [8:0] listed_root, input logic has_parent,
                                          input logic [8:0] parent, input logic parent_root,
                                          input logic parent_free, input logic parent_listed,
                                          input logic [8:0] parent_listed_root);
    if (listed) begin
      return {3'b100, listed_root};
    end else if (label_root) begin
      return {1'b1, label_free, 1'b0, label};
    end else if (!has_parent) begin
      return {3'b000, label};
    end else if (parent >= label) begin
      // a corrupted table gives the label itself as root
      return {3'b101, label};
    end else if (parent_listed) begin
      return {3'b100, parent_listed_root};
    end else if (parent_root) begin
      return {1'b1, parent_free, 1'b0, parent};
    end
    return {3'b000, parent};
  endfunction

  // ------------------------------------------------------------------
  // registers
  // ------------------------------------------------------------------

  // input skid
  logic        skid_valid;
  logic [1:0]  skid_head;
  logic [7:0]  skid_row;
  logic [10:0] skid_col;
  logic [15:0] skid_range;
  logic [7:0]  skid_height;
  logic [1:0]  skid_class;
  logic [3:0]  skid_conn;
  logic [8:0]  skid_left;
  logic [8:0]  skid_diag_lo;
  logic [8:0]  skid_diag_hi;

  // stage 9
  logic                  s9_valid;
  logic [1:0]            s9_head;
  logic [7:0]            s9_row;
  logic [10:0]           s9_col;
  logic [15:0]           s9_range;
  logic [7:0]            s9_height;
  logic [1:0]            s9_class;
  logic [DIRS-1:0]       s9_cand_valid;
  logic [DIRS-1:0][8:0]  s9_cand_label;
  logic [DIRS-1:0]       s9_has_parent;
  logic [DIRS-1:0]       s9_parent_copy;
  logic [LIST_DEPTH-1:0] s9_mask;
  logic                  capture0;
  logic                  capture1;
  logic                  find_capture;
  logic [8:0]            parent0_pin;
  logic [8:0]            parent1_pin;
  logic [8:0]            find_parent_pin;

  // stage 10 candidates, with the state of their labels and parents
  logic                  s10_valid;
  logic [1:0]            s10_head;
  logic [7:0]            s10_row;
  logic [10:0]           s10_col;
  logic [15:0]           s10_range;
  logic [7:0]            s10_height;
  logic [1:0]            s10_class;
  logic [LIST_DEPTH-1:0] s10_mask;
  logic [DIRS-1:0]       s10_cand_valid;
  logic [DIRS-1:0][8:0]  s10_cand_label;
  logic [DIRS-1:0]       s10_label_root;
  logic [DIRS-1:0]       s10_label_free;
  logic [DIRS-1:0]       s10_listed;
  logic [DIRS-1:0][8:0]  s10_listed_root;
  logic [DIRS-1:0]       s10_has_parent;
  logic [DIRS-1:0]       s10_parent_copy;
  logic                  s10_first;
  logic [DIRS-1:0][8:0]  s10_parent_hold;
  logic [DIRS-1:0]       s10_parent_root;
  logic [DIRS-1:0]       s10_parent_free;
  logic [DIRS-1:0]       s10_parent_listed;
  logic [DIRS-1:0][8:0]  s10_parent_listed_root;

  // stage 11 beat and its resolved candidates
  logic                  s11_valid;
  logic [1:0]            s11_head;
  logic [7:0]            s11_row;
  logic [10:0]           s11_col;
  logic [15:0]           s11_range;
  logic [7:0]            s11_height;
  logic [1:0]            s11_class;
  logic                  s11_had_merge;
  logic [1:0]            s11_state;
  logic [1:0]            s11_find_cand;
  logic                  s11_ahead;
  logic [8:0]            find_address;
  logic [LIST_DEPTH-1:0] s11_mask;
  logic [DIRS-1:0]       cand_valid;
  logic [DIRS-1:0]       cand_done;
  logic [DIRS-1:0]       cand_drop;
  logic [DIRS-1:0]       cand_error;
  logic [DIRS-1:0]       cand_compress;
  logic [DIRS-1:0][8:0]  cand_root;
  logic [DIRS-1:0][8:0]  cand_first;

  // parent port operation issued by stage 11 for the next cycle
  logic       port_op_valid;
  logic       port_op_write;
  logic [8:0] port_addr;
  logic [8:0] port_data;

  // parent clear
  logic       clearing;
  logic [8:0] clear_count;

  // merge list, newest at entry 0
  logic [LIST_DEPTH-1:0]      list_valid;
  logic [LIST_DEPTH-1:0][8:0] list_child;
  logic [LIST_DEPTH-1:0][8:0] list_root;

  // per-head label of the latest beat that left stage 11
  logic [3:0][8:0] last_label;
  logic [3:0]      last_labelled;

  // root bitmap, where a free label counts as a root
  logic [511:0] root_map;

  // lowest free label
  logic       any_free;
  logic [8:0] free_label;

  // accumulator stages 13 to 15, for be_idle
  logic [2:0] acc_pipe;

  // labels written by the operations at stages 13 and 14
  logic [1:0]      write_valid;
  logic [1:0][8:0] write_label;

  // merge of this cycle, highest root into the lowest
  logic                 push;
  logic [8:0]           root_min;
  logic [8:0]           root_max;
  logic [DIRS-1:0]      is_max;
  logic [DIRS-1:0][8:0] root;

  // A label that this cycle's merge makes a child equals the root of the
  // candidate that holds the highest root.
  function automatic logic is_merged(input logic [8:0] value);
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < DIRS; k++) begin
      hit = hit | (is_max[k] & (value == root[k]));
    end
    return push & hit;
  endfunction

  // Carry a label's list state {listed, root} across the merge of the
  // previous cycle, from the merge record register. Applying a merge twice
  // changes nothing.
  function automatic logic [9:0] follow_last(input logic hit, input logic [8:0] tracked,
                                             input logic [8:0] value);
    if (merge_valid && hit && tracked == merge_child) begin
      return {1'b1, merge_root};
    end else if (merge_valid && !hit && value == merge_child) begin
      return {1'b1, merge_root};
    end
    return {hit, tracked};
  endfunction

  // ------------------------------------------------------------------
  // stage 8 beat and parent copies
  // ------------------------------------------------------------------

  logic            s8_valid;
  logic [1:0]      s8_head;
  logic [7:0]      s8_row;
  logic [10:0]     s8_col;
  logic [15:0]     s8_range;
  logic [7:0]      s8_height;
  logic [1:0]      s8_class;
  logic [3:0]      s8_conn;
  logic [3:0][8:0] s8_label;
  logic            copy0_used;
  logic            copy1_used;
  logic [1:0]      copy0_cand;
  logic [1:0]      copy1_cand;
  logic            port_busy;
  logic            read0;
  logic            read1;
  logic            transfer;
  logic            move_8_9;
  logic            move_9_10;
  logic            move_10_11;

  assign transfer = fe_valid & be_ready;
  assign s8_valid = skid_valid | transfer;

  always_comb begin
    if (skid_valid) begin
      s8_head     = skid_head;
      s8_row      = skid_row;
      s8_col      = skid_col;
      s8_range    = skid_range;
      s8_height   = skid_height;
      s8_class    = skid_class;
      s8_conn     = skid_conn;
      s8_label[0] = skid_left;
      s8_label[2] = skid_diag_lo;
      s8_label[3] = skid_diag_hi;
    end else begin
      s8_head     = fe_head;
      s8_row      = fe_row;
      s8_col      = fe_col;
      s8_range    = fe_range;
      s8_height   = fe_height;
      s8_class    = fe_class;
      s8_conn     = fe_conn;
      s8_label[0] = fe_left_label;
      s8_label[2] = fe_diag_lo_label;
      s8_label[3] = fe_diag_hi_label;
    end
    s8_label[UPPER] = 9'd0;
    if (s8_class != CLASS_OBJECT) begin
      s8_conn = 4'b0000;
    end
    for (int k = DIRS; k < 4; k++) begin
      s8_conn[k] = 1'b0;
    end
  end

  // Previous-column candidates that the head's previous beat resolved. That
  // beat joined every label it was connected to, so such a label's root is
  // the previous beat's label, which stays a root until this beat decides.
  // The previous beat also left what it learnt of its left and high-diagonal
  // labels in two entries per head, and these are the next beat's low
  // diagonal and left. Only the other labels take a read, and a label that
  // two candidates hold is read once for both.
  logic [DIRS-1:0] s8_prior;
  logic [DIRS-1:0] s10_prior;
  logic [DIRS-1:0] s8_has_parent;
  logic [DIRS-1:0] s8_parent_copy;
  logic            prior_copy0_used;
  logic            prior_copy1_used;
  logic [1:0]      prior_copy0_cand;
  logic [1:0]      prior_copy1_cand;

  if (DIRS > 2) begin : g_prior_read
    // Entries per head, the left label and the high diagonal. With three
    // directions the two copies already serve both labels, so no entry is
    // kept and no beat reads ahead.
    localparam int ENTRIES = (DIRS > 3) ? 2 : 1;
    localparam int SOURCE [2] = '{0, 3};
    localparam bit AHEAD = DIRS > 3;

    logic [3:0][DIRS-1:0]         seen_valid;
    logic [3:0][DIRS-1:0][8:0]    seen_label;
    logic [3:0][ENTRIES-1:0]      entry_promised;
    logic [3:0][ENTRIES-1:0][8:0] entry_label;
    logic [DIRS-1:0]              s8_hit;
    logic [DIRS-1:0]              s8_hit_entry;
    logic [DIRS-1:0]              s9_joined;
    logic [DIRS-1:0]              s10_joined;
    logic [DIRS-1:0]              s9_hit;
    logic [DIRS-1:0]              s9_hit_entry;
    logic [DIRS-1:0]              s10_hit;
    logic [DIRS-1:0]              s10_hit_entry;
    logic [DIRS-1:0]              want;
    logic [DIRS-1:0]              early;
    logic [DIRS-1:0]              share0;
    logic [DIRS-1:0]              share1;

    always_comb begin
      for (int k = 0; k < DIRS; k++) begin
        s8_prior[k]     = 1'b0;
        s8_hit[k]       = 1'b0;
        s8_hit_entry[k] = 1'b0;
        for (int j = 0; j < DIRS; j++) begin
          if (k != UPPER && seen_valid[s8_head][j] && seen_label[s8_head][j] == s8_label[k]) begin
            s8_prior[k] = 1'b1;
          end
        end
        for (int i = ENTRIES - 1; i >= 0; i--) begin
          if (k != UPPER && entry_promised[s8_head][i] && entry_label[s8_head][i] == s8_label[k]) begin
            s8_hit[k]       = 1'b1;
            s8_hit_entry[k] = 1'(i);
          end
        end
      end
    end

    // Read allocation. The candidates that this beat needs come first, in
    // direction order. A free copy then reads ahead the high diagonal and
    // then the left label for the head's next beat, which sees them as its
    // left and low diagonal.
    always_comb begin
      prior_copy0_used  = 1'b0;
      prior_copy0_cand  = 2'd0;
      prior_copy1_used  = 1'b0;
      prior_copy1_cand  = 2'd2;
      for (int k = 0; k < DIRS; k++) begin
        want[k] = (k != UPPER) & s8_conn[k] & ~s8_prior[k] & ~s8_hit[k];
        for (int j = 0; j < k; j++) begin
          if (want[j] && s8_label[j] == s8_label[k]) begin
            want[k] = 1'b0;
          end
        end
        if (want[k] && !prior_copy0_used) begin
          prior_copy0_used = 1'b1;
          prior_copy0_cand = 2'(k);
        end else if (want[k] && !prior_copy1_used) begin
          prior_copy1_used = 1'b1;
          prior_copy1_cand = 2'(k);
        end
      end
      early = '0;
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        early[SOURCE[i]] = AHEAD & ~s8_prior[SOURCE[i]] & ~s8_hit[SOURCE[i]];
        for (int j = 0; j < DIRS; j++) begin
          if (want[j] && s8_label[j] == s8_label[SOURCE[i]]) begin
            early[SOURCE[i]] = 1'b0;
          end
        end
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (early[SOURCE[j]] && s8_label[SOURCE[j]] == s8_label[SOURCE[i]]) begin
            early[SOURCE[i]] = 1'b0;
          end
        end
        if (early[SOURCE[i]] && !prior_copy0_used) begin
          prior_copy0_used = 1'b1;
          prior_copy0_cand = 2'(SOURCE[i]);
        end else if (early[SOURCE[i]] && !prior_copy1_used) begin
          prior_copy1_used = 1'b1;
          prior_copy1_cand = 2'(SOURCE[i]);
        end
      end
      for (int k = 0; k < DIRS; k++) begin
        share0[k]         = prior_copy0_used & (s8_label[prior_copy0_cand] == s8_label[k]);
        share1[k]         = prior_copy1_used & (s8_label[prior_copy1_cand] == s8_label[k]);
        s8_has_parent[k]  = (k != UPPER) & (share0[k] | share1[k]);
        s8_parent_copy[k] = ~share0[k];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seen_valid     <= '0;
        seen_label     <= '0;
        entry_promised <= '0;
        entry_label    <= '0;
      end else if (clear_start) begin
        seen_valid     <= '0;
        entry_promised <= '0;
      end else if (move_8_9) begin
        for (int k = 0; k < DIRS; k++) begin
          seen_valid[s8_head][k] <= (k != UPPER) & s8_conn[k];
          seen_label[s8_head][k] <= s8_label[k];
        end
        for (int i = 0; i < ENTRIES; i++) begin
          entry_promised[s8_head][i] <= AHEAD & (s8_has_parent[SOURCE[i]] | s8_prior[SOURCE[i]] |
                                                 s8_hit[SOURCE[i]]);
          entry_label[s8_head][i]    <= s8_label[SOURCE[i]];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s9_joined     <= '0;
        s10_joined    <= '0;
        s9_hit        <= '0;
        s10_hit       <= '0;
        s9_hit_entry  <= '0;
        s10_hit_entry <= '0;
      end else begin
        if (move_8_9) begin
          s9_joined    <= s8_prior;
          s9_hit       <= s8_hit;
          s9_hit_entry <= s8_hit_entry;
        end
        if (move_9_10) begin
          s10_joined    <= s9_joined;
          s10_hit       <= s9_hit;
          s10_hit_entry <= s9_hit_entry;
        end
      end
    end
  end else begin : g_no_prior_read
    assign s8_prior          = '0;
    assign s10_prior         = '0;
    assign s8_has_parent     = '0;
    assign s8_parent_copy    = '0;
    assign prior_copy0_used  = 1'b0;
    assign prior_copy1_used  = 1'b0;
    assign prior_copy0_cand  = 2'd0;
    assign prior_copy1_cand  = 2'd2;
  end

  // Copy 0 reads the left label and copy 1 a diagonal. A diagonal also takes
  // copy 0 when there is no left neighbour.
  always_comb begin
    copy0_used = s8_conn[0];
    copy0_cand = 2'd0;
    copy1_used = 1'b0;
    copy1_cand = 2'd2;
    for (int k = 2; k < DIRS; k++) begin
      if (!copy0_used && s8_conn[k]) begin
        copy0_used = 1'b1;
        copy0_cand = 2'(k);
      end else if (!copy1_used && s8_conn[k]) begin
        copy1_used = 1'b1;
        copy1_cand = 2'(k);
      end
    end
    if (DIRS > 2) begin
      copy0_used = prior_copy0_used;
      copy0_cand = prior_copy0_cand;
      copy1_used = prior_copy1_used;
      copy1_cand = prior_copy1_cand;
    end
  end

  logic chase_read;

  assign chase_read = s11_valid & (s11_state == ST_LOOKUP);
  assign port_busy  = clearing | port_op_valid | chase_read;
  assign read0      = s8_valid & copy0_used & ~port_busy;
  assign read1      = s8_valid & copy1_used & ~port_busy;

  // grandparent read-ahead in copy 1
  logic       copy1_write;
  logic       ahead_read;
  logic       ahead_capture;
  logic       ahead_valid;
  logic       ahead_kill;
  logic [8:0] ahead_label;

  // A diagonal read waits in copy 1's pin register while its beat is at
  // stage 9, so no read-ahead is issued then, to keep it from being overwritten.
  // The read-ahead also gives way to every port operation and to a diagonal
  // flag without a beat, because the address select looks at those alone.
  assign copy1_write = clearing | (port_op_valid & port_op_write);
  assign ahead_read  = s10_valid & s10_first & (|(s10_has_parent & ~s10_parent_copy)) &
                       ~clearing & ~port_op_valid & ~copy1_used & ~(s9_valid & (|s9_parent_copy));

  // parent macro pins
  assign parent0_en = clearing | port_op_valid | chase_read | read0;
  assign parent0_we = clearing | (port_op_valid & port_op_write);
  always_comb begin
    if (clearing) begin
      parent0_addr = clear_count;
    end else if (port_op_valid) begin
      parent0_addr = port_addr;
    end else if (chase_read) begin
      parent0_addr = find_parent_pin;
    end else begin
      parent0_addr = s8_label[copy0_cand];
    end
  end
  assign parent0_wr_data = {7'd0, clearing ? clear_count : port_data};
  assign parent1_en      = copy1_write | read1 | ahead_read;
  assign parent1_we      = copy1_write;
  always_comb begin
    if (clearing) begin
      parent1_addr = clear_count;
    end else if (port_op_valid) begin
      parent1_addr = port_addr;
    end else if (copy1_used) begin
      parent1_addr = s8_label[copy1_cand];
    end else begin
      parent1_addr = parent0_pin;
    end
  end
  assign parent1_wr_data = {7'd0, clearing ? clear_count : port_data};

  // Entry bits 15:9 are written as zero and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] parent_spare;
  /* verilator lint_on UNUSEDSIGNAL */
  assign parent_spare = {parent0_rd_data[15:9], parent1_rd_data[15:9]};

  // ------------------------------------------------------------------
  // stage 9 lookups of the previous-column labels
  // ------------------------------------------------------------------

  // Candidate 0's lookup is lent to the find of stage 11 in its lookup
  // cycle, and the beat at stage 9 waits for that cycle.
  logic                 find_lookup;
  logic [DIRS-1:0][8:0] s9_index;
  logic [DIRS-1:0]      s9_label_root;
  logic [DIRS-1:0]      s9_label_free;
  logic [DIRS-1:0]      s9_listed;
  logic [DIRS-1:0][8:0] s9_listed_root;

  assign find_lookup = chase_read;

  always_comb begin
    for (int k = 0; k < DIRS; k++) begin
      s9_index[k]       = (k == 0 && find_lookup) ? find_parent_pin : s9_cand_label[k];
      s9_label_root[k]  = 1'b0;
      s9_label_free[k]  = 1'b0;
      s9_listed[k]      = 1'b0;
      s9_listed_root[k] = 9'd0;
      if (k != UPPER) begin
        s9_label_root[k] = root_map[s9_index[k]];
        s9_label_free[k] = free_map[s9_index[k]];
        for (int e = LIST_DEPTH - 1; e >= 0; e--) begin
          if (list_valid[e] && ((k == 0 && find_lookup) ? s11_mask[e] : s9_mask[e]) &&
              list_child[e] == s9_index[k]) begin
            s9_listed[k]      = 1'b1;
            s9_listed_root[k] = list_root[e];
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // stage 10 parent lookups and resolution
  // ------------------------------------------------------------------

  // A parent is looked up straight from its pin register in the beat's
  // first cycle at stage 10. A beat that waits keeps the result and follows
  // the merges from there, since the pin register may be loaded again.
  logic [DIRS-1:0][8:0]  s10_parent;
  logic [DIRS-1:0][8:0]  s10_pin;
  logic [DIRS-1:0]       s10_listed_now;
  logic [DIRS-1:0][8:0]  s10_listed_root_now;
  logic [DIRS-1:0]       parent_root;
  logic [DIRS-1:0]       parent_free;
  logic [DIRS-1:0]       parent_listed;
  logic [DIRS-1:0][8:0]  parent_listed_root;
  logic [DIRS-1:0][11:0] s10_resolved;

  always_comb begin
    for (int k = 0; k < DIRS; k++) begin
      {s10_listed_now[k], s10_listed_root_now[k]} = follow_last(s10_listed[k], s10_listed_root[k],
                                                                s10_cand_label[k]);
      s10_pin[k]               = s10_parent_copy[k] ? parent1_pin : parent0_pin;
      s10_parent[k]            = s10_first ? s10_pin[k] : s10_parent_hold[k];
      parent_root[k]           = s10_parent_root[k];
      parent_free[k]           = s10_parent_free[k];
      {parent_listed[k], parent_listed_root[k]} = follow_last(s10_parent_listed[k],
                                                              s10_parent_listed_root[k],
                                                              s10_parent_hold[k]);
      s10_resolved[k]          = '0;
      if (k != UPPER) begin
        if (s10_first) begin
          parent_root[k]        = root_map[s10_pin[k]];
          parent_free[k]        = free_map[s10_pin[k]];
          parent_listed[k]      = 1'b0;
          parent_listed_root[k] = 9'd0;
          for (int e = LIST_DEPTH - 1; e >= 0; e--) begin
            if (list_valid[e] && s10_mask[e] && list_child[e] == s10_pin[k]) begin
              parent_listed[k]      = 1'b1;
              parent_listed_root[k] = list_root[e];
            end
          end
        end
        s10_resolved[k] = resolve(s10_cand_label[k], s10_label_root[k], s10_label_free[k],
                                  s10_listed_now[k], s10_listed_root_now[k], s10_has_parent[k],
                                  s10_parent[k], parent_root[k], parent_free[k], parent_listed[k],
                                  parent_listed_root[k]);
      end
    end
  end

  // the label read by a find, with its parent just captured
  logic [11:0] find_resolved;

  assign find_resolved = resolve(find_address, 1'b0, 1'b0, 1'b0, 9'd0, 1'b1, find_parent_pin,
                                 s9_label_root[0], s9_label_free[0], s9_listed[0], s9_listed_root[0]);

  // ------------------------------------------------------------------
  // stage 11 decision
  // ------------------------------------------------------------------

  logic            is_object;
  logic            freeze;
  logic            act;
  logic [DIRS-1:0] need;
  logic [DIRS-1:0] use_root;

  assign is_object = (s11_class == CLASS_OBJECT);
  assign freeze    = label_almost_full | emit_force;
  assign act       = s11_valid & (s11_state == ST_DECIDE) & ~freeze;

  always_comb begin
    for (int k = 0; k < DIRS; k++) begin
      root[k]     = cand_root[k];
      need[k]     = cand_valid[k] & ~cand_done[k];
      use_root[k] = cand_valid[k] & cand_done[k] & ~cand_drop[k];
    end
  end

  // lowest and highest root from one set of pairwise compares
  logic [DIRS-1:0][DIRS-1:0] below;
  logic [DIRS-1:0][DIRS-1:0] same;
  logic [DIRS-1:0]           is_min;
  logic                      any_use;
  logic                      distinct_roots;

  always_comb begin
    for (int i = 0; i < DIRS; i++) begin
      for (int j = 0; j < DIRS; j++) begin
        below[i][j] = root[i] < root[j];
        same[i][j]  = root[i] == root[j];
      end
    end
    distinct_roots = 1'b0;
    for (int i = 0; i < DIRS; i++) begin
      is_min[i] = use_root[i];
      is_max[i] = use_root[i];
      for (int j = 0; j < DIRS; j++) begin
        if (j < i) begin
          is_min[i] = is_min[i] & ~(use_root[j] & ~below[i][j]);
          is_max[i] = is_max[i] & ~(use_root[j] & ~below[j][i]);
        end else if (j > i) begin
          is_min[i]      = is_min[i] & ~(use_root[j] & below[j][i]);
          is_max[i]      = is_max[i] & ~(use_root[j] & below[i][j]);
          distinct_roots = distinct_roots | (use_root[i] & use_root[j] & ~same[i][j]);
        end
      end
    end
    any_use  = |use_root;
    root_min = 9'd0;
    root_max = 9'd0;
    for (int i = 0; i < DIRS; i++) begin
      root_min = root_min | (is_min[i] ? root[i] : 9'd0);
      root_max = root_max | (is_max[i] ? root[i] : 9'd0);
    end
  end

  logic       any_need;
  logic [1:0] find_cand;
  logic       compress_pending;
  logic [1:0] compress_cand;

  always_comb begin
    any_need         = 1'b0;
    find_cand        = 2'd0;
    compress_pending = 1'b0;
    compress_cand    = 2'd0;
    for (int k = DIRS - 1; k >= 0; k--) begin
      if (need[k]) begin
        any_need  = 1'b1;
        find_cand = 2'(k);
      end
      if (cand_compress[k] && use_root[k]) begin
        compress_pending = 1'b1;
        compress_cand    = 2'(k);
      end
    end
  end

  // a candidate whose root this cycle's merge makes a child
  logic [DIRS-1:0] merged;

  always_comb begin
    for (int k = 0; k < DIRS; k++) begin
      merged[k] = 1'b0;
      for (int j = 0; j < DIRS; j++) begin
        merged[k] = merged[k] | (is_max[j] & same[k][j]);
      end
    end
  end

  // A join needs no read when one of the three operations ahead writes its
  // root, because the lanes forward that write. The read slot then goes to
  // the emitter.
  logic [DIRS-1:0] written;
  logic            join_written;

  always_comb begin
    join_written = 1'b0;
    for (int k = 0; k < DIRS; k++) begin
      written[k] = (acc_valid & (acc_label == root[k])) |
                   (write_valid[0] & (write_label[0] == root[k])) |
                   (write_valid[1] & (write_label[1] == root[k]));
      join_written = join_written | (is_min[k] & written[k]);
    end
  end

  logic       do_find;
  logic       do_merge;
  logic       do_compress;
  logic       s11_leave;
  logic       labelled;
  logic       alloc_now;
  logic [8:0] out_label;
  logic [1:0] out_class;

  // Candidates exist for object beats only, so a beat of any other class
  // leaves at once.
  assign do_find     = act & any_need;
  assign do_merge    = act & ~any_need & distinct_roots & ~object_almost_full;
  assign do_compress = act & ~any_need & ~distinct_roots & compress_pending;
  assign s11_leave   = act & ~any_need & ~distinct_roots & ~compress_pending;
  assign push        = do_merge;

  assign labelled  = is_object & (any_use | any_free);
  assign alloc_now = s11_leave & is_object & ~any_use & any_free;
  assign out_label = labelled ? (any_use ? root_min : free_label) : 9'd0;

  // The read-ahead holds while no write has reached its label since it was
  // sampled and no diagonal has taken the pin register. A find that would
  // read that label copies copy 1's pin register into the find's own and
  // goes to its lookup, one cycle later when the data is still on its way.
  logic ahead_hit;
  logic ahead_load;

  assign ahead_kill = clearing | capture1 |
                      (port_op_valid & port_op_write & (port_addr == ahead_label));
  assign ahead_hit  = ahead_valid & ~ahead_kill & (root[find_cand] == ahead_label);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      ahead_label <= 9'd0;
      s11_ahead   <= 1'b0;
    end else begin
      if (ahead_read) begin
        ahead_valid <= 1'b1;
        ahead_label <= parent0_pin;
      end else if (ahead_kill) begin
        ahead_valid <= 1'b0;
      end
      s11_ahead <= do_find & ahead_hit & ahead_capture;
    end
  end

  assign ahead_load = (do_find & ahead_hit & ~ahead_capture) | s11_ahead;

  always_comb begin
    if (is_object) begin
      out_class = labelled ? CLASS_OBJECT : CLASS_UNLABEL;
    end else begin
      out_class = s11_class;
    end
  end

  assign word_valid = s11_leave;
  assign word_data  = {out_class, s11_head, s11_row, s11_col, out_label};

  always_comb begin
    held_valid = 4'b0000;
    held_label = '0;
    for (int k = 0; k < DIRS; k++) begin
      held_valid[k] = s11_valid & cand_valid[k];
      held_label[k] = cand_root[k];
    end
  end

  // ------------------------------------------------------------------
  // pipeline movement and input skid
  // ------------------------------------------------------------------

  assign move_10_11 = s10_valid & (~s11_valid | s11_leave);
  assign move_9_10  = s9_valid & ~find_lookup & (~s10_valid | move_10_11);
  assign move_8_9   = s8_valid & ~((copy0_used | copy1_used) & port_busy) & (~s9_valid | move_9_10);

  logic skid_load;
  logic skid_next;
  logic skid_clk;

  assign skid_load = transfer & ~skid_valid & ~move_8_9;
  assign skid_next = skid_valid ? ~move_8_9 : skid_load;

  lidar_cg u_cg_skid (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head    <= 2'd0;
      skid_row     <= 8'd0;
      skid_col     <= 11'd0;
      skid_range   <= 16'd0;
      skid_height  <= 8'd0;
      skid_class   <= 2'd0;
      skid_conn    <= 4'd0;
      skid_left    <= 9'd0;
      skid_diag_lo <= 9'd0;
      skid_diag_hi <= 9'd0;
    end else begin
      skid_head    <= fe_head;
      skid_row     <= fe_row;
      skid_col     <= fe_col;
      skid_range   <= fe_range;
      skid_height  <= fe_height;
      skid_class   <= fe_class;
      skid_conn    <= fe_conn;
      skid_left    <= fe_left_label;
      skid_diag_lo <= fe_diag_lo_label;
      skid_diag_hi <= fe_diag_hi_label;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      be_ready   <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      be_ready   <= ~skid_next;
    end
  end

  // ------------------------------------------------------------------
  // stage 9 registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s9_valid       <= 1'b0;
      s9_head        <= 2'd0;
      s9_row         <= 8'd0;
      s9_col         <= 11'd0;
      s9_range       <= 16'd0;
      s9_height      <= 8'd0;
      s9_class       <= 2'd0;
      s9_cand_valid  <= '0;
      s9_cand_label  <= '0;
      s9_has_parent  <= '0;
      s9_parent_copy <= '0;
      s9_mask        <= '0;
      capture0       <= 1'b0;
      capture1       <= 1'b0;
    end else begin
      capture0 <= read0 & move_8_9;
      capture1 <= read1 & move_8_9;
      if (move_8_9) begin
        s9_valid  <= 1'b1;
        s9_head   <= s8_head;
        s9_row    <= s8_row;
        s9_col    <= s8_col;
        s9_range  <= s8_range;
        s9_height <= s8_height;
        s9_class  <= s8_class;
        for (int k = 0; k < DIRS; k++) begin
          s9_cand_valid[k]  <= s8_conn[k];
          s9_cand_label[k]  <= s8_label[k];
          s9_has_parent[k]  <= (copy0_used && copy0_cand == 2'(k)) || (copy1_used && copy1_cand == 2'(k));
          s9_parent_copy[k] <= copy1_used && copy1_cand == 2'(k);
          if (DIRS > 2) begin
            s9_has_parent[k]  <= s8_has_parent[k];
            s9_parent_copy[k] <= s8_parent_copy[k] & s8_has_parent[k];
          end
        end
        // a merge decided in the cycle of the read is already missed by it
        s9_mask <= push ? {{(LIST_DEPTH-1){1'b0}}, 1'b1} : '0;
      end else begin
        if (move_9_10) begin
          s9_valid <= 1'b0;
        end
        if (push) begin
          s9_mask <= {s9_mask[LIST_DEPTH-2:0], 1'b1};
        end
      end
    end
  end

  // parent pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parent0_pin     <= 9'd0;
      parent1_pin     <= 9'd0;
      find_parent_pin <= 9'd0;
      find_capture    <= 1'b0;
      ahead_capture   <= 1'b0;
    end else begin
      find_capture  <= (port_op_valid & ~port_op_write) | chase_read;
      ahead_capture <= ahead_read;
      if (capture0) begin
        parent0_pin <= parent0_rd_data[8:0];
      end
      if (capture1 || ahead_capture) begin
        parent1_pin <= parent1_rd_data[8:0];
      end
      if (ahead_load) begin
        find_parent_pin <= parent1_pin;
      end else if (find_capture) begin
        find_parent_pin <= parent0_rd_data[8:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // stage 10 registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s10_valid  <= 1'b0;
      s10_head   <= 2'd0;
      s10_row    <= 8'd0;
      s10_col    <= 11'd0;
      s10_range  <= 16'd0;
      s10_height <= 8'd0;
      s10_class  <= 2'd0;
      s10_mask   <= '0;
    end else if (move_9_10) begin
      s10_valid  <= 1'b1;
      s10_head   <= s9_head;
      s10_row    <= s9_row;
      s10_col    <= s9_col;
      s10_range  <= s9_range;
      s10_height <= s9_height;
      s10_class  <= s9_class;
      s10_mask   <= push ? {s9_mask[LIST_DEPTH-2:0], 1'b1} : s9_mask;
    end else begin
      if (move_10_11) begin
        s10_valid <= 1'b0;
      end
      if (push) begin
        s10_mask <= {s10_mask[LIST_DEPTH-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s10_first              <= 1'b0;
      s10_cand_valid         <= '0;
      s10_cand_label         <= '0;
      s10_label_root         <= '0;
      s10_label_free         <= '0;
      s10_listed             <= '0;
      s10_listed_root        <= '0;
      s10_has_parent         <= '0;
      s10_parent_copy        <= '0;
      s10_parent_hold        <= '0;
      s10_parent_root        <= '0;
      s10_parent_free        <= '0;
      s10_parent_listed      <= '0;
      s10_parent_listed_root <= '0;
    end else if (move_9_10) begin
      s10_first <= 1'b1;
      for (int k = 0; k < DIRS; k++) begin
        s10_cand_valid[k]  <= s9_cand_valid[k];
        s10_cand_label[k]  <= s9_cand_label[k];
        s10_label_root[k]  <= s9_label_root[k];
        s10_label_free[k]  <= s9_label_free[k];
        s10_listed[k]      <= s9_listed[k];
        s10_listed_root[k] <= s9_listed_root[k];
        s10_has_parent[k]  <= s9_has_parent[k];
        s10_parent_copy[k] <= s9_parent_copy[k];
      end
    end else if (s10_valid) begin
      s10_first <= 1'b0;
      for (int k = 0; k < DIRS; k++) begin
        s10_listed[k]             <= s10_listed_now[k];
        s10_listed_root[k]        <= s10_listed_root_now[k];
        s10_parent_hold[k]        <= s10_parent[k];
        s10_parent_root[k]        <= parent_root[k];
        s10_parent_free[k]        <= parent_free[k];
        s10_parent_listed[k]      <= parent_listed[k];
        s10_parent_listed_root[k] <= parent_listed_root[k];
      end
    end
  end

  // ------------------------------------------------------------------
  // stage 11 registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s11_valid     <= 1'b0;
      s11_head      <= 2'd0;
      s11_row       <= 8'd0;
      s11_col       <= 11'd0;
      s11_range     <= 16'd0;
      s11_height    <= 8'd0;
      s11_class     <= 2'd0;
      s11_had_merge <= 1'b0;
      s11_state     <= ST_DECIDE;
      s11_find_cand <= 2'd0;
      find_address  <= 9'd0;
      s11_mask      <= '0;
    end else if (move_10_11) begin
      s11_valid     <= 1'b1;
      s11_head      <= s10_head;
      s11_row       <= s10_row;
      s11_col       <= s10_col;
      s11_range     <= s10_range;
      s11_height    <= s10_height;
      s11_class     <= s10_class;
      s11_had_merge <= 1'b0;
      s11_state     <= ST_DECIDE;
      s11_mask      <= s10_mask;
    end else if (s11_leave) begin
      s11_valid <= 1'b0;
    end else if (s11_valid) begin
      if (push) begin
        s11_mask <= {s11_mask[LIST_DEPTH-2:0], 1'b1};
      end
      case (s11_state)
        ST_DECIDE: begin
          if (do_find) begin
            if (!ahead_hit) begin
              s11_state <= ST_READ;
            end else begin
              s11_state <= ahead_capture ? ST_DATA : ST_LOOKUP;
            end
            s11_find_cand <= find_cand;
            find_address  <= root[find_cand];
          end
          if (do_merge) begin
            s11_had_merge <= 1'b1;
          end
        end
        ST_READ:  s11_state <= ST_DATA;
        ST_DATA:  s11_state <= ST_LOOKUP;
        default: begin
          if (find_resolved[11]) begin
            s11_state <= ST_DECIDE;
          end else begin
            s11_state    <= ST_DATA;
            find_address <= find_parent_pin;
          end
        end
      endcase
    end
  end

  // The upper candidate is the label of the head's previous beat. When that
  // beat leaves in the cycle of the move, its label comes straight from the
  // decision.
  logic upper_bypass;

  assign upper_bypass = s11_valid & (s11_head == s10_head);

  // A previous beat that dropped a candidate or stopped on a corrupted table
  // did not join every label it saw, so its candidates are resolved again.
  // A find also resolves every other candidate that waits on a label it
  // passes, and a label that candidates share is compressed once.
  logic                  prior_clean;
  logic [DIRS-1:0][11:0] prior_label;
  logic [DIRS-1:0]       find_met;
  logic [DIRS-1:0]       find_meets;
  logic [8:0]            find_first;

  if (DIRS > 2) begin : g_prior_root
    logic       clean;
    logic [3:0] last_clean;
    logic [8:0] joined_root;

    assign clean = ~|(cand_valid & (cand_drop | cand_error));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_clean <= '0;
      end else if (clear_start) begin
        last_clean <= '0;
      end else if (s11_leave) begin
        last_clean[s11_head] <= clean;
      end
    end

    assign prior_clean = upper_bypass ? clean : last_clean[s10_head];
    assign joined_root = upper_bypass ? out_label : last_label[s10_head];
    assign find_first  = cand_first[s11_find_cand];

    always_comb begin
      for (int k = 0; k < DIRS; k++) begin
        find_meets[k] = s11_valid & (s11_state == ST_LOOKUP) & (s11_find_cand != 2'(k)) &
                        need[k] & (cand_root[k] == find_address || cand_root[k] == find_first);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        find_met <= '0;
      end else if (do_find) begin
        find_met <= '0;
      end else begin
        find_met <= find_met | find_meets;
      end
    end
  end else begin : g_no_prior_root
    assign prior_clean = 1'b0;
    assign prior_label = '0;
    assign find_met    = '0;
    assign find_meets  = '0;
    assign find_first  = 9'd0;
  end

  // Each beat leaves what it learnt of its left and high-diagonal labels in
  // its head's entries as it enters stage 11: a root, or the next label to
  // read. An entry's root follows every merge after that, so a hit is as
  // good as a read made now. A dropped or corrupted candidate leaves no
  // entry, and a label that is freed takes its entry with it.
  if (DIRS > 2) begin : g_entry_value
    localparam int ENTRIES = (DIRS > 3) ? 2 : 1;
    localparam int SOURCE [2] = '{0, 3};

    logic [3:0][ENTRIES-1:0]       entry_valid;
    logic [3:0][ENTRIES-1:0][11:0] entry_value;
    logic [DIRS-1:0]               hit_valid;
    logic [DIRS-1:0][11:0]         hit_value;

    always_comb begin
      for (int k = 0; k < DIRS; k++) begin
        hit_valid[k] = entry_valid[s10_head][g_prior_read.s10_hit_entry[k]];
        hit_value[k] = entry_value[s10_head][g_prior_read.s10_hit_entry[k]];
        s10_prior[k]   = 1'b1;
        prior_label[k] = s10_resolved[k];
        if (g_prior_read.s10_joined[k] && prior_clean) begin
          prior_label[k] = {3'b100, g_prior_root.joined_root};
        end else if (g_prior_read.s10_hit[k] && hit_valid[k] && !s10_resolved[k][11]) begin
          prior_label[k] = hit_value[k];
        end else begin
          s10_prior[k] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid <= '0;
        entry_value <= '0;
      end else if (clear_start) begin
        entry_valid <= '0;
      end else begin
        for (int h = 0; h < 4; h++) begin
          for (int i = 0; i < ENTRIES; i++) begin
            if (move_10_11 && s10_head == 2'(h)) begin
              entry_value[h][i] <= prior_label[SOURCE[i]];
              entry_valid[h][i] <= ~(prior_label[SOURCE[i]][11] &
                                     (prior_label[SOURCE[i]][10] | prior_label[SOURCE[i]][9])) &
                                   ~(emit_free_valid && prior_label[SOURCE[i]][8:0] == emit_free_label);
            end else begin
              if (push && entry_value[h][i][11] && entry_value[h][i][8:0] == root_max) begin
                entry_value[h][i][8:0] <= root_min;
              end
              if (emit_free_valid && entry_value[h][i][8:0] == emit_free_label) begin
                entry_valid[h][i] <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid    <= '0;
      cand_done     <= '0;
      cand_drop     <= '0;
      cand_error    <= '0;
      cand_compress <= '0;
      cand_root     <= '0;
      cand_first    <= '0;
    end else if (move_10_11) begin
      for (int k = 0; k < DIRS; k++) begin
        cand_compress[k] <= 1'b0;
        cand_first[k]    <= s10_cand_label[k];
        if (k == UPPER) begin
          cand_valid[k] <= s10_cand_valid[k] & (upper_bypass ? labelled : last_labelled[s10_head]);
          cand_done[k]  <= 1'b1;
          cand_drop[k]  <= 1'b0;
          cand_error[k] <= 1'b0;
          cand_root[k]  <= upper_bypass ? out_label : last_label[s10_head];
        end else begin
          cand_valid[k] <= s10_cand_valid[k];
          {cand_done[k], cand_drop[k], cand_error[k], cand_root[k]} <= s10_resolved[k];
        end
        if (DIRS > 2 && k != UPPER && s10_prior[k]) begin
          {cand_done[k], cand_drop[k], cand_error[k], cand_root[k]} <= prior_label[k];
        end
      end
    end else if (s11_valid && s11_state == ST_LOOKUP) begin
      for (int k = 0; k < DIRS; k++) begin
        if (s11_find_cand == 2'(k) && find_resolved[11]) begin
          {cand_done[k], cand_drop[k], cand_error[k], cand_root[k]} <= find_resolved;
          cand_compress[k] <= find_address != cand_first[k];
        end
        if (DIRS > 2 && find_resolved[11] && (find_met[k] || find_meets[k])) begin
          {cand_done[k], cand_drop[k], cand_error[k], cand_root[k]} <= find_resolved;
          cand_compress[k] <= find_address != cand_first[k] && cand_first[k] != find_first;
        end
      end
    end else if (act) begin
      // candidates that joined the merged root follow it to the lowest one
      for (int k = 0; k < DIRS; k++) begin
        if (do_merge && merged[k]) begin
          cand_root[k] <= root_min;
        end
        if (do_compress && compress_cand == 2'(k)) begin
          cand_compress[k] <= 1'b0;
        end
        if (DIRS > 2 && do_compress && cand_first[k] == cand_first[compress_cand]) begin
          cand_compress[k] <= 1'b0;
        end
      end
    end
  end

  // parent port operation for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_op_valid <= 1'b0;
      port_op_write <= 1'b0;
      port_addr     <= 9'd0;
      port_data     <= 9'd0;
    end else begin
      port_op_valid <= (do_find & ~ahead_hit) | do_merge | do_compress;
      port_op_write <= do_merge | do_compress;
      if (do_find) begin
        port_addr <= root[find_cand];
      end else if (do_merge) begin
        port_addr <= root_max;
      end else begin
        port_addr <= cand_first[compress_cand];
      end
      port_data <= root_min;
    end
  end

  // parent clear, every label its own parent
  logic clear_clk;

  // The gate opens only on clear_start or while clearing, so the count
  // needs no test of clearing.
  lidar_cg u_cg_clear (
    .clk     (clk),
    .enable  (clear_start | clearing),
    .scan_en (scan_en),
    .gclk    (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b0;
      clear_count   <= 9'd0;
      be_clear_done <= 1'b0;
    end else if (clear_start) begin
      clearing      <= 1'b1;
      clear_count   <= 9'd0;
      be_clear_done <= 1'b0;
    end else begin
      clear_count <= clear_count + 9'd1;
      if (clear_count == 9'd511) begin
        clearing      <= 1'b0;
        be_clear_done <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // merge list
  // ------------------------------------------------------------------

  logic list_clk;

  lidar_cg u_cg_list (
    .clk     (clk),
    .enable  (push | clear_start),
    .scan_en (scan_en),
    .gclk    (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      list_child <= '0;
      list_root  <= '0;
    end else if (clear_start) begin
      list_valid <= '0;
      list_child <= '0;
      list_root  <= '0;
    end else begin
      // keep every listed root current
      for (int e = 1; e < LIST_DEPTH; e++) begin
        list_valid[e] <= list_valid[e-1];
        list_child[e] <= list_child[e-1];
        list_root[e]  <= is_merged(list_root[e-1]) ? root_min : list_root[e-1];
      end
      list_valid[0] <= 1'b1;
      list_child[0] <= root_max;
      list_root[0]  <= root_min;
    end
  end

  // ------------------------------------------------------------------
  // per-head upper state
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_label    <= '0;
      last_labelled <= '0;
    end else if (clear_start) begin
      last_label    <= '0;
      last_labelled <= '0;
    end else if (s11_leave) begin
      last_label[s11_head]    <= out_label;
      last_labelled[s11_head] <= labelled;
    end
  end

  // ------------------------------------------------------------------
  // bitmaps and free labels
  // ------------------------------------------------------------------

  logic [511:0] free_hot;
  logic [511:0] alloc_hot;
  logic [511:0] merge_hot;
  logic [511:0] freed_hot;

  // The decode of the free label starts from its register, so only the
  // allocate enable comes late.
  assign free_hot  = 512'd1 << free_label;
  assign alloc_hot = free_hot & {512{alloc_now}};
  assign freed_hot = emit_free_valid ? (512'd1 << emit_free_label) : '0;

  // The root bit of a merged child is cleared a cycle after the merge, from
  // the merge record register, to keep the decode out of stage 11. Every
  // beat in flight has the new list entry in its mask or follows the merge,
  // and a beat that reads later sees the cleared bit.
  assign merge_hot = merge_valid ? (512'd1 << merge_child) : '0;

  // The bitmaps hold for all but a few cycles in a thousand, so each has a
  // clock gate. The free map's enable is wider than alloc_now: every object
  // beat at stage 11 that could take a label, from registers only, because
  // the gate is clocked ahead of the bitmap and alloc_now ends the decision.
  logic alloc_possible;
  logic free_map_clk;
  logic root_map_clk;

  assign alloc_possible = s11_valid & is_object & ~any_use & any_free;

  lidar_cg u_cg_free_map (
    .clk     (clk),
    .enable  (alloc_possible | emit_free_valid | clear_start),
    .scan_en (scan_en),
    .gclk    (free_map_clk)
  );

  lidar_cg u_cg_root_map (
    .clk     (clk),
    .enable  (merge_valid | emit_free_valid | clear_start),
    .scan_en (scan_en),
    .gclk    (root_map_clk)
  );

  always_ff @(posedge free_map_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
    end else if (clear_start) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~alloc_hot) | freed_hot;
    end
  end

  always_ff @(posedge root_map_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_map <= '1;
    end else if (clear_start) begin
      root_map <= '1;
    end else begin
      root_map <= (root_map & ~merge_hot) | freed_hot;
    end
  end

  // The lowest free label is kept in a register. An allocation searches the
  // bitmap above the label it takes, and a freed label replaces the
  // register when it is lower, so the register follows the bitmap exactly.
  logic free_change;
  logic free_clk;

  assign free_change = alloc_now | emit_free_valid | clear_start;

  lidar_cg u_cg_free (
    .clk     (clk),
    .enable  (free_change),
    .scan_en (scan_en),
    .gclk    (free_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      any_free   <= 1'b1;
      free_label <= 9'd0;
    end else if (clear_start) begin
      any_free   <= 1'b1;
      free_label <= 9'd0;
    end else if (alloc_now) begin
      if (emit_free_valid && emit_free_label < free_label) begin
        free_label <= emit_free_label;
      end else begin
        {any_free, free_label} <= next_free(free_map | freed_hot, free_label);
      end
    end else if (!any_free || emit_free_label < free_label) begin
      any_free   <= 1'b1;
      free_label <= emit_free_label;
    end
  end

  // ------------------------------------------------------------------
  // stage 12 accumulator operation, merge record and previous-column write
  // ------------------------------------------------------------------

  logic [7:0]  acc_row;
  logic [15:0] acc_range;
  logic [7:0]  acc_height;
  logic        error_seen;

  assign error_seen = |(cand_valid & cand_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid    <= 1'b0;
      acc_read     <= 1'b0;
      acc_kind     <= OP_NEW;
      acc_use_held <= 1'b0;
      acc_label    <= 9'd0;
      acc_beat     <= 1'b0;
      acc_head     <= 2'd0;
      acc_row      <= 8'd0;
      acc_column   <= 11'd0;
      acc_range    <= 16'd0;
      acc_height   <= 8'd0;
      acc_pipe     <= 3'd0;
      write_valid  <= 2'd0;
      write_label  <= '0;
      merge_valid  <= 1'b0;
      label_alloc  <= 1'b0;
      find_error   <= 1'b0;
      exhausted    <= 1'b0;
      be_idle      <= 1'b0;
    end else begin
      acc_valid    <= (s11_leave & labelled) | do_merge;
      acc_read     <= (s11_leave & labelled & any_use & ~join_written) | do_merge;
      acc_use_held <= s11_had_merge;
      acc_beat     <= s11_leave;
      if (do_merge) begin
        acc_kind  <= OP_CHILD;
        acc_label <= root_max;
      end else begin
        acc_kind  <= any_use ? OP_JOIN : OP_NEW;
        acc_label <= out_label;
      end
      acc_head   <= s11_head;
      acc_row    <= s11_row;
      acc_column <= s11_col;
      acc_range  <= s11_range;
      acc_height <= s11_height;
      acc_pipe   <= {acc_pipe[1:0], acc_valid | acc_beat};

      write_valid <= {write_valid[0], acc_valid};
      write_label <= {write_label[0], acc_label};

      merge_valid <= do_merge;

      label_alloc <= alloc_now;
      find_error  <= s11_leave & error_seen;
      exhausted   <= s11_leave & is_object & ~any_use & ~any_free;

      be_idle <= ~(transfer | skid_valid | s9_valid | s10_valid | s11_valid | port_op_valid |
                   find_capture | clearing | acc_valid | acc_beat | (|acc_pipe) | merge_valid |
                   emit_busy);
    end
  end

  // The previous-column write leaves from registers, a cycle after the
  // decision. The entry is read again at the earliest a column later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
      pw_head  <= 2'd0;
      pw_row   <= 8'd0;
      pw_entry <= 32'd0;
    end else begin
      pw_valid <= s11_leave;
      pw_head  <= s11_head;
      pw_row   <= s11_row;
      pw_entry <= {s11_col[5:0], labelled, out_label, s11_range};
    end
  end

  // merge record
  logic merge_clk;

  lidar_cg u_cg_merge (
    .clk     (clk),
    .enable  (do_merge),
    .scan_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_child  <= 9'd0;
      merge_root   <= 9'd0;
      merge_head   <= 2'd0;
      merge_column <= 11'd0;
    end else begin
      merge_child  <= root_max;
      merge_root   <= root_min;
      merge_head   <= s11_head;
      merge_column <= s11_col;
    end
  end

  assign acc_word0 = {acc_range, acc_range};
  assign acc_word1 = {acc_row, acc_row, acc_height, acc_height};
  assign acc_word2 = {8'd1, acc_head, acc_column, acc_column};

endmodule

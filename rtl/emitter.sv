// Timeout and flush of labels
// We walk the allocated labels in increasing order, one visit at a time. A
// visit reads the label's three words through the accumulator lanes in a read
// slot that no beat uses, or forces one after 16 cycles, and then decides:
// a timed-out root sends its descriptor and is freed once the object port has
// taken it, a timed-out merged child is freed at once. A flush treats every
// label as timed out and ends with flush_done once all labels are free.
module emitter
  import lidar_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // control and status
  input  logic [9:0]      cfg_timeout,
  input  logic            clear_start,
  input  logic            flush_start,
  output logic            flush_done,
  output logic [9:0]      live_count,

  // union-find state
  input  logic [511:0]    free_map,
  input  logic            label_alloc,
  input  logic [3:0]      held_valid,
  input  logic [3:0][8:0] held_label,

  // accumulator operation at stage 12
  input  logic            acc_valid,
  input  logic            acc_read,
  input  logic [8:0]      acc_label,
  input  logic            acc_beat,
  input  logic [1:0]      acc_head,
  input  logic [10:0]     acc_column,

  // read slot
  output logic            emit_req,
  output logic [8:0]      emit_label,
  output logic            emit_force,
  input  logic [31:0]     acc0_word,
  input  logic [31:0]     acc1_word,
  input  logic [31:0]     acc2_word,

  // freeing
  output logic            emit_free_valid,
  output logic [8:0]      emit_free_label,
  output logic            emit_busy,

  // object queue
  input  logic            obj_empty,
  input  logic            desc_accepted,
  output logic            desc_valid,
  output logic [105:0]    desc_data
);

  // visit states, the granted read passing the lane's capture and fold stages
  localparam logic [2:0] ST_NEXT    = 3'd0;
  localparam logic [2:0] ST_REQUEST = 3'd1;
  localparam logic [2:0] ST_CAPTURE = 3'd2;
  localparam logic [2:0] ST_FOLD    = 3'd3;
  localparam logic [2:0] ST_EVAL    = 3'd4;
  localparam logic [2:0] ST_PENDING = 3'd5;

  function automatic logic [5:0] lowest_set(input logic [31:0] bits);
    logic [31:0]      valid;
    logic [31:0][4:0] index;
    valid = bits;
    for (int i = 0; i < 32; i++) begin
      index[i] = 5'(i);
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        index[i] = valid[2*i] ? index[2*i] : index[2*i+1];
        valid[i] = valid[2*i] | valid[2*i+1];
      end
    end
    return {valid[0], index[0]};
  endfunction

  logic [2:0]  state;
  logic [8:0]  pointer;
  logic [3:0]  wait_count;
  logic        flush_mode;
  logic [8:0]  pending;
  logic        desc_flush;
  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;

  // ------------------------------------------------------------------
  // operations entering the accumulator stage
  // ------------------------------------------------------------------

  // A head's column is taken as its operations enter the lanes, so that no
  // word the emitter reads is newer than it. A merge's child operation
  // carries the column too, because its beat may follow cycles later.
  logic [3:0][10:0] current;
  logic [2:0]       op_pipe;
  logic [2:0][8:0]  label_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_pipe    <= '0;
      label_pipe <= '0;
    end else begin
      op_pipe    <= {op_pipe[1:0], acc_valid};
      label_pipe <= {label_pipe[1:0], acc_label};
    end
  end

  // A head's column changes a few times in a thousand cycles, so the
  // columns are gated on an operation that brings a new one.
  logic column_change;
  logic current_clk;

  assign column_change = (acc_beat | acc_valid) & (acc_column != current[acc_head]);

  lidar_cg u_cg_current (
    .clk     (clk),
    .enable  (column_change),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else begin
      current[acc_head] <= acc_column;
    end
  end

  // ------------------------------------------------------------------
  // next allocated label after the pointer, one group of 32 per cycle
  // ------------------------------------------------------------------

  logic [3:0]  scan_group;
  logic        scan_first;
  logic [4:0]  scan_steps;
  logic [31:0] group_alloc;
  logic [31:0] group_above;
  logic [5:0]  group_next;

  assign group_alloc = ~free_map[{scan_group, 5'd0} +: 32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      group_above[j] = !scan_first || 5'(j) > pointer[4:0];
    end
  end

  assign group_next = lowest_set(group_alloc & group_above);

  // The search result is registered and taken in the next cycle, while the
  // scan goes on to the next group. The result comes from a bitmap one cycle
  // old, which is safe because the only label the emitter has just freed is
  // the pointer itself and the search of the pointer's group leaves it out.
  logic       found;
  logic [8:0] found_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found       <= 1'b0;
      found_label <= 9'd0;
    end else begin
      found       <= (state == ST_NEXT) & ~found & (live_count != 10'd0) & group_next[5] & ~clear_start;
      found_label <= {scan_group, group_next[4:0]};
    end
  end

  // ------------------------------------------------------------------
  // evaluation of the visited label
  // ------------------------------------------------------------------

  logic        grant;
  logic [1:0]  word_head;
  logic [10:0] word_last;
  logic [10:0] age;
  logic        timed_out;
  logic        held;
  logic        visit_root;
  logic        eligible;

  assign grant = emit_req & ~acc_read;

  // The timeout test runs on the word as the lanes forward it, a cycle
  // before the visit is evaluated, to keep the subtraction out of that cycle.
  assign word_head = acc2_word[23:22];
  assign word_last = acc2_word[21:11];
  assign age       = current[word_head] - word_last;

  // a label that a beat holds between its decision and write-back is left alone
  always_comb begin
    held = acc_valid && acc_label == emit_label;
    for (int k = 0; k < 4; k++) begin
      if (held_valid[k] && held_label[k] == emit_label) begin
        held = 1'b1;
      end
    end
    for (int s = 0; s < 3; s++) begin
      if (op_pipe[s] && label_pipe[s] == emit_label) begin
        held = 1'b1;
      end
    end
  end

  assign eligible = ~held & (flush_mode | timed_out);

  logic [8:0] revisit;

  assign revisit = emit_label - 9'd1;

  // ------------------------------------------------------------------
  // visit sequence
  // ------------------------------------------------------------------

  logic words_load;
  logic words_clk;

  assign words_load = (state == ST_FOLD);

  lidar_cg u_cg_words (
    .clk     (clk),
    .enable  (words_load),
    .scan_en (scan_en),
    .gclk    (words_clk)
  );

  // Only the emitter frees labels, so the visited label is still allocated,
  // and a merged child is the only allocated label with count 0.
  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      word0      <= 32'd0;
      word1      <= 32'd0;
      word2      <= 32'd0;
      timed_out  <= 1'b0;
      visit_root <= 1'b0;
    end else begin
      word0      <= acc0_word;
      word1      <= acc1_word;
      word2      <= acc2_word;
      timed_out  <= age > {1'b0, cfg_timeout};
      visit_root <= acc2_word[31:24] != 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= ST_NEXT;
      pointer         <= 9'd511;
      scan_group      <= 4'd15;
      scan_first      <= 1'b1;
      scan_steps      <= 5'd0;
      wait_count      <= 4'd0;
      emit_req        <= 1'b0;
      emit_label      <= 9'd0;
      emit_force      <= 1'b0;
      emit_free_valid <= 1'b0;
      emit_free_label <= 9'd0;
      desc_valid      <= 1'b0;
      desc_flush      <= 1'b0;
      pending         <= 9'd0;
      flush_mode      <= 1'b0;
      flush_done      <= 1'b0;
    end else if (clear_start) begin
      state           <= ST_NEXT;
      pointer         <= 9'd511;
      scan_group      <= 4'd15;
      scan_first      <= 1'b1;
      scan_steps      <= 5'd0;
      wait_count      <= 4'd0;
      emit_req        <= 1'b0;
      emit_force      <= 1'b0;
      emit_free_valid <= 1'b0;
      desc_valid      <= 1'b0;
      flush_mode      <= 1'b0;
      flush_done      <= 1'b0;
    end else begin
      emit_force      <= 1'b0;
      emit_free_valid <= 1'b0;
      desc_valid      <= 1'b0;
      flush_done      <= 1'b0;
      if (flush_start) begin
        flush_mode <= 1'b1;
      end

      case (state)
        ST_NEXT: begin
          if (live_count == 10'd0) begin
            scan_group <= pointer[8:5];
            scan_first <= 1'b1;
            scan_steps <= 5'd0;
            if (flush_mode && obj_empty && !label_alloc && !emit_free_valid) begin
              flush_mode <= 1'b0;
              flush_done <= 1'b1;
            end
          end else if (found) begin
            emit_label <= found_label;
            emit_req   <= 1'b1;
            wait_count <= 4'd0;
            state      <= ST_REQUEST;
          end else if (scan_steps == 5'd16) begin
            scan_group <= pointer[8:5];
            scan_first <= 1'b1;
            scan_steps <= 5'd0;
          end else begin
            scan_group <= scan_group + 4'd1;
            scan_first <= 1'b0;
            scan_steps <= scan_steps + 5'd1;
          end
        end

        ST_REQUEST: begin
          if (grant) begin
            emit_req <= 1'b0;
            state    <= ST_CAPTURE;
          end else if (wait_count == 4'd15) begin
            // take the next slot by stalling the decision stage for one cycle
            emit_force <= 1'b1;
            wait_count <= 4'd0;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end

        ST_CAPTURE: state <= ST_FOLD;

        ST_FOLD: state <= ST_EVAL;

        ST_EVAL: begin
          state      <= ST_NEXT;
          scan_group <= emit_label[8:5];
          scan_first <= 1'b1;
          scan_steps <= 5'd0;
          if (!eligible) begin
            pointer <= emit_label;
          end else if (!obj_empty) begin
            // revisit the same label once the queue has drained
            pointer    <= revisit;
            scan_group <= revisit[8:5];
          end else if (visit_root) begin
            desc_valid <= 1'b1;
            desc_flush <= flush_mode | flush_start;
            pending    <= emit_label;
            state      <= ST_PENDING;
          end else begin
            emit_free_valid <= 1'b1;
            emit_free_label <= emit_label;
            pointer         <= emit_label;
          end
        end

        ST_PENDING: begin
          if (desc_accepted) begin
            emit_free_valid <= 1'b1;
            emit_free_label <= pending;
            pointer         <= pending;
            scan_group      <= pending[8:5];
            scan_first      <= 1'b1;
            scan_steps      <= 5'd0;
            state           <= ST_NEXT;
          end
        end

        default: state <= ST_NEXT;
      endcase
    end
  end

  assign emit_busy = flush_mode | (state == ST_PENDING) | desc_valid | emit_free_valid;

  // labels in use
  logic live_clk;

  lidar_cg u_cg_live (
    .clk     (clk),
    .enable  (clear_start | label_alloc | emit_free_valid),
    .scan_en (scan_en),
    .gclk    (live_clk)
  );

  always_ff @(posedge live_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_count <= 10'd0;
    end else if (clear_start) begin
      live_count <= 10'd0;
    end else if (label_alloc && !emit_free_valid) begin
      live_count <= live_count + 10'd1;
    end else if (!label_alloc && emit_free_valid) begin
      live_count <= live_count - 10'd1;
    end
  end

  // The descriptor is read straight from these registers, which hold until
  // the object port has taken it.
  always_comb begin
    desc_data                       = '0;
    desc_data[DSC_LABEL_LSB  +: 9]  = pending;
    desc_data[DSC_HEAD_LSB   +: 2]  = word2[23:22];
    desc_data[DSC_COUNT_LSB  +: 8]  = word2[31:24];
    desc_data[DSC_FIRST_LSB  +: 11] = word2[10:0];
    desc_data[DSC_LAST_LSB   +: 11] = word2[21:11];
    desc_data[DSC_ROWMIN_LSB +: 8]  = word1[23:16];
    desc_data[DSC_ROWMAX_LSB +: 8]  = word1[31:24];
    desc_data[DSC_RMIN_LSB   +: 16] = word0[15:0];
    desc_data[DSC_RMAX_LSB   +: 16] = word0[31:16];
    desc_data[DSC_HMIN_LSB   +: 8]  = word1[7:0];
    desc_data[DSC_HMAX_LSB   +: 8]  = word1[15:8];
    desc_data[DSC_FLUSH_BIT]        = desc_flush;
  end

endmodule

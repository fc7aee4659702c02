// Object record queue and obj_* port
module obj_out
  import lidar_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // merge record from the union-find
  input  logic         merge_valid,
  input  logic [8:0]   merge_child,
  input  logic [8:0]   merge_root,
  input  logic [1:0]   merge_head,
  input  logic [10:0]  merge_column,
  output logic         object_almost_full,

  // descriptor from the emitter
  input  logic         desc_valid,
  input  logic [105:0] desc_data,
  output logic         obj_empty,
  output logic         desc_accepted,

  output logic         obj_valid,
  output logic [127:0] obj_data,
  input  logic         obj_ready
);

  // A merge arrives from the union-find's stage-12 register, so when the
  // registered flag rises one more merge can still be on its way. The emitter
  // only sends a descriptor into an empty queue. Raising the flag at
  // DEPTH - 1 entries therefore never overfills the queue.
  localparam int DEPTH = 4;

  logic [30:0] merge_payload;

  always_comb begin
    merge_payload                      = '0;
    merge_payload[MRG_CHILD_LSB +: 9]  = merge_child;
    merge_payload[MRG_ROOT_LSB  +: 9]  = merge_root;
    merge_payload[MRG_HEAD_LSB  +: 2]  = merge_head;
    merge_payload[MRG_COL_LSB   +: 11] = merge_column;
  end

  // Queue of merge records and descriptor markers, a merge ahead of a
  // descriptor. At most one descriptor is in flight and the emitter holds
  // its fields until it is accepted, so an entry only marks its place.
  logic [DEPTH-1:0][31:0] entry;
  logic [1:0]             write_ptr;
  logic [1:0]             read_ptr;
  logic [2:0]             count;
  logic [2:0]             count_next;
  logic                   out_load;
  logic                   pop;
  logic                   push_first;
  logic                   push_second;
  logic [31:0]            first_record;
  logic [31:0]            second_record;

  assign out_load      = ~obj_valid | obj_ready;
  assign pop           = out_load & (count != 3'd0);
  assign push_first    = merge_valid | desc_valid;
  assign push_second   = merge_valid & desc_valid;
  assign first_record  = merge_valid ? {1'b0, merge_payload} : {1'b1, 31'd0};
  assign second_record = {1'b1, 31'd0};
  assign count_next    = count + {2'd0, push_first} + {2'd0, push_second} - {2'd0, pop};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic load_first;
    logic load_second;

    assign load_first  = push_first && write_ptr == 2'(i);
    assign load_second = push_second && (write_ptr + 2'd1) == 2'(i);

    lidar_cg u_cg_entry (
      .clk     (clk),
      .enable  (load_first | load_second),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [31:0] record_q;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        record_q <= '0;
      end else if (load_first) begin
        record_q <= first_record;
      end else begin
        record_q <= second_record;
      end
    end

    assign entry[i] = record_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr          <= 2'd0;
      read_ptr           <= 2'd0;
      count              <= 3'd0;
      object_almost_full <= 1'b0;
    end else begin
      write_ptr          <= write_ptr + {1'b0, push_first} + {1'b0, push_second};
      read_ptr           <= read_ptr + {1'b0, pop};
      count              <= count_next;
      object_almost_full <= count_next >= 3'(DEPTH - 1);
    end
  end

  // port register
  logic out_clk;
  logic out_data_load;

  assign out_data_load = pop;

  lidar_cg u_cg_out (
    .clk     (clk),
    .enable  (out_data_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      obj_data <= '0;
    end else begin
      if (entry[read_ptr][31]) begin
        obj_data <= {KIND_DESC, 20'd0, desc_data};
      end else begin
        obj_data <= {KIND_MERGE, 95'd0, entry[read_ptr][30:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obj_valid     <= 1'b0;
      obj_empty     <= 1'b1;
      desc_accepted <= 1'b0;
    end else begin
      if (out_load) begin
        obj_valid <= pop;
      end
      obj_empty     <= (count_next == 3'd0) & ~(out_load ? pop : obj_valid);
      desc_accepted <= obj_valid & obj_ready & (obj_data[KIND_LSB +: 2] == KIND_DESC);
    end
  end

endmodule

// Label word queue and lbl_* port
module label_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        label_almost_full,
  output logic        label_idle,

  output logic        lbl_valid,
  output logic [31:0] lbl_data,
  input  logic        lbl_ready
);

  // The word comes straight from the decision at stage 11 and is registered
  // here, at the port when the queue is empty. The flag is registered from
  // the next count, so the decision stage stops in the cycle the queue holds
  // DEPTH words and never sends one more. Four words keep the port busy
  // while the decision stage restarts once the flag falls.
  localparam int DEPTH = 4;

  logic        in_valid;
  logic [31:0] in_data;

  assign in_valid = word_valid;
  assign in_data  = word_data;

  // queue
  logic [DEPTH-1:0][31:0] entry;
  logic [1:0]             write_ptr;
  logic [1:0]             read_ptr;
  logic [2:0]             count;
  logic [2:0]             count_next;
  logic                   out_load;
  logic                   pop;
  logic                   bypass;
  logic                   push;

  assign out_load   = ~lbl_valid | lbl_ready;
  assign pop        = out_load & (count != 3'd0);
  assign bypass     = out_load & (count == 3'd0) & in_valid;
  assign push       = in_valid & ~bypass;
  assign count_next = count + {2'd0, push} - {2'd0, pop};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_load;

    assign entry_load = push && write_ptr == 2'(i);

    lidar_cg u_cg_entry (
      .clk     (clk),
      .enable  (entry_load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [31:0] data_q;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= 32'd0;
      end else begin
        data_q <= in_data;
      end
    end

    assign entry[i] = data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr         <= 2'd0;
      read_ptr          <= 2'd0;
      count             <= 3'd0;
      label_almost_full <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count             <= count_next;
      label_almost_full <= count_next >= 3'(DEPTH);
    end
  end

  // no word in the queue or at the port
  assign label_idle = (count == 3'd0) & ~lbl_valid;

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lbl_valid <= 1'b0;
      lbl_data  <= 32'd0;
    end else if (out_load) begin
      if (pop) begin
        lbl_valid <= 1'b1;
        lbl_data  <= entry[read_ptr];
      end else if (bypass) begin
        lbl_valid <= 1'b1;
        lbl_data  <= in_data;
      end else begin
        lbl_valid <= 1'b0;
      end
    end
  end

endmodule

// lidar_seg shared formats and sizes
package lidar_pkg;

  // return beat (ret_data)
  localparam int RET_RANGE_LSB   = 0;
  localparam int RET_INTENS_LSB  = 16;
  localparam int RET_ROW_LSB     = 24;
  localparam int RET_COL_LSB     = 32;
  localparam int RET_HEAD_LSB    = 43;
  localparam int RET_FLAG_BIT    = 45;

  // label word (lbl_data)
  localparam int LBL_LABEL_LSB   = 0;
  localparam int LBL_COL_LSB     = 9;
  localparam int LBL_ROW_LSB     = 20;
  localparam int LBL_HEAD_LSB    = 28;
  localparam int LBL_CLASS_LSB   = 30;

  // label word classes
  localparam logic [1:0] CLASS_NONE     = 2'd0;
  localparam logic [1:0] CLASS_GROUND   = 2'd1;
  localparam logic [1:0] CLASS_OBJECT   = 2'd2;
  localparam logic [1:0] CLASS_UNLABEL  = 2'd3;

  // object record kinds (obj_data[127:126])
  localparam logic [1:0] KIND_DESC      = 2'd1;
  localparam logic [1:0] KIND_MERGE     = 2'd2;

  // descriptor fields
  localparam int DSC_LABEL_LSB   = 0;
  localparam int DSC_HEAD_LSB    = 9;
  localparam int DSC_COUNT_LSB   = 11;
  localparam int DSC_FIRST_LSB   = 19;
  localparam int DSC_LAST_LSB    = 30;
  localparam int DSC_ROWMIN_LSB  = 41;
  localparam int DSC_ROWMAX_LSB  = 49;
  localparam int DSC_RMIN_LSB    = 57;
  localparam int DSC_RMAX_LSB    = 73;
  localparam int DSC_HMIN_LSB    = 89;
  localparam int DSC_HMAX_LSB    = 97;
  localparam int DSC_FLUSH_BIT   = 105;

  // merge record fields
  localparam int MRG_CHILD_LSB   = 0;
  localparam int MRG_ROOT_LSB    = 9;
  localparam int MRG_HEAD_LSB    = 18;
  localparam int MRG_COL_LSB     = 20;

  localparam int KIND_LSB        = 126;

  // sizes
  localparam int NUM_HEADS       = 4;
  localparam int NUM_ROWS        = 256;
  localparam int NUM_COLS        = 2048;
  localparam int NUM_LABELS      = 512;
  localparam int LABEL_W         = 9;
  localparam int COL_W           = 11;
  localparam int ROW_W           = 8;
  localparam int RANGE_W         = 16;

endpackage

// Hunter-CAP shared types, sizes and field positions
package hunter_pkg;

  // Lane sizing
  localparam int RS_SYMBOLS_PER_CLOCK = 4;

  // Line rates on lane_rx_rate
  localparam logic [1:0] RATE_6G  = 2'd0;
  localparam logic [1:0] RATE_12G = 2'd1;
  localparam logic [1:0] RATE_24G = 2'd2;

  // Time base
  localparam int TIME_BITS = 48;

  // Record port and lane FIFO entry kinds
  localparam int WORD_BITS = 256;
  localparam logic [1:0] KIND_DATA          = 2'd0;
  localparam logic [1:0] KIND_HEADER        = 2'd1;
  localparam logic [1:0] KIND_MARKER        = 2'd2;
  localparam logic [1:0] KIND_MARKER_RECORD = 2'd3;

  // Record limits
  localparam int MAX_DATA_WORDS = 16;
  localparam int PAUSE_CLOSE_CLOCKS = 64;
  localparam int AGE_CLOSE_CLOCKS = 128;

  // Header fields
  localparam int HDR_STAMP_LSB       = 0;
  localparam int HDR_FRAME_STAMP_LSB = 48;
  localparam int HDR_LANE_LSB        = 96;
  localparam int HDR_TYPE_LSB        = 99;
  localparam int HDR_PIECE_LSB       = 102;
  localparam int HDR_LENGTH_LSB      = 104;
  localparam int HDR_CRC_CHECKED     = 109;
  localparam int HDR_CRC_ERROR       = 110;
  localparam int HDR_CODE_ERROR      = 111;
  localparam int HDR_RS_CORRECTED    = 112;
  localparam int HDR_RS_FAILED       = 113;
  localparam int HDR_LANE_ABORT      = 114;
  localparam int HDR_BUFFER_DROP     = 115;
  localparam int HDR_DROP_COUNT_LSB  = 116;
  localparam int HDR_RATE_LSB        = 132;
  localparam int HDR_REPEAT_LSB      = 134;
  localparam int HDR_DWORDS_LSB      = 150;
  localparam int HDR_PRIMITIVE_LSB   = 158;
  localparam int HDR_PRIM_CLASS_LSB  = 190;
  localparam int HDR_LANE_LOST_LSB   = 194;
  localparam int LANE_LOST_BITS      = 8;

  // Record types
  localparam logic [2:0] TYPE_FRAME     = 3'd0;
  localparam logic [2:0] TYPE_PRIMITIVE = 3'd1;
  localparam logic [2:0] TYPE_RUN       = 3'd2;

  // Record pieces
  localparam logic [1:0] PIECE_WHOLE     = 2'd0;
  localparam logic [1:0] PIECE_FIRST     = 2'd1;
  localparam logic [1:0] PIECE_CONTINUED = 2'd2;
  localparam logic [1:0] PIECE_LAST      = 2'd3;

  // Primitive classes for the lane filter mask
  localparam int PRIM_CLASSES = 16;
  localparam logic [3:0] PRIM_OTHER   = 4'd0;
  localparam logic [3:0] PRIM_ALIGN   = 4'd1;
  localparam logic [3:0] PRIM_SOF     = 4'd2;
  localparam logic [3:0] PRIM_EOF     = 4'd3;
  localparam logic [3:0] PRIM_SATA_SOF = 4'd4;
  localparam logic [3:0] PRIM_SATA_EOF = 4'd5;
  localparam logic [3:0] PRIM_SYNC    = 4'd6;
  localparam logic [3:0] PRIM_HOLD    = 4'd7;
  localparam logic [3:0] PRIM_HOLDA   = 4'd8;
  localparam logic [3:0] PRIM_R_RDY   = 4'd9;
  localparam logic [3:0] PRIM_R_OK    = 4'd10;
  localparam logic [3:0] PRIM_R_ERR   = 4'd11;
  localparam logic [3:0] PRIM_ACK     = 4'd12;
  localparam logic [3:0] PRIM_NAK     = 4'd13;
  localparam logic [3:0] PRIM_RRDY    = 4'd14;
  localparam logic [3:0] PRIM_IDLE    = 4'd15;

  // Lane settings word
  localparam int LANE_CFG_BITS = 24;
  localparam int CFG_ENABLE        = 0;
  localparam int CFG_RATE_OVERRIDE = 1;
  localparam int CFG_RATE_LSB      = 2;
  localparam int CFG_RECORD_PRIMS  = 4;
  localparam int CFG_COUNT_REPEATS = 5;
  localparam int CFG_PRIM_MASK_LSB = 8;

  // Lane status word
  localparam int LANE_STATUS_BITS = 32;

  // Buffer
  localparam int BUFFER_WORDS = 128;
  localparam int HEADER_QUEUE_DEPTH = 8;
  localparam int LANES = 8;

endpackage

// Heron-RSV shared constants

package rsv_pkg;

  // sizes
  localparam int LINE_BITS = 128;
  localparam int RING_LINES = 2048;
  localparam int DESCRIPTORS = 32;
  localparam int HIT_BUFFER_DEPTH = 32;
  localparam int MAX_ANCHOR = 2048;

  // engine flow control
  localparam int LINE_LATENCY = 3;
  localparam int ENGINE_HIT_CREDITS = 2;
  localparam int ENGINE_VERDICT_CREDITS = 4;

  // table codes of TABLE_CMD
  localparam logic [1:0] TABLE_TRANSITION = 2'd0;
  localparam logic [1:0] TABLE_CLASS_MAP = 2'd1;
  localparam logic [1:0] TABLE_START_STATE = 2'd2;

  // verdict end reasons
  localparam logic [1:0] END_ACCEPT = 2'd0;
  localparam logic [1:0] END_FAIL = 2'd1;
  localparam logic [1:0] END_PACKET_START = 2'd2;
  localparam logic [1:0] END_ERROR = 2'd3;

  // error codes in the rule index
  localparam logic [6:0] ERROR_UNKNOWN_HANDLE = 7'd1;
  localparam logic [6:0] ERROR_NO_ENGINE = 7'd2;
  localparam logic [6:0] ERROR_ANCHOR_RANGE = 7'd3;
  localparam logic [6:0] ERROR_PAUSED = 7'd4;

endpackage

// Shared constants of the MRC block
package mrc_pkg;

  // Request classes
  localparam logic [1:0] CLASS_READ  = 2'd0;
  localparam logic [1:0] CLASS_WRITE = 2'd1;
  localparam logic [1:0] CLASS_MAINT = 2'd2;

  // Header fields
  localparam logic [3:0] OPCODE_CONFIG = 4'hF;

  // Notice kinds
  localparam logic [3:0] NOTICE_DONE  = 4'h1;
  localparam logic [3:0] NOTICE_DEFER = 4'h2;

  // Retrain timing and defer check terms, in core cycles
  localparam int HOLD_CYCLES = 164;
  localparam int CHECK_HOLD  = 166;
  localparam int CHECK_DRAIN = 4;
  localparam int CHECK_SLACK = 8;
  localparam int MIN_LIMIT   = 700;

  // Hold ring
  localparam int RING_PLACES     = 130;
  localparam int RING_FULL_LEVEL = 120;
  localparam int AGE_OFFSET      = 6;
  localparam int EPOCHS          = 8;

  // Release port
  localparam int NOTICE_WAIT = 16;

  // Configuration registers
  localparam logic [15:0] THRESHOLD_RESET = 16'd128;
  localparam logic [15:0] INTERVAL_RESET  = 16'd0;
  localparam logic [9:0]  LIMIT_RESET     = 10'd1023;

  // Trim table
  localparam logic [7:0] INIT_CODE = 8'd128;

  // Scan
  localparam int SCAN_CHAINS = 21;

endpackage

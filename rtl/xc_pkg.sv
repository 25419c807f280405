// Shared sizes and codes of the cross-connect.
package xc_pkg;

  // SIZES
  localparam int NUM_PORTS = 8;
  localparam int NUM_BANKS = 8;
  localparam int NUM_FLOWS = 16;
  localparam int NUM_OUTPUTS = 8;
  localparam int NUM_TERMS = 16;
  localparam int TS_BITS = 28;
  localparam int RING_BITS = 8;           // timestamp bits that a write carries to its bank

  // FLOW AND TIMING CONSTANTS
  localparam int CONFIG_FLOW = 15;
  localparam int START_LEAD = 16;        // first due tick at least N0 + 16
  localparam int LEAD_MIN = 5;           // earliest fetch, D - S
  localparam int RUN_MAX = 208;        // 256 less 48 timestamps kept clear for writes in flight
  localparam int WRITE_LEAD = 32;       // a write is sent at most this far past high water

  // RATIO CODES
  localparam logic [2:0] RATIO_1 = 3'd0;
  localparam logic [2:0] REPEAT_2 = 3'd1;
  localparam logic [2:0] REPEAT_4 = 3'd2;
  localparam logic [2:0] SKIP_2 = 3'd3;
  localparam logic [2:0] SKIP_4 = 3'd4;

endpackage

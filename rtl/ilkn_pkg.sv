// Shared sizes and codes of the bridge
package ilkn_pkg;

  localparam int PORTS = 4;
  localparam int PRIOS = 8;
  localparam int CHANNELS = 32;
  localparam int WORD_BITS = 256;
  localparam int SEG_BITS = 128;
  localparam int ADDR_BITS = 8;
  localparam int LEVEL_BITS = 9;

  // Word tags, one per buffer word
  localparam logic [1:0] TAG_BODY = 2'd0;
  localparam logic [1:0] TAG_END = 2'd1;
  localparam logic [1:0] TAG_END_ERROR = 2'd2;
  localparam logic [1:0] TAG_END_PARTIAL = 2'd3;

  // Longest burst on the Interlaken side, in words
  localparam int BURST_MAX_WORDS = 8;

endpackage

// Merganser-RGR shared widths
package rgr_pkg;

  // stream and memory widths
  localparam int PSN_BITS = 24;
  localparam int ADDR_BITS = 41;
  localparam int HDR_BITS = 128;
  localparam int RSP_BITS = 512;
  localparam int LINE_BITS = 1024;
  localparam int LINK_BITS = 256;
  localparam int TAG_BITS = 22;

  // replay buffer
  localparam int SLOTS = 512;
  localparam int SLOT_BITS = 9;
  localparam int ROW_BITS = 8;
  localparam int GEN_BITS = 8;
  localparam int PORTS = 8;
  localparam int PORT_BITS = 3;

  // partition window, set from the first synthesis
  localparam int PORT_WINDOW_DEPTH = 128;
  localparam int INDEX_BITS = $clog2(PORT_WINDOW_DEPTH);

  // port channels
  localparam int LANES = 4;
  localparam int LINK_CREDITS = 8;
  localparam int FQ_CREDITS = 2;
  localparam int DQ_CREDITS = 4;
  localparam int FETCH_AHEAD_MAX = 56;

  // verdict codes
  localparam logic [1:0] VERDICT_SERVED = 2'd0;
  localparam logic [1:0] VERDICT_EVICTED = 2'd1;
  localparam logic [1:0] VERDICT_CANCELLED = 2'd2;

  // get header fields
  localparam int HDR_PSN_LSB = 0;
  localparam int HDR_ADDR_LSB = 24;
  localparam int HDR_OPCODE_LSB = 65;
  localparam int HDR_OPCODE_BITS = 8;
  localparam logic [7:0] OPCODE_GET = 8'h0C;

endpackage

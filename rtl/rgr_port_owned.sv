// Port replay-valid slot table
module rgr_port_owned
  import rgr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // eviction lanes
  input  logic [LANES-1:0]            nt_evict_valid,
  input  logic [LANES*SLOT_BITS-1:0]  nt_evict_slot,

  // served verdicts of the same bundle
  input  logic [DQ_CREDITS-1:0]           served_valid,
  input  logic [DQ_CREDITS*SLOT_BITS-1:0] served_slot,

  // lookup
  input  logic [SLOT_BITS-1:0]        check_slot,
  output logic                        check_owned
);

  // Set once the reset has acted; the checks below judge nothing before it.
  // Only the checks read it, so synthesis removes it with them.
  logic reset_seen;

  // Slots are decoded as 32 rows of 16
  localparam int COLUMN_BITS = 4;
  localparam int ROW_SELECT_BITS = SLOT_BITS - COLUMN_BITS;
  localparam int COLUMNS = 1 << COLUMN_BITS;
  localparam int ROWS = 1 << ROW_SELECT_BITS;

  logic [LANES-1:0]      evict_valid_q;
  logic [SLOT_BITS-1:0]  evict_slot_q [LANES];
  logic [ROWS-1:0]       evict_row [LANES];
  logic [COLUMNS-1:0]    evict_column [LANES];
  logic [ROWS-1:0]       served_row [DQ_CREDITS];
  logic [COLUMNS-1:0]    served_column [DQ_CREDITS];
  logic [SLOTS-1:0]      owned;
  logic [SLOTS-1:0]      set_mask;
  logic [SLOTS-1:0]      clear_mask;
  logic [ROWS-1:0]       check_row;
  logic [COLUMNS-1:0]    check_column;
  logic [ROWS-1:0]       row_owned;

  // Capture eviction lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid_q <= '0;
    end else begin
      evict_valid_q <= nt_evict_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      evict_slot_q[lane] <= nt_evict_slot[lane*SLOT_BITS +: SLOT_BITS];
    end
  end

  // Predecode each lane into a row and a column
  for (genvar lane = 0; lane < LANES; lane++) begin : g_evict_lane
    assign evict_row[lane] = {{(ROWS-1){1'b0}}, evict_valid_q[lane]} << evict_slot_q[lane][SLOT_BITS-1:COLUMN_BITS];
    assign evict_column[lane] = {{(COLUMNS-1){1'b0}}, 1'b1} << evict_slot_q[lane][COLUMN_BITS-1:0];
  end

  for (genvar lane = 0; lane < DQ_CREDITS; lane++) begin : g_served_lane
    assign served_row[lane] = {{(ROWS-1){1'b0}}, served_valid[lane]} << served_slot[lane*SLOT_BITS+COLUMN_BITS +: ROW_SELECT_BITS];
    assign served_column[lane] = {{(COLUMNS-1){1'b0}}, 1'b1} << served_slot[lane*SLOT_BITS +: COLUMN_BITS];
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [LANES-1:0] evict_hit;
    logic [DQ_CREDITS-1:0] served_hit;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_evict_hit
      assign evict_hit[lane] = evict_row[lane][slot/COLUMNS] & evict_column[lane][slot%COLUMNS];
    end

    for (genvar lane = 0; lane < DQ_CREDITS; lane++) begin : g_served_hit
      assign served_hit[lane] = served_row[lane][slot/COLUMNS] & served_column[lane][slot%COLUMNS];
    end

    assign clear_mask[slot] = |evict_hit;
    assign set_mask[slot] = |served_hit;
  end

  // Apply verdicts before evictions. A slot bit is only read for a slot that was
  // granted and served since reset, which sets it, so the table needs no reset.
  always_ff @(posedge clk) begin
    owned <= (owned | set_mask) & ~clear_mask;
  end

  // Look up one slot by row and column
  assign check_row = {{(ROWS-1){1'b0}}, 1'b1} << check_slot[SLOT_BITS-1:COLUMN_BITS];
  assign check_column = {{(COLUMNS-1){1'b0}}, 1'b1} << check_slot[COLUMN_BITS-1:0];

  for (genvar row = 0; row < ROWS; row++) begin : g_check_row
    assign row_owned[row] = |(owned[row*COLUMNS +: COLUMNS] & check_column);
  end

  assign check_owned = |(row_owned & check_row);

  // A captured eviction clears its slot bit at the next port clock edge
  for (genvar lane = 0; lane < LANES; lane++) begin : g_evict_check
    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !$past(evict_valid_q[lane]) || !owned[$past(evict_slot_q[lane])]);
  end

  // Every flop, the reset's own register too, starts from an unknown value, so the
  // checks wait until the reset has been active once
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
endmodule

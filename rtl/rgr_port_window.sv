// Port PSN window entries
module rgr_port_window
  import rgr_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  localparam int IW = $clog2(WINDOW_DEPTH)
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // address write at intake
  input  logic                  address_write,
  input  logic [IW-1:0]         address_index,
  input  logic [ADDR_BITS-1:0]  address_data,

  // grant write
  input  logic                  grant_write,
  input  logic [IW-1:0]         grant_index,
  input  logic [SLOT_BITS-1:0]  grant_slot,
  input  logic [GEN_BITS-1:0]   grant_gen,

  // tracker lookup
  input  logic [IW-1:0]         read_index,
  output logic [ADDR_BITS-1:0]  read_addr,
  output logic [SLOT_BITS-1:0]  read_slot,
  output logic [GEN_BITS-1:0]   read_gen,

  // replay outstanding bits
  input  logic [IW-1:0]         busy_index,
  input  logic                  busy_set,
  input  logic                  busy_clear,
  input  logic [IW-1:0]         busy_clear_index,
  output logic                  busy
);

  localparam int ENTRY_BITS = ADDR_BITS + SLOT_BITS + GEN_BITS;

  logic [WINDOW_DEPTH-1:0]  address_select;
  logic [WINDOW_DEPTH-1:0]  grant_select;
  logic [WINDOW_DEPTH-1:0]  read_select;
  logic [ENTRY_BITS-1:0]    read_tree [2*WINDOW_DEPTH-1];
  logic [WINDOW_DEPTH-1:0]  busy_bits;
  logic [WINDOW_DEPTH-1:0]  busy_set_mask;
  logic [WINDOW_DEPTH-1:0]  busy_clear_mask;
  logic [WINDOW_DEPTH-1:0]  busy_select;

  // Decode the write ports and the lookup
  assign address_select = {{(WINDOW_DEPTH-1){1'b0}}, address_write} << address_index;
  assign grant_select = {{(WINDOW_DEPTH-1){1'b0}}, grant_write} << grant_index;
  assign read_select = {{(WINDOW_DEPTH-1){1'b0}}, 1'b1} << read_index;

  // Write each entry through its own clock gates
  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_entry
    logic                  address_clk;
    logic                  grant_clk;
    logic [ADDR_BITS-1:0]  entry_address;
    logic [SLOT_BITS-1:0]  entry_slot;
    logic [GEN_BITS-1:0]   entry_gen;

    rgr_clock_gate u_address_gate (
      .clk(clk),
      .enable(address_select[entry]),
      .test_enable(scan_en),
      .gated_clk(address_clk)
    );

    rgr_clock_gate u_grant_gate (
      .clk(clk),
      .enable(grant_select[entry]),
      .test_enable(scan_en),
      .gated_clk(grant_clk)
    );

    always_ff @(posedge address_clk) begin
      entry_address <= address_data;
    end

    always_ff @(posedge grant_clk) begin
      entry_slot <= grant_slot;
      entry_gen <= grant_gen;
    end

    // Mask the entry into the leaves of the read tree
    assign read_tree[WINDOW_DEPTH-1+entry] = {entry_address, entry_slot, entry_gen}
                                           & {ENTRY_BITS{read_select[entry]}};
  end

  // Gather the selected entry with an OR tree, so the read costs one AND-OR per bit and entry
  for (genvar node = 0; node < WINDOW_DEPTH - 1; node++) begin : g_read_tree
    assign read_tree[node] = read_tree[2*node+1] | read_tree[2*node+2];
  end

  assign {read_addr, read_slot, read_gen} = read_tree[0];

  // Track replays outstanding; a new get clears its entry's bit, so no reset is needed
  assign busy_set_mask = {{(WINDOW_DEPTH-1){1'b0}}, busy_set} << busy_index;
  assign busy_clear_mask = ({{(WINDOW_DEPTH-1){1'b0}}, busy_clear} << busy_clear_index)
                         | address_select;

  always_ff @(posedge clk) begin
    busy_bits <= (busy_bits | busy_set_mask) & ~busy_clear_mask;
  end

  assign busy_select = {{(WINDOW_DEPTH-1){1'b0}}, 1'b1} << busy_index;
  assign busy = |(busy_bits & busy_select);

endmodule

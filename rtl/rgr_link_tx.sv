// Port link transmitter
module rgr_link_tx
  import rgr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                           clk,
  input  logic                           clk_half,
  input  logic                           clk_port,
  input  logic                           reset,
  input  logic                           held,
  input  logic [1:0]                     phase,

  // committed beat from the delivery engine
  input  logic                           beat_valid,
  input  logic [LINK_BITS-1:0]           beat_data,
  input  logic [INDEX_BITS-1:0]          beat_index,
  input  logic [1:0]                     beat_number,

  // shared event buses and this port's verdicts
  input  logic                           grant_valid,
  input  logic [PORT_BITS-1:0]           grant_port,
  input  logic [INDEX_BITS-1:0]          grant_index,
  input  logic [SLOT_BITS-1:0]           grant_slot,
  input  logic [GEN_BITS-1:0]            grant_gen,
  input  logic                           evict_valid,
  input  logic [PORT_BITS-1:0]           evict_port,
  input  logic [INDEX_BITS-1:0]          evict_index,
  input  logic [SLOT_BITS-1:0]           evict_slot,
  input  logic [GEN_BITS-1:0]            evict_gen,
  input  logic                           fill_valid,
  input  logic [PORT_BITS-1:0]           fill_port,
  input  logic [INDEX_BITS-1:0]          fill_index,
  input  logic                           verdict_valid,
  input  logic [INDEX_BITS-1:0]          verdict_index,
  input  logic [1:0]                     verdict_code,

  // link data to the partition
  output logic                           ld_valid,
  output logic [LINK_BITS-1:0]           ld_data,
  output logic [INDEX_BITS-1:0]          ld_index,
  output logic [1:0]                     ld_beat,

  // notice lanes to the partition
  output logic [LANES-1:0]               nt_grant_valid,
  output logic [LANES*INDEX_BITS-1:0]    nt_grant_index,
  output logic [LANES*SLOT_BITS-1:0]     nt_grant_slot,
  output logic [LANES*GEN_BITS-1:0]      nt_grant_gen,
  output logic [LANES-1:0]               nt_fill_valid,
  output logic [LANES*INDEX_BITS-1:0]    nt_fill_index,
  output logic [LANES-1:0]               nt_evict_valid,
  output logic [LANES*INDEX_BITS-1:0]    nt_evict_index,
  output logic [LANES*SLOT_BITS-1:0]     nt_evict_slot,
  output logic [LANES*GEN_BITS-1:0]      nt_evict_gen,
  output logic [LANES-1:0]               nt_verdict_valid,
  output logic [LANES*INDEX_BITS-1:0]    nt_verdict_index,
  output logic [LANES*2-1:0]             nt_verdict_code
);

  // Launch each beat on the falling edge of clk_half
  // The beat register in the delivery engine holds across this edge. These
  // flops take no reset, because the beat's valid bit is reset there.
  always_ff @(negedge clk_half) begin
    ld_valid <= beat_valid;
    ld_data <= beat_data;
    ld_index <= beat_index;
    ld_beat <= beat_number;
  end

  // Collect and launch the notices
  rgr_notice #(
    .PORT(PORT)
  ) u_notice (
    .clk(clk),
    .clk_port(clk_port),
    .reset(reset),
    .held(held),
    .phase(phase),
    .grant_valid(grant_valid),
    .grant_port(grant_port),
    .grant_index(grant_index),
    .grant_slot(grant_slot),
    .grant_gen(grant_gen),
    .evict_valid(evict_valid),
    .evict_port(evict_port),
    .evict_index(evict_index),
    .evict_slot(evict_slot),
    .evict_gen(evict_gen),
    .fill_valid(fill_valid),
    .fill_port(fill_port),
    .fill_index(fill_index),
    .verdict_valid(verdict_valid),
    .verdict_index(verdict_index),
    .verdict_code(verdict_code),
    .nt_grant_valid(nt_grant_valid),
    .nt_grant_index(nt_grant_index),
    .nt_grant_slot(nt_grant_slot),
    .nt_grant_gen(nt_grant_gen),
    .nt_fill_valid(nt_fill_valid),
    .nt_fill_index(nt_fill_index),
    .nt_evict_valid(nt_evict_valid),
    .nt_evict_index(nt_evict_index),
    .nt_evict_slot(nt_evict_slot),
    .nt_evict_gen(nt_evict_gen),
    .nt_verdict_valid(nt_verdict_valid),
    .nt_verdict_index(nt_verdict_index),
    .nt_verdict_code(nt_verdict_code)
  );

endmodule

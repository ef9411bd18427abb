// Port notice collector
module rgr_notice
  import rgr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                           clk,
  input  logic                           clk_port,
  input  logic                           reset,
  input  logic                           held,
  input  logic [1:0]                     phase,

  // shared event buses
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

  // this port's verdicts
  input  logic                           verdict_valid,
  input  logic [INDEX_BITS-1:0]          verdict_index,
  input  logic [1:0]                     verdict_code,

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

  localparam int GRANT_BITS = INDEX_BITS + SLOT_BITS + GEN_BITS;
  localparam int VERDICT_BITS = INDEX_BITS + 2;
  localparam logic [PORT_BITS-1:0] THIS_PORT = PORT_BITS'(PORT);

  // An eviction reaches the bus two cycles after its grant, and the grant
  // share of the bound is eight cycles up to the launch edge.
  localparam int EVICT_AGE_LIMIT = 5;

  logic [LANES-1:0]                   grant_lane_valid;
  logic [LANES-1:0][GRANT_BITS-1:0]   grant_lane_data;
  logic [LANES-1:0]                   evict_lane_valid;
  logic [LANES-1:0][GRANT_BITS-1:0]   evict_lane_data;
  logic [LANES-1:0]                   fill_lane_valid;
  logic [LANES-1:0][INDEX_BITS-1:0]   fill_lane_data;
  logic [LANES-1:0]                   verdict_lane_valid;
  logic [LANES-1:0][VERDICT_BITS-1:0] verdict_lane_data;

  // Collect this port's events
  // A port gets at most two grants and two verdicts in one bundle, because it
  // holds two credits of each, so one parked entry covers the frozen cycle.
  // Fills and evictions can come every core cycle, up to seven in a port cycle
  // that a held divider stretches, so four entries are parked.
  rgr_notice_lanes #(
    .WIDTH(GRANT_BITS),
    .PARK_DEPTH(1)
  ) u_grant_lanes (
    .clk(clk),
    .reset(reset),
    .held(held),
    .phase(phase),
    .in_valid(grant_valid && grant_port == THIS_PORT),
    .in_data({grant_gen, grant_slot, grant_index}),
    .lane_valid(grant_lane_valid),
    .lane_data(grant_lane_data)
  );

  rgr_notice_lanes #(
    .WIDTH(GRANT_BITS),
    .PARK_DEPTH(LANES),
    .AGE_LIMIT(EVICT_AGE_LIMIT)
  ) u_evict_lanes (
    .clk(clk),
    .reset(reset),
    .held(held),
    .phase(phase),
    .in_valid(evict_valid && evict_port == THIS_PORT),
    .in_data({evict_gen, evict_slot, evict_index}),
    .lane_valid(evict_lane_valid),
    .lane_data(evict_lane_data)
  );

  rgr_notice_lanes #(
    .WIDTH(INDEX_BITS),
    .PARK_DEPTH(LANES)
  ) u_fill_lanes (
    .clk(clk),
    .reset(reset),
    .held(held),
    .phase(phase),
    .in_valid(fill_valid && fill_port == THIS_PORT),
    .in_data(fill_index),
    .lane_valid(fill_lane_valid),
    .lane_data(fill_lane_data)
  );

  rgr_notice_lanes #(
    .WIDTH(VERDICT_BITS),
    .PARK_DEPTH(1)
  ) u_verdict_lanes (
    .clk(clk),
    .reset(reset),
    .held(held),
    .phase(phase),
    .in_valid(verdict_valid),
    .in_data({verdict_code, verdict_index}),
    .lane_valid(verdict_lane_valid),
    .lane_data(verdict_lane_data)
  );

  // Launch the lanes on the falling edge of clk_port
  // These flops take no reset. The lanes are reset clk_core flops that hold
  // their value across this edge.
  always_ff @(negedge clk_port) begin
    nt_grant_valid <= grant_lane_valid;
    nt_evict_valid <= evict_lane_valid;
    nt_fill_valid <= fill_lane_valid;
    nt_verdict_valid <= verdict_lane_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      {nt_grant_gen[lane*GEN_BITS +: GEN_BITS], nt_grant_slot[lane*SLOT_BITS +: SLOT_BITS],
       nt_grant_index[lane*INDEX_BITS +: INDEX_BITS]} <= grant_lane_data[lane];
      {nt_evict_gen[lane*GEN_BITS +: GEN_BITS], nt_evict_slot[lane*SLOT_BITS +: SLOT_BITS],
       nt_evict_index[lane*INDEX_BITS +: INDEX_BITS]} <= evict_lane_data[lane];
      nt_fill_index[lane*INDEX_BITS +: INDEX_BITS] <= fill_lane_data[lane];
      {nt_verdict_code[lane*2 +: 2], nt_verdict_index[lane*INDEX_BITS +: INDEX_BITS]}
        <= verdict_lane_data[lane];
    end
  end

endmodule

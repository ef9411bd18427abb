// Notice lanes of one kind
module rgr_notice_lanes
  import rgr_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int LANE_COUNT = LANES,
  parameter int PARK_DEPTH = 1,
  parameter int AGE_LIMIT = 0
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         held,
  input  logic [1:0]                   phase,
  input  logic                         in_valid,
  input  logic [WIDTH-1:0]             in_data,
  output logic [LANE_COUNT-1:0]             lane_valid,
  output logic [LANE_COUNT-1:0][WIDTH-1:0]  lane_data
);

  // Set once the reset has acted; the checks below judge nothing before it.
  // Only the checks read it, so synthesis removes it with them.
  logic reset_seen;

  logic                                freeze;
  logic                                refill;
  logic                                to_park;
  logic [LANE_COUNT:0]                      lane_count;
  logic [PARK_DEPTH:0]                 park_count;
  logic [LANE_COUNT-1:0]                    lane_write;
  logic [LANE_COUNT-1:0]                    lane_from_park;
  logic [LANE_COUNT-1:0]                    lane_valid_next;
  logic [PARK_DEPTH-1:0]               park_valid;
  logic [PARK_DEPTH-1:0][WIDTH-1:0]    park_data;
  logic [PARK_DEPTH-1:0]               park_write;
  logic [PARK_DEPTH-1:0]               park_valid_next;

  // Hold the lanes in the cycle that ends at the clk_port falling edge
  // The launch flops take the lanes at that edge, so the lanes must not change
  // there. Events of that cycle are parked, and the lanes are refilled from
  // the park at the end of the next cycle, in event order.
  assign freeze = phase == 2'd2;
  assign refill = phase == 2'd1;

  // Decode the lane and park counts, both filled from entry 0 upward
  always_comb begin
    for (int count = 0; count <= LANE_COUNT; count++) begin
      lane_count[count] = (count == 0 || lane_valid[(count + LANE_COUNT - 1) % LANE_COUNT])
                          && (count == LANE_COUNT || !lane_valid[count % LANE_COUNT]);
    end
    for (int count = 0; count <= PARK_DEPTH; count++) begin
      park_count[count] = (count == 0 || park_valid[(count + PARK_DEPTH - 1) % PARK_DEPTH])
                          && (count == PARK_DEPTH || !park_valid[count % PARK_DEPTH]);
    end
  end

  assign to_park = in_valid && !refill && (freeze || lane_valid[LANE_COUNT-1]);

  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (refill) begin
        lane_from_park[lane] = lane < PARK_DEPTH && park_valid[lane % PARK_DEPTH];
        lane_write[lane] = lane_from_park[lane]
                           || (lane <= PARK_DEPTH && in_valid && park_count[lane % (PARK_DEPTH + 1)]);
        lane_valid_next[lane] = lane_write[lane];
      end else begin
        lane_from_park[lane] = 1'b0;
        lane_write[lane] = in_valid && !freeze && lane_count[lane];
        lane_valid_next[lane] = lane_valid[lane] || lane_write[lane];
      end
    end
    for (int entry = 0; entry < PARK_DEPTH; entry++) begin
      if (refill) begin
        park_write[entry] = entry == 0 && PARK_DEPTH == LANE_COUNT && in_valid && park_count[PARK_DEPTH];
        park_valid_next[entry] = park_write[entry];
      end else begin
        park_write[entry] = to_park && park_count[entry];
        park_valid_next[entry] = park_valid[entry] || park_write[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      park_valid <= '0;
      if (!freeze) begin
        lane_valid <= '0;
      end
    end else begin
      lane_valid <= lane_valid_next;
      park_valid <= park_valid_next;
    end
  end

  // Load each lane and parked entry through its own clock gate
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    logic             lane_clock;
    logic [WIDTH-1:0] stored;

    rgr_clock_gate u_gate (
      .clk(clk),
      .enable(lane_write[lane]),
      .test_enable(scan_en),
      .gated_clk(lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      stored <= lane_from_park[lane] ? park_data[lane % PARK_DEPTH] : in_data;
    end

    assign lane_data[lane] = stored;
  end

  for (genvar entry = 0; entry < PARK_DEPTH; entry++) begin : g_park
    logic             park_clock;
    logic [WIDTH-1:0] stored;

    rgr_clock_gate u_gate (
      .clk(clk),
      .enable(park_write[entry]),
      .test_enable(scan_en),
      .gated_clk(park_clock)
    );

    always_ff @(posedge park_clock) begin
      stored <= in_data;
    end

    assign park_data[entry] = stored;
  end

  // Check that no event is lost
  assert property (@(posedge clk) disable iff (!reset_seen || reset) to_park |-> !park_valid[PARK_DEPTH-1]);

  // Check the age of the oldest event at launch
  // The age counts the core cycles, held ones aside, from the cycle in which
  // the event was on the bus to the launch cycle. These counters feed only the
  // assertion.
  if (AGE_LIMIT > 0) begin : g_age
    logic [3:0] lane_age;
    logic [3:0] park_age;
    logic [3:0] step;

    assign step = {3'd0, !held};

    always_ff @(posedge clk) begin
      if (refill) begin
        lane_age <= park_valid[0] ? park_age + step : step;
        park_age <= step;
      end else begin
        if (!lane_valid[0]) begin
          lane_age <= step;
        end else if (lane_age != 4'hf) begin
          lane_age <= lane_age + step;
        end
        if (!park_valid[0]) begin
          park_age <= step;
        end else if (park_age != 4'hf) begin
          park_age <= park_age + step;
        end
      end
    end

    assert property (@(posedge clk) disable iff (!reset_seen || reset)
                     (freeze && lane_valid[0]) |-> lane_age <= 4'(AGE_LIMIT));
  end

  // Every flop, the reset's own register too, starts from an unknown value, so the
  // checks wait until the reset has been active once
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end
endmodule

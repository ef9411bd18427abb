// Port get intake
module rgr_port_intake
  import rgr_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  localparam int IW = $clog2(WINDOW_DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // get stream
  input  logic                  get_valid,
  output logic                  get_ready,
  input  logic [HDR_BITS-1:0]   get_hdr,

  // window and tracker state
  input  logic [PSN_BITS-1:0]   sent_psn,
  input  logic [7:0]            fetch_ahead,
  input  logic                  entry_busy,
  input  logic                  fetch_ready,
  input  logic                  replay_ready,

  // classified head
  output logic [PSN_BITS-1:0]   expected_psn,
  output logic [IW-1:0]         head_index,
  output logic [ADDR_BITS-1:0]  head_addr,
  output logic                  take_new,
  output logic                  take_duplicate,
  output logic                  drop_duplicate,
  output logic                  drop_get,
  output logic                  gap_seen
);

  // Set once the reset has acted; the checks below judge nothing before it.
  // Only the checks read it, so synthesis removes it with them.
  logic reset_seen;

  // header queue
  logic                  ready_q;
  logic                  push;
  logic                  pop;
  logic                  incoming_bad;
  logic                  head_valid;
  logic                  head_free;
  logic                  head_load;
  logic                  head_clk;
  logic [PSN_BITS-1:0]   head_psn;
  logic                  head_bad;
  logic                  spare_valid;
  logic                  spare_valid_next;
  logic                  spare_load;
  logic                  spare_clk;
  logic [PSN_BITS-1:0]   spare_psn;
  logic [ADDR_BITS-1:0]  spare_addr;
  logic                  spare_bad;

  // classification
  logic [PSN_BITS-1:0]   expected;
  logic                  window_full;
  logic [PSN_BITS-1:0]   distance;
  logic [PSN_BITS-1:0]   behind;
  logic [IW:0]           since_sent;
  logic [PSN_BITS-1:0]   in_flight;
  logic                  is_new;
  logic                  is_gap;
  logic                  in_window;
  logic                  unsent;
  logic                  fetch_room;
  logic                  duplicate;

  assign get_ready = ready_q & rst_n;
  assign push = get_valid & get_ready;
  assign incoming_bad = (get_hdr[HDR_OPCODE_LSB +: HDR_OPCODE_BITS] != OPCODE_GET)
                      | (|get_hdr[HDR_BITS-1:HDR_OPCODE_LSB+HDR_OPCODE_BITS]);

  // Refill the head from the spare entry first, then from the pins
  assign head_free = !head_valid | pop;
  assign head_load = head_free & (spare_valid | push);
  assign spare_load = push & (spare_valid | !head_free);
  assign spare_valid_next = head_free ? (spare_valid & push) : (spare_valid | push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= !head_free | spare_valid | push;
      spare_valid <= spare_valid_next;
      ready_q <= !spare_valid_next;
    end
  end

  rgr_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  rgr_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_psn <= spare_valid ? spare_psn : get_hdr[HDR_PSN_LSB +: PSN_BITS];
    head_addr <= spare_valid ? spare_addr : get_hdr[HDR_ADDR_LSB +: ADDR_BITS];
    head_bad <= spare_valid ? spare_bad : incoming_bad;
  end

  always_ff @(posedge spare_clk) begin
    spare_psn <= get_hdr[HDR_PSN_LSB +: PSN_BITS];
    spare_addr <= get_hdr[HDR_ADDR_LSB +: ADDR_BITS];
    spare_bad <= incoming_bad;
  end

  // Classify the head against E
  assign distance = head_psn - expected;
  assign behind = ~distance;
  assign is_new = (head_psn == expected);
  assign is_gap = !is_new & !distance[PSN_BITS-1];
  assign in_window = (behind[PSN_BITS-1:IW] == '0)
                   & (window_full | (behind[IW-1:0] < expected[IW-1:0]));

  // Fetch-ahead never exceeds 56 lines, so E - S stays below the window and the
  // low IW + 1 bits decide whether a PSN's first response has left.
  assign since_sent = head_psn[IW:0] - sent_psn[IW:0];
  assign unsent = !since_sent[IW];
  assign in_flight = expected - sent_psn;
  assign fetch_room = in_flight <= {{(PSN_BITS-8){1'b0}}, fetch_ahead};

  // Decide the head's action
  assign duplicate = head_valid & !head_bad & in_window;
  assign take_new = head_valid & !head_bad & is_new & fetch_room & fetch_ready
                  & !(window_full & entry_busy);
  assign drop_duplicate = duplicate & (unsent | entry_busy);
  assign take_duplicate = duplicate & !unsent & !entry_busy & replay_ready;
  assign drop_get = head_valid & (head_bad | (!is_new & !in_window));
  assign gap_seen = head_valid & !head_bad & is_gap;
  assign pop = take_new | take_duplicate | drop_duplicate | drop_get;

  // Advance E
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
      window_full <= 1'b0;
    end else if (take_new) begin
      expected <= expected + 1'b1;
      window_full <= window_full | (&expected[IW-1:0]);
    end
  end

  assign expected_psn = expected;
  assign head_index = head_psn[IW-1:0];

  // Lines in flight stay below the window
  in_flight_bound: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) in_flight < PSN_BITS'(WINDOW_DEPTH));

  // Every flop, the reset's own register too, starts from an unknown value, so the
  // checks wait until the reset has been active once
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
endmodule

// Port response builder
module rgr_port_response
  import rgr_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  localparam int IW = $clog2(WINDOW_DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // link buffer
  input  logic [3:0]              written_beats,
  output logic [3:0]              read_beats,
  output logic [2:0]              read_pair,
  input  logic [2*LINK_BITS-1:0]  pair_data,
  input  logic [IW-1:0]           pair_index,

  // window position
  input  logic [PSN_BITS-1:0]     expected_psn,
  output logic [PSN_BITS-1:0]     sent_psn,

  // response stream
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [RSP_BITS-1:0]     rsp_data,
  output logic [PSN_BITS-1:0]     rsp_psn,
  output logic                    rsp_last,

  // link credits
  output logic [1:0]              lc_count,

  // line completion
  output logic                    line_done,
  output logic                    replay_done,
  output logic [IW-1:0]           replay_index
);

  // Set once the reset has acted; the checks below judge nothing before it.
  // Only the checks read it, so synthesis removes it with them.
  logic reset_seen;

  logic [3:0]           available;
  logic                 second_half;
  logic                 pair_ready;
  logic                 load;
  logic                 transfer;
  logic                 valid_q;
  logic                 line_new;
  logic                 data_clk;
  logic [PSN_BITS-IW-1:0] psn_high;
  logic [PSN_BITS-1:0]  sent_next;

  // Load a line's first half only when its second half is also here, so the
  // two beats leave back to back
  assign available = written_beats - read_beats;
  assign second_half = read_beats[1];
  assign pair_ready = second_half ? (available >= 4'd2) : (available >= 4'd4);
  assign load = pair_ready & (!valid_q | rsp_ready);
  assign transfer = rsp_valid & rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      read_beats <= '0;
      read_pair <= 3'b001;
      lc_count <= '0;
    end else begin
      valid_q <= load | (valid_q & !rsp_ready);
      lc_count <= transfer ? 2'd2 : 2'd0;
      if (load) begin
        read_beats <= read_beats + 4'd2;
        read_pair <= {read_pair[1:0], read_pair[2]};
      end
    end
  end

  assign rsp_valid = valid_q & rst_n;

  // Widen two link beats into one response beat
  rgr_clock_gate u_data_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    rsp_data <= pair_data;
  end

  // Reset the last-beat flag so that it is known from reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_last <= 1'b0;
    end else if (load) begin
      rsp_last <= second_half;
    end
  end

  // Find the line's PSN in the window below E; its entry is not reused while the
  // line is outstanding. The next line to send is new, every other one a replay,
  // counting a new line that leaves at this same edge.
  assign sent_next = sent_psn + {{(PSN_BITS-1){1'b0}}, line_done & line_new};
  assign psn_high = expected_psn[PSN_BITS-1:IW] - {{(PSN_BITS-IW-1){1'b0}}, pair_index >= expected_psn[IW-1:0]};

  always_ff @(posedge clk) begin
    if (load & !second_half) begin
      rsp_psn <= {psn_high, pair_index};
      line_new <= (pair_index == sent_next[IW-1:0]) & (sent_next[IW-1:0] != expected_psn[IW-1:0]);
      replay_index <= pair_index;
    end
  end

  // Retire lines
  assign line_done = transfer & rsp_last;
  assign replay_done = line_done & !line_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_psn <= '0;
    end else begin
      sent_psn <= sent_next;
    end
  end

  // New lines leave in PSN order
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(line_done && line_new) || (rsp_psn == sent_psn));
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) available <= 4'(LINK_CREDITS - 2));

  // Every flop, the reset's own register too, starts from an unknown value, so the
  // checks wait until the reset has been active once
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
endmodule

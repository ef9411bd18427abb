// Merganser-RGR port partition
module rgr_port
  import rgr_pkg::*;
#(
  parameter int WINDOW_DEPTH = PORT_WINDOW_DEPTH,
  localparam int IW = $clog2(WINDOW_DEPTH)
) (
  // clocks, reset and scan
  input  logic                     clk_half,
  input  logic                     clk_port,
  input  logic                     rst_n,
  input  logic                     scan_mode,
  input  logic                     scan_en,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out,

  // get requests
  input  logic                     get_valid,
  output logic                     get_ready,
  input  logic [HDR_BITS-1:0]      get_hdr,

  // responses
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [RSP_BITS-1:0]      rsp_data,
  output logic [PSN_BITS-1:0]      rsp_psn,
  output logic                     rsp_last,

  // acknowledgements
  output logic                     ack_valid,
  input  logic                     ack_ready,
  output logic                     ack_nak,
  output logic [PSN_BITS-1:0]      ack_psn,

  // fabric requests to the top
  output logic                     fq_valid,
  output logic [ADDR_BITS-1:0]     fq_addr,
  output logic [IW-1:0]            fq_index,

  // delivery and replay requests to the top
  output logic                     dq_valid,
  output logic [SLOT_BITS-1:0]     dq_slot,
  output logic [GEN_BITS-1:0]      dq_gen,
  output logic [IW-1:0]            dq_index,
  output logic                     dq_restart,

  // notice lanes from the top
  input  logic [FQ_CREDITS-1:0]           nt_grant_valid,
  input  logic [FQ_CREDITS*IW-1:0]        nt_grant_index,
  input  logic [FQ_CREDITS*SLOT_BITS-1:0] nt_grant_slot,
  input  logic [FQ_CREDITS*GEN_BITS-1:0]  nt_grant_gen,
  input  logic [LANES-1:0]                nt_fill_valid,
  input  logic [LANES*IW-1:0]             nt_fill_index,
  input  logic [LANES-1:0]                nt_evict_valid,
  input  logic [LANES*SLOT_BITS-1:0]      nt_evict_slot,
  input  logic [DQ_CREDITS-1:0]           nt_verdict_valid,
  input  logic [DQ_CREDITS*2-1:0]         nt_verdict_code,

  // link data from the top, on clk_half
  input  logic                     ld_valid,
  input  logic [LINK_BITS-1:0]     ld_data,
  input  logic [IW-1:0]            ld_index,

  // link credits to the top
  output logic [1:0]               lc_count,

  // register bus
  input  logic                     rg_valid,
  input  logic                     rg_we,
  input  logic [3:0]               rg_addr,
  input  logic [31:0]              rg_wdata,
  output logic                     rg_ack,
  output logic [31:0]              rg_rdata
);

  // intake
  logic [PSN_BITS-1:0]   expected_psn;
  logic [IW-1:0]         head_index;
  logic [ADDR_BITS-1:0]  head_addr;
  logic                  take_new;
  logic                  take_duplicate;
  logic                  drop_duplicate;
  logic                  drop_get;
  logic                  gap_seen;

  // window and tracker
  logic                  entry_busy;
  logic                  fetch_ready;
  logic                  replay_ready;
  logic                  grant_write;
  logic [IW-1:0]         grant_index;
  logic [SLOT_BITS-1:0]  grant_slot;
  logic [GEN_BITS-1:0]   grant_gen;
  logic [IW-1:0]         read_index;
  logic [ADDR_BITS-1:0]  read_addr;
  logic [SLOT_BITS-1:0]  read_slot;
  logic [GEN_BITS-1:0]   read_gen;
  logic [SLOT_BITS-1:0]  check_slot;
  logic                  check_owned;
  logic [DQ_CREDITS-1:0] served_valid;
  logic [DQ_CREDITS*SLOT_BITS-1:0] served_slot;
  logic [7:0]            fetch_ahead;
  logic [15:0]           fetch_latency;

  // link and response
  logic [3:0]            written_beats;
  logic [3:0]            read_beats;
  logic [2:0]            read_pair;
  logic [2*LINK_BITS-1:0] pair_data;
  logic [IW-1:0]         pair_index;
  logic [PSN_BITS-1:0]   sent_psn;
  logic                  line_done;
  logic                  replay_done;
  logic [IW-1:0]         replay_index;

  // registers
  logic [7:0]            ack_count;
  logic [15:0]           ack_timer;
  logic                  count_refetch;
  logic [2:0]            count_replay;
  logic                  count_nak;

  // Register the reset once; rst_n is already synchronous to clk_port
  logic                  reset_n;

  always_ff @(posedge clk_port) begin
    reset_n <= rst_n;
  end

  // Leave scan chains to the flow
  assign scan_out = '0;

  rgr_port_intake #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_intake (
    .clk(clk_port),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .get_valid(get_valid),
    .get_ready(get_ready),
    .get_hdr(get_hdr),
    .sent_psn(sent_psn),
    .fetch_ahead(fetch_ahead),
    .entry_busy(entry_busy),
    .fetch_ready(fetch_ready),
    .replay_ready(replay_ready),
    .expected_psn(expected_psn),
    .head_index(head_index),
    .head_addr(head_addr),
    .take_new(take_new),
    .take_duplicate(take_duplicate),
    .drop_duplicate(drop_duplicate),
    .drop_get(drop_get),
    .gap_seen(gap_seen)
  );

  rgr_port_window #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_window (
    .clk(clk_port),
    .scan_en(scan_en),
    .address_write(take_new),
    .address_index(head_index),
    .address_data(head_addr),
    .grant_write(grant_write),
    .grant_index(grant_index),
    .grant_slot(grant_slot),
    .grant_gen(grant_gen),
    .read_index(read_index),
    .read_addr(read_addr),
    .read_slot(read_slot),
    .read_gen(read_gen),
    .busy_index(head_index),
    .busy_set(take_duplicate),
    .busy_clear(replay_done),
    .busy_clear_index(replay_index),
    .busy(entry_busy)
  );

  rgr_port_owned u_owned (
    .clk(clk_port),
    .rst_n(reset_n),
    .nt_evict_valid(nt_evict_valid),
    .nt_evict_slot(nt_evict_slot),
    .served_valid(served_valid),
    .served_slot(served_slot),
    .check_slot(check_slot),
    .check_owned(check_owned)
  );

  rgr_port_tracker #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_tracker (
    .clk(clk_port),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .take_new(take_new),
    .take_duplicate(take_duplicate),
    .head_index(head_index),
    .head_addr(head_addr),
    .fetch_ready(fetch_ready),
    .replay_ready(replay_ready),
    .grant_write(grant_write),
    .grant_index(grant_index),
    .grant_slot(grant_slot),
    .grant_gen(grant_gen),
    .read_index(read_index),
    .read_addr(read_addr),
    .read_slot(read_slot),
    .read_gen(read_gen),
    .check_slot(check_slot),
    .check_owned(check_owned),
    .served_valid(served_valid),
    .served_slot(served_slot),
    .line_done(line_done),
    .fq_valid(fq_valid),
    .fq_addr(fq_addr),
    .fq_index(fq_index),
    .dq_valid(dq_valid),
    .dq_slot(dq_slot),
    .dq_gen(dq_gen),
    .dq_index(dq_index),
    .dq_restart(dq_restart),
    .nt_grant_valid(nt_grant_valid),
    .nt_grant_index(nt_grant_index),
    .nt_grant_slot(nt_grant_slot),
    .nt_grant_gen(nt_grant_gen),
    .nt_fill_valid(nt_fill_valid),
    .nt_fill_index(nt_fill_index),
    .nt_verdict_valid(nt_verdict_valid),
    .nt_verdict_code(nt_verdict_code),
    .fetch_ahead(fetch_ahead),
    .fetch_latency(fetch_latency),
    .count_refetch(count_refetch),
    .count_replay(count_replay)
  );

  rgr_port_link_rx #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_link_rx (
    .clk_half(clk_half),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .ld_valid(ld_valid),
    .ld_data(ld_data),
    .ld_index(ld_index),
    .written_beats(written_beats),
    .read_pair(read_pair),
    .pair_data(pair_data),
    .pair_index(pair_index)
  );

  rgr_port_response #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_response (
    .clk(clk_port),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .written_beats(written_beats),
    .read_beats(read_beats),
    .read_pair(read_pair),
    .pair_data(pair_data),
    .pair_index(pair_index),
    .expected_psn(expected_psn),
    .sent_psn(sent_psn),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_psn(rsp_psn),
    .rsp_last(rsp_last),
    .lc_count(lc_count),
    .line_done(line_done),
    .replay_done(replay_done),
    .replay_index(replay_index)
  );

  rgr_port_coalescer u_coalescer (
    .clk(clk_port),
    .rst_n(reset_n),
    .expected_psn(expected_psn),
    .take_new(take_new),
    .gap_seen(gap_seen),
    .ack_count(ack_count),
    .ack_timer(ack_timer),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_nak(ack_nak),
    .ack_psn(ack_psn),
    .count_nak(count_nak)
  );

  rgr_port_regs u_regs (
    .clk(clk_port),
    .rst_n(reset_n),
    .rg_valid(rg_valid),
    .rg_we(rg_we),
    .rg_addr(rg_addr),
    .rg_wdata(rg_wdata),
    .rg_ack(rg_ack),
    .rg_rdata(rg_rdata),
    .expected_psn(expected_psn),
    .fetch_ahead(fetch_ahead),
    .fetch_latency(fetch_latency),
    .count_get(take_new),
    .count_duplicate(take_duplicate | drop_duplicate),
    .count_dup_drop(drop_duplicate),
    .count_replay(count_replay),
    .count_refetch(count_refetch),
    .count_nak(count_nak),
    .count_drop(drop_get),
    .ack_count(ack_count),
    .ack_timer(ack_timer)
  );

  // Link beats never overrun the buffer
  // The check waits until the reset has been active once, since every flop, the
  // reset's own register too, starts from an unknown value. Only the check reads
  // the flag, so synthesis removes it with the check.
  logic reset_seen;
  assert property (@(posedge clk_half) disable iff (!reset_seen || !reset_n) !ld_valid || (4'(written_beats - read_beats) < 4'(LINK_CREDITS - 2)));

  initial reset_seen = 1'b0;
  always @(posedge clk_half) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end
endmodule

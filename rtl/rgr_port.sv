// Merganser-RGR port partition
module rgr_port
  import rgr_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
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
  input  logic [LANES-1:0]           nt_grant_valid,
  input  logic [LANES*IW-1:0]        nt_grant_index,
  input  logic [LANES*SLOT_BITS-1:0] nt_grant_slot,
  input  logic [LANES*GEN_BITS-1:0]  nt_grant_gen,
  input  logic [LANES-1:0]           nt_fill_valid,
  input  logic [LANES*IW-1:0]        nt_fill_index,
  input  logic [LANES-1:0]           nt_evict_valid,
  input  logic [LANES*IW-1:0]        nt_evict_index,
  input  logic [LANES*SLOT_BITS-1:0] nt_evict_slot,
  input  logic [LANES*GEN_BITS-1:0]  nt_evict_gen,
  input  logic [LANES-1:0]           nt_verdict_valid,
  input  logic [LANES*IW-1:0]        nt_verdict_index,
  input  logic [LANES*2-1:0]         nt_verdict_code,

  // link data from the top, on clk_half
  input  logic                     ld_valid,
  input  logic [LINK_BITS-1:0]     ld_data,
  input  logic [IW-1:0]            ld_index,
  input  logic [1:0]               ld_beat,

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

endmodule

// Merganser-RGR top
module rgr_top
  import rgr_pkg::*;
(
  // clocks, resets and sync
  input  logic clk_core,
  input  logic clk_mgmt,
  input  logic scan_clk,
  input  logic div_sync,
  input  logic rst_n,
  input  logic rst_mgmt_n,

  // scan
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  // register port
  input  logic mgmt_req,
  input  logic mgmt_we,
  input  logic [15:0] mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic mgmt_ack,
  output logic [31:0] mgmt_rdata,
  // fabric port
  output logic fab_req_valid,
  input  logic fab_req_ready,
  output logic [ADDR_BITS-1:0] fab_req_addr,
  output logic [TAG_BITS-1:0] fab_req_tag,
  input  logic fab_rsp_valid,
  input  logic [TAG_BITS-1:0] fab_rsp_tag,
  input  logic [LINE_BITS-1:0] fab_rsp_data,

  // port 0
  input  logic p0_get_valid,
  output logic p0_get_ready,
  input  logic [HDR_BITS-1:0] p0_get_hdr,
  output logic p0_rsp_valid,
  input  logic p0_rsp_ready,
  output logic [RSP_BITS-1:0] p0_rsp_data,
  output logic [PSN_BITS-1:0] p0_rsp_psn,
  output logic p0_rsp_last,
  output logic p0_ack_valid,
  input  logic p0_ack_ready,
  output logic p0_ack_nak,
  output logic [PSN_BITS-1:0] p0_ack_psn,

  // port 1
  input  logic p1_get_valid,
  output logic p1_get_ready,
  input  logic [HDR_BITS-1:0] p1_get_hdr,
  output logic p1_rsp_valid,
  input  logic p1_rsp_ready,
  output logic [RSP_BITS-1:0] p1_rsp_data,
  output logic [PSN_BITS-1:0] p1_rsp_psn,
  output logic p1_rsp_last,
  output logic p1_ack_valid,
  input  logic p1_ack_ready,
  output logic p1_ack_nak,
  output logic [PSN_BITS-1:0] p1_ack_psn,

  // port 2
  input  logic p2_get_valid,
  output logic p2_get_ready,
  input  logic [HDR_BITS-1:0] p2_get_hdr,
  output logic p2_rsp_valid,
  input  logic p2_rsp_ready,
  output logic [RSP_BITS-1:0] p2_rsp_data,
  output logic [PSN_BITS-1:0] p2_rsp_psn,
  output logic p2_rsp_last,
  output logic p2_ack_valid,
  input  logic p2_ack_ready,
  output logic p2_ack_nak,
  output logic [PSN_BITS-1:0] p2_ack_psn,

  // port 3
  input  logic p3_get_valid,
  output logic p3_get_ready,
  input  logic [HDR_BITS-1:0] p3_get_hdr,
  output logic p3_rsp_valid,
  input  logic p3_rsp_ready,
  output logic [RSP_BITS-1:0] p3_rsp_data,
  output logic [PSN_BITS-1:0] p3_rsp_psn,
  output logic p3_rsp_last,
  output logic p3_ack_valid,
  input  logic p3_ack_ready,
  output logic p3_ack_nak,
  output logic [PSN_BITS-1:0] p3_ack_psn,

  // port 4
  input  logic p4_get_valid,
  output logic p4_get_ready,
  input  logic [HDR_BITS-1:0] p4_get_hdr,
  output logic p4_rsp_valid,
  input  logic p4_rsp_ready,
  output logic [RSP_BITS-1:0] p4_rsp_data,
  output logic [PSN_BITS-1:0] p4_rsp_psn,
  output logic p4_rsp_last,
  output logic p4_ack_valid,
  input  logic p4_ack_ready,
  output logic p4_ack_nak,
  output logic [PSN_BITS-1:0] p4_ack_psn,

  // port 5
  input  logic p5_get_valid,
  output logic p5_get_ready,
  input  logic [HDR_BITS-1:0] p5_get_hdr,
  output logic p5_rsp_valid,
  input  logic p5_rsp_ready,
  output logic [RSP_BITS-1:0] p5_rsp_data,
  output logic [PSN_BITS-1:0] p5_rsp_psn,
  output logic p5_rsp_last,
  output logic p5_ack_valid,
  input  logic p5_ack_ready,
  output logic p5_ack_nak,
  output logic [PSN_BITS-1:0] p5_ack_psn,

  // port 6
  input  logic p6_get_valid,
  output logic p6_get_ready,
  input  logic [HDR_BITS-1:0] p6_get_hdr,
  output logic p6_rsp_valid,
  input  logic p6_rsp_ready,
  output logic [RSP_BITS-1:0] p6_rsp_data,
  output logic [PSN_BITS-1:0] p6_rsp_psn,
  output logic p6_rsp_last,
  output logic p6_ack_valid,
  input  logic p6_ack_ready,
  output logic p6_ack_nak,
  output logic [PSN_BITS-1:0] p6_ack_psn,

  // port 7
  input  logic p7_get_valid,
  output logic p7_get_ready,
  input  logic [HDR_BITS-1:0] p7_get_hdr,
  output logic p7_rsp_valid,
  input  logic p7_rsp_ready,
  output logic [RSP_BITS-1:0] p7_rsp_data,
  output logic [PSN_BITS-1:0] p7_rsp_psn,
  output logic p7_rsp_last,
  output logic p7_ack_valid,
  input  logic p7_ack_ready,
  output logic p7_ack_nak,
  output logic [PSN_BITS-1:0] p7_ack_psn
);

endmodule

// Replay buffer bank
module rgr_bank_ram
  import rgr_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ROW_BITS-1:0]  address,
  input  logic [LINK_BITS-1:0] write_data,
  output logic [LINK_BITS-1:0] read_data
);

  fakeram7_256x256 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule

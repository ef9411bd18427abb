// Reset synchronizer
module rgr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_n;
  logic released;

  // Clear the first stage and set the second, both asynchronously. The
  // second stage's QN then reads 0 in reset and 1 two edges after release.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_in_n),
    .SETN(1'b1),
    .QN(first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_n),
    .RESETN(1'b1),
    .SETN(rst_in_n),
    .QN(released)
  );

  // Hold the reset released in scan mode
  assign rst_out_n = released | scan_mode;

endmodule

// Two-flop synchronizer
module rgr_sync_flops (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_n;

  // Chain two inverting flops, so the output keeps the input's polarity
  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(d),
    .QN(first_n)
  );

  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_n),
    .QN(q)
  );

endmodule

// Static clock multiplexer
module rgr_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The select changes only with the mode, while no flop behind the mux is
  // expected to capture, so no glitch-free switch is needed. With the select
  // held, the unselected AND term stays at 0 and the AO22 passes each edge
  // without a hazard.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_a),
    .A2(select_n),
    .B1(clk_b),
    .B2(select),
    .Y(clk_out)
  );

endmodule

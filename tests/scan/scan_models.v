// Own models for the scan shift simulation

`timescale 1ns/1ps

// Clock gate, which the Liberty reader leaves out: a latch open while the
// clock is low, holding the enable or the test enable for the high phase
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enabled;

  always @* begin
    if (!CLK) enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;
endmodule

// Lockup latch, open while the clock is low
// Its output follows after a delay, so that a falling-edge flop on the same
// clock takes the value held before the edge, as the hardware does.
module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input  D;
  input  CLK;

  reg held;

  always @* begin
    if (!CLK) held = D;
  end

  assign #0.02 Q = held;
endmodule

// Larger clock gates and lockup latches, which repair may choose
// Each takes the function and delay of the smallest size.
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input  D;
  input  CLK;

  DLLx1_ASAP7_75t_R latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input  D;
  input  CLK;

  DLLx1_ASAP7_75t_R latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

// SRAM black boxes
// The macros hold no scan state, so their outputs are left unknown.
module fakeram7_256x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [255:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [255:0] wd_in;
  input          clk;
  input          ce_in;

  assign rd_out = 'x;
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;

  assign rd_out = 'x;
endmodule

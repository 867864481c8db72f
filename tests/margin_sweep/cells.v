// Kit cells of the RTL, for the margin sweep

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module OR2x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = A | B;

endmodule

// Behavioural stand-ins of the three kit cells that the RTL instantiates, for the
// four-state reset simulation in Icarus only. They model function, not timing, and
// are not the kit's own views.

// Clock gate: the enable latch is open while CLK is low
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

// Buffer
module BUFx4_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = A;

endmodule

// Flop with asynchronous clear and set, inverted output
module DFFASRHQNx1_ASAP7_75t_R (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state;

  // An unknown clear or set gives an unknown state rather than the D value
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (RESETN === 1'b0)
      state <= 1'b0;
    else if (SETN === 1'b0)
      state <= 1'b1;
    else if (RESETN !== 1'b1 || SETN !== 1'b1)
      state <= 1'bx;
    else
      state <= D;

  assign QN = ~state;

endmodule

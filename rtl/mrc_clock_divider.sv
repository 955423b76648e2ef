// Divide-by-two of core_clk, the source of upd_clk.
module mrc_clock_divider (
  input  logic clk,
  input  logic rst,
  output logic upd_clk
);

  logic rst_last;

  (* keep *)
  logic divide;

  always_ff @(posedge clk)
    rst_last <= rst;

  // The flop toggles through a reset and is loaded with zero in the first cycle
  // after it. This only lengthens a phase, and it gives the clock a known phase in
  // a four-state simulation.
  always_ff @(posedge clk)
    if (rst_last && !rst)
      divide <= 1'b0;
    else
      divide <= ~divide;

  mrc_clock_buffer u_buffer (
    .clk_in  (divide),
    .clk_out (upd_clk)
  );

endmodule

// Divide-by-two of core_clk, the source of upd_clk.
module mrc_clock_divider (
  input  logic clk,
  input  logic rst,
  output logic upd_clk,
  output logic upd_rise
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

  // High in each cycle that ends with a rising edge of upd_clk: the complement of
  // divide, kept in a register of its own so that the clock net carries no data
  // load. It tells the update lanes at which core edges to load a beat.
  always_ff @(posedge clk)
    if (rst_last && !rst)
      upd_rise <= 1'b1;
    else
      upd_rise <= divide;

  mrc_clock_buffer u_buffer (
    .clk_in  (divide),
    .clk_out (upd_clk)
  );

endmodule

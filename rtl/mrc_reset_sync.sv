// Reset synchronizer: asserted asynchronously, released after two edges of clk
module mrc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic first_qn;
  logic second_qn;

  // The kit cell has only an inverted output, so QN is 1 while the reset is
  // asserted and each stage feeds the next through an inverter.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (~first_qn),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  assign rst_n_sync = ~second_qn;

endmodule

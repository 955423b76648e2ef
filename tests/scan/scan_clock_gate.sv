// Behavioural clock gate for the scan shift simulation only. It stands in for the
// kit's ICG cells, whose own model needs timing checks that Verilator does not run.
module scan_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Enable latch, open while the clock is low
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

// SAIF dump of the design over the bench's power window, bound into mrc_tb
`timescale 1ns/1ps

module idle_power_window (
  input real window_start_ns,
  input real window_end_ns
);

  string file;
  bit    dumping;

  // Without +saif the bench runs to its end as usual
  initial
    dumping = $value$plusargs("saif=%s", file);

  // $dumpoff has no effect on a SAIF dump here, so the run ends with the window.
  // The SAIF counts from time zero, which the script takes off again.
  always @(window_start_ns)
    if (dumping && window_start_ns > 0.0) begin
      $dumpfile(file);
      $dumpvars(0, mrc_tb.dut);
      $display("POWER window_start_ns %0.3f", $realtime);
    end

  always @(window_end_ns)
    if (dumping && window_end_ns > 0.0) begin
      $display("POWER window_end_ns %0.3f", $realtime);
      $finish;
    end

endmodule

bind mrc_tb idle_power_window u_power_window (
  .window_start_ns (win_lo_ns),
  .window_end_ns   (win_hi_ns)
);

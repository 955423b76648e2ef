// Update lane of one subchannel: a beat register on the core clock and output
// registers at the pins on the falling edge of upd_clk, with the forwarded clock.
// Each beat is held two core cycles, from a rising edge of upd_clk, so exactly one
// falling edge samples it, one core cycle after it was loaded.
module mrc_update_lane (
  input  logic        clk,
  input  logic        upd_clk,
  input  logic        upd_rise,
  input  logic        rst,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [15:0] beat_data,
  output logic        upd_clk_out,
  output logic        upd_valid,
  output logic [15:0] upd_data
);

  // Unit clock gate
  // Open from the first cycle of a stream, on the incoming valid, and while a beat
  // is held.
  logic gated_clk;
  logic lane_valid;

  mrc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (rst | beat_valid | lane_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Beat register
  // It loads only at the core edges at which upd_clk rises, so each beat is held
  // across the next falling edge, which the output registers take, and no register
  // on upd_clk samples it at an edge at which it changes. Each incoming beat lasts
  // two cycles, so exactly one of its two edges is a load edge.
  logic [15:0] lane_data;

  always_ff @(posedge gated_clk)
    if (rst)
      lane_valid <= 1'b0;
    else if (upd_rise)
      lane_valid <= beat_valid;

  always_ff @(posedge gated_clk)
    if (upd_rise && beat_valid)
      lane_data <= beat_data;

  // Update domain reset
  logic upd_rst_n_sync;
  logic upd_reset;

  mrc_reset_sync u_upd_reset_sync (
    .clk         (upd_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (upd_rst_n_sync)
  );

  always_ff @(posedge upd_clk)
    upd_reset <= ~upd_rst_n_sync;

  // Output registers at the pins
  // Launched on the falling edge so that the data change half a period away from
  // the forwarded rising edge.
  always_ff @(negedge upd_clk)
    if (upd_reset) begin
      upd_valid <= 1'b0;
      upd_data  <= '0;
    end else begin
      upd_valid <= lane_valid;
      upd_data  <= lane_valid ? lane_data : 16'd0;
    end

  mrc_clock_buffer u_clock_out (
    .clk_in  (upd_clk),
    .clk_out (upd_clk_out)
  );

endmodule

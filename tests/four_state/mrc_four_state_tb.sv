`timescale 1ns/1ps
// Four-state reset check of mrc: no output may be unknown after the resets
module mrc_four_state_tb;

  localparam real CORE_HALF_NS      = 0.625;
  localparam real MON_HALF_NS       = 1.25;
  localparam real SAMPLE_NS         = 0.25;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  MON_RESET_CYCLES  = 8;
  localparam int  SETTLE_CYCLES     = 8;
  localparam int  IDLE_CYCLES       = 400;
  localparam int  OUTPUTS           = 22;

  // Clocks
  logic       core_clk = 1'b0;
  logic [3:0] mon_clk  = '0;

  always #CORE_HALF_NS core_clk = ~core_clk;

  // Each monitor clock runs at its own phase, as the lanes are mesochronous
  for (genvar lane = 0; lane < 4; lane++) begin : g_mon_clock
    initial begin
      #(0.2 + 0.55 * lane);
      forever #MON_HALF_NS mon_clk[lane] = ~mon_clk[lane];
    end
  end

  // Inputs
  // Resets and data start unknown. The valids and readies stay low, so nothing
  // that a transfer would load can hide a flop that the reset missed.
  logic        core_rst_n = 1'bx;
  logic [3:0]  mon_rst_n  = 4'bxxxx;
  logic        hdr_valid  = 1'b0;
  logic [63:0] hdr_data   = 'x;
  logic [7:0]  ref_active = '0;
  logic [3:0]  rel_ready  = '0;
  logic [3:0]  mon_valid  = '0;
  logic [15:0] mon_data   = 'x;
  logic        scan_en    = 1'b0;
  logic [20:0] scan_in    = 'x;

  // Outputs
  logic        hdr_ready;
  logic        rel0_valid;
  logic        rel1_valid;
  logic        rel2_valid;
  logic        rel3_valid;
  logic [63:0] rel0_data;
  logic [63:0] rel1_data;
  logic [63:0] rel2_data;
  logic [63:0] rel3_data;
  logic        upd_clk0;
  logic        upd_clk1;
  logic        upd_clk2;
  logic        upd_clk3;
  logic        upd_valid0;
  logic        upd_valid1;
  logic        upd_valid2;
  logic        upd_valid3;
  logic [15:0] upd_data0;
  logic [15:0] upd_data1;
  logic [15:0] upd_data2;
  logic [15:0] upd_data3;
  logic [20:0] scan_out;

  mrc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_ready  (hdr_ready),
    .ref_active (ref_active),
    .rel0_valid (rel0_valid),
    .rel0_data  (rel0_data),
    .rel0_ready (rel_ready[0]),
    .rel1_valid (rel1_valid),
    .rel1_data  (rel1_data),
    .rel1_ready (rel_ready[1]),
    .rel2_valid (rel2_valid),
    .rel2_data  (rel2_data),
    .rel2_ready (rel_ready[2]),
    .rel3_valid (rel3_valid),
    .rel3_data  (rel3_data),
    .rel3_ready (rel_ready[3]),
    .mon_clk0   (mon_clk[0]),
    .mon_clk1   (mon_clk[1]),
    .mon_clk2   (mon_clk[2]),
    .mon_clk3   (mon_clk[3]),
    .mon_rst_n0 (mon_rst_n[0]),
    .mon_rst_n1 (mon_rst_n[1]),
    .mon_rst_n2 (mon_rst_n[2]),
    .mon_rst_n3 (mon_rst_n[3]),
    .mon_valid0 (mon_valid[0]),
    .mon_valid1 (mon_valid[1]),
    .mon_valid2 (mon_valid[2]),
    .mon_valid3 (mon_valid[3]),
    .mon_data0  (mon_data),
    .mon_data1  (mon_data),
    .mon_data2  (mon_data),
    .mon_data3  (mon_data),
    .upd_clk0   (upd_clk0),
    .upd_clk1   (upd_clk1),
    .upd_clk2   (upd_clk2),
    .upd_clk3   (upd_clk3),
    .upd_valid0 (upd_valid0),
    .upd_valid1 (upd_valid1),
    .upd_valid2 (upd_valid2),
    .upd_valid3 (upd_valid3),
    .upd_data0  (upd_data0),
    .upd_data1  (upd_data1),
    .upd_data2  (upd_data2),
    .upd_data3  (upd_data3),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Unknown outputs
  // Each output is reduced on its own and compared with ===, because $isunknown
  // over a concatenation gave false reports in this Icarus version.
  string names [OUTPUTS];
  logic  parity [OUTPUTS];
  real   last_unknown_ns [OUTPUTS];
  bit    flagged [OUTPUTS];
  bit    checking = 1'b0;
  int    unknown_outputs = 0;
  int    errors = 0;
  real   release_ns = 0.0;

  initial begin
    names = '{"hdr_ready", "rel0_valid", "rel1_valid", "rel2_valid", "rel3_valid",
              "rel0_data", "rel1_data", "rel2_data", "rel3_data",
              "upd_clk0", "upd_clk1", "upd_clk2", "upd_clk3",
              "upd_valid0", "upd_valid1", "upd_valid2", "upd_valid3",
              "upd_data0", "upd_data1", "upd_data2", "upd_data3", "scan_out"};
    for (int index = 0; index < OUTPUTS; index++)
      last_unknown_ns[index] = -1.0;
  end

  always begin
    #SAMPLE_NS;
    parity[0]  = ^hdr_ready;
    parity[1]  = ^rel0_valid;
    parity[2]  = ^rel1_valid;
    parity[3]  = ^rel2_valid;
    parity[4]  = ^rel3_valid;
    parity[5]  = ^rel0_data;
    parity[6]  = ^rel1_data;
    parity[7]  = ^rel2_data;
    parity[8]  = ^rel3_data;
    parity[9]  = ^upd_clk0;
    parity[10] = ^upd_clk1;
    parity[11] = ^upd_clk2;
    parity[12] = ^upd_clk3;
    parity[13] = ^upd_valid0;
    parity[14] = ^upd_valid1;
    parity[15] = ^upd_valid2;
    parity[16] = ^upd_valid3;
    parity[17] = ^upd_data0;
    parity[18] = ^upd_data1;
    parity[19] = ^upd_data2;
    parity[20] = ^upd_data3;
    parity[21] = ^scan_out;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (parity[index] === 1'bx) begin
        last_unknown_ns[index] = $realtime;
        if (checking && !flagged[index]) begin
          flagged[index] = 1'b1;
          unknown_outputs++;
          $display("UNKNOWN %s at %0.2f ns, %0.2f ns after core_rst_n rose",
                   names[index], $realtime, $realtime - release_ns);
        end
      end
    end
  end

  // Levels during the core reset
  int  reset_edges = 0;
  bit  in_core_reset = 1'b0;

  always @(posedge core_clk)
    if (in_core_reset)
      reset_edges++;

  always @(negedge core_clk)
    if (in_core_reset && reset_edges >= 4) begin
      if (hdr_ready !== 1'b0 || {rel3_valid, rel2_valid, rel1_valid, rel0_valid} !== 4'b0000) begin
        if (errors < 10)
          $display("ERROR at %0.2f ns: hdr_ready %b, rel_valid %b after edge %0d of the core reset",
                   $realtime, hdr_ready, {rel3_valid, rel2_valid, rel1_valid, rel0_valid}, reset_edges);
        errors++;
      end
    end

  // Forwarded clocks must run once the check starts
  int upd_edges [4];

  always @(posedge upd_clk0) if (checking) upd_edges[0]++;
  always @(posedge upd_clk1) if (checking) upd_edges[1]++;
  always @(posedge upd_clk2) if (checking) upd_edges[2]++;
  always @(posedge upd_clk3) if (checking) upd_edges[3]++;

  // Reset sequence
  // Every reset is held for exactly its minimum length. The divider takes its
  // phase only when the registered core reset falls, so the update lane pins stay
  // unknown for a few cycles after core_rst_n rises. The check starts
  // SETTLE_CYCLES core cycles after the release.
  task automatic release_monitor(int lane);
    repeat (MON_RESET_CYCLES) @(posedge mon_clk[lane]);
    @(negedge mon_clk[lane]);
    mon_rst_n[lane] = 1'b1;
  endtask

  initial begin
    repeat (4) @(negedge core_clk);
    core_rst_n    = 1'b0;
    mon_rst_n     = 4'b0000;
    in_core_reset = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n    = 1'b1;
        in_core_reset = 1'b0;
        release_ns    = $realtime;
      end
      release_monitor(0);
      release_monitor(1);
      release_monitor(2);
      release_monitor(3);
    join
    $display("resets released, core_rst_n at %0.2f ns", release_ns);

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    if (hdr_ready !== 1'b1) begin
      $display("ERROR hdr_ready is %b after %0d idle cycles", hdr_ready, IDLE_CYCLES);
      errors++;
    end
    for (int lane = 0; lane < 4; lane++)
      if (upd_edges[lane] < IDLE_CYCLES / 2 - 2) begin
        $display("ERROR upd_clk%0d rose %0d times in %0d core cycles", lane, upd_edges[lane], IDLE_CYCLES);
        errors++;
      end
    for (int index = 0; index < OUTPUTS; index++)
      if (last_unknown_ns[index] < 0.0)
        $display("KNOWN %s from the start", names[index]);
      else if (!flagged[index])
        $display("KNOWN %s from %0.2f ns", names[index], last_unknown_ns[index] + SAMPLE_NS);
    $display("CHECKED %0d outputs over %0d core cycles from %0d cycles after core_rst_n rose", OUTPUTS, IDLE_CYCLES, SETTLE_CYCLES);
    $display("FIGURE four_state_unknown_outputs %0d", unknown_outputs);
    $display("BENCH DONE errors %0d", errors);
    $finish;
  end

endmodule

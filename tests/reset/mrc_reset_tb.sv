`timescale 1ns/1ps
// Two-state reset check of mrc: runs from different random start states must show
// the same outputs from the point at which the resets have acted
module mrc_reset_tb;

  localparam real CORE_HALF_NS = 0.625;
  localparam real MON_HALF_NS  = 1.25;
  localparam real RESET_NS     = 20.0;
  localparam int  TRAFFIC_FROM = 200;
  localparam int  CORE_RESET_AT = 1500;
  localparam int  LANE_RESET_AT = 2200;
  localparam int  BOTH_RESETS_AT = 2900;
  localparam int  RUN_CYCLES   = 3700;

  // Edges after core_rst_n falls from which the interface specification defines
  // hdr_ready and relK_valid (4) and upd_validK (3 upd_clk edges, at most 6 core
  // edges). The divider takes its phase at the fourth edge after the release.
  localparam int PORTS_DEFINED  = 4;
  localparam int UPDATE_DEFINED = 7;
  localparam int CLOCK_DEFINED  = 4;

  logic        core_clk;
  logic        core_rst_n;
  logic        hdr_valid;
  logic [63:0] hdr_data;
  logic        hdr_ready;
  logic [7:0]  ref_active;
  logic [3:0]  rel_valid;
  logic [63:0] rel_data [4];
  logic [3:0]  rel_ready;
  logic [3:0]  mon_clk;
  logic [3:0]  mon_rst_n;
  logic [3:0]  mon_valid;
  logic [15:0] mon_data [4];
  logic [3:0]  upd_clk;
  logic [3:0]  upd_valid;
  logic [15:0] upd_data [4];
  logic [20:0] scan_out;

  mrc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_ready  (hdr_ready),
    .ref_active (ref_active),
    .rel0_valid (rel_valid[0]),
    .rel0_data  (rel_data[0]),
    .rel0_ready (rel_ready[0]),
    .rel1_valid (rel_valid[1]),
    .rel1_data  (rel_data[1]),
    .rel1_ready (rel_ready[1]),
    .rel2_valid (rel_valid[2]),
    .rel2_data  (rel_data[2]),
    .rel2_ready (rel_ready[2]),
    .rel3_valid (rel_valid[3]),
    .rel3_data  (rel_data[3]),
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
    .mon_data0  (mon_data[0]),
    .mon_data1  (mon_data[1]),
    .mon_data2  (mon_data[2]),
    .mon_data3  (mon_data[3]),
    .upd_clk0   (upd_clk[0]),
    .upd_clk1   (upd_clk[1]),
    .upd_clk2   (upd_clk[2]),
    .upd_clk3   (upd_clk[3]),
    .upd_valid0 (upd_valid[0]),
    .upd_valid1 (upd_valid[1]),
    .upd_valid2 (upd_valid[2]),
    .upd_valid3 (upd_valid[3]),
    .upd_data0  (upd_data[0]),
    .upd_data1  (upd_data[1]),
    .upd_data2  (upd_data[2]),
    .upd_data3  (upd_data[3]),
    .scan_en    (1'b0),
    .scan_in    (21'd0),
    .scan_out   (scan_out)
  );

  // Stimulus generator
  // Its own xorshift with a fixed seed, so that every run gets the same stimulus
  // whatever the simulator's seed. The clocks start from random levels, so an edge
  // at time zero is ignored by every process below.
  int unsigned rng_state;
  int          cycle;
  int          core_release_edge;

  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic logic [63:0] random_header();
    logic [63:0] value;
    value = {next_random(), next_random()};
    if (value[63:60] == 4'hf)
      value[63:60] = 4'h3;
    return value;
  endfunction

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #CORE_HALF_NS core_clk = ~core_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_mon_clock
    initial begin
      mon_clk[lane] = 1'b0;
      #(0.3 + 0.4 * lane + ((lane == 3) ? 0.4 : 0.0));
      forever #MON_HALF_NS mon_clk[lane] = ~mon_clk[lane];
    end
  end

  // Host, release ports and refresh, driven at the falling edge
  logic offered;
  logic taken;

  always @(posedge core_clk)
    if ($realtime > 0.1) begin
      cycle <= cycle + 1;
      taken <= hdr_valid && hdr_ready;
    end

  always @(negedge core_clk)
    if ($realtime > 0.1) begin
      if (taken)
        offered = 1'b0;
      if (!offered && cycle >= TRAFFIC_FROM && next_random() % 100 < 70) begin
        hdr_data = random_header();
        offered = 1'b1;
      end
      hdr_valid = offered;
      for (int port = 0; port < 4; port++)
        rel_ready[port] = !rel_ready[port] || cycle < TRAFFIC_FROM || next_random() % 100 >= 30;
      for (int rank = 0; rank < 8; rank++)
        ref_active[rank] = cycle >= TRAFFIC_FROM && (cycle + 87 * rank) % 700 < 236;
    end

  // Monitor lanes: a beat in every second mon_clk cycle at most. The read filters of
  // ranks 0, 3 and 6 drift, so retrains drive the update lanes.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic sent_last;

    logic [31:0] pick;

    always @(negedge mon_clk[lane])
      if ($realtime > 0.1) begin
        pick = next_random();
        mon_valid[lane] = !sent_last && cycle >= TRAFFIC_FROM && pick[6:0] < 7'd96;
        mon_data[lane] = {pick[31], pick[30], 6'(pick[29:24] % 44), pick[23:16]};
        if ((2 * lane + int'(pick[30])) % 3 == 0 && !pick[31])
          mon_data[lane][7:0] = 8'd60 + {4'd0, pick[19:16]};
        sent_last = mon_valid[lane];
      end

    initial sent_last = 1'b0;
  end

  // Resets: all at minimum length from time zero, then the core reset alone, lane 1
  // alone and all together in mid-traffic
  initial begin
    rng_state = 32'h2545_f491;
    cycle = 0;
    offered = 1'b0;
    taken = 1'b0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    rel_ready = '1;
    ref_active = '0;
    mon_valid = '0;
    for (int lane = 0; lane < 4; lane++)
      mon_data[lane] = '0;
    core_rst_n = 1'b0;
    mon_rst_n = '0;
    core_release_edge = -1;
    #(RESET_NS + 0.3);
    core_rst_n = 1'b1;
    mon_rst_n = '1;
    core_release_edge = cycle;

    wait (cycle == CORE_RESET_AT);
    #0.3;
    core_rst_n = 1'b0;
    #RESET_NS;
    core_rst_n = 1'b1;

    wait (cycle == LANE_RESET_AT);
    #0.3;
    mon_rst_n[1] = 1'b0;
    #RESET_NS;
    mon_rst_n[1] = 1'b1;

    wait (cycle == BOTH_RESETS_AT);
    #0.3;
    core_rst_n = 1'b0;
    mon_rst_n = '0;
    #RESET_NS;
    core_rst_n = 1'b1;
    mon_rst_n = '1;
  end

  // Start state, sampled before the first clock edge, to show that the seeds differ
  initial begin
    #0.1;
    $display("START divider %b stage_count %h %h %h %h update %b%b%b%b write_pointer %h %h",
             dut.u_divider.divide,
             dut.g_ring[0].u_ring.stage_count, dut.g_ring[3].u_ring.stage_count,
             dut.g_ring[5].u_ring.stage_count, dut.g_ring[6].u_ring.stage_count,
             dut.g_sub[0].u_update.upd_valid, dut.g_sub[1].u_update.upd_valid,
             dut.g_sub[2].u_update.upd_valid, dut.g_sub[3].u_update.upd_valid,
             dut.g_ring[0].u_ring.write_pointer, dut.g_ring[7].u_ring.write_pointer);
  end

  // Outputs at each falling core_clk edge, printed when they change. An output that
  // is not yet defined prints as '-', and data only while its valid is high. The
  // phase of upd_clk against the core edges stands for the forwarded clocks.
  string last_line;

  always @(negedge core_clk)
    if ($realtime > 0.1) begin
      string line;
      line = $sformatf("hdr_ready=%s", (cycle >= PORTS_DEFINED) ? $sformatf("%b", hdr_ready) : "-");
      for (int port = 0; port < 4; port++)
        line = {line, $sformatf(" rel%0d=%s", port,
                                (cycle < PORTS_DEFINED) ? "-" : rel_valid[port] ? $sformatf("%016h", rel_data[port]) : "0")};
      for (int lane = 0; lane < 4; lane++)
        line = {line, $sformatf(" upd%0d=%s", lane,
                                (cycle < UPDATE_DEFINED) ? "-" : upd_valid[lane] ? $sformatf("%04h", upd_data[lane]) : "0")};
      line = {line, $sformatf(" upd_phase=%s", (core_release_edge < 0 || cycle < core_release_edge + CLOCK_DEFINED)
                                               ? "-" : $sformatf("%b", upd_clk ^ {4{cycle[0]}}))};
      line = {line, $sformatf(" scan_out=%06h", scan_out)};
      if (line != last_line)
        $display("OUT %0d %s", cycle, line);
      last_line = line;
      if (cycle == RUN_CYCLES) begin
        $display("DONE %0d cycles", cycle);
        $finish;
      end
    end

endmodule

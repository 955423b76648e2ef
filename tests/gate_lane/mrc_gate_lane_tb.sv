`timescale 1ns/1ps
// Stimulus and update lane trace of mrc, run alike on the RTL and the gate netlist
module mrc_gate_lane_tb;

  localparam int RESET_CYCLES   = 24;
  localparam int REFRESH_START  = 200;
  localparam int REFRESH_CYCLES = 236;

  // An odd refresh period makes the refreshes of each rank alternate between the two
  // phases of upd_clk.
  localparam int REFRESH_PERIOD = 777;

  int cycles = 4000;
  int cycle  = 0;

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hdr_valid  = 1'b0;
  logic [63:0] hdr_data   = 64'd0;
  logic        hdr_ready;
  logic [7:0]  ref_active = 8'd0;
  logic [3:0]  rel_valid;
  logic [63:0] rel_data [4];
  logic        mon_clk [4];
  logic [3:0]  mon_rst_n  = 4'd0;
  logic        mon_valid [4];
  logic [15:0] mon_data [4];
  logic [3:0]  upd_clk;
  logic [3:0]  upd_valid;
  logic [15:0] upd_data [4];
  logic [20:0] scan_out;

  mrc u_mrc (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_ready  (hdr_ready),
    .ref_active (ref_active),
    .rel0_valid (rel_valid[0]),
    .rel0_data  (rel_data[0]),
    .rel0_ready (1'b1),
    .rel1_valid (rel_valid[1]),
    .rel1_data  (rel_data[1]),
    .rel1_ready (1'b1),
    .rel2_valid (rel_valid[2]),
    .rel2_data  (rel_data[2]),
    .rel2_ready (1'b1),
    .rel3_valid (rel_valid[3]),
    .rel3_data  (rel_data[3]),
    .rel3_ready (1'b1),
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

  // Both simulators must draw the same numbers, so the bench has its own generator
  // in place of $urandom.
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Configuration packets
  // They set a retrain interval of 1024 cycles and both drift thresholds to 96. The RTL
  // starts from random values and hdr_ready may be high before the reset acts, so the
  // packets are offered only well after the reset.
  localparam int CONFIG_FROM    = 40;
  localparam int CONFIG_PACKETS = 3;

  function automatic logic [63:0] config_packet(input int index);
    case (index)
      0:       return {4'hF, 4'd2, 40'd0, 16'd1};
      1:       return {4'hF, 4'd0, 40'd0, 16'd96};
      default: return {4'hF, 4'd1, 40'd0, 16'd96};
    endcase
  endfunction

  int config_index = 0;

  function automatic bit refreshing(input int rank, input int at);
    int start;
    start = REFRESH_START + 100 * rank;
    return at >= start && (at - start) % REFRESH_PERIOD < REFRESH_CYCLES;
  endfunction

  // Core side inputs, driven 0.2 ns after each core edge
  task automatic drive_core();
    core_rst_n = cycle >= RESET_CYCLES;
    mon_rst_n  = (cycle >= RESET_CYCLES + 4) ? 4'hF : 4'h0;

    hdr_valid = cycle >= CONFIG_FROM && config_index < CONFIG_PACKETS;
    hdr_data  = hdr_valid ? config_packet(config_index) : 64'd0;

    // E, the first edge that samples a rise of ref_active, is the next edge
    for (int rank = 0; rank < 8; rank++) begin
      if (refreshing(rank, cycle) && !ref_active[rank])
        $display("REF %0d %0d", rank, cycle + 1);
      ref_active[rank] = refreshing(rank, cycle);
    end
  endtask

  // Outputs after each core edge, sampled 0.5 ns after it
  // The netlist starts from unknown values, so the outputs are printed only from 24
  // edges after core_rst_n rises.
  localparam int COMPARE_FROM = 48;

  task automatic sample_core();
    if (hdr_valid && hdr_ready === 1'b1)
      config_index++;
    if (cycle >= COMPARE_FROM)
      $display("OUT %0d %0.3f %b %b %h %h %h %h", cycle, $realtime, upd_clk, upd_valid,
               upd_data[0], upd_data[1], upd_data[2], upd_data[3]);
  endtask

  always #0.625 core_clk = ~core_clk;

  initial begin
    if ($value$plusargs("cycles=%d", cycles))
      ;
    $display("START %0d core cycles", cycles);
    forever begin
      @(posedge core_clk);
      cycle++;
      #0.2;
      drive_core();
      #0.3;
      sample_core();
      if (cycle >= cycles) begin
        $display("DONE %0d", cycle);
        $finish;
      end
    end
  end

  // Monitor lanes
  // Each lane clock keeps a phase at least 75 ps away from every core_clk edge, so no
  // crossing is decided by the order of events within one time step. A beat is sent
  // at most every second mon_clk cycle, with a random bit and phase error.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [31:0] state;
    bit          sent;

    initial begin
      mon_clk[k]   = 1'b0;
      mon_valid[k] = 1'b0;
      mon_data[k]  = 16'd0;
      state        = 32'h1234_5678 + 32'h0101_0101 * k;
      sent         = 1'b0;
      #(0.1 + 0.3 * k);
      forever begin
        mon_clk[k] = 1'b1;
        #1.25;
        mon_clk[k] = 1'b0;
        #1.25;
      end
    end

    always @(posedge mon_clk[k]) begin
      #0.1;
      state = next_random(state);
      mon_valid[k] = !sent && state[0];
      sent         = mon_valid[k];
      mon_data[k]  = {state[1], state[2], 6'(state[15:8] % 40), state[23:16]};
    end
  end

endmodule

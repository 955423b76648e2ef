// Scan shift through every chain of a stitched mrc netlist
`timescale 1ns/1ps

module mrc_scan_tb;

  localparam int CHAINS = 21;
  localparam int CORE_CHAINS = 16;
  localparam int UPDATE_CHAIN = 20;
  localparam int CYCLES = 1024;
  // A delay counts only if at least this many bits match after it, so that a
  // pseudo-random pattern cannot match by chance
  localparam int WINDOW = 128;
  localparam int LONGEST = CYCLES - WINDOW;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  logic        hdr_valid = 1'b0;
  logic [63:0] hdr_data = '0;
  logic        hdr_ready;
  logic [7:0]  ref_active = '0;

  logic        rel0_valid;
  logic        rel1_valid;
  logic        rel2_valid;
  logic        rel3_valid;
  logic [63:0] rel0_data;
  logic [63:0] rel1_data;
  logic [63:0] rel2_data;
  logic [63:0] rel3_data;
  logic        rel0_ready = 1'b0;
  logic        rel1_ready = 1'b0;
  logic        rel2_ready = 1'b0;
  logic        rel3_ready = 1'b0;

  logic [3:0]  mon_clk = '0;
  logic [3:0]  mon_rst_n = '0;
  logic [3:0]  mon_valid = '0;
  logic [15:0] mon_data = '0;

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

  mrc dut (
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
    .*
  );

  // Clocks at the shift period of 10 ns
  // The monitor clocks get phases of their own, because they are asynchronous to
  // core_clk. upd_clk is the divider's output at 20 ns, and the update chain is
  // strobed on its forwarded copy upd_clk0.
  always #5 core_clk = ~core_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_monitor_clock
    initial begin
      #(1.3 + 2.1 * lane);
      forever #5 mon_clk[lane] = ~mon_clk[lane];
    end
  end

  // Resets are released once, before shifting starts
  initial begin
    #100;
    core_rst_n = 1'b1;
    mon_rst_n = '1;
  end

  // Pattern bit of a chain in a cycle, from a hash of both, so that every chain
  // carries a pattern of its own
  function automatic logic pattern_bit(input int chain, input int cycle);
    logic [63:0] mixed;
    mixed = {32'(chain + 1), 32'(cycle)} * 64'h9e37_79b9_7f4a_7c15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    mixed = mixed ^ (mixed >> 31);
    return mixed[17];
  endfunction

  // Delay and polarity at which a source's pattern appears in the observed bits,
  // or -1 when it does not appear
  function automatic int pattern_delay(input logic [CYCLES-1:0] observed, input int source,
                                       output logic inverted);
    for (int delay = 1; delay <= LONGEST; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        logic match;
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++)
          if (observed[cycle] != (pattern_bit(source, cycle - delay) ^ polarity[0]))
            match = 1'b0;
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // Shift of each chain on its own clock
  // Both scan_out and scan_in are strobed a quarter period after the chain's clock
  // falls, so that each period between strobes holds a rising edge and then a
  // falling edge. A chain whose falling-edge flops come first then moves a bit by
  // one flop per period, and its delay equals its length. A falling-edge flop behind
  // a rising-edge one would take the same bit in the same period and show up as a
  // chain one flop short.
  logic [CHAINS-1:0] chain_done;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic              shift_clock;
    logic              shift_in = 1'b0;
    logic [CYCLES-1:0] observed;
    logic              done = 1'b0;

    localparam realtime QUARTER = chain == UPDATE_CHAIN ? 5.0 : 2.5;

    if (chain < CORE_CHAINS) begin : g_core
      assign shift_clock = core_clk;
    end else if (chain < UPDATE_CHAIN) begin : g_monitor
      assign shift_clock = mon_clk[chain - CORE_CHAINS];
    end else begin : g_update
      assign shift_clock = upd_clk0;
    end

    assign scan_in[chain] = shift_in;
    assign chain_done[chain] = done;

    initial begin
      int   delay;
      int   source;
      int   toggles;
      logic inverted;

      wait (core_rst_n);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge shift_clock);
        #(QUARTER);
        observed[cycle] = scan_out[chain];
        shift_in = pattern_bit(chain, cycle);
      end

      // Own pattern first, then any other chain's, which shows a swap
      source = chain;
      delay = pattern_delay(observed, chain, inverted);
      for (int other = 0; other < CHAINS && delay < 0; other++) begin
        if (other != chain) begin
          delay = pattern_delay(observed, other, inverted);
          source = other;
        end
      end

      if (delay < 0) begin
        toggles = 0;
        for (int cycle = 1; cycle < CYCLES; cycle++)
          toggles += int'(observed[cycle] != observed[cycle - 1]);
        $display("CHAIN %0d source none length none polarity none toggles %0d", chain, toggles);
      end else begin
        $display("CHAIN %0d source %0d length %0d polarity %0s", chain, source, delay,
                 inverted ? "inverted" : "true");
      end
      done = 1'b1;
    end
  end

  // A chain whose clock stops is reported, and the run ends
  initial begin
    fork
      wait (&chain_done);
      #(CYCLES * 40 + 1000);
    join_any
    for (int chain = 0; chain < CHAINS; chain++)
      if (!chain_done[chain])
        $display("CHAIN %0d stalled: its clock stopped before %0d strobes", chain, CYCLES);
    $display("SCAN DONE at %0t", $time);
    $finish;
  end

endmodule

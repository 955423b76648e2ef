// Drift threshold boundary of mrc, judged at its ports. Written from the MRC
// interface specification: Configuration packets, Monitor beats, Trim words and
// filters, Update beats, Retraining and Notices.
//
// A beat sets the drift flag of its rank when, after the fold, |acc| >= threshold
// of its direction and count >= 4. After a core reset every filter is zero, so
// four beats of one filter give known accumulators: beats of 14 leave 14, 25, 33
// and 39, and a last beat of 13 leaves 38; beats of -14 leave -14, -24, -32 and
// -38, and a last beat of -13 leaves -37. In each of two rounds, every lane gets
// four beats on one rank's filter that end exactly at the threshold of the round's
// direction (read 39, then write 38), and the same beats with the last one a step
// smaller on the other rank's filter. With a refresh on every rank, the first
// rank of each lane must be retrained (80 update beats with the codes of its
// words, then a done notice) and the second must not be.
`timescale 1ns/1ps

module mrc_threshold_tb;

  localparam int SCAN_CHAINS = 21;
  localparam int REF_PERIOD = 640;
  localparam int REF_LEN = 236;
  localparam int REF_STAGGER = 80;
  localparam int WATCHDOG_CYCLES = 20000;

  logic                   core_clk;
  logic                   core_rst_n;
  logic                   hdr_valid;
  logic [63:0]            hdr_data;
  logic                   hdr_ready;
  logic [7:0]             ref_active;
  logic [3:0]             rel_valid;
  logic [63:0]            rel_data [4];
  logic [3:0]             rel_ready;
  logic [3:0]             mon_clk;
  logic [3:0]             mon_rst_n;
  logic [3:0]             mon_valid;
  logic [15:0]            mon_data [4];
  logic [3:0]             upd_clk;
  logic [3:0]             upd_valid;
  logic [15:0]            upd_data [4];
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  real    core_period;
  longint cycle;
  int     errors;
  bit     refresh_on;
  longint refresh_base;

  // Filter of each word as the beats leave it: [rank][bit][direction]
  int code [8][40][2];
  int acc  [8][40][2];
  int cnt  [8][40][2];

  // Per rank: complete update streams, done notices
  int streams [8];
  int done    [8];

  // Per lane: beats waiting to be sent, whether a beat went out at the last edge
  logic [15:0] beat_queue [4][$];
  bit          beat_sent [4];

  // Per lane: the stream being received
  int stream_beats [4];
  int stream_rank  [4];
  int stream_wrong [4];

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic int fold(int a, int e);
    return int'(shortint'(a - (a >>> 2) + e));
  endfunction

  function automatic int new_code(int c, int a);
    int n;
    n = c + ((a + 32) >>> 6);
    if (n < 0)
      n = 0;
    if (n > 255)
      n = 255;
    return n;
  endfunction

  task automatic tick(int n = 1);
    repeat (n) @(posedge core_clk);
  endtask

  // Clocks: core_clk at the period given, each monitor lane at 400 MHz with its own phase
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    initial begin
      mon_clk[k] = 1'b0;
      #(0.3 + 0.4 * k);
      forever begin
        mon_clk[k] = 1'b1;
        #1.25;
        mon_clk[k] = 1'b0;
        #1.25;
      end
    end

    // Monitor beats, driven at the falling edge of mon_clkK, at most one in any two
    // consecutive cycles; the model folds each beat as it is driven
    always @(negedge mon_clk[k]) begin
      if (!beat_sent[k] && beat_queue[k].size() > 0) begin
        logic [15:0] d;
        int          r;
        int          b;
        int          dir;
        d = beat_queue[k].pop_front();
        r = 2 * k + int'(d[14]);
        b = int'(d[13:8]);
        dir = int'(d[15]);
        acc[r][b][dir] = fold(acc[r][b][dir], int'($signed(d[7:0])));
        cnt[r][b][dir] = (cnt[r][b][dir] < 255) ? cnt[r][b][dir] + 1 : 255;
        mon_valid[k] <= 1'b1;
        mon_data[k] <= d;
        beat_sent[k] = 1'b1;
      end else begin
        mon_valid[k] <= 1'b0;
        mon_data[k] <= '0;
        beat_sent[k] = 1'b0;
      end
    end

    // Update beats, taken at each rising edge of upd_clkK
    always @(posedge upd_clk[k]) begin
      if (upd_valid[k] === 1'b1) begin
        int b;
        int r;
        int d;
        int want;
        b = stream_beats[k];
        if (b == 0)
          stream_rank[k] = 2 * k + int'(upd_data[k][14]);
        r = stream_rank[k];
        d = b % 2;
        if (b < 80) begin
          want = new_code(code[r][b / 2][d], acc[r][b / 2][d]);
          if (upd_data[k][15] !== 1'(d) || int'(upd_data[k][14]) != (r & 1) || int'(upd_data[k][13:8]) != b / 2
              || int'(upd_data[k][7:0]) != want) begin
            if (stream_wrong[k] == 0)
              fail($sformatf("lane %0d, rank %0d, update beat %0d is %h, expected direction %0d, bit %0d, code %0d",
                             k, r, b, upd_data[k], d, b / 2, want));
            stream_wrong[k]++;
          end
        end
        stream_beats[k] = b + 1;
      end else if (upd_valid[k] === 1'b0) begin
        if (stream_beats[k] != 0) begin
          int r;
          r = stream_rank[k];
          if (stream_beats[k] != 80)
            fail($sformatf("lane %0d sent %0d update beats for rank %0d, not 80", k, stream_beats[k], r));
          streams[r]++;
          // The commit writes the new codes with accumulators and counts of zero
          for (int b = 0; b < 40; b++)
            for (int d = 0; d < 2; d++) begin
              code[r][b][d] = new_code(code[r][b][d], acc[r][b][d]);
              acc[r][b][d] = 0;
              cnt[r][b][d] = 0;
            end
        end
        stream_beats[k] = 0;
        stream_wrong[k] = 0;
      end else if ($realtime > 20.0)
        fail($sformatf("upd_valid%0d is %b", k, upd_valid[k]));
    end

    // Notices and headers on the release port
    always @(posedge core_clk) begin
      if (core_rst_n === 1'b1 && rel_valid[k] === 1'b1 && rel_ready[k] === 1'b1) begin
        if (rel_data[k][63:60] !== 4'hf)
          fail($sformatf("release port %0d offered header %h, and no header was sent", k, rel_data[k]));
        else if (int'(rel_data[k][55:54]) != k)
          fail($sformatf("release port %0d carried a notice of subchannel %0d", k, rel_data[k][55:54]));
        else if (rel_data[k][59:56] == 4'd1)
          done[2 * k + int'(rel_data[k][53])]++;
        else if (rel_data[k][59:56] == 4'd2)
          fail($sformatf("rank %0d deferred, with no request held", 2 * k + int'(rel_data[k][53])));
        else
          fail($sformatf("release port %0d carried a notice of kind %0d", k, rel_data[k][59:56]));
      end
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Refresh: rank r high for REF_LEN cycles every REF_PERIOD, staggered by rank
  always @(negedge core_clk)
    for (int r = 0; r < 8; r++)
      ref_active[r] <= refresh_on && cycle >= refresh_base + REF_STAGGER * r
                       && (cycle - refresh_base - REF_STAGGER * r) % REF_PERIOD < REF_LEN;

  task automatic send_config(int number, int value);
    @(negedge core_clk);
    hdr_valid = 1'b1;
    hdr_data = {4'hf, 4'(number), 40'h0, 16'(value)};
    forever begin
      @(posedge core_clk);
      if (hdr_ready === 1'b1)
        break;
    end
    @(negedge core_clk);
    hdr_valid = 1'b0;
    hdr_data = '0;
  endtask

  task automatic round(int dir);
    int     threshold;
    int     step;
    int     at_threshold [4];
    int     below [4];
    int     streams_before [8];
    int     done_before [8];
    string  filter;
    threshold = (dir == 0) ? 39 : 38;
    step = (dir == 0) ? 14 : -14;
    filter = "read";
    if (dir == 1)
      filter = "write";
    for (int k = 0; k < 4; k++) begin
      at_threshold[k] = 2 * k + ((k + dir) & 1);
      below[k] = at_threshold[k] ^ 1;
    end
    for (int r = 0; r < 8; r++) begin
      streams_before[r] = streams[r];
      done_before[r] = done[r];
    end

    send_config(dir, threshold);
    send_config(1 - dir, 16'h7fff);
    tick(20);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++)
        beat_queue[k].push_back({1'(dir), 1'(at_threshold[k] & 1), 6'(20 + dir), 8'(step)});
      for (int i = 0; i < 4; i++)
        beat_queue[k].push_back({1'(dir), 1'(below[k] & 1), 6'(20 + dir), 8'((i == 3) ? step - step / 14 : step)});
    end
    for (int k = 0; k < 4; k++)
      while (beat_queue[k].size() > 0)
        tick();
    tick(4);

    for (int k = 0; k < 4; k++) begin
      int a;
      int b;
      a = at_threshold[k];
      b = below[k];
      if (cnt[a][20 + dir][dir] != 4 || (acc[a][20 + dir][dir] < 0 ? -acc[a][20 + dir][dir] : acc[a][20 + dir][dir]) != threshold)
        fail($sformatf("bench: rank %0d's filter is at %0d after %0d beats, not at the threshold %0d",
                       a, acc[a][20 + dir][dir], cnt[a][20 + dir][dir], threshold));
      if (cnt[b][20 + dir][dir] != 4 || (acc[b][20 + dir][dir] < 0 ? -acc[b][20 + dir][dir] : acc[b][20 + dir][dir]) != threshold - 1)
        fail($sformatf("bench: rank %0d's filter is at %0d after %0d beats, not one below the threshold %0d",
                       b, acc[b][20 + dir][dir], cnt[b][20 + dir][dir], threshold));
    end

    // Every rank refreshes; wait for the four retrains, then as long again as a
    // whole refresh round and more for a retrain that must not come
    for (int i = 0; i < 6000; i++) begin
      bit all;
      all = 1'b1;
      for (int k = 0; k < 4; k++)
        if (done[at_threshold[k]] == done_before[at_threshold[k]])
          all = 1'b0;
      if (all)
        break;
      tick();
    end
    tick(REF_PERIOD * 2);

    for (int k = 0; k < 4; k++) begin
      int a;
      int b;
      a = at_threshold[k];
      b = below[k];
      if (streams[a] - streams_before[a] != 1 || done[a] - done_before[a] != 1)
        fail($sformatf("rank %0d: %0d update streams and %0d done notices after its %s filter ended at |acc| = %0d, equal to the threshold; expected one of each",
                       a, streams[a] - streams_before[a], done[a] - done_before[a], filter, threshold));
      if (streams[b] != streams_before[b] || done[b] != done_before[b])
        fail($sformatf("rank %0d: %0d update streams and %0d done notices although its %s filter ended at |acc| = %0d, one below the threshold",
                       b, streams[b] - streams_before[b], done[b] - done_before[b], filter, threshold - 1));
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    refresh_on = 1'b0;
    refresh_base = 0;
    core_rst_n = 1'b0;
    mon_rst_n = 4'h0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    ref_active = '0;
    rel_ready = 4'hf;
    mon_valid = 4'h0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int k = 0; k < 4; k++) begin
      mon_data[k] = '0;
      beat_sent[k] = 1'b0;
      stream_beats[k] = 0;
      stream_rank[k] = 0;
      stream_wrong[k] = 0;
    end
    for (int r = 0; r < 8; r++) begin
      streams[r] = 0;
      done[r] = 0;
      for (int b = 0; b < 40; b++)
        for (int d = 0; d < 2; d++) begin
          code[r][b][d] = 128;
          acc[r][b][d] = 0;
          cnt[r][b][d] = 0;
        end
    end

    // Resets longer than their minimum, then the trim table's initialization
    tick(20);
    mon_rst_n = 4'hf;
    tick(2);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    tick(200);
    refresh_base = cycle + 10;
    refresh_on = 1'b1;

    round(0);
    round(1);

    for (int r = 0; r < 8; r++)
      $display("rank %0d: %0d update streams, %0d done notices", r, streams[r], done[r]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

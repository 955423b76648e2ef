`timescale 1ns/1ps
// Lock-step comparison of release 1.1 (modules prefixed v1_1_) and the working mrc
module mrc_lockstep_tb;

  localparam int CORE_HALF_PS   = 625;
  localparam int MON_PERIOD_PS  = 2500;
  localparam int MIN_RESET_PS   = 20000;
  localparam int COMPARE_AFTER  = 8;

  // Run settings
  longint cycles_to_run = 300000;
  int     seed          = 0;

  // Shared inputs
  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hdr_valid  = 1'b0;
  logic [63:0] hdr_data   = '0;
  logic [7:0]  ref_active = '0;
  logic [3:0]  rel_ready  = '1;
  logic [3:0]  mon_clk    = '0;
  logic [3:0]  mon_rst_n  = '0;
  logic [3:0]  mon_valid  = '0;
  logic [15:0] mon_data [4];
  logic        scan_en    = 1'b0;
  logic [20:0] scan_in    = '0;

  // Outputs of each copy, one field per port
  typedef struct packed {
    logic        hdr_ready;
    logic        rel0_valid;
    logic [63:0] rel0_data;
    logic        rel1_valid;
    logic [63:0] rel1_data;
    logic        rel2_valid;
    logic [63:0] rel2_data;
    logic        rel3_valid;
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
  } outputs_t;

  outputs_t outputs_ref;
  outputs_t outputs_work;

  `define MRC_CONNECTIONS(outputs) \
    .core_clk   (core_clk), \
    .core_rst_n (core_rst_n), \
    .hdr_valid  (hdr_valid), \
    .hdr_data   (hdr_data), \
    .hdr_ready  (outputs.hdr_ready), \
    .ref_active (ref_active), \
    .rel0_valid (outputs.rel0_valid), \
    .rel0_data  (outputs.rel0_data), \
    .rel0_ready (rel_ready[0]), \
    .rel1_valid (outputs.rel1_valid), \
    .rel1_data  (outputs.rel1_data), \
    .rel1_ready (rel_ready[1]), \
    .rel2_valid (outputs.rel2_valid), \
    .rel2_data  (outputs.rel2_data), \
    .rel2_ready (rel_ready[2]), \
    .rel3_valid (outputs.rel3_valid), \
    .rel3_data  (outputs.rel3_data), \
    .rel3_ready (rel_ready[3]), \
    .mon_clk0   (mon_clk[0]), \
    .mon_clk1   (mon_clk[1]), \
    .mon_clk2   (mon_clk[2]), \
    .mon_clk3   (mon_clk[3]), \
    .mon_rst_n0 (mon_rst_n[0]), \
    .mon_rst_n1 (mon_rst_n[1]), \
    .mon_rst_n2 (mon_rst_n[2]), \
    .mon_rst_n3 (mon_rst_n[3]), \
    .mon_valid0 (mon_valid[0]), \
    .mon_valid1 (mon_valid[1]), \
    .mon_valid2 (mon_valid[2]), \
    .mon_valid3 (mon_valid[3]), \
    .mon_data0  (mon_data[0]), \
    .mon_data1  (mon_data[1]), \
    .mon_data2  (mon_data[2]), \
    .mon_data3  (mon_data[3]), \
    .upd_clk0   (outputs.upd_clk0), \
    .upd_clk1   (outputs.upd_clk1), \
    .upd_clk2   (outputs.upd_clk2), \
    .upd_clk3   (outputs.upd_clk3), \
    .upd_valid0 (outputs.upd_valid0), \
    .upd_valid1 (outputs.upd_valid1), \
    .upd_valid2 (outputs.upd_valid2), \
    .upd_valid3 (outputs.upd_valid3), \
    .upd_data0  (outputs.upd_data0), \
    .upd_data1  (outputs.upd_data1), \
    .upd_data2  (outputs.upd_data2), \
    .upd_data3  (outputs.upd_data3), \
    .scan_en    (scan_en), \
    .scan_in    (scan_in), \
    .scan_out   (outputs.scan_out)

  v1_1_mrc #(.NUM_SEQ(2)) u_reference (`MRC_CONNECTIONS(outputs_ref));

  mrc #(.NUM_SEQ(2)) u_working (`MRC_CONNECTIONS(outputs_work));

  // Random helpers
  function automatic int urange(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic bit per_mille(int chance);
    return int'($urandom % 1000) < chance;
  endfunction

  // Figures for the summary
  longint cycle              = 0;
  longint headers_accepted   = 0;
  longint configs_accepted   = 0;
  longint headers_released   = 0;
  longint notices_done       = 0;
  longint notices_deferred   = 0;
  longint retrains_started   = 0;
  longint core_resets        = 0;
  longint mon_resets         = 0;
  longint resets_in_traffic  = 0;
  longint notices_posted     = 0;
  longint posts_gate_closed  = 0;
  longint port_cycles_closed = 0;
  longint port_cycles        = 0;
  longint quiet_cycles       = 0;
  longint longest_quiet      = 0;
  longint comparisons        = 0;
  longint last_header        = -1000;
  bit     counting           = 1'b0;
  bit     comparing          = 1'b0;
  bit     failed             = 1'b0;

  // Clocks
  // The monitor clocks keep one period with a phase drawn per seed, on a 5 ps grid
  // like every other stimulus edge, so the check 1 ps after an edge never meets the next one.
  int mon_phase_ps [4];

  always #(CORE_HALF_PS / 1000.0) core_clk = ~core_clk;

  task automatic run_mon_clock(int lane);
    #(mon_phase_ps[lane] / 1000.0);
    forever begin
      mon_clk[lane] = 1'b1;
      #(MON_PERIOD_PS / 2000.0);
      mon_clk[lane] = 1'b0;
      #(MON_PERIOD_PS / 2000.0);
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles_to_run));
    void'($value$plusargs("seed=%d", seed));
    for (int lane = 0; lane < 4; lane++) begin
      bit repeated;
      do begin
        mon_phase_ps[lane] = 5 * urange(0, MON_PERIOD_PS / 5 - 1);
        repeated = 1'b0;
        for (int other = 0; other < lane; other++)
          repeated |= mon_phase_ps[other] == mon_phase_ps[lane];
      end while (repeated);
      mon_data[lane] = '0;
    end
    $display("START seed %0d: %0d core cycles, mon_clk phases %0d %0d %0d %0d ps", seed, cycles_to_run,
             mon_phase_ps[0], mon_phase_ps[1], mon_phase_ps[2], mon_phase_ps[3]);
    fork
      run_mon_clock(0);
      run_mon_clock(1);
      run_mon_clock(2);
      run_mon_clock(3);
    join_none
  end

  // Comparison
  // Outputs change only at clock edges and reset edges, which lie on the 5 ps grid, so
  // we compare 1 ps after any of them, after any input change and after any output change.
  event inputs_driven;

  task automatic compare_outputs();
    string first_port = "";
    string value_ref;
    string value_work;
    string others = "";

    `define COMPARE(port) \
      if (outputs_ref.port != outputs_work.port) begin \
        if (first_port == "") begin \
          first_port = `"port`"; \
          value_ref  = $sformatf("0x%0h", outputs_ref.port); \
          value_work = $sformatf("0x%0h", outputs_work.port); \
        end else begin \
          others = {others, " ", `"port`"}; \
        end \
      end

    `COMPARE(hdr_ready)
    `COMPARE(rel0_valid)
    `COMPARE(rel0_data)
    `COMPARE(rel1_valid)
    `COMPARE(rel1_data)
    `COMPARE(rel2_valid)
    `COMPARE(rel2_data)
    `COMPARE(rel3_valid)
    `COMPARE(rel3_data)
    `COMPARE(upd_clk0)
    `COMPARE(upd_clk1)
    `COMPARE(upd_clk2)
    `COMPARE(upd_clk3)
    `COMPARE(upd_valid0)
    `COMPARE(upd_valid1)
    `COMPARE(upd_valid2)
    `COMPARE(upd_valid3)
    `COMPARE(upd_data0)
    `COMPARE(upd_data1)
    `COMPARE(upd_data2)
    `COMPARE(upd_data3)
    `COMPARE(scan_out)

    `undef COMPARE

    $display("FAIL lockstep: %s differs at %0.3f ns (core cycle %0d): 1.1 has %s, the working RTL has %s",
             first_port, $realtime, cycle, value_ref, value_work);
    if (others != "")
      $display("  also differing at that time:%s", others);
    failed = 1'b1;
    finish_run();
  endtask

  always @(outputs_ref or outputs_work or core_clk or mon_clk or core_rst_n or mon_rst_n or inputs_driven) begin
    #0.001;
    if (comparing && !failed) begin
      comparisons++;
      if (outputs_ref != outputs_work)
        compare_outputs();
    end
  end

  // Internal state
  // A one-cycle shift of the shared ring count changes a defer decision only at
  // a class limit, which random traffic seldom meets, so the count, the rings'
  // age bounds and the ports' notice state are compared after every core edge.
  logic [3:0]  notice_valid_ref, notice_valid_work;
  logic [3:0]  notice_free_ref, notice_free_work;
  logic [63:0] notice_slot_ref [4];
  logic [63:0] notice_slot_work [4];

  for (genvar sub = 0; sub < 4; sub++) begin : g_notice_state
    assign notice_valid_ref[sub] = u_reference.g_sub[sub].u_port.notice_valid;
    assign notice_valid_work[sub] = u_working.g_sub[sub].u_port.notice_valid;
    assign notice_free_ref[sub]  = u_reference.g_sub[sub].u_port.notice_slot_free;
    assign notice_free_work[sub]  = u_working.g_sub[sub].u_port.notice_slot_free;
    assign notice_slot_ref[sub]  = u_reference.g_sub[sub].u_port.notice_slot;
    assign notice_slot_work[sub]  = u_working.g_sub[sub].u_port.notice_slot;
  end

  task automatic fail_internal(string name, string value_ref, string value_work);
    $display("FAIL lockstep: internal %s differs at %0.3f ns (core cycle %0d): 1.1 has %s, the working RTL has %s",
             name, $realtime, cycle, value_ref, value_work);
    failed = 1'b1;
    finish_run();
  endtask

  always @(posedge core_clk) begin
    #0.001;
    if (comparing && !failed) begin
      if (u_reference.ring_cycle != u_working.ring_cycle && !failed)
        fail_internal("ring cycle count", $sformatf("0x%0h", u_reference.ring_cycle),
                      $sformatf("0x%0h", u_working.ring_cycle));
      if (u_reference.age_bound != u_working.age_bound && !failed)
        fail_internal("age_bound", $sformatf("0x%0h", u_reference.age_bound), $sformatf("0x%0h", u_working.age_bound));
      if (u_reference.age_saturated != u_working.age_saturated && !failed)
        fail_internal("age_saturated", $sformatf("0x%0h", u_reference.age_saturated),
                      $sformatf("0x%0h", u_working.age_saturated));
      if (notice_valid_ref != notice_valid_work && !failed)
        fail_internal("notice_valid", $sformatf("0x%0h", notice_valid_ref), $sformatf("0x%0h", notice_valid_work));
      if (notice_free_ref != notice_free_work && !failed)
        fail_internal("notice_slot_free", $sformatf("0x%0h", notice_free_ref), $sformatf("0x%0h", notice_free_work));
      for (int sub = 0; sub < 4; sub++)
        if (notice_valid_ref[sub] && notice_slot_ref[sub] != notice_slot_work[sub] && !failed)
          fail_internal($sformatf("port %0d notice slot", sub), $sformatf("0x%0h", notice_slot_ref[sub]),
                        $sformatf("0x%0h", notice_slot_work[sub]));
    end
  end

  bit header_taken = 1'b0;

  // Lane and intake state
  // The write side of each lane FIFO and the input register are compared after every
  // edge of their clock. A capture data flop may keep its old value between beats, so
  // it is compared only once the edge has set the captured valid. The FIFO words have
  // no reset, so a slot is compared once the reference copy has pushed into it.
  longint lane_comparisons    = 0;
  longint capture_comparisons = 0;

  task automatic compare_lane(int lane, logic valid_ref, logic valid_work, logic [3:0] write_ref,
                              logic [3:0] write_work, logic [3:0] drop_ref, logic [3:0] drop_work,
                              logic [127:0] words_ref, logic [127:0] words_work, logic [127:0] words_mask,
                              logic [15:0] data_ref,
                              logic [15:0] data_work);
    lane_comparisons++;
    if (valid_ref != valid_work)
      fail_internal($sformatf("lane %0d capture_valid", lane), $sformatf("0x%0h", valid_ref), $sformatf("0x%0h", valid_work));
    else if (write_ref != write_work)
      fail_internal($sformatf("lane %0d write_gray", lane), $sformatf("0x%0h", write_ref), $sformatf("0x%0h", write_work));
    else if (drop_ref != drop_work)
      fail_internal($sformatf("lane %0d drop_gray", lane), $sformatf("0x%0h", drop_ref), $sformatf("0x%0h", drop_work));
    else if ((words_ref & words_mask) != (words_work & words_mask))
      fail_internal($sformatf("lane %0d fifo_words", lane), $sformatf("0x%0h", words_ref), $sformatf("0x%0h", words_work));
    else if (valid_ref) begin
      capture_comparisons++;
      if (data_ref != data_work)
        fail_internal($sformatf("lane %0d capture_data", lane), $sformatf("0x%0h", data_ref), $sformatf("0x%0h", data_work));
    end
  endtask

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_state
    logic [3:0]   pointer_last = '0;
    logic [127:0] written      = '0;
    bit           tracking     = 1'b0;

    always @(posedge mon_clk[lane]) begin
      #0.001;
      if (tracking && u_reference.g_sub[lane].u_capture.write_ptr == pointer_last + 4'd1)
        written[pointer_last[2:0] * 16 +: 16] = '1;
      pointer_last = u_reference.g_sub[lane].u_capture.write_ptr;
      tracking     = comparing;
      if (comparing && !failed)
        compare_lane(lane,
                     u_reference.g_sub[lane].u_capture.capture_valid, u_working.g_sub[lane].u_capture.capture_valid,
                     u_reference.g_sub[lane].u_capture.write_gray, u_working.g_sub[lane].u_capture.write_gray,
                     u_reference.g_sub[lane].u_capture.drop_gray, u_working.g_sub[lane].u_capture.drop_gray,
                     u_reference.g_sub[lane].u_capture.fifo_words, u_working.g_sub[lane].u_capture.fifo_words, written,
                     u_reference.g_sub[lane].u_capture.capture_data, u_working.g_sub[lane].u_capture.capture_data);
    end
  end

  // The input register has no reset either, so it is compared from the first accept on
  bit input_loaded = 1'b0;

  always @(posedge core_clk) begin
    #0.001;
    input_loaded |= comparing && header_taken;
    if (input_loaded && !failed && u_reference.u_intake.input_data != u_working.u_intake.input_data)
      fail_internal("input_data", $sformatf("0x%0h", u_reference.u_intake.input_data),
                    $sformatf("0x%0h", u_working.u_intake.input_data));
  end

  // Traffic phases
  // Standby phases have no headers for thousands of cycles and one monitor beat in
  // 64 cycles per lane, so the port gates stay closed while retrains post notices.
  typedef enum {STANDBY, TRICKLE, BURST} phase_t;
  typedef enum {READY_HIGH, READY_RULE, READY_RANDOM} ready_mode_t;

  phase_t      phase           = STANDBY;
  longint      phase_end       = 0;
  int          header_chance   = 0;
  int          focus_port      = -1;
  ready_mode_t ready_mode [4]  = '{default: READY_HIGH};
  int          ready_low [4]   = '{default: 0};
  int          ready_stall [4] = '{default: 0};
  int          beat_chance [4] = '{default: 0};
  int          beat_noise [4]  = '{default: 0};
  bit          beat_rush [4]   = '{default: 0};
  int          bit_span [4]    = '{default: 40};
  int          bias [8][2]     = '{default: '{default: 0}};
  logic [63:0] config_queue [$];
  bit          reconfigure = 1'b0;

  function automatic logic [63:0] config_packet(int number, int value);
    return {4'hF, 4'(number), 40'({$urandom, $urandom}), 16'(value)};
  endfunction

  function automatic void queue_config();
    for (int number = 0; number < 8; number++) begin
      int value;
      if (number > 5 && !per_mille(100))
        continue;
      if (number <= 5 && per_mille(300))
        continue;
      case (number)
        0, 1: value = per_mille(300) ? urange(16, 80) : per_mille(700) ? urange(96, 200) : urange(300, 2000);
        2: value = per_mille(300) ? 0 : per_mille(850) ? urange(1, 3) : urange(4, 20);
        3, 4, 5: value = per_mille(750) ? urange(760, 1023) : per_mille(600) ? urange(700, 759) : urange(300, 699);
        default: value = int'($urandom % 65536);
      endcase
      config_queue.push_back(config_packet(number, value));
    end
  endfunction

  function automatic void start_phase();
    int draw;
    draw = urange(0, 99);
    phase = draw < 40 ? STANDBY : draw < 65 ? TRICKLE : BURST;
    case (phase)
      STANDBY: begin
        phase_end     = cycle + urange(2000, 40000);
        header_chance = 0;
      end
      TRICKLE: begin
        phase_end     = cycle + urange(1000, 15000);
        header_chance = urange(5, 100);
      end
      BURST: begin
        phase_end     = cycle + urange(300, 12000);
        header_chance = urange(500, 1000);
      end
    endcase
    focus_port = (phase != STANDBY && per_mille(300)) ? urange(0, 3) : -1;

    for (int port = 0; port < 4; port++) begin
      int draw_ready;
      draw_ready = urange(0, 99);
      ready_mode[port]  = draw_ready < 30 ? READY_HIGH : draw_ready < 65 ? READY_RULE : READY_RANDOM;
      ready_low[port]   = urange(50, 500);
      ready_stall[port] = 0;
    end

    for (int lane = 0; lane < 4; lane++) begin
      beat_chance[lane] = phase == STANDBY ? 16 : (per_mille(300) ? 1000 : urange(30, 1000));
      beat_rush[lane]   = phase != STANDBY && per_mille(250);
      beat_noise[lane]  = urange(0, 40);
      bit_span[lane]    = per_mille(400) ? urange(1, 4) : 40;
    end
    for (int rank = 0; rank < 8; rank++)
      for (int direction = 0; direction < 2; direction++)
        bias[rank][direction] = per_mille(500) ? 0 : (per_mille(500) ? 1 : -1) * urange(20, 90);

    if (per_mille(500))
      queue_config();
  endfunction

  // Core side stimulus
  // Inputs change 100 ps after each rising edge. Handshakes are sampled at the falling
  // edge, where every signal of the cycle is stable, and complete at the next rising edge.
  longint ref_next [8];
  longint ref_until [8];

  initial
    for (int rank = 0; rank < 8; rank++) begin
      ref_next[rank]  = urange(100, 3000);
      ref_until[rank] = 0;
    end

  function automatic logic [63:0] random_header();
    logic [63:0] header;
    header = {$urandom, $urandom};
    header[63:60] = 4'(urange(0, 14));
    if (focus_port >= 0 && per_mille(800))
      header[7:6] = 2'(focus_port);
    return header;
  endfunction

  function automatic void drive_core();
    if (cycle >= phase_end)
      start_phase();

    if (reconfigure && outputs_ref.hdr_ready) begin
      queue_config();
      reconfigure = 1'b0;
    end

    // Host, which keeps a header on offer until it is taken
    if (!hdr_valid || header_taken) begin
      hdr_valid = 1'b0;
      if (config_queue.size() > 0) begin
        hdr_valid = 1'b1;
        hdr_data  = config_queue.pop_front();
      end else if (per_mille(header_chance)) begin
        hdr_valid = 1'b1;
        hdr_data  = random_header();
      end else begin
        hdr_data = {$urandom, $urandom};
      end
    end

    // Controllers
    for (int port = 0; port < 4; port++) begin
      case (ready_mode[port])
        READY_HIGH:
          rel_ready[port] = 1'b1;
        READY_RULE:
          rel_ready[port] = !rel_ready[port] || !per_mille(ready_low[port]);
        default:
          if (ready_stall[port] > 0) begin
            ready_stall[port]--;
            rel_ready[port] = 1'b0;
          end else if (per_mille(5)) begin
            ready_stall[port] = urange(2, 60);
            rel_ready[port]   = 1'b0;
          end else begin
            rel_ready[port] = !per_mille(ready_low[port]);
          end
      endcase
    end

    // Refresh, mostly the full 236 cycles and now and then a short pulse
    for (int rank = 0; rank < 8; rank++) begin
      if (cycle >= ref_next[rank]) begin
        ref_until[rank] = cycle + (per_mille(900) ? 236 : urange(1, 235));
        ref_next[rank]  = cycle + urange(1200, 4000);
      end
      ref_active[rank] = cycle < ref_until[rank];
    end

    scan_in = 21'($urandom);
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (cycle >= cycles_to_run && !failed)
      finish_run();
    #0.1;
    drive_core();
    ->inputs_driven;
  end

  // Bookkeeping at the falling edge
  // Notice posts and port gates are read inside the 1.1 copy, to show that notices
  // were posted into ports whose gate nothing else would have opened.
  logic [3:0] notice_post;
  logic [3:0] port_busy;
  logic [3:0] upd_valid_last = '0;

  for (genvar sub = 0; sub < 4; sub++) begin : g_port_watch
    assign notice_post[sub] = u_working.g_sub[sub].notice_post;
    assign port_busy[sub]   = u_working.g_sub[sub].u_port.port_open
                              | u_working.ring_head_valid[2 * sub]
                              | u_working.ring_head_valid[2 * sub + 1]
                              | u_working.rst;
  end

  function automatic void count_release(logic valid, logic [63:0] data, logic ready);
    if (!(valid && ready))
      return;
    if (data[63:60] != 4'hF) begin
      headers_released++;
      last_header = cycle;
    end else if (data[59:56] == 4'h1) begin
      notices_done++;
    end else begin
      notices_deferred++;
    end
  endfunction

  function automatic void count_cycle();
    logic [3:0] upd_valid;

    if (header_taken && hdr_data[63:60] == 4'hF)
      configs_accepted++;
    else if (header_taken)
      headers_accepted++;

    if (header_taken) begin
      last_header  = cycle;
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
      if (quiet_cycles > longest_quiet)
        longest_quiet = quiet_cycles;
    end

    count_release(outputs_ref.rel0_valid, outputs_ref.rel0_data, rel_ready[0]);
    count_release(outputs_ref.rel1_valid, outputs_ref.rel1_data, rel_ready[1]);
    count_release(outputs_ref.rel2_valid, outputs_ref.rel2_data, rel_ready[2]);
    count_release(outputs_ref.rel3_valid, outputs_ref.rel3_data, rel_ready[3]);

    // A retrain shows as the rise of upd_valid for its 80 beats
    upd_valid = {outputs_ref.upd_valid3, outputs_ref.upd_valid2, outputs_ref.upd_valid1, outputs_ref.upd_valid0};
    for (int lane = 0; lane < 4; lane++)
      if (upd_valid[lane] && !upd_valid_last[lane])
        retrains_started++;
    upd_valid_last = upd_valid;

    for (int sub = 0; sub < 4; sub++) begin
      port_cycles++;
      if (!port_busy[sub] && !notice_post[sub])
        port_cycles_closed++;
      if (notice_post[sub])
        notices_posted++;
      if (notice_post[sub] && !port_busy[sub])
        posts_gate_closed++;
    end
  endfunction

  // Counting starts when the first core reset ends, because until that reset has acted
  // the outputs hold random start values
  always @(negedge core_clk) begin
    header_taken = hdr_valid && outputs_ref.hdr_ready;
    if (counting)
      count_cycle();
  end

  // Monitor lanes
  // A lane keeps to one beat in two mon_clk cycles, except in a rushed phase, where
  // it breaks that rate as a faulty PHY slice would: beats on consecutive edges fill
  // the FIFO, so beats are dropped and the beat after a drop is taken.
  longint beats              = 0;
  longint beats_back_to_back = 0;
  longint lane_drops         = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    bit         beat_last = 1'b0;
    logic [3:0] drop_last = '0;

    always @(posedge mon_clk[lane]) begin
      #0.1;
      if (counting && u_reference.g_sub[lane].u_capture.drop_gray != drop_last)
        lane_drops++;
      drop_last = u_reference.g_sub[lane].u_capture.drop_gray;
      if ((!beat_last || beat_rush[lane]) && per_mille(beat_chance[lane])) begin
        int rank;
        int direction;
        int error;
        rank      = urange(0, 1);
        direction = urange(0, 1);
        error     = bias[2 * lane + rank][direction] + urange(-beat_noise[lane], beat_noise[lane]);
        error     = error > 127 ? 127 : error < -128 ? -128 : error;
        mon_valid[lane] = 1'b1;
        beats++;
        if (beat_last)
          beats_back_to_back++;
        mon_data[lane]  = {1'(direction), 1'(rank),
                           6'(per_mille(30) ? urange(40, 63) : urange(0, bit_span[lane] - 1)), 8'(error)};
      end else begin
        mon_valid[lane] = 1'b0;
        mon_data[lane]  = 16'($urandom);
      end
      beat_last = mon_valid[lane];
      ->inputs_driven;
    end
  end

  // Resets
  // Every reset is at least its minimum length (16 core_clk or 8 mon_clk cycles, both
  // 20 ns), and asserted and released 2 ps past the 5 ps grid at random points.
  task automatic wait_grid(longint delay_ps);
    longint now_ps;
    longint target_ps;
    now_ps    = longint'($realtime * 1000.0 + 0.5);
    target_ps = now_ps + delay_ps;
    target_ps = target_ps - target_ps % 5 + 2;
    if (target_ps <= now_ps)
      target_ps += 5;
    #((target_ps - now_ps) / 1000.0);
  endtask

  function automatic longint reset_length_ps();
    if (per_mille(100))
      return MIN_RESET_PS + urange(0, 5000000);
    return MIN_RESET_PS + urange(0, 400000);
  endfunction

  function automatic bit in_traffic();
    return cycle - last_header < 16;
  endfunction

  task automatic release_lanes_apart(logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) begin
        wait_grid(urange(0, 3000));
        mon_rst_n[lane] = 1'b1;
      end
  endtask

  initial begin
    wait_grid(urange(25000, 60000));
    core_rst_n = 1'b1;
    counting   = 1'b1;
    release_lanes_apart(4'hF);
    repeat (COMPARE_AFTER) @(posedge core_clk);
    comparing = 1'b1;

    forever begin
      int          kind;
      logic [3:0]  lanes;
      bit          with_core;
      wait_grid(longint'(urange(2000, 25000)) * 2 * CORE_HALF_PS);

      // Half of the resets wait for a burst
      if (per_mille(500))
        for (int step = 0; step < 50000 && !(phase == BURST && in_traffic()); step++)
          @(posedge core_clk);
      wait_grid(urange(0, 8 * CORE_HALF_PS));

      kind      = urange(0, 99);
      with_core = kind < 35 || kind >= 80;
      lanes     = kind < 35 ? 4'h0 : kind < 70 ? 4'(1 << urange(0, 3)) : 4'hF;
      if (in_traffic())
        resets_in_traffic++;
      if (with_core) begin
        core_rst_n = 1'b0;
        core_resets++;
        reconfigure = 1'b1;
      end
      for (int lane = 0; lane < 4; lane++)
        if (lanes[lane]) begin
          mon_rst_n[lane] = 1'b0;
          mon_resets++;
        end
      wait_grid(reset_length_ps());
      if (with_core)
        core_rst_n = 1'b1;
      release_lanes_apart(lanes);
    end
  end

  // End of run
  function automatic void finish_run();
    $display("SUMMARY seed %0d: %0d core cycles, %0d headers accepted and %0d configuration packets, %0d headers released, %0d notices released (%0d done, %0d deferred), %0d retrains started, %0d core resets and %0d monitor lane resets (%0d in traffic), %0d notices posted (%0d into a port gate nothing else opened), port gates closed in %0.1f%% of port cycles, longest stretch without a header %0d cycles, %0d comparisons, %0d monitor beats (%0d back to back), %0d lane drops, %0d lane comparisons (%0d with a beat captured)",
             seed, cycle, headers_accepted, configs_accepted, headers_released,
             notices_done + notices_deferred, notices_done, notices_deferred, retrains_started,
             core_resets, mon_resets, resets_in_traffic, notices_posted, posts_gate_closed,
             100.0 * real'(port_cycles_closed) / real'(port_cycles > 0 ? port_cycles : 1), longest_quiet,
             comparisons, beats, beats_back_to_back, lane_drops, lane_comparisons, capture_comparisons);
    if (!failed)
      $display("PASS lockstep: every output of 1.1 and the working RTL agreed in %0d comparisons over %0d core cycles", comparisons, cycle);
    $finish;
  endfunction

endmodule

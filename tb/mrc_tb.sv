// Self-checking top-level testbench of mrc, written from the MRC interface specification
`timescale 1ns/1ps

module mrc_tb;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int REF_LEN = 236;
  localparam int FOLD_LAG = 40;
  localparam int WORKLOAD_WINDOW = 20000;
  localparam int IDLE_WINDOW = 12480;

  localparam int READY_HIGH = 0;
  localparam int READY_RULE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;
  localparam int READY_ALTERNATE = 4;

  localparam int BEAT_NORMAL = 0;
  localparam int BEAT_DISCARD = 1;
  localparam int BEAT_UNCERTAIN = 2;

  localparam int SET_INTERVAL = 3;
  localparam int SET_THRESHOLD = 4;

  // Prefetch timing in core edges: a beat is written to its trim word 9 or 10 edges
  // after the mon_clk edge that captures it, and the first prefetch read follows the
  // write that sets the drift flag by 6 or 7 edges
  localparam int FOLD_WRITE_MIN = 9;
  localparam int FIRST_READ_MIN = 6;

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_RETRAIN = 1;
  localparam int OUTCOME_DEFER = 2;

  typedef struct {
    logic [63:0] data;
    longint      t_acc;
    longint      t_seen;
    longint      t_pop;
    int          cls;
  } request_t;

  typedef struct {
    longint t_acc;
    int     rank;
    int     latency;
    bit     basic;
    bit     probe;
  } latency_t;

  typedef struct {
    longint edge_seen;
    bit     judged;
    bit     must_pass;
    bit     must_defer;
    int     outcome;
    int     expected;
    string  reason;
  } rise_t;

  typedef struct {
    longint rise;
    longint first;
    longint last;
    bit     running;
    bit     abandoned;
  } retrain_t;

  typedef struct {
    longint t;
    int     rc;
    int     ra;
    int     rn;
    int     wc;
    int     wa;
    int     wn;
  } word_state_t;

  typedef struct {
    longint      t;
    logic [15:0] d;
    int          cls;
  } beat_t;

  typedef struct {
    longint t;
    bit     sure;
  } discard_t;

  typedef struct {
    int     lane;
    longint seen;
    longint band;
    int     discards;
    int     drops;
  } notice_check_t;

  typedef struct {
    int               lane;
    int               rank;
    longint           rise;
    longint           last;
    logic [79:0][7:0] codes;
  } stream_t;

  typedef struct {
    longint t;
    int     v;
  } setting_t;

  typedef struct {
    longint first;
    longint last;
    int     beats;
  } overrun_t;

  // Run control
  string       test_name;
  bit          trace_on;
  real         core_period;
  longint      cycle_budget;
  int          errors;
  bit          finished;
  int unsigned rng_state;
  longint      cycle;

  // Ports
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
  logic        scan_en;
  logic [20:0] scan_in;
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Reset state
  int     rst_phase;
  bit     power_up;
  longint rst_assert_edge;
  longint core_rel_edge;

  // Host
  bit          offer_valid;
  bit          offer_random;
  logic [63:0] offer_data;
  bit          host_taken;
  logic [63:0] cfg_queue [$];
  logic [63:0] header_queue [$];
  int          gen_rate;
  int          gen_weight [8];
  int          gen_mix [3];
  int          gen_skip [8];
  int          withdraw_pct;
  int unsigned tag_counter;

  // Release ports
  int     ready_mode [4];
  int     ready_low_pct [4];
  int     ready_stall [4];

  // Refresh
  longint     ref_start [8];
  longint     ref_prev [8];
  longint     ref_period [8];
  longint     ref_force_until;
  logic [7:0] ref_sampled;

  // Monitor lanes
  logic [15:0] beat_queue [4][$];
  int          lane_rate [4];
  bit          lane_overrun [4];
  bit          rand_rank_on [8];
  int          bias [8][2];
  int          noise [4];
  bit          lane_sent_last [4];
  int          overrun_sent [4];
  longint      overrun_end [4];
  overrun_t    overrun_log [4][$];
  int          mon_edges_since_release [4];
  bit          mon_release_close [4];
  longint      mon_assert_time [4][$];

  // Scoreboard
  request_t    rq [8][$];
  request_t    popped [8][$];
  latency_t    lat_rec [$];
  longint      rank_last_seen [8];
  bit          pin_busy [4];
  logic [63:0] pin_data [4];
  longint      last_ready_low [4];
  longint      last_rule_break [4];
  bit          prev_low_valid [4];
  logic [63:0] low_history [4];
  rise_t       rises [8][$];
  retrain_t    retr [8][$];
  int          done_pending [8];
  longint      stream_last [8];
  int          retrain_count [8];
  int          deferral_count [8];
  int          done_count [8];
  longint      hold_from [8];
  longint      hold_to [8];
  longint      recent_seen [8][$];
  longint      recent_acc [8][$];
  int          hold_spare [8];
  int          full_run [8];

  // Trim model
  // Arrays of queues are sized to powers of two: Verilator 5.046 mis-indexes
  // the other sizes and pushes every element onto one queue.
  word_state_t   whist [512][$];
  bit            wunknown [320];
  bit            flag_set [8];
  bit            flag_maybe [8];
  longint        flag_time [8];
  longint        maybe_time [8];
  longint        last_commit [8];
  bit            prefetch_exact [8];
  discard_t      fold_pins [4][$];
  int            exact_retrains;
  bit            drift_checks;
  longint        seen_log [8][$];
  int            held_age_max [3];
  longint        drift_last_code;
  longint        drift_hold_end;
  int            words_exact;
  int            words_free_order;
  int            beats_before_read;
  int            beats_after_read;
  int            boundary_checks;
  int            mon_sweeps;
  int            core_sweeps;
  setting_t      settings [8][$];
  beat_t         lane_q [4][$];
  discard_t      disc_ev [4][$];
  notice_check_t notice_q [$];
  longint        notice_prev_seen [4];
  longint        notice_prev_band [4];
  int            drops_reported [4];
  stream_t       stream_q [$];
  int            codes_checked;
  bit            word_touched [320];
  int            initial_checked;
  logic [63:0]   lost_headers [$];
  int            core_resets;

  // Update lanes
  bit               strm_on [4];
  bit               strm_ignore [4];
  int               strm_idx [4];
  int               strm_rank [4];
  longint           strm_rise [4];
  logic [79:0][7:0] strm_codes [4];
  bit               upd_prev_valid [4];
  int               upd_since_assert [4];
  longint           upd_last_edge [4];
  longint           upd_edges [4];
  bit               upd_stop_reported [4];
  bit               upd_phase_pending [4];
  int               upd_parity [4];

  // Statistics
  longint win_lo;
  longint win_hi;
  real    win_lo_ns;
  real    win_hi_ns;
  longint accepted_in_window;
  longint accepted_total;
  bit     hdr_ready_fell;
  bit     hdr_ready_rose;
  logic   hdr_ready_q;
  bit     watch_ready_low;
  bit     ready_low_seen;

  // ------------------------------------------------------------------
  // Utilities

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int urange(int lo, int hi);
    int unsigned span;
    span = int'(hi - lo + 1);
    return lo + int'(rand32() % span);
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d: %s", cycle, msg);
  endfunction

  function automatic int class_of(logic [3:0] op);
    if (op <= 4'h7)
      return 0;
    if (op <= 4'hb)
      return 1;
    return 2;
  endfunction

  function automatic int rank_of(logic [63:0] d);
    return 2 * int'(d[7:6]) + int'(d[8]);
  endfunction

  function automatic longint max_l(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic int fold(int acc, int e);
    int next;
    next = acc - (acc >>> 2) + e;
    return int'(shortint'(next));
  endfunction

  function automatic int new_code(int code, int acc);
    int c;
    c = code + ((acc + 32) >>> 6);
    if (c < 0)
      c = 0;
    if (c > 255)
      c = 255;
    return c;
  endfunction

  function automatic real mon_phase(int k);
    case (k)
      0: return 0.3;
      1: return 0.7;
      2: return 1.1;
      default: return 1.9;
    endcase
  endfunction

  // Configuration history
  function automatic void settings_default();
    for (int i = 0; i < 6; i++)
      settings[i].delete();
    for (int c = 0; c < 3; c++)
      settings[c].push_back('{cycle, 1023});
    settings[SET_INTERVAL].push_back('{cycle, 0});
    settings[SET_THRESHOLD].push_back('{cycle, 128});
    settings[SET_THRESHOLD + 1].push_back('{cycle, 128});
  endfunction

  function automatic int setting_at(int which, longint t);
    int v;
    v = settings[which][0].v;
    for (int i = 0; i < settings[which].size(); i++)
      if (settings[which][i].t <= t)
        v = settings[which][i].v;
    return v;
  endfunction

  function automatic int setting_max(int which, longint t0, longint t1);
    int v;
    v = setting_at(which, t0);
    for (int i = 0; i < settings[which].size(); i++)
      if (settings[which][i].t > t0 && settings[which][i].t <= t1 && settings[which][i].v > v)
        v = settings[which][i].v;
    return v;
  endfunction

  function automatic int setting_min(int which, longint t0, longint t1);
    int v;
    v = setting_at(which, t0);
    for (int i = 0; i < settings[which].size(); i++)
      if (settings[which][i].t > t0 && settings[which][i].t <= t1 && settings[which][i].v < v)
        v = settings[which][i].v;
    return v;
  endfunction

  function automatic void apply_config(logic [63:0] d);
    int number;
    number = int'(d[59:56]);
    case (number)
      0, 1:
        settings[SET_THRESHOLD + number].push_back('{cycle + 2, int'(d[15:0])});
      2:
        settings[SET_INTERVAL].push_back('{cycle + 2, int'(d[15:0])});
      3, 4, 5:
        settings[number - 3].push_back('{cycle + 2, int'(d[9:0])});
      default: ;
    endcase
  endfunction

  function automatic logic [63:0] config_packet(int number, int value);
    logic [63:0] d;
    logic [31:0] upper;
    logic [31:0] lower;
    upper = rand32();
    lower = rand32();
    d = {upper, lower};
    d[63:60] = 4'hf;
    d[59:56] = 4'(number);
    d[15:0] = 16'(value);
    // Limits use bits 9:0 only, so the bits above carry noise
    if (number >= 3 && number <= 5)
      d[15:10] = lower[31:26];
    return d;
  endfunction

  function automatic logic [63:0] make_header(int r, int cls, bit probe);
    logic [3:0]  op;
    logic [11:0] tag;
    logic [31:0] upper;
    logic [31:0] lower;
    logic [63:0] d;
    case (cls)
      0: op = 4'(urange(0, 7));
      1: op = 4'(urange(8, 11));
      default: op = 4'(urange(12, 14));
    endcase
    if (probe)
      tag = {4'he, tag_counter[7:0]};
    else
      tag = 12'(tag_counter % 32'he00);
    tag_counter++;
    upper = rand32();
    lower = rand32();
    d = {op, tag, upper[15:0], lower};
    d[7:6] = 2'(r >> 1);
    d[8] = 1'(r & 1);
    return d;
  endfunction

  // A header of rank r in a class that its ring keeps in this pass
  function automatic logic [63:0] drift_header(int r);
    int cls;
    do
      cls = urange(0, 2);
    while (cls == gen_skip[r]);
    return make_header(r, cls, 1'b0);
  endfunction

  function automatic logic [63:0] random_header();
    int total;
    int pick;
    int r;
    int cls;
    total = 0;
    for (int i = 0; i < 8; i++)
      total += gen_weight[i];
    pick = urange(0, total - 1);
    r = 0;
    while (pick >= gen_weight[r]) begin
      pick -= gen_weight[r];
      r++;
    end
    do begin
      pick = urange(0, gen_mix[0] + gen_mix[1] + gen_mix[2] - 1);
      cls = (pick < gen_mix[0]) ? 0 : (pick < gen_mix[0] + gen_mix[1]) ? 1 : 2;
    end while (cls == gen_skip[r]);
    return make_header(r, cls, 1'b0);
  endfunction

  // ------------------------------------------------------------------
  // Reset of the expected state

  function automatic void model_reset();
    word_state_t init;
    init = '{cycle, 128, 0, 0, 128, 0, 0};
    for (int w = 0; w < 320; w++) begin
      whist[w].delete();
      whist[w].push_back(init);
      wunknown[w] = 1'b0;
    end
    for (int r = 0; r < 8; r++) begin
      flag_set[r] = 1'b0;
      flag_maybe[r] = 1'b0;
      flag_time[r] = NEVER;
      maybe_time[r] = NEVER;
      last_commit[r] = cycle;
      prefetch_exact[r] = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      lane_q[k].delete();
      disc_ev[k].delete();
      notice_prev_seen[k] = cycle;
      notice_prev_band[k] = cycle;
      drops_reported[k] = 0;
      overrun_sent[k] = 0;
      overrun_log[k].delete();
    end
    notice_q.delete();
    stream_q.delete();
    settings_default();
  endfunction

  function automatic void scoreboard_reset();
    for (int r = 0; r < 8; r++) begin
      foreach (rq[r][i])
        lost_headers.push_back(rq[r][i].data);
      rq[r].delete();
      popped[r].delete();
      rises[r].delete();
      recent_seen[r].delete();
      recent_acc[r].delete();
      hold_spare[r] = 0;
      rank_last_seen[r] = -1000;
      done_pending[r] = 0;
      hold_from[r] = NEVER;
      hold_to[r] = NEVER;
      full_run[r] = 0;
      for (int i = 0; i < retr[r].size(); i++)
        if (retr[r][i].running) begin
          retr[r][i].running = 1'b0;
          retr[r][i].abandoned = 1'b1;
          retr[r][i].last = cycle;
        end
    end
    for (int k = 0; k < 4; k++)
      pin_busy[k] = 1'b0;
    model_reset();
  endfunction

  function automatic void core_assert_bookkeeping();
    if (trace_on)
      $display("TRACE %0d RST CORE 1", cycle);
    rst_phase = 1;
    power_up = (cycle == 0);
    rst_assert_edge = cycle;
    core_resets++;
    for (int w = 0; w < 320; w++)
      word_touched[w] = 1'b0;
    core_rel_edge = NEVER;
    for (int k = 0; k < 4; k++) begin
      upd_since_assert[k] = 0;
      if (strm_on[k])
        strm_ignore[k] = 1'b1;
      strm_on[k] = 1'b0;
    end
  endfunction

  function automatic void core_release_bookkeeping();
    if (trace_on)
      $display("TRACE %0d RST CORE 0", cycle);
    if (rst_phase == 1)
      scoreboard_reset();
    rst_phase = 3;
    core_rel_edge = cycle;
    for (int r = 0; r < 8; r++)
      last_commit[r] = cycle;
    for (int k = 0; k < 4; k++) begin
      upd_phase_pending[k] = 1'b1;
      notice_prev_seen[k] = cycle;
      notice_prev_band[k] = cycle;
    end
  endfunction

  function automatic void mon_assert_bookkeeping(int k);
    if (trace_on)
      $display("TRACE %0d RST MON %0d 1", cycle, k);
    mon_assert_time[k].push_back(cycle);
  endfunction

  function automatic void mon_release_bookkeeping(int k);
    real since_edge;
    if (trace_on)
      $display("TRACE %0d RST MON %0d 0", cycle, k);
    since_edge = $realtime - mon_phase(k);
    since_edge = since_edge - 2.5 * $floor(since_edge / 2.5);
    mon_release_close[k] = since_edge < 0.002 || since_edge > 2.498;
  endfunction

  // ------------------------------------------------------------------
  // Trim table model

  function automatic void set_maybe(int r, longint t);
    if (!flag_maybe[r])
      maybe_time[r] = t;
    flag_maybe[r] = 1'b1;
  endfunction

  function automatic void fold_beat(int k, beat_t b);
    int          dir;
    int          rank_bit;
    int          bit_index;
    int          e;
    int          r;
    int          w;
    bit          uncertain;
    word_state_t s;
    int          threshold;
    bit          drift;

    dir = int'(b.d[15]);
    rank_bit = int'(b.d[14]);
    bit_index = int'(b.d[13:8]);
    e = int'($signed(b.d[7:0]));
    r = 2 * k + rank_bit;
    w = r * 40 + bit_index;

    if (b.cls == BEAT_DISCARD)
      return;
    while (fold_pins[k].size() > 0 && fold_pins[k][0].t < b.t - 2000)
      void'(fold_pins[k].pop_front());
    uncertain = (b.cls == BEAT_UNCERTAIN);
    for (int i = 0; i < mon_assert_time[k].size(); i++)
      if (mon_assert_time[k][i] >= b.t && mon_assert_time[k][i] <= b.t + 16)
        uncertain = 1'b1;

    // Discard window of a retrain that went ahead
    for (int i = retr[r].size() - 1; i >= 0; i--) begin
      longint rise;
      longint last;
      if (retr[r][i].abandoned)
        continue;
      rise = retr[r][i].rise;
      last = retr[r][i].running ? NEVER - 1000 : retr[r][i].last;
      if (b.t >= rise - 14 && b.t < last + 200) begin
        if (b.t >= rise + 20 && b.t <= last + 10 && bit_index <= 39 && !uncertain) begin
          disc_ev[k].push_back('{b.t, 1'b1});
        end else begin
          disc_ev[k].push_back('{b.t, 1'b0});
          if (bit_index <= 39)
            fold_pins[k].push_back('{b.t, 1'b0});
          if (bit_index <= 39 && !(b.t >= rise + 20 && b.t <= last + 10)) begin
            wunknown[w] = 1'b1;
            set_maybe(r, b.t);
          end
        end
        return;
      end
    end

    if (bit_index > 39)
      return;
    if (uncertain) begin
      fold_pins[k].push_back('{b.t, 1'b0});
      wunknown[w] = 1'b1;
      set_maybe(r, b.t);
      return;
    end
    fold_pins[k].push_back('{b.t, 1'b1});

    s = whist[w][$];
    s.t = b.t;
    threshold = setting_at(SET_THRESHOLD + dir, b.t + 8);
    if (dir == 0) begin
      s.ra = fold(s.ra, e);
      s.rn = (s.rn < 255) ? s.rn + 1 : 255;
      drift = ((s.ra < 0 ? -s.ra : s.ra) >= threshold) && s.rn >= 4;
    end else begin
      s.wa = fold(s.wa, e);
      s.wn = (s.wn < 255) ? s.wn + 1 : 255;
      drift = ((s.wa < 0 ? -s.wa : s.wa) >= threshold) && s.wn >= 4;
    end
    whist[w].push_back(s);
    if (wunknown[w])
      set_maybe(r, b.t);
    else if (drift && !flag_set[r]) begin
      flag_set[r] = 1'b1;
      flag_time[r] = b.t;
    end
  endfunction

  function automatic bit interval_due(int r, longint e);
    longint points [$];
    bit     due;
    due = 1'b0;
    points.push_back(e - 1500);
    for (int i = 0; i < settings[SET_INTERVAL].size(); i++)
      if (settings[SET_INTERVAL][i].t > e - 1500 && settings[SET_INTERVAL][i].t <= e)
        points.push_back(settings[SET_INTERVAL][i].t);
    for (int i = 0; i < points.size(); i++) begin
      longint seg_end;
      int     v;
      seg_end = (i + 1 < points.size()) ? points[i + 1] : e;
      v = setting_at(SET_INTERVAL, points[i]);
      if (v > 0 && seg_end - last_commit[r] >= longint'(v) * 1024 - 16)
        due = 1'b1;
    end
    return due;
  endfunction

  // Read edges of the 40 prefetch reads of one schedule. Every beat of the lane takes
  // the port at its read and write edges, latency - 2 and latency edges after its
  // capture, and the first read takes the first free edge from first_read edges after
  // the write of the beat that set the flag.
  function automatic void prefetch_schedule(int k, longint flag_pin, int latency, int first_read, output longint reads [40]);
    longint next_read;
    next_read = flag_pin + latency + first_read;
    for (int b = 0; b < 40; b++) begin
      bit taken;
      do begin
        taken = 1'b0;
        foreach (fold_pins[k][i])
          if (next_read == fold_pins[k][i].t + latency - 2 || next_read == fold_pins[k][i].t + latency)
            taken = 1'b1;
        if (taken)
          next_read++;
      end while (taken);
      reads[b] = next_read;
      next_read++;
    end
  endfunction

  function automatic void process_stream(stream_t s);
    int          r;
    bit          by_interval;
    bit          exact;
    longint      t_low;
    longint      t_high;
    word_state_t committed;

    r = s.rank;
    by_interval = interval_due(r, s.rise);
    if (!(flag_set[r] && flag_time[r] < s.rise) && !flag_maybe[r] && !by_interval)
      fail($sformatf("rank %0d was retrained at cycle %0d although neither drifted nor due by interval", r, s.rise));

    // A run that keeps a sequencer free and no other rank due sets prefetch_exact, so
    // the read edge of every word follows from the beat that set the flag, up to the
    // capture latency of the lane (9 or 10 edges, one value for all its beats) and the
    // first read (6 or 7 edges after the flag's write). One of these four schedules
    // must explain every code of the retrain.
    exact = prefetch_exact[r] && flag_set[r] && !flag_maybe[r] && flag_time[r] < s.rise && !by_interval;
    foreach (fold_pins[r >> 1][i])
      if (!fold_pins[r >> 1][i].sure && fold_pins[r >> 1][i].t >= flag_time[r] - 20 && fold_pins[r >> 1][i].t <= flag_time[r] + 300)
        exact = 1'b0;
    if (prefetch_exact[r] && !exact)
      fail($sformatf("retrain of rank %0d (refresh at %0d) was meant to follow one known fold, but the flag or a beat near the prefetch is uncertain",
                     r, s.rise));
    prefetch_exact[r] = 1'b0;

    if (exact) begin
      int     mismatches [4];
      int     best;
      longint reads [4][40];
      for (int option = 0; option < 4; option++) begin
        prefetch_schedule(r >> 1, flag_time[r], FOLD_WRITE_MIN + option / 2, FIRST_READ_MIN + option % 2, reads[option]);
        mismatches[option] = 0;
      end
      for (int b = 0; b < 40; b++) begin
        int w;
        int codes [4][2];
        bit same;
        w = r * 40 + b;
        for (int option = 0; option < 4; option++) begin
          int latency;
          int i_seen;
          latency = FOLD_WRITE_MIN + option / 2;
          i_seen = 0;
          for (int i = 1; i < whist[w].size(); i++) begin
            if (whist[w][i].t + latency < reads[option][b])
              i_seen = i;
            if (option == 0 && whist[w][i].t > flag_time[r] && whist[w][i].t < flag_time[r] + 100) begin
              if (whist[w][i].t + latency < reads[option][b])
                beats_before_read++;
              else
                beats_after_read++;
            end
          end
          codes[option][0] = new_code(whist[w][i_seen].rc, whist[w][i_seen].ra);
          codes[option][1] = new_code(whist[w][i_seen].wc, whist[w][i_seen].wa);
          if (codes[option][0] != int'(s.codes[2 * b]) || codes[option][1] != int'(s.codes[2 * b + 1]))
            mismatches[option]++;
        end
        same = 1'b1;
        for (int option = 1; option < 4; option++)
          if (codes[option][0] != codes[0][0] || codes[option][1] != codes[0][1])
            same = 1'b0;
        if (same)
          words_exact++;
        else
          words_free_order++;
        codes_checked++;
      end
      best = 0;
      for (int option = 1; option < 4; option++)
        if (mismatches[option] < mismatches[best])
          best = option;
      if (mismatches[best] > 0)
        fail($sformatf("retrain of rank %0d (refresh at %0d): %0d words differ from the prefetch with capture latency %0d and first read %0d edges after the flag, and no other schedule fits better",
                       r, s.rise, mismatches[best], FOLD_WRITE_MIN + best / 2, FIRST_READ_MIN + best % 2));
      exact_retrains++;
    end else begin
      t_low = NEVER;
      if (flag_set[r])
        t_low = flag_time[r];
      if (flag_maybe[r] && maybe_time[r] < t_low)
        t_low = maybe_time[r];
      if (by_interval || t_low == NEVER)
        t_low = (last_commit[r] < t_low) ? last_commit[r] : t_low;
      t_high = max_l(s.rise, t_low);

      // Any state from the first fold that can have set the flag to the refresh
      for (int b = 0; b < 40; b++) begin
        int w;
        int i_low;
        int i_high;
        bit matched;
        int want_read;
        int want_write;
        w = r * 40 + b;
        if (wunknown[w])
          continue;
        i_low = 0;
        i_high = 0;
        for (int i = 1; i < whist[w].size(); i++) begin
          if (whist[w][i].t <= t_low)
            i_low = i;
          if (whist[w][i].t <= t_high)
            i_high = i;
        end
        matched = 1'b0;
        want_read = 0;
        want_write = 0;
        for (int i = i_low; i <= i_high; i++) begin
          want_read = new_code(whist[w][i].rc, whist[w][i].ra);
          want_write = new_code(whist[w][i].wc, whist[w][i].wa);
          if (want_read == int'(s.codes[2 * b]) && want_write == int'(s.codes[2 * b + 1]))
            matched = 1'b1;
        end
        codes_checked++;
        if (!matched)
          fail($sformatf("retrain of rank %0d (refresh at %0d): bit %0d codes read %0d write %0d, expected read %0d write %0d",
                         r, s.rise, b, s.codes[2 * b], s.codes[2 * b + 1], want_read, want_write));
      end
    end

    // Commit: new codes with cleared filters
    for (int b = 0; b < 40; b++) begin
      int w;
      w = r * 40 + b;
      committed = '{s.last, int'(s.codes[2 * b]), 0, 0, int'(s.codes[2 * b + 1]), 0, 0};
      whist[w].delete();
      whist[w].push_back(committed);
      wunknown[w] = 1'b0;
    end
    flag_set[r] = 1'b0;
    flag_maybe[r] = 1'b0;
    flag_time[r] = NEVER;
    maybe_time[r] = NEVER;
    last_commit[r] = s.last;
  endfunction

  function automatic void process_notice(notice_check_t n);
    int lo;
    int hi;
    int k;
    int must_drop;
    k = n.lane;
    lo = 0;
    hi = 0;
    for (int i = 0; i < disc_ev[k].size(); i++) begin
      if (disc_ev[k][i].sure && disc_ev[k][i].t > notice_prev_seen[k] && disc_ev[k][i].t < n.band)
        lo++;
      if (disc_ev[k][i].t >= notice_prev_band[k] && disc_ev[k][i].t <= n.seen)
        hi++;
    end
    if (n.discards < lo || n.discards > hi)
      fail($sformatf("notice on port %0d at %0d reports %0d discarded beats, expected %0d to %0d", k, n.seen, n.discards, lo, hi));
    // The tracker folds at most one beat in three cycles, and the FIFO, the beat
    // register and the capture flops hold a few more, so a long overrun must drop
    // at least the rest.
    must_drop = 0;
    for (int i = 0; i < overrun_log[k].size(); i++)
      if (overrun_log[k][i].first > notice_prev_seen[k] && overrun_log[k][i].last < n.band - 60)
        must_drop += overrun_log[k][i].beats - int'((overrun_log[k][i].last - overrun_log[k][i].first) / 3) - 14;
    if (must_drop > 255)
      must_drop = 255;
    if (n.drops < must_drop)
      fail($sformatf("notice on port %0d at %0d reports %0d dropped beats, at least %0d expected", k, n.seen, n.drops, must_drop));
    while (overrun_log[k].size() > 0 && overrun_log[k][0].last < n.band)
      void'(overrun_log[k].pop_front());
    drops_reported[k] += n.drops;
    if (drops_reported[k] > overrun_sent[k])
      fail($sformatf("notice on port %0d at %0d reports %0d dropped beats in all, but the lane never broke its rate that often", k, n.seen, drops_reported[k]));
    notice_prev_seen[k] = n.seen;
    notice_prev_band[k] = n.band;
    while (disc_ev[k].size() > 0 && disc_ev[k][0].t < n.band)
      void'(disc_ev[k].pop_front());
  endfunction

  // ------------------------------------------------------------------
  // Defer decision bounds

  function automatic void judge_rise(int r);
    longint e;
    int     n_lo;
    int     n_hi;
    longint age_lo [3];
    longint age_hi [3];
    bit     pass;
    bit     defer;
    string  reason;
    request_t entries [$];

    e = rises[r][$].edge_seen;
    n_lo = 0;
    n_hi = 0;
    for (int c = 0; c < 3; c++) begin
      age_lo[c] = -1;
      age_hi[c] = -1;
    end
    for (int i = 0; i < popped[r].size(); i++)
      entries.push_back(popped[r][i]);
    for (int i = 0; i < rq[r].size(); i++)
      entries.push_back(rq[r][i]);
    foreach (entries[i]) begin
      longint ta;
      longint ts;
      int     c;
      ta = entries[i].t_acc;
      ts = (entries[i].t_seen < 0) ? NEVER : entries[i].t_seen;
      c = entries[i].cls;
      if (ta <= e - 6 && ts > e + 5) begin
        n_lo++;
        age_lo[c] = max_l(age_lo[c], e - 1 - ta);
      end
      if (ta <= e && ts > e - 1) begin
        n_hi++;
        age_hi[c] = max_l(age_hi[c], e + 3 - ta);
      end
    end

    pass = 1'b1;
    defer = 1'b0;
    reason = "";
    for (int c = 0; c < 3; c++) begin
      int     limit_lo;
      int     limit_hi;
      longint bound_lo;
      longint bound_hi;
      limit_lo = setting_min(c, e - 8, e + 3);
      limit_hi = setting_max(c, e - 8, e + 3);
      bound_lo = (age_lo[c] < 0) ? 0 : age_lo[c];
      bound_hi = (age_hi[c] < 0) ? 0 : age_hi[c] + 70;
      if (!(limit_lo >= 700 && age_hi[c] < 440 && bound_hi + 166 + 4 * n_hi + 8 <= limit_lo))
        pass = 1'b0;
      if (limit_hi < 700 || age_lo[c] >= 530 || bound_lo + 166 + 4 * n_lo + 8 > limit_hi) begin
        defer = 1'b1;
        reason = $sformatf("class %0d: limit %0d, oldest age at least %0d, at least %0d entries", c, limit_hi, age_lo[c], n_lo);
      end
    end
    rises[r][$].judged = 1'b1;
    rises[r][$].must_pass = pass;
    rises[r][$].must_defer = defer;
    rises[r][$].reason = reason;
    if (rises[r][$].outcome == 2 && pass)
      fail($sformatf("rank %0d deferred at the refresh of cycle %0d although every class passes (at most %0d entries)", r, e, n_hi));
    if (rises[r][$].outcome == 1 && defer)
      fail($sformatf("rank %0d was retrained at the refresh of cycle %0d although it had to defer (%s)", r, e, reason));
  endfunction

  // ------------------------------------------------------------------
  // Core clock observations

  function automatic void accept_header(logic [63:0] d);
    request_t q;
    host_taken = 1'b1;
    accepted_total++;
    if (cycle > win_lo && cycle <= win_hi)
      accepted_in_window++;
    if (trace_on)
      $display("TRACE %0d HDR %016h", cycle, d);
    if (d[63:60] == 4'hf) begin
      apply_config(d);
    end else begin
      q.data = d;
      q.t_acc = cycle;
      q.t_seen = -1;
      q.t_pop = -1;
      q.cls = class_of(d[63:60]);
      rq[rank_of(d)].push_back(q);
    end
  endfunction

  function automatic void notice_seen(int k, logic [63:0] d);
    int     kind;
    int     sub;
    int     r;
    longint created;
    int     lows;
    longint band;

    kind = int'(d[59:56]);
    sub = int'(d[55:54]);
    r = 2 * sub + int'(d[53]);
    if (kind != 1 && kind != 2) begin
      fail($sformatf("port %0d offered %016h: opcode 0xF but not a notice (a configuration packet must never be forwarded)", k, d));
      return;
    end
    if (sub != k)
      fail($sformatf("notice %016h for subchannel %0d on port %0d", d, sub, k));
    if (d[52:40] != 0 || d[15:0] != 0)
      fail($sformatf("notice %016h has nonzero reserved bits", d));

    created = cycle;
    if (kind == 2) begin
      if (rises[r].size() == 0 || rises[r][$].outcome != 0) begin
        fail($sformatf("deferral notice for rank %0d without a refresh start that it answers", r));
      end else begin
        rises[r][$].outcome = OUTCOME_DEFER;
        deferral_count[r]++;
        created = rises[r][$].edge_seen;
        if (rises[r][$].expected == OUTCOME_RETRAIN)
          fail($sformatf("rank %0d deferred at the refresh of cycle %0d, but its defer check passes with no cycle to spare", r, created));
        if (rises[r][$].judged && rises[r][$].must_pass)
          fail($sformatf("rank %0d deferred at the refresh of cycle %0d although every class passes", r, created));
        if (cycle < created + 3)
          fail($sformatf("deferral notice of rank %0d before its defer check", r));
        if (last_ready_low[k] < created && cycle > created + 30)
          fail($sformatf("deferral notice of rank %0d reached port %0d %0d cycles after the refresh start", r, k, cycle - created));
      end
    end else begin
      if (done_pending[r] == 0) begin
        fail($sformatf("done notice for rank %0d without a completed update stream", r));
      end else begin
        done_pending[r]--;
        done_count[r]++;
        created = stream_last[r];
        if (last_ready_low[k] < created && cycle > created + 24)
          fail($sformatf("done notice of rank %0d reached port %0d %0d cycles after the last update beat", r, k, cycle - created));
      end
    end

    // A notice that has not waited 16 cycles takes only a cycle that no ring uses.
    // A done notice can be posted up to 8 cycles before its last beat is sampled.
    if (cycle < created + ((kind == 1) ? 9 : 12) && last_ready_low[k] < cycle - 4)
      for (int r2 = 2 * k; r2 <= 2 * k + 1; r2++) begin
        bit settled;
        settled = !(retr[r2].size() > 0 && (retr[r2][$].running || retr[r2][$].last >= cycle - 6))
                  && !(rises[r2].size() > 0 && rises[r2][$].edge_seen >= cycle - 12);
        if (settled && rq[r2].size() > 0 && rq[r2][0].t_seen < 0 && rq[r2][0].t_acc <= cycle - 6)
          fail($sformatf("notice %016h on port %0d took a cycle in which rank %0d had a header waiting since %0d", d, k, r2, rq[r2][0].t_acc));
      end

    lows = $countones(low_history[k]);
    if (lows >= 32)
      band = created - 12;
    else
      band = max_l(created - 12, cycle - 52 - 2 * lows);
    notice_q.push_back('{k, cycle, band, int'(d[31:16]), int'(d[39:32])});
  endfunction

  function automatic void header_seen(int k, logic [63:0] d);
    int       r;
    int       found;
    latency_t rec;

    if (d[63:60] == 4'hf) begin
      notice_seen(k, d);
      return;
    end
    r = rank_of(d);
    if (int'(d[7:6]) != k)
      fail($sformatf("header %016h for subchannel %0d offered on port %0d", d, d[7:6], k));
    found = -1;
    for (int i = 0; i < rq[r].size(); i++)
      if (found < 0 && rq[r][i].data === d && rq[r][i].t_seen < 0)
        found = i;
    if (found < 0) begin
      foreach (lost_headers[i])
        if (lost_headers[i] === d) begin
          fail($sformatf("port %0d offered %016h, which was accepted before a core reset and lost with it", k, d));
          return;
        end
      fail($sformatf("port %0d offered %016h, which was never accepted or was already released", k, d));
      return;
    end
    if (found != 0) begin
      fail($sformatf("port %0d offered %016h out of order: %0d earlier headers of rank %0d are still waiting", k, d, found, r));
      for (int i = 0; i < found; i++)
        void'(rq[r].pop_front());
    end
    rq[r][0].t_seen = cycle;

    rec.t_acc = rq[r][0].t_acc;
    rec.rank = r;
    rec.latency = int'(cycle - rq[r][0].t_acc);
    rec.basic = (rank_last_seen[r] <= rq[r][0].t_acc + 4) && (last_ready_low[k] < rq[r][0].t_acc - 8);
    rec.probe = (d[59:56] == 4'he);
    lat_rec.push_back(rec);
    rank_last_seen[r] = cycle;

    if (cycle >= hold_from[r] && cycle <= hold_to[r] && !hold_exempt(r, rec.t_acc))
      fail($sformatf("port %0d offered a header of rank %0d during its hold", k, r));
    recent_seen[r].push_back(cycle);
    recent_acc[r].push_back(rec.t_acc);
    if (drift_checks)
      seen_log[r].push_back(cycle);
    while (recent_seen[r].size() > 0 && recent_seen[r][0] < cycle - 40) begin
      void'(recent_seen[r].pop_front());
      void'(recent_acc[r].pop_front());
    end
  endfunction

  // The pin and skid registers keep the two headers that left the ring before the
  // hold began, and a port stalled beyond the controllers' rule offers them during
  // the hold
  function automatic bit hold_exempt(int r, longint t_acc);
    if (hold_spare[r] == 0 || t_acc > hold_from[r] - 7 || last_rule_break[r >> 1] < hold_from[r] - 8)
      return 1'b0;
    hold_spare[r]--;
    return 1'b1;
  endfunction

  function automatic void header_taken(int k, logic [63:0] d);
    int       r;
    request_t q;
    longint   latency;
    int       limit;

    if (trace_on)
      $display("TRACE %0d REL %0d %016h", cycle, k, d);
    if (d[63:60] == 4'hf)
      return;
    r = rank_of(d);
    if (rq[r].size() == 0 || rq[r][0].data !== d)
      return;
    q = rq[r].pop_front();
    q.t_pop = cycle;
    popped[r].push_back(q);
    latency = cycle - q.t_acc;
    if (last_rule_break[k] < q.t_acc) begin
      limit = setting_max(q.cls, q.t_acc - 8, cycle);
      if (latency > limit)
        fail($sformatf("request %016h of class %0d released after %0d cycles, over its limit of %0d", d, q.cls, latency, limit));
      // A held request was in the block during a hold of its rank
      foreach (retr[r][j])
        if (!retr[r][j].abandoned && q.t_acc <= retr[r][j].rise + 166 && cycle >= retr[r][j].rise + 3
            && latency > held_age_max[q.cls])
          held_age_max[q.cls] = int'(latency);
    end
  endfunction

  function automatic void sample_port(int k);
    logic        v;
    logic        ready;
    logic [63:0] d;

    v = rel_valid[k];
    ready = rel_ready[k];
    d = rel_data[k];
    low_history[k] = {low_history[k][62:0], ~ready};

    if (v !== 1'b0 && v !== 1'b1) begin
      if (rst_phase == 0)
        fail($sformatf("rel%0d_valid is unknown", k));
      return;
    end
    // Outputs mean nothing before the power-up reset has acted
    if (rst_phase == 1 && power_up)
      return;
    if (rst_phase == 1) begin
      if (v && ready && !pin_busy[k])
        header_seen(k, d);
      if (v && ready)
        header_taken(k, d);
      pin_busy[k] = 1'b0;
      return;
    end
    if (v) begin
      if (pin_busy[k]) begin
        if (d !== pin_data[k])
          fail($sformatf("port %0d changed its offer from %016h to %016h before it was taken", k, pin_data[k], d));
      end else begin
        header_seen(k, d);
      end
      if (ready) begin
        header_taken(k, d);
        pin_busy[k] = 1'b0;
      end else begin
        pin_busy[k] = 1'b1;
        pin_data[k] = d;
      end
    end else begin
      if (pin_busy[k])
        fail($sformatf("port %0d withdrew %016h before it was taken", k, pin_data[k]));
      pin_busy[k] = 1'b0;
    end

    if (v && !ready) begin
      if (prev_low_valid[k])
        last_rule_break[k] = cycle;
      prev_low_valid[k] = 1'b1;
    end else begin
      prev_low_valid[k] = 1'b0;
    end
    if (!ready)
      last_ready_low[k] = cycle;
  endfunction

  function automatic bit hold_near(int k);
    for (int r = 2 * k; r <= 2 * k + 1; r++) begin
      if (rises[r].size() > 0 && rises[r][$].edge_seen >= cycle - 24)
        return 1'b1;
      if (retr[r].size() > 0 && (retr[r][$].running || retr[r][$].last >= cycle - 12))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_backlog(int k);
    int backlog;
    if (rst_phase != 0 || cycle < core_rel_edge + 30)
      return;
    if (last_ready_low[k] >= cycle - 4 || hold_near(k))
      return;
    backlog = 0;
    for (int r = 2 * k; r <= 2 * k + 1; r++)
      for (int i = 0; i < rq[r].size() && i < 3; i++)
        if (rq[r][i].t_seen < 0 && rq[r][i].t_acc <= cycle - 10)
          backlog++;
    if (backlog >= 2 && rel_valid[k] !== 1'b1)
      fail($sformatf("port %0d offered nothing with ready high and %0d headers waiting", k, backlog));
  endfunction

  function automatic void check_ring_full();
    bit must_drop;
    must_drop = 1'b0;
    for (int r = 0; r < 8; r++) begin
      int size;
      int inflight;
      int ring_lo;
      size = rq[r].size();
      if (size >= 120) begin
        inflight = 0;
        for (int i = size - 1; i >= 0 && rq[r][i].t_acc >= cycle - 4; i--)
          inflight++;
        ring_lo = size - inflight - ((rq[r][0].t_seen >= 0) ? 1 : 0) - 1;
        full_run[r] = (ring_lo >= 120) ? full_run[r] + 1 : 0;
      end else begin
        full_run[r] = 0;
      end
      if (full_run[r] >= 4)
        must_drop = 1'b1;
    end
    if (must_drop && rst_phase == 0 && hdr_ready === 1'b1)
      fail("hdr_ready high while a ring holds 120 or more entries");
  endfunction

  function automatic void sample_core();
    logic [7:0] ref_now;

    cycle++;

    // Core reset phases
    if (rst_phase == 1 && cycle >= rst_assert_edge + 5) begin
      scoreboard_reset();
      rst_phase = 2;
    end
    if (rst_phase == 2) begin
      if (hdr_ready !== 1'b0)
        fail("hdr_ready not low during core reset");
      for (int k = 0; k < 4; k++)
        if (rel_valid[k] !== 1'b0)
          fail($sformatf("rel%0d_valid not low during core reset", k));
    end
    if (rst_phase == 3) begin
      if (hdr_ready === 1'b1) begin
        rst_phase = 0;
        hdr_ready_q = 1'b1;
      end else if (cycle > core_rel_edge + 9) begin
        fail("hdr_ready did not rise within 8 cycles of the core reset release");
        rst_phase = 0;
      end
    end
    if (rst_phase == 0) begin
      if (hdr_ready !== 1'b0 && hdr_ready !== 1'b1)
        fail("hdr_ready is unknown");
      if (hdr_ready_q === 1'b1 && hdr_ready === 1'b0)
        hdr_ready_fell = 1'b1;
      if (hdr_ready_q === 1'b0 && hdr_ready === 1'b1 && hdr_ready_fell)
        hdr_ready_rose = 1'b1;
      if (watch_ready_low && hdr_ready !== 1'b1)
        ready_low_seen = 1'b1;
      hdr_ready_q = hdr_ready;
    end

    // Host
    if (rst_phase != 2 && hdr_valid === 1'b1 && hdr_ready === 1'b1)
      accept_header(hdr_data);

    // Release ports
    if (rst_phase != 2)
      for (int k = 0; k < 4; k++)
        sample_port(k);

    // Refresh status
    ref_now = ref_active;
    if (ref_now !== ref_sampled && trace_on)
      $display("TRACE %0d REF %02h", cycle, ref_now);
    for (int r = 0; r < 8; r++)
      if (ref_now[r] && !ref_sampled[r] && rst_phase != 2) begin
        rise_t x;
        x.edge_seen = cycle;
        x.judged = 1'b0;
        x.must_pass = 1'b0;
        x.must_defer = 1'b0;
        x.outcome = OUTCOME_NONE;
        x.expected = OUTCOME_NONE;
        x.reason = "";
        rises[r].push_back(x);
        if (rises[r].size() > 4)
          void'(rises[r].pop_front());
      end
    ref_sampled = ref_now;

    for (int r = 0; r < 8; r++) begin
      if (rises[r].size() > 0 && !rises[r][$].judged && cycle >= rises[r][$].edge_seen + 8)
        judge_rise(r);
      while (popped[r].size() > 0 && popped[r][0].t_pop < cycle - 30)
        void'(popped[r].pop_front());
    end

    check_ring_full();
    for (int k = 0; k < 4; k++)
      check_backlog(k);

    // Deferred model work
    for (int k = 0; k < 4; k++)
      while (lane_q[k].size() > 0 && lane_q[k][0].t <= cycle - FOLD_LAG)
        fold_beat(k, lane_q[k].pop_front());
    while (stream_q.size() > 0 && stream_q[0].last <= cycle - 50)
      process_stream(stream_q.pop_front());
    while (notice_q.size() > 0 && notice_q[0].seen <= cycle - 45)
      process_notice(notice_q.pop_front());

    // Forwarded update clocks keep running, also through resets
    for (int k = 0; k < 4; k++)
      if (cycle > 60 && cycle - upd_last_edge[k] > 3 && !upd_stop_reported[k]) begin
        fail($sformatf("upd_clk%0d stopped", k));
        upd_stop_reported[k] = 1'b1;
      end

    if (cycle == win_lo)
      win_lo_ns = $realtime;
    if (cycle == win_hi)
      win_hi_ns = $realtime;
  endfunction

  // ------------------------------------------------------------------
  // Core clock drivers

  function automatic void drive_core();
    // Host
    if (host_taken)
      offer_valid = 1'b0;
    host_taken = 1'b0;
    if (offer_valid && offer_random && withdraw_pct > 0 && chance(withdraw_pct))
      offer_valid = 1'b0;
    if (!offer_valid) begin
      if (cfg_queue.size() > 0) begin
        offer_data = cfg_queue.pop_front();
        offer_valid = 1'b1;
        offer_random = 1'b0;
      end else if (header_queue.size() > 0) begin
        offer_data = header_queue.pop_front();
        offer_valid = 1'b1;
        offer_random = 1'b0;
      end else if (gen_rate > 0 && chance(gen_rate)) begin
        offer_data = random_header();
        offer_valid = 1'b1;
        offer_random = 1'b1;
      end
    end
    hdr_valid = offer_valid;
    if (offer_valid) begin
      hdr_data = offer_data;
    end else begin
      logic [31:0] upper;
      logic [31:0] lower;
      upper = rand32();
      lower = rand32();
      hdr_data = {upper, lower};
    end

    // Release port ready
    for (int k = 0; k < 4; k++) begin
      logic next;
      case (ready_mode[k])
        READY_RULE:
          next = (rel_ready[k] == 1'b0) ? 1'b1 : !chance(ready_low_pct[k]);
        READY_RANDOM: begin
          if (ready_stall[k] > 0) begin
            ready_stall[k]--;
            next = 1'b0;
          end else if (chance(2)) begin
            ready_stall[k] = urange(2, 24);
            next = 1'b0;
          end else begin
            next = !chance(ready_low_pct[k]);
          end
        end
        READY_LOW:
          next = 1'b0;
        READY_ALTERNATE:
          next = ~rel_ready[k];
        default:
          next = 1'b1;
      endcase
      rel_ready[k] = next;
    end

    // Refresh
    for (int r = 0; r < 8; r++) begin
      if (ref_period[r] > 0 && cycle >= ref_start[r] + REF_LEN) begin
        ref_prev[r] = ref_start[r];
        ref_start[r] += ref_period[r];
      end
      ref_active[r] = (cycle >= ref_start[r] && cycle < ref_start[r] + REF_LEN) || cycle < ref_force_until;
    end
  endfunction

  always @(posedge core_clk) begin
    sample_core();
    if (!finished && cycle > cycle_budget) begin
      fail($sformatf("watchdog: run %s exceeded its budget of %0d cycles", test_name, cycle_budget));
      finish_run();
    end
    #0.1;
    drive_core();
  end

  // ------------------------------------------------------------------
  // Monitor lanes

  function automatic bit retrain_at(int r, longint s);
    return retr[r].size() > 0 && retr[r][$].rise >= s + 1 && retr[r][$].rise <= s + 3;
  endfunction

  function automatic bit rank_quiet(int r);
    longint starts [2];
    if (cycle >= core_rel_edge + 118 && cycle < core_rel_edge + 160)
      return 1'b1;
    starts[0] = ref_start[r];
    starts[1] = ref_prev[r];
    for (int i = 0; i < 2; i++) begin
      longint s;
      s = starts[i];
      if (s == NEVER)
        continue;
      if (cycle >= s - 18 && cycle < s + 28)
        return 1'b1;
      if (cycle >= s + 135 && cycle < s + 400 && retrain_at(r, s))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void drive_mon(int k);
    logic [15:0] d;
    bit          v;
    logic [31:0] noise_word;
    noise_word = rand32();
    d = noise_word[15:0];
    v = 1'b0;
    if (lane_overrun[k]) begin
      v = 1'b1;
      d = {1'(urange(0, 1)), 1'b0, 6'(urange(0, 39)), 8'(urange(-3, 3))};
      overrun_sent[k]++;
      overrun_end[k] = cycle;
      if (overrun_log[k].size() == 0 || overrun_log[k][$].last < cycle - 4)
        overrun_log[k].push_back('{cycle, cycle, 1});
      else begin
        overrun_log[k][$].last = cycle;
        overrun_log[k][$].beats++;
      end
    end else if (!lane_sent_last[k]) begin
      if (beat_queue[k].size() > 0) begin
        d = beat_queue[k].pop_front();
        v = 1'b1;
      end else if (lane_rate[k] > 0 && mon_edges_since_release[k] > 5 && chance(lane_rate[k])) begin
        int first;
        first = urange(0, 1);
        for (int j = 0; j < 2 && !v; j++) begin
          int rank_bit;
          int r;
          rank_bit = first ^ j;
          r = 2 * k + rank_bit;
          if (rand_rank_on[r] && !rank_quiet(r)) begin
            int dir;
            int e;
            int bit_index;
            dir = urange(0, 1);
            e = bias[r][dir] + urange(-noise[k], noise[k]);
            if (e > 127)
              e = 127;
            if (e < -128)
              e = -128;
            bit_index = urange(0, 39);
            // Beats for bits above 39 are ignored; they stay out of retrains, where counting them is open
            if (chance(4) && !(retr[r].size() > 0 && (retr[r][$].running || cycle < retr[r][$].last + 250)))
              bit_index = urange(40, 63);
            d = {1'(dir), 1'(rank_bit), 6'(bit_index), 8'(e)};
            v = 1'b1;
          end
        end
      end
    end
    lane_sent_last[k] = v;
    mon_valid[k] = v;
    mon_data[k] = d;
  endfunction

  function automatic void sample_mon(int k);
    beat_t b;
    if (mon_rst_n[k] !== 1'b1)
      mon_edges_since_release[k] = 0;
    else
      mon_edges_since_release[k]++;
    if (mon_valid[k] === 1'b1) begin
      if (mon_data[k][13:8] <= 6'd39)
        word_touched[(2 * k + int'(mon_data[k][14])) * 40 + int'(mon_data[k][13:8])] = 1'b1;
      b.t = cycle;
      b.d = mon_data[k];
      if (trace_on)
        $display("TRACE %0d MON %0d %04h", cycle, k, b.d);
      if (core_rst_n !== 1'b1 || rst_phase == 1 || rst_phase == 2 || cycle <= core_rel_edge + 128)
        b.cls = BEAT_DISCARD;
      else if (mon_rst_n[k] !== 1'b1)
        b.cls = BEAT_DISCARD;
      // The lane takes beats from the fifth mon_clk edge after its reset is released.
      // A release at the time of an edge may count that edge or not.
      else if (mon_edges_since_release[k] <= 3 || (mon_edges_since_release[k] == 4 && !mon_release_close[k]))
        b.cls = BEAT_DISCARD;
      else if (cycle <= core_rel_edge + 152 || (mon_edges_since_release[k] <= 5 && mon_release_close[k]) || cycle <= overrun_end[k] + 60)
        b.cls = BEAT_UNCERTAIN;
      else
        b.cls = BEAT_NORMAL;
      lane_q[k].push_back(b);
    end
  endfunction

  // ------------------------------------------------------------------
  // Update lanes

  function automatic void stream_start(int k, logic [15:0] d);
    int     r;
    longint e;
    retrain_t x;
    r = 2 * k + int'(d[14]);
    strm_on[k] = 1'b1;
    strm_idx[k] = 0;
    strm_rank[k] = int'(d[14]);
    e = -1;
    if (upd_prev_valid[k])
      fail($sformatf("upd_valid%0d stayed high past the 80 beats of a retrain", k));
    if (rises[r].size() == 0) begin
      fail($sformatf("update beats for rank %0d without a refresh start", r));
    end else begin
      e = rises[r][$].edge_seen;
      if (cycle < e + 2 || cycle > e + 16)
        fail($sformatf("first update beat of rank %0d %0d cycles after its refresh start", r, cycle - e));
      if (rises[r][$].outcome != 0)
        fail($sformatf("second outcome for the refresh of rank %0d at cycle %0d", r, e));
      rises[r][$].outcome = OUTCOME_RETRAIN;
      if (rises[r][$].expected == OUTCOME_DEFER)
        fail($sformatf("rank %0d was retrained at the refresh of cycle %0d, but its defer check fails by one cycle", r, e));
      if (rises[r][$].judged && rises[r][$].must_defer)
        fail($sformatf("rank %0d was retrained at the refresh of cycle %0d although it had to defer (%s)", r, e, rises[r][$].reason));
    end
    if (ref_active[r] !== 1'b1)
      fail($sformatf("update beats for rank %0d outside its refresh", r));
    strm_rise[k] = e;
    x.rise = e;
    x.first = cycle;
    x.last = -1;
    x.running = 1'b1;
    x.abandoned = 1'b0;
    retr[r].push_back(x);
    hold_from[r] = e + 6;
    hold_to[r] = e + 164;
    hold_spare[r] = 2;
    for (int i = 0; i < recent_seen[r].size(); i++)
      if (recent_seen[r][i] >= e + 6 && !hold_exempt(r, recent_acc[r][i]))
        fail($sformatf("port %0d offered a header of rank %0d at cycle %0d, during its hold", k, r, recent_seen[r][i]));
  endfunction

  function automatic void stream_end(int k);
    int      r;
    longint  e;
    stream_t s;
    r = 2 * k + strm_rank[k];
    e = strm_rise[k];
    strm_on[k] = 1'b0;
    if (e >= 0 && cycle > e + 174)
      fail($sformatf("last update beat of rank %0d %0d cycles after its refresh start (at most 172)", r, cycle - e));
    if (ref_active[r] !== 1'b1)
      fail($sformatf("update stream of rank %0d ran past its refresh", r));
    retr[r][$].last = cycle;
    retr[r][$].running = 1'b0;
    done_pending[r]++;

    // A word without a beat since the last core reset still holds the initial codes
    for (int b = 0; b < 40; b++)
      if (!word_touched[r * 40 + b]) begin
        initial_checked += 2;
        if (strm_codes[k][2 * b] != 8'd128 || strm_codes[k][2 * b + 1] != 8'd128)
          fail($sformatf("retrain of rank %0d: bit %0d has had no beat since the core reset but got codes read %0d write %0d (128 expected)",
                         r, b, strm_codes[k][2 * b], strm_codes[k][2 * b + 1]));
      end
    stream_last[r] = cycle;
    retrain_count[r]++;
    s.lane = k;
    s.rank = r;
    s.rise = e;
    s.last = cycle;
    s.codes = strm_codes[k];
    stream_q.push_back(s);
  endfunction

  function automatic void sample_upd(int k);
    logic        v;
    logic [15:0] d;
    v = upd_valid[k];
    d = upd_data[k];
    upd_edges[k]++;
    upd_last_edge[k] = cycle;

    // The divider is loaded with zero after each core reset, so its phase is known
    if (rst_phase != 1 && rst_phase != 2 && upd_phase_pending[k] && cycle > core_rel_edge + 8) begin
      int parity;
      parity = int'((cycle - core_rel_edge) % 2);
      if (upd_parity[k] < 0)
        upd_parity[k] = parity;
      else if (parity != upd_parity[k])
        fail($sformatf("upd_clk%0d has another phase after the core reset released at %0d than after the first", k, core_rel_edge));
      upd_phase_pending[k] = 1'b0;
    end
    if (v === 1'b1 && trace_on)
      $display("TRACE %0d UPD %0d %04h", cycle, k, d);

    if (rst_phase == 1 || rst_phase == 2) begin
      upd_since_assert[k]++;
      if (upd_since_assert[k] >= 3 && v !== 1'b0 && cycle > 20)
        fail($sformatf("upd_valid%0d not low during core reset", k));
      upd_prev_valid[k] = 1'b0;
      return;
    end
    if (v !== 1'b0 && v !== 1'b1) begin
      fail($sformatf("upd_valid%0d is unknown", k));
      return;
    end
    if (strm_ignore[k]) begin
      if (!v)
        strm_ignore[k] = 1'b0;
      else
        fail($sformatf("update lane %0d still sends beats after the core reset", k));
      upd_prev_valid[k] = v;
      return;
    end
    if (v) begin
      if (!strm_on[k])
        stream_start(k, d);
      if (int'(d[15]) != strm_idx[k] % 2 || int'(d[14]) != strm_rank[k] || int'(d[13:8]) != strm_idx[k] / 2)
        fail($sformatf("update beat %0d of lane %0d is %04h: expected direction %0d, rank %0d, bit %0d",
                       strm_idx[k], k, d, strm_idx[k] % 2, strm_rank[k], strm_idx[k] / 2));
      strm_codes[k][strm_idx[k]] = d[7:0];
      strm_idx[k]++;
      if (strm_idx[k] == 80)
        stream_end(k);
    end else if (strm_on[k]) begin
      fail($sformatf("update stream of lane %0d stopped after %0d beats", k, strm_idx[k]));
      strm_on[k] = 1'b0;
      retr[2 * k + strm_rank[k]][$].running = 1'b0;
      retr[2 * k + strm_rank[k]][$].last = cycle;
    end
    upd_prev_valid[k] = v;
  endfunction

  // Clocks and per-lane processes
  for (genvar k = 0; k < 4; k++) begin : g_lane
    initial begin
      mon_clk[k] = 1'b0;
      #(mon_phase(k));
      forever begin
        mon_clk[k] = 1'b1;
        #1.25;
        mon_clk[k] = 1'b0;
        #1.25;
      end
    end

    always @(posedge mon_clk[k]) begin
      sample_mon(k);
      #0.1;
      drive_mon(k);
    end

    always @(posedge upd_clk[k])
      sample_upd(k);

    // Update lane data are launched on the falling edge of upd_clk
    always @(upd_valid[k] or upd_data[k])
      if ($realtime > 50.0 && upd_clk[k] !== 1'b0 && rst_phase != 1 && rst_phase != 2)
        fail($sformatf("update lane %0d changed its outputs while upd_clk%0d was high", k, k));
  end

  // ------------------------------------------------------------------
  // End of run

  function automatic void finish_run();
    int     unheld;
    int     worst;
    int     worst_window;
    int     probes;
    int     probe_worst;
    int     bad;
    bit     held;

    finished = 1'b1;
    for (int r = 0; r < 8; r++) begin
      if (rq[r].size() > 0)
        fail($sformatf("%0d headers of rank %0d were never released, first %016h accepted at %0d",
                       rq[r].size(), r, rq[r][0].data, rq[r][0].t_acc));
      if (done_pending[r] > 0)
        fail($sformatf("rank %0d: %0d retrains without a done notice", r, done_pending[r]));
    end

    unheld = 0;
    worst = 0;
    worst_window = 0;
    probes = 0;
    probe_worst = 0;
    bad = 0;
    foreach (lat_rec[i]) begin
      held = 1'b0;
      for (int j = 0; j < retr[lat_rec[i].rank].size(); j++)
        if (lat_rec[i].t_acc + 8 >= retr[lat_rec[i].rank][j].rise && lat_rec[i].t_acc <= retr[lat_rec[i].rank][j].rise + 180)
          held = 1'b1;
      if (lat_rec[i].probe && lat_rec[i].basic && !held) begin
        probes++;
        if (lat_rec[i].latency > probe_worst)
          probe_worst = lat_rec[i].latency;
      end
      if (!lat_rec[i].basic || held)
        continue;
      unheld++;
      if (lat_rec[i].latency > worst)
        worst = lat_rec[i].latency;
      if (lat_rec[i].t_acc > win_lo && lat_rec[i].t_acc <= win_hi && lat_rec[i].latency > worst_window)
        worst_window = lat_rec[i].latency;
      if (lat_rec[i].latency < 5 || lat_rec[i].latency > 7) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("unheld request of rank %0d accepted at %0d offered after %0d cycles (5 expected, at most 7)",
                         lat_rec[i].rank, lat_rec[i].t_acc, lat_rec[i].latency));
      end
    end

    for (int k = 0; k < 4; k++)
      if (2 * upd_edges[k] < cycle - 8 - 2 * core_resets || 2 * upd_edges[k] > cycle + 8)
        fail($sformatf("upd_clk%0d made %0d rising edges in %0d core cycles", k, upd_edges[k], cycle));

    $display("SUMMARY run %s: %0d cycles, %0d headers, %0d unheld (worst %0d cycles), %0d update codes checked, %0d held to their initial value",
             test_name, cycle, accepted_total, unheld, worst, codes_checked, initial_checked);
    for (int r = 0; r < 8; r++)
      $display("SUMMARY rank %0d: %0d retrains, %0d deferrals, %0d done notices", r, retrain_count[r], deferral_count[r], done_count[r]);
    if (test_name == "workload") begin
      longint span;
      span = win_hi - win_lo;
      $display("FIGURE intake_headers_per_kcycle %0d", accepted_in_window * 1000 / span);
      $display("FIGURE unheld_latency_max_cycles %0d", worst_window);
      $display("FIGURE workload_window_start_ns %0.3f", win_lo_ns);
      $display("FIGURE workload_window_end_ns %0.3f", win_hi_ns);
    end
    if (test_name == "drift") begin
      string names [3] = '{"read", "write", "maintenance"};
      for (int c = 0; c < 3; c++) begin
        $display("FIGURE drift_held_%s_age_max_cycles %0d", names[c], held_age_max[c]);
        $display("FIGURE drift_held_%s_limit_cycles %0d", names[c], setting_at(c, cycle));
      end
      $display("FIGURE drift_hold_end_max_cycles %0d", drift_hold_end);
      $display("FIGURE drift_last_code_max_cycles %0d", drift_last_code);
      $display("FIGURE drift_prefetch_words_exact %0d", words_exact);
      $display("FIGURE drift_prefetch_words_free_order %0d", words_free_order);
      $display("FIGURE drift_prefetch_beats_before_read %0d", beats_before_read);
      $display("FIGURE drift_prefetch_beats_after_read %0d", beats_after_read);
    end
    if (test_name == "reset_mon") begin
      if (mon_sweeps != 4 * gap_points.size() || gap_points.size() != 12)
        fail($sformatf("%0d lane resets swept over %0d gaps between clock edges, 48 over 12 expected", mon_sweeps, gap_points.size()));
      $display("FIGURE reset_mon_phase_points %0d", mon_sweeps);
    end
    if (test_name == "reset_all") begin
      if (core_sweeps != 2 * gap_points.size() || gap_points.size() != 12)
        fail($sformatf("%0d core resets swept over %0d gaps between clock edges, 24 over 12 expected", core_sweeps, gap_points.size()));
      $display("FIGURE reset_all_phase_points %0d", core_sweeps);
    end
    if (test_name == "ages")
      $display("FIGURE ages_boundary_checks %0d", boundary_checks);
    if (test_name == "idle") begin
      $display("FIGURE idle_window_start_ns %0.3f", win_lo_ns);
      $display("FIGURE idle_window_end_ns %0.3f", win_hi_ns);
    end
    if (test_name == "contention") begin
      if (probes < 20 || probe_worst < 6)
        fail($sformatf("only %0d unheld probes, worst %0d cycles: the probes never met the backlog", probes, probe_worst));
      $display("FIGURE contention_latency_max_cycles %0d", probe_worst);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // Shared test steps

  task automatic tick(int n = 1);
    repeat (n) @(posedge core_clk);
    #0.2;
  endtask

  task automatic wait_until(longint c);
    while (cycle < c)
      tick();
  endtask

  task automatic send_config(int number, int value);
    cfg_queue.push_back(config_packet(number, value));
  endtask

  task automatic set_limits(int read_limit, int write_limit, int maint_limit);
    send_config(3, read_limit);
    send_config(4, write_limit);
    send_config(5, maint_limit);
  endtask

  task automatic ref_pulse(int r, longint start);
    ref_prev[r] = ref_start[r];
    ref_start[r] = start;
    ref_period[r] = 0;
  endtask

  task automatic ref_periodic(int period, int stagger, longint base);
    for (int r = 0; r < 8; r++) begin
      if (ref_start[r] != NEVER && ref_start[r] <= cycle)
        ref_prev[r] = ref_start[r];
      ref_start[r] = base + stagger * r;
      ref_period[r] = period;
    end
  endtask

  task automatic ref_stop();
    for (int r = 0; r < 8; r++) begin
      ref_period[r] = 0;
      if (ref_start[r] > cycle)
        ref_start[r] = NEVER;
    end
  endtask

  task automatic lanes_background(int rate, int spread);
    for (int k = 0; k < 4; k++) begin
      lane_rate[k] = rate;
      noise[k] = spread;
    end
    for (int r = 0; r < 8; r++) begin
      rand_rank_on[r] = 1'b1;
      bias[r][0] = 0;
      bias[r][1] = 0;
    end
  endtask

  task automatic lanes_drifting(int rate);
    for (int k = 0; k < 4; k++) begin
      lane_rate[k] = rate;
      noise[k] = 8;
    end
    for (int r = 0; r < 8; r++) begin
      rand_rank_on[r] = 1'b1;
      bias[r][0] = (r % 2 == 0) ? 44 : -52;
      bias[r][1] = (r % 3 == 0) ? -44 : 56;
    end
  endtask

  task automatic wait_lane_idle(int k);
    while (beat_queue[k].size() > 0)
      tick();
  endtask

  // Three beats per filter stay below the sample count of four, so only the
  // closing beat can set the drift flag and the prefetch sees one state.
  task automatic drift_burst(int r, int bits);
    int k;
    int rank_bit;
    int chosen [$];
    k = r >> 1;
    rank_bit = r & 1;
    while (chosen.size() < bits) begin
      int b;
      bit dup;
      b = urange(0, 39);
      dup = 1'b0;
      foreach (chosen[i])
        if (chosen[i] == b)
          dup = 1'b1;
      if (!dup)
        chosen.push_back(b);
    end
    for (int round = 0; round < 3; round++)
      foreach (chosen[i])
        for (int dir = 0; dir < 2; dir++) begin
          int value;
          value = (((chosen[i] + dir) % 2) == 0) ? urange(60, 100) : -urange(60, 100);
          beat_queue[k].push_back({1'(dir), 1'(rank_bit), 6'(chosen[i]), 8'(value)});
        end
    beat_queue[k].push_back({1'b0, 1'(rank_bit), 6'(chosen[0]), 8'(((chosen[0] % 2) == 0) ? 100 : -100)});
  endtask

  task automatic spare_beats(int r, int count, int magnitude);
    int k;
    k = r >> 1;
    for (int i = 0; i < count; i++)
      beat_queue[k].push_back({1'(urange(0, 1)), 1'(r & 1), 6'(urange(0, 39)), 8'(urange(-magnitude, magnitude))});
  endtask

  // Four beats of one read filter pass the reset threshold on the last one
  task automatic drift_word(int r);
    for (int i = 0; i < 4; i++)
      beat_queue[r >> 1].push_back({1'b0, 1'(r & 1), 6'd0, 8'd100});
  endtask

  task automatic wait_retrained(int r, longint t0, int budget, string why);
    for (int i = 0; i < budget && retrains_after(r, t0) == 0; i++)
      tick();
    if (retrains_after(r, t0) == 0)
      fail($sformatf("rank %0d not retrained %s", r, why));
  endtask

  // Drift, prefetch and one refresh, then wait for the update stream
  task automatic retrain_alone(int r, string why);
    longint t0;
    t0 = cycle;
    prefetch_exact[r] = 1'b1;
    drift_word(r);
    wait_lane_idle(r >> 1);
    tick(160);
    ref_pulse(r, cycle + 10);
    wait_retrained(r, t0, 600, why);
  endtask

  function automatic longint find_accept(int r, logic [63:0] d);
    for (int i = 0; i < rq[r].size(); i++)
      if (rq[r][i].data === d)
        return rq[r][i].t_acc;
    return -1;
  endfunction

  task automatic core_reset(int length);
    core_rst_n = 1'b0;
    core_assert_bookkeeping();
    tick(length);
    core_rst_n = 1'b1;
    core_release_bookkeeping();
  endtask

  task automatic mon_reset(int k, int length);
    @(posedge mon_clk[k]);
    #0.15;
    mon_rst_n[k] = 1'b0;
    mon_assert_bookkeeping(k);
    repeat (length) @(posedge mon_clk[k]);
    #0.15;
    mon_rst_n[k] = 1'b1;
    mon_release_bookkeeping(k);
    @(posedge core_clk);
    #0.2;
  endtask

  // Edges of core_clk and of every mon_clk repeat every 5 ns, so resets released in
  // each gap between two successive edges meet every relative phase of the lanes'
  // FIFO writes and reads. These are the midpoints of the gaps, in ns after a
  // multiple of 5 ns.
  real gap_points [$];

  function automatic void find_gap_points();
    real edges [$];
    gap_points.delete();
    for (int j = 0; j < 4; j++)
      edges.push_back(core_period / 2.0 + core_period * j);
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 2; j++)
        edges.push_back(mon_phase(k) + 2.5 * j);
    edges.sort();
    foreach (edges[i]) begin
      real next_edge;
      real middle;
      next_edge = (i + 1 < edges.size()) ? edges[i + 1] : edges[0] + 5.0;
      middle = (edges[i] + next_edge) / 2.0;
      if (next_edge - edges[i] > 0.004)
        gap_points.push_back((middle >= 5.0) ? middle - 5.0 : middle);
    end
  endfunction

  task automatic wait_phase(real point);
    real now;
    real target;
    now = $realtime;
    target = 5.0 * $floor(now / 5.0) + point;
    if (target < now + 0.5)
      target += 5.0;
    #(target - now);
  endtask

  // Beats at the first eight mon_clk edges after a monitor reset of minimum length,
  // one in every second edge from the first or the second. Each goes to its own write
  // filter of rank 2k + 1: those of edges 1 to 4 must be discarded, the others folded.
  task automatic first_beats_after_mon_reset(int k, int parity);
    @(posedge mon_clk[k]);
    #0.15;
    mon_rst_n[k] = 1'b0;
    mon_assert_bookkeeping(k);
    repeat (8)
      @(posedge mon_clk[k]);
    for (int n = 1; n <= 9; n++) begin
      #0.12;
      mon_valid[k] = (n <= 8 && n % 2 == parity);
      mon_data[k] = {1'b1, 1'b1, 6'(30 + n), 8'd100};
      if (n == 1) begin
        #0.03;
        mon_rst_n[k] = 1'b1;
        mon_release_bookkeeping(k);
      end
      @(posedge mon_clk[k]);
    end
    #0.12;
    mon_valid[k] = 1'b0;
    @(posedge core_clk);
    #0.2;
  endtask

  task automatic drain(int budget);
    bit busy;
    gen_rate = 0;
    withdraw_pct = 0;
    ref_stop();
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_HIGH;
      lane_rate[k] = 0;
      lane_overrun[k] = 1'b0;
    end
    for (int i = 0; i < budget; i++) begin
      tick();
      busy = offer_valid || cfg_queue.size() > 0 || header_queue.size() > 0;
      for (int r = 0; r < 8; r++)
        if (rq[r].size() > 0 || done_pending[r] > 0)
          busy = 1'b1;
      for (int k = 0; k < 4; k++)
        if (strm_on[k] || pin_busy[k] || beat_queue[k].size() > 0)
          busy = 1'b1;
      if (!busy)
        break;
    end
    tick(120);
  endtask

  function automatic int retrains_after(int r, longint t);
    int n;
    n = 0;
    for (int i = 0; i < retr[r].size(); i++)
      if (retr[r][i].first > t && !retr[r][i].running)
        n++;
    return n;
  endfunction

  // ------------------------------------------------------------------
  // Runs

  // Sustained load: one header per cycle over all ranks, full-rate drifting lanes
  task automatic test_workload();
    set_limits(760, 800, 880);
    gen_rate = 100;
    gen_mix = '{45, 45, 10};
    lanes_drifting(100);
    ref_periodic(3120, 390, cycle + 300);
    win_lo = cycle + 1200;
    win_hi = win_lo + WORKLOAD_WINDOW;
    wait_until(win_hi);
    drain(3000);
    if (accepted_in_window != win_hi - win_lo)
      fail($sformatf("%0d headers accepted in a window of %0d cycles with one offered every cycle", accepted_in_window, win_hi - win_lo));
    for (int r = 0; r < 8; r++)
      if (retrain_count[r] == 0)
        fail($sformatf("rank %0d never served (no retrain, no deferral) although every rank was due; rank %0d of its subchannel was retrained %0d times",
                       r, r ^ 1, retrain_count[r ^ 1]));
  endtask

  // Drift injection: every rank retrained four times inside its refresh, limits near
  // the minimum, each release port ready in every second cycle only, which is the
  // slowest rate that the controllers may take. Held requests must stay within their
  // class limits, and each retrain must hold its ring and send its last code inside
  // the refresh.
  task automatic test_drift();
    int     order [8] = '{0, 2, 4, 6, 1, 3, 5, 7};
    longint starts [$];
    int     ranks [$];
    set_limits(700, 730, 760);
    gen_mix = '{40, 40, 20};
    for (int k = 0; k < 4; k++)
      ready_mode[k] = READY_ALTERNATE;
    lanes_background(50, 3);
    drift_checks = 1'b1;
    tick(200);

    // The first pass runs with empty rings, long after reset, so every class of
    // every ring must pass its check. The others run with traffic in which each
    // ring lacks one class for the whole pass, and that class must pass too.
    for (int pass = 0; pass < 4; pass++)
      foreach (order[i]) begin
        int     r;
        int     k;
        longint s;
        if (i == 0 && pass > 0) begin
          gen_rate = 60;
          for (int rank = 0; rank < 8; rank++)
            gen_skip[rank] = (rank + pass) % 3;
        end
        r = order[i];
        k = r >> 1;
        rand_rank_on[r] = 1'b0;
        tick(4);

        // The closing beat of the burst sets the flag, and the spare beats behind it
        // are folded while the prefetch reads the words, each before or after the read
        // of its own word
        prefetch_exact[r] = 1'b1;
        drift_burst(r, 8);
        spare_beats(r, 12, 100);
        wait_lane_idle(k);
        tick(220);

        // Beats after the prefetch are folded, then replaced by the commit
        spare_beats(r, 12, 100);
        wait_lane_idle(k);
        tick(20);
        s = cycle + 30;
        ref_pulse(r, s);
        starts.push_back(s);
        ranks.push_back(r);

        // Headers of the rank up to the check and one per cycle through the hold, then
        // headers of the other rank, so that the port alternates while the held ring
        // drains. Beats during the hold are discarded and counted.
        while (cycle < s + 300) begin
          if (pass > 0 && cycle >= s - 24 && cycle < s && cycle % 2 == 0)
            header_queue.push_back(drift_header(r));
          if (cycle >= s + 4 && cycle < s + 150)
            header_queue.push_back(drift_header(r));
          if (cycle >= s + 100 && cycle % 3 == 0)
            header_queue.push_back(drift_header(r ^ 1));
          if (cycle == s + 30)
            spare_beats(r, 16, 100);
          tick();
        end
      end
    tick(700);
    for (int r = 0; r < 8; r++)
      gen_skip[r] = -1;
    drain(3000);
    for (int r = 0; r < 8; r++)
      if (retrain_count[r] != 4)
        fail($sformatf("rank %0d retrained %0d times, expected once per pass (4)", r, retrain_count[r]));
    if (exact_retrains != 32)
      fail($sformatf("%0d of 32 retrains had their prefetch read edges known", exact_retrains));

    // Hold and stream inside each refresh. The ring offers headers until the check,
    // none for the hold, and offers again well before the refresh ends.
    foreach (starts[i]) begin
      longint e;
      longint last_before;
      longint first_after;
      longint stream_end;
      int     r;
      r = ranks[i];
      e = starts[i] + 1;
      last_before = -1;
      first_after = NEVER;
      foreach (seen_log[r][j]) begin
        if (seen_log[r][j] <= e + 5)
          last_before = seen_log[r][j];
        else if (first_after == NEVER)
          first_after = seen_log[r][j];
      end
      stream_end = -1;
      foreach (retr[r][j])
        if (retr[r][j].rise == e)
          stream_end = retr[r][j].last;
      if (stream_end < 0)
        fail($sformatf("rank %0d: no retrain at the refresh of cycle %0d", r, e));
      else if (stream_end - e > drift_last_code)
        drift_last_code = stream_end - e;
      if (i >= 8 && last_before < e + 1)
        fail($sformatf("rank %0d: last header before the hold offered at %0d, before the refresh registered at %0d", r, last_before, e));
      if (first_after < e + 165 || first_after >= e + REF_LEN)
        fail($sformatf("rank %0d: first header after the hold offered %0d cycles after the refresh registered (165 to %0d expected)",
                       r, first_after - e, REF_LEN - 1));
      else if (first_after - e > drift_hold_end)
        drift_hold_end = first_after - e;
    end
  endtask

  // Configuration packets mid-traffic
  task automatic test_config();
    longint t0;
    int     drifted [4] = '{1, 2, 5, 6};
    int     total;
    gen_rate = 70;
    gen_mix = '{40, 40, 20};
    lanes_background(50, 3);
    ref_periodic(640, 80, cycle + 100);

    // Read limit below the minimum: every retrain defers
    set_limits(650, 900, 900);
    tick(50);
    foreach (drifted[i]) begin
      rand_rank_on[drifted[i]] = 1'b0;
      drift_burst(drifted[i], 4);
    end
    tick(2600);
    total = 0;
    foreach (drifted[i])
      total += deferral_count[drifted[i]];
    if (total < 3)
      fail($sformatf("only %0d deferral notices with a read limit below the minimum", total));
    for (int r = 0; r < 8; r++)
      if (retrain_count[r] != 0)
        fail($sformatf("rank %0d retrained while the read limit was below the minimum", r));

    // Legal limit: the drifted ranks stay due and are retrained
    set_limits(720, 900, 900);
    t0 = cycle;
    for (int i = 0; i < 12000; i++) begin
      bit all;
      tick();
      all = 1'b1;
      foreach (drifted[j])
        if (retrains_after(drifted[j], t0) == 0)
          all = 1'b0;
      if (all)
        break;
    end
    foreach (drifted[j])
      if (retrains_after(drifted[j], t0) == 0)
        fail($sformatf("rank %0d not retrained after the limit became legal", drifted[j]));

    // Thresholds, changed while the lanes are quiet. In each lane one rank gets
    // strong beats in the direction whose threshold is raised and must not be
    // retrained, the other weak beats in the direction whose threshold is lowered.
    for (int r = 0; r < 8; r++)
      rand_rank_on[r] = 1'b0;
    for (int phase = 0; phase < 2; phase++) begin
      int kept [4];
      int crossing [4];
      for (int k = 0; k < 4; k++) begin
        kept[k] = 2 * k + ((k + phase) & 1);
        crossing[k] = kept[k] ^ 1;
        lane_rate[k] = 0;
      end
      tick(80);
      send_config(phase, 16'h7fff);
      send_config(1 - phase, 40);
      tick(60);
      t0 = cycle;
      for (int k = 0; k < 4; k++) begin
        for (int round = 0; round < 4; round++)
          for (int b = 0; b < 6; b++)
            beat_queue[k].push_back({1'(phase), 1'(kept[k] & 1), 6'(b), 8'd100});
        for (int round = 0; round < 8; round++)
          for (int b = 0; b < 4; b++)
            beat_queue[k].push_back({1'(1 - phase), 1'(crossing[k] & 1), 6'(b + 10), 8'd14});
      end
      for (int i = 0; i < 5000; i++) begin
        bit all;
        tick();
        all = 1'b1;
        for (int k = 0; k < 4; k++)
          if (retrains_after(crossing[k], t0) == 0)
            all = 1'b0;
        if (all)
          break;
      end
      tick(1400);
      for (int k = 0; k < 4; k++) begin
        if (retrains_after(crossing[k], t0) == 0)
          fail($sformatf("rank %0d not retrained after its %s filters passed a lowered threshold",
                         crossing[k], (phase == 0) ? "write" : "read"));
        if (retrains_after(kept[k], t0) != 0)
          fail($sformatf("rank %0d retrained although its %s filters stayed below a raised threshold",
                         kept[k], (phase == 0) ? "read" : "write"));
      end
    end
    for (int k = 0; k < 4; k++)
      lane_rate[k] = 0;
    tick(80);
    send_config(0, 128);
    send_config(1, 128);
    tick(60);
    for (int k = 0; k < 4; k++)
      lane_rate[k] = 50;
    for (int r = 0; r < 8; r++)
      rand_rank_on[r] = 1'b1;

    // Periodic retraining by the interval register
    send_config(2, 1);
    t0 = cycle;
    for (int i = 0; i < 14000; i++) begin
      bit all;
      tick();
      all = 1'b1;
      for (int r = 0; r < 8; r++)
        if (retrains_after(r, t0) == 0)
          all = 1'b0;
      if (all)
        break;
    end
    for (int r = 0; r < 8; r++)
      if (retrains_after(r, t0) == 0)
        fail($sformatf("rank %0d not retrained with a retrain interval of 1024 cycles", r));
    send_config(2, 0);
    tick(1500);

    // Register numbers above 5 have no effect
    send_config(6, 0);
    send_config(9, 0);
    send_config(15, 0);
    tick(20);
    rand_rank_on[7] = 1'b0;
    t0 = cycle;
    drift_burst(7, 4);
    for (int i = 0; i < 3000 && retrains_after(7, t0) == 0; i++)
      tick();
    if (retrains_after(7, t0) == 0)
      fail("rank 7 not retrained after packets to unused register numbers");

    // A lane that breaks its rate: beats are dropped and counted
    lane_rate[1] = 0;
    tick(20);
    lane_overrun[1] = 1'b1;
    tick(2000);
    lane_overrun[1] = 1'b0;
    tick(100);
    rand_rank_on[3] = 1'b0;
    t0 = cycle;
    drift_burst(3, 4);
    for (int i = 0; i < 3000 && retrains_after(3, t0) == 0; i++)
      tick();
    tick(200);
    if (drops_reported[1] == 0)
      fail("no dropped beats reported after lane 1 broke its rate");

    // Sample counts saturate at 255: zero errors bring the read count of a word of
    // rank 6 and the write count of one of rank 7 to exactly 256 folds, after which
    // two large errors must set the drift flag
    rand_rank_on[6] = 1'b0;
    rand_rank_on[7] = 1'b0;
    lane_rate[3] = 0;
    tick(FOLD_LAG + 20);
    for (int dir = 0; dir < 2; dir++) begin
      int count;
      count = (dir == 0) ? whist[6 * 40 + 20][$].rn : whist[7 * 40 + 20][$].wn;
      for (int i = count; i < 256; i++)
        beat_queue[3].push_back({1'(dir), 1'(dir), 6'd20, 8'd0});
    end
    wait_lane_idle(3);
    tick(40);
    t0 = cycle;
    for (int dir = 0; dir < 2; dir++)
      for (int i = 0; i < 2; i++)
        beat_queue[3].push_back({1'(dir), 1'(dir), 6'd20, 8'd100});
    for (int r = 6; r < 8; r++)
      wait_retrained(r, t0, 2500, "after two large errors on a filter whose sample count had saturated");
    drain(3000);
  endtask

  // Random release back-pressure, rings filled until hdr_ready drops
  task automatic test_backpressure();
    gen_rate = 100;
    withdraw_pct = 10;
    gen_mix = '{40, 40, 20};
    lanes_background(40, 3);
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_RANDOM;
      ready_low_pct[k] = 35;
    end
    tick(5000);

    ready_mode[1] = READY_LOW;
    gen_weight = '{1, 1, 6, 6, 1, 1, 1, 1};
    tick(900);
    if (!hdr_ready_fell)
      fail("hdr_ready never dropped while port 1 was stalled with its rings filling");
    ready_mode[1] = READY_RANDOM;
    tick(600);
    gen_weight = '{1, 1, 1, 1, 1, 1, 1, 1};
    if (!hdr_ready_rose)
      fail("hdr_ready did not rise again after port 1 drained");

    ready_mode[0] = READY_ALTERNATE;
    ready_mode[1] = READY_RULE;
    ready_low_pct[1] = 50;
    ready_low_pct[2] = 60;
    ready_mode[3] = READY_HIGH;
    for (int i = 0; i < 15; i++) begin
      tick(160);
      ready_mode[3] = READY_LOW;
      tick(40);
      ready_mode[3] = READY_HIGH;
    end
    for (int k = 0; k < 4; k++)
      ready_mode[k] = READY_HIGH;
    tick(1500);
    drain(3000);
  endtask

  // All ranks drifted, subchannel 0 kept deferring by a stalled port
  task automatic test_rotation();
    longint base;
    longint t0;
    set_limits(760, 760, 760);
    gen_rate = 60;
    gen_mix = '{40, 40, 20};
    gen_weight = '{1, 1, 8, 8, 8, 8, 8, 8};
    lanes_drifting(100);
    base = cycle + 900;
    ref_periodic(1200, 150, base);
    for (int n = 0; n < 12; n++) begin
      longint rise0;
      rise0 = base + 1200 * n;
      wait_until(rise0 - 650);
      ready_mode[0] = READY_LOW;
      // The pin and skid registers take two of these, the rings keep the rest
      for (int j = 0; j < 3; j++) begin
        header_queue.push_back(make_header(0, j % 3, 1'b0));
        header_queue.push_back(make_header(1, (j + 1) % 3, 1'b0));
      end
      wait_until(rise0 + 150 + 40);
      ready_mode[0] = READY_HIGH;
    end
    for (int r = 2; r < 8; r++)
      if (retrain_count[r] == 0)
        fail($sformatf("rank %0d never retrained while subchannel 0 kept deferring", r));
    if (retrain_count[0] != 0 || retrain_count[1] != 0)
      fail("a rank of the stalled subchannel was retrained");
    if (deferral_count[0] + deferral_count[1] == 0)
      fail("no deferral notice from the stalled subchannel");

    // Port 0 flows again: its saturated classes drain and both ranks are retrained
    t0 = cycle;
    for (int i = 0; i < 5000 && (retrains_after(0, t0) == 0 || retrains_after(1, t0) == 0); i++)
      tick();
    for (int r = 0; r < 2; r++)
      if (retrains_after(r, t0) == 0)
        fail($sformatf("rank %0d not retrained after port 0 flowed again", r));
    drain(4000);
  endtask

  // A deferral hands the sequencer on. Rank 0 holds one and must defer, because
  // port 0 is stalled with its headers for more than eight epochs. Rank 4 holds
  // the other and waits for a distant refresh. Rank 2 becomes due while no
  // sequencer is free, and the deferral of rank 0 must pass its sequencer to
  // rank 2, the next due rank after it, and not back to rank 0.
  task automatic defer_turn();
    longint t0;
    longint s0;
    t0 = cycle;
    ready_mode[0] = READY_LOW;
    header_queue.push_back(make_header(1, 0, 1'b0));
    header_queue.push_back(make_header(1, 0, 1'b0));
    for (int c = 0; c < 3; c++)
      header_queue.push_back(make_header(0, c, 1'b0));
    drift_word(0);
    wait_lane_idle(0);
    tick(40);
    drift_word(4);
    wait_lane_idle(2);
    tick(40);
    drift_word(2);
    wait_lane_idle(1);
    s0 = t0 + 620;
    ref_pulse(0, s0);
    ref_pulse(2, s0 + 220);
    ref_pulse(4, s0 + 700);
    wait_until(s0 + 20);
    ready_mode[0] = READY_HIGH;
    wait_retrained(2, t0, 600, "at its refresh after rank 0 deferred and freed a sequencer");
    wait_retrained(4, t0, 1000, "at its refresh");
    tick(200);
    ref_pulse(0, cycle + 10);
    wait_retrained(0, t0, 800, "after its old headers had left");
    if (deferral_count[0] == 0)
      fail("rank 0 did not defer with headers older than eight epochs");
  endtask

  // Old entries decide the check. A ring holds one header of class c that arrived
  // d epochs (4 to 7) before the check, behind 70 young headers of another class,
  // and that old header alone makes the check fail. Every arrival epoch is used
  // for every class of every ring, with two rings of different ports at a time.
  task automatic age_sweep();
    for (int pair = 0; pair < 4; pair++) begin
      int  ranks [2];
      bit  left [3][8];
      int  todo;
      longint t0;
      ranks[0] = pair;
      ranks[1] = pair + 4;
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < 8; i++)
          left[c][i] = 1'b1;
      todo = 24;

      // Beats of a rank are discarded until its last commit has ended
      tick(200);
      for (int j = 0; j < 2; j++) begin
        drift_word(ranks[j]);
        wait_lane_idle(ranks[j] >> 1);
      end
      tick(160);
      t0 = cycle;

      while (todo > 0) begin
        longint      t_arrive;
        longint      rise;
        int          epoch;
        int          cls;
        int          distance;
        logic [63:0] old [2];

        // Next arrival at phase 24 of an epoch that still has a class to do. The
        // epoch counters start three edges after the core reset is released, and a
        // header accepted at edge t enters its ring with the count of edge t + 2.
        t_arrive = cycle + 12;
        t_arrive += (24 - (t_arrive - core_rel_edge - 1) % 64 + 64) % 64;
        cls = -1;
        while (cls < 0) begin
          epoch = int'(((t_arrive - core_rel_edge - 1) / 64) % 8);
          for (int c = 0; c < 3; c++)
            if (cls < 0 && left[c][epoch])
              cls = c;
          if (cls < 0)
            t_arrive += 64;
        end
        left[cls][epoch] = 1'b0;
        todo--;
        distance = 4 + (epoch + cls + pair) % 4;

        // Both ports stalled, the pin and skid registers filled from the other ring
        for (int j = 0; j < 2; j++)
          ready_mode[ranks[j] >> 1] = READY_LOW;
        wait_until(t_arrive - 8);
        for (int j = 0; j < 2; j++)
          for (int n = 0; n < 2; n++)
            header_queue.push_back(make_header(ranks[j] ^ 1, (cls + 1) % 3, 1'b0));
        wait_until(t_arrive - 2);
        for (int j = 0; j < 2; j++) begin
          old[j] = make_header(ranks[j], cls, 1'b0);
          header_queue.push_back(old[j]);
        end
        tick(2);
        rise = find_accept(ranks[0], old[0]) + 2 + 64 * distance;
        for (int j = 0; j < 2; j++)
          ref_pulse(ranks[j], rise - 1 + j);
        wait_until(rise - 150);
        for (int n = 0; n < 70; n++)
          for (int j = 0; j < 2; j++)
            header_queue.push_back(make_header(ranks[j], (cls + 1) % 3, 1'b0));
        wait_until(rise + 4);

        // Drain before the next one
        for (int j = 0; j < 2; j++)
          ready_mode[ranks[j] >> 1] = READY_HIGH;
        for (int i = 0; i < 400 && (rq[ranks[0]].size() > 0 || rq[ranks[1]].size() > 0); i++)
          tick();
        tick(30);
      end

      // Empty rings pass, which also clears the drift flags
      for (int j = 0; j < 2; j++) begin
        tick(200);
        ref_pulse(ranks[j], cycle + 10);
        wait_retrained(ranks[j], t0, 800, "with an empty ring after the age sweep");
      end
    end
  endtask

  // Saturation with many entries. A stalled ring takes 64 headers of class c in
  // one epoch and 46 in the next. Eight epochs on, the first group has moved to
  // the overflow count when the port starts to drain, one header per cycle, so a
  // departure meets the move of the second group. While headers older than eight
  // epochs remain the check must defer, and once the ring is empty it must pass.
  task automatic overflow_sweep();
    for (int r = 0; r < 8; r++)
      for (int cls = 0; cls < 3; cls++) begin
        int     k;
        longint t0;
        longint t_first;
        k = r >> 1;
        t0 = cycle;
        tick(200);
        drift_word(r);
        wait_lane_idle(k);
        tick(160);

        ready_mode[k] = READY_LOW;
        t_first = cycle + 12;
        t_first += (64 - (t_first - core_rel_edge - 1) % 64) % 64;
        wait_until(t_first - 8);
        for (int n = 0; n < 2; n++)
          header_queue.push_back(make_header(r ^ 1, cls, 1'b0));
        wait_until(t_first - 2);
        for (int n = 0; n < 110; n++)
          header_queue.push_back(make_header(r, cls, 1'b0));
        wait_until(t_first + 570);
        ready_mode[k] = READY_HIGH;
        wait_until(t_first + 590);
        ready_mode[k] = READY_ALTERNATE;
        ref_pulse(r, t_first + 690);
        wait_until(t_first + 700);
        ready_mode[k] = READY_HIGH;
        for (int i = 0; i < 400 && rq[r].size() > 0; i++)
          tick();
        tick(150);
        ref_pulse(r, cycle + 10);
        wait_retrained(r, t0, 800, "with an empty ring after its class had saturated");
      end
  endtask

  // Deferral turns, class ages and saturation at the lowest legal limits, then defer
  // checks at their one-cycle boundary
  task automatic test_ages();
    set_limits(700, 700, 700);
    defer_turn();
    age_sweep();
    overflow_sweep();
    drain(3000);
    boundary_sweep();
  endtask

  // Defer checks at their one-cycle boundary. The rings count every cycle from the
  // third edge after the core reset is released, a header accepted at edge t is
  // counted in the epoch of the count after edge t + 2, and the check registered at
  // edge E takes the age bound of the cycle after E and the occupancy after E + 1.
  localparam int KEY_PHASE = 20;

  function automatic int ring_count(longint at);
    return int'((at - core_rel_edge - 3) % 512);
  endfunction

  function automatic int age_bound_at(longint key_accept, longint check);
    int distance;
    distance = (ring_count(check) / 64 - ring_count(key_accept + 2) / 64 + 8) % 8;
    return 64 * distance + ring_count(check) % 64 + 6;
  endfunction

  // One round on a pair of rings of different ports. Each port is stalled with a
  // header of the other rank in its pin register. A lead header of class c leaves
  // its ring for the skid register in the cycle in which the key header of class c
  // arrives, in the same epoch, so an arrival and a departure of one class meet.
  // Fillers of another class follow, and the class limit is set so that the key
  // header alone decides: equal to its release bound, the check passes, one below,
  // it defers.
  task automatic boundary_round(int ranks [2], int cls, bit over, longint t_key);
    int          filler_cls;
    int          age;
    int          entries;
    int          limit;
    int          limits [3];
    longint      check;
    longint      accepted [2][2];
    logic [63:0] pair_headers [2][2];
    filler_cls = (cls + 1) % 3;

    for (int j = 0; j < 2; j++)
      ready_mode[ranks[j] >> 1] = READY_LOW;
    wait_until(t_key - 10);
    for (int j = 0; j < 2; j++)
      header_queue.push_back(make_header(ranks[j] ^ 1, filler_cls, 1'b0));
    wait_until(t_key - 3);
    for (int j = 0; j < 2; j++)
      for (int n = 0; n < 2; n++) begin
        pair_headers[j][n] = make_header(ranks[j], cls, 1'b0);
        header_queue.push_back(pair_headers[j][n]);
      end
    tick(6);
    for (int j = 0; j < 2; j++)
      for (int n = 0; n < 2; n++)
        accepted[j][n] = find_accept(ranks[j], pair_headers[j][n]);
    if (accepted[0][1] != t_key || accepted[0][0] != t_key - 1 || accepted[1][0] != t_key + 1 || accepted[1][1] != t_key + 2)
      fail($sformatf("boundary stimulus: lead and key headers accepted at %0d %0d %0d %0d, not at %0d to %0d",
                     accepted[0][0], accepted[0][1], accepted[1][0], accepted[1][1], t_key - 1, t_key + 2));

    // The check edge sets the key's age bound, three epochs on, even for a passing
    // round and odd for a deferring one, so that every bit of the bound decides once
    check = t_key + 2 + 3 * 64 - KEY_PHASE + 8;
    while (age_bound_at(t_key, check) % 2 != int'(over))
      check++;
    age = age_bound_at(t_key, check);
    if (age_bound_at(t_key + 2, check) != age)
      fail("boundary stimulus: the two key headers fell into different epochs");
    entries = (527 - age + 3) / 4;
    limit = age + 166 + 4 * entries + 8 - int'(over);
    for (int c = 0; c < 3; c++)
      limits[c] = (c == cls) ? limit : 1023;
    set_limits(limits[0], limits[1], limits[2]);
    for (int n = 1; n < entries; n++)
      for (int j = 0; j < 2; j++)
        header_queue.push_back(make_header(ranks[j], filler_cls, 1'b0));
    for (int j = 0; j < 2; j++)
      ref_pulse(ranks[j], check - 1);
    wait_until(check - 2);
    if (header_queue.size() > 0 || cfg_queue.size() > 0 || offer_valid)
      fail($sformatf("boundary stimulus: %0d fillers still queued two edges before the check", header_queue.size()));

    // Expected outcome, then release the ports
    wait_until(check);
    for (int j = 0; j < 2; j++) begin
      if (rises[ranks[j]].size() == 0 || rises[ranks[j]][$].edge_seen != check)
        fail($sformatf("boundary stimulus: refresh of rank %0d not registered at %0d", ranks[j], check));
      else
        rises[ranks[j]][$].expected = over ? OUTCOME_DEFER : OUTCOME_RETRAIN;
    end
    tick(12);
    for (int j = 0; j < 2; j++)
      ready_mode[ranks[j] >> 1] = READY_HIGH;
    for (int i = 0; i < 60 && (rises[ranks[0]][$].outcome == OUTCOME_NONE || rises[ranks[1]][$].outcome == OUTCOME_NONE); i++)
      tick();
    for (int j = 0; j < 2; j++)
      if (rises[ranks[j]][$].outcome == OUTCOME_NONE)
        fail($sformatf("rank %0d: neither retrain nor deferral at the refresh of cycle %0d", ranks[j], check));
    boundary_checks += 2;
    for (int i = 0; i < 600; i++) begin
      bit busy;
      tick();
      busy = 1'b0;
      for (int j = 0; j < 2; j++)
        if (rq[ranks[j]].size() > 0 || rq[ranks[j] ^ 1].size() > 0 || done_pending[ranks[j]] > 0 || pin_busy[ranks[j] >> 1])
          busy = 1'b1;
      if (!busy)
        break;
    end
  endtask

  // The next edge after from at which an accepted header is counted at KEY_PHASE
  function automatic longint next_key_edge(longint from);
    longint t_key;
    t_key = from;
    while (ring_count(t_key + 2) % 64 != KEY_PHASE)
      t_key++;
    return t_key;
  endfunction

  task automatic boundary_sweep();
    for (int pair = 0; pair < 4; pair++) begin
      int  ranks [2];
      bit  left [3][8];
      int  todo;
      ranks[0] = pair;
      ranks[1] = pair + 4;
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < 8; i++)
          left[c][i] = 1'b1;
      todo = 24;
      for (int j = 0; j < 2; j++) begin
        drift_word(ranks[j]);
        wait_lane_idle(ranks[j] >> 1);
      end

      // Every class in every epoch, each round deferring by one cycle
      while (todo > 0) begin
        longint t_key;
        int     cls;
        int     epoch;
        t_key = next_key_edge(cycle + 20);
        cls = -1;
        while (cls < 0) begin
          epoch = ring_count(t_key + 2) / 64;
          for (int c = 0; c < 3; c++)
            if (cls < 0 && left[c][epoch])
              cls = c;
          if (cls < 0)
            t_key += 64;
        end
        left[cls][epoch] = 1'b0;
        todo--;
        boundary_round(ranks, cls, 1'b1, t_key);
      end

      // Every class passing with no cycle to spare, which clears the drift flags
      for (int cls = 0; cls < 3; cls++) begin
        if (cls > 0) begin
          tick(250);
          for (int j = 0; j < 2; j++) begin
            drift_word(ranks[j]);
            wait_lane_idle(ranks[j] >> 1);
          end
        end
        boundary_round(ranks, cls, 1'b0, next_key_edge(cycle + 20));
      end
      tick(250);
    end
    if (boundary_checks != 216)
      fail($sformatf("%0d defer checks at the boundary, 216 expected", boundary_checks));
    set_limits(1023, 1023, 1023);
    drain(3000);
  endtask

  // An unheld request against a notice and the other ring's post-hold backlog
  task automatic test_contention();
    lanes_background(30, 3);
    tick(100);
    for (int it = 0; it < 8; it++) begin
      int     k;
      int     held;
      int     other;
      longint s;
      k = it % 4;
      held = 2 * k + (it / 4) % 2;
      other = 2 * k + 1 - (it / 4) % 2;
      rand_rank_on[held] = 1'b0;
      drift_burst(held, 4);
      wait_lane_idle(k);
      tick(280);
      s = cycle + 10;
      ref_pulse(held, s);
      for (longint c = cycle; c < s + 250; c++) begin
        if (c >= s + 12 && c < s + 150 && (c - s) % 4 == 0)
          header_queue.push_back(make_header(held, urange(0, 2), 1'b0));
        // Probes in back-to-back pairs: the second one finds its ring served last
        if (c >= s + 140 && c < s + 245 && (c - s - it % 5) % 5 <= 1)
          header_queue.push_back(make_header(other, urange(0, 2), 1'b1));
        tick();
      end
      tick(250);
    end
    drain(2000);
  endtask

  // Core reset with quiet lanes. Every FIFO write pointer stands at five when the
  // reset comes and no beat opens the capture clock during or after it, so a write
  // side that kept its pointer would fold the five old beats again after the trim
  // table initialization, and the next retrain of every rank would show it.
  task automatic quiet_core_reset();
    longint t0;
    bit     all;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 5; i++)
        beat_queue[k].push_back({1'(i % 2), 1'(i / 2 % 2), 6'(8 + 7 * i), ((i % 2) == 0) ? 8'sd100 : -8'sd100});
    for (int k = 0; k < 4; k++)
      wait_lane_idle(k);
    tick(FOLD_LAG + 40);
    core_reset(16);
    t0 = cycle;

    // Every rank becomes due by the interval, with no beat at all
    tick(200);
    send_config(2, 1);
    ref_periodic(600, 75, cycle + 100);
    all = 1'b0;
    for (int i = 0; i < 8000 && !all; i++) begin
      tick();
      all = 1'b1;
      for (int r = 0; r < 8; r++)
        if (retrains_after(r, t0) == 0)
          all = 1'b0;
    end
    send_config(2, 0);
    for (int r = 0; r < 8; r++)
      if (retrains_after(r, t0) == 0)
        fail($sformatf("rank %0d not retrained by the interval after the quiet core reset", r));
    if (initial_checked < 640)
      fail($sformatf("only %0d codes held to their initial value after the quiet core reset, 640 expected", initial_checked));
    ref_stop();
    tick(800);
  endtask

  // Core reset alone: quiet lanes, then mid-traffic, mid-stream, mid-commit, longer
  task automatic test_reset_core();
    longint t0;
    quiet_core_reset();
    set_limits(800, 800, 800);
    gen_rate = 90;
    gen_mix = '{40, 40, 20};
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_RULE;
      ready_low_pct[k] = 30;
    end
    lanes_drifting(100);
    ref_periodic(1500, 187, cycle + 200);
    tick(1800);
    for (int n = 0; n < 5; n++) begin
      case (n)
        1: for (int i = 0; i < 4000; i++) begin
             bit hit;
             hit = 1'b0;
             for (int k = 0; k < 4; k++)
               if (strm_on[k] && strm_idx[k] >= 20)
                 hit = 1'b1;
             if (hit)
               break;
             tick();
           end
        2: begin
             int done_before;
             done_before = 0;
             for (int r = 0; r < 8; r++)
               done_before += done_count[r];
             for (int i = 0; i < 4000; i++) begin
               int done_now;
               done_now = 0;
               for (int r = 0; r < 8; r++)
                 done_now += done_count[r];
               if (done_now > done_before)
                 break;
               tick();
             end
             tick(10);
           end
        3: for (int i = 0; i < 4000; i++) begin
             bit hit;
             hit = 1'b0;
             for (int k = 0; k < 4; k++)
               if (strm_on[k] && strm_idx[k] >= 70)
                 hit = 1'b1;
             if (hit)
               break;
             tick();
           end
        default: tick(urange(0, 40));
      endcase
      // Every port stalled with its pin and skid registers full, and every ring
      // with a full output stage and more behind it, when the reset comes. The port
      // keeps choosing during the reset and empties the output stages within four
      // cycles, so a stage count that missed its reset but went on counting can't
      // be seen at the pins; one that held its value through the reset is caught.
      if (n == 0 || n == 4) begin
        for (int k = 0; k < 4; k++)
          ready_mode[k] = READY_LOW;
        for (int r = 0; r < 8; r++)
          for (int i = 0; i < 5; i++)
            header_queue.push_back(make_header(r, i % 3, 1'b0));
        while (header_queue.size() > 0)
          tick();
        tick(12);
        for (int k = 0; k < 4; k++)
          if (rel_valid[k] !== 1'b1)
            fail($sformatf("port %0d offers nothing while stalled with headers waiting", k));
      end
      header_queue.push_back(make_header(urange(0, 7), 0, 1'b0));
      core_reset(n == 4 ? 40 : 16);

      // Every refresh bit rises in the first cycle after the release, while a header
      // is offered and beats arrive; no rank is due, so no retrain may start
      ref_active = 8'hff;
      ref_force_until = cycle + 12;
      for (int k = 0; k < 4; k++)
        ready_mode[k] = READY_HIGH;
      t0 = cycle;
      tick(1);
      tick(40);
      for (int k = 0; k < 4; k++)
        ready_mode[k] = READY_RULE;
      tick(1800);
    end
    tick(1500);
    drain(3000);
    if (retrains_after(0, t0) + retrains_after(1, t0) + retrains_after(2, t0) + retrains_after(3, t0) +
        retrains_after(4, t0) + retrains_after(5, t0) + retrains_after(6, t0) + retrains_after(7, t0) == 0)
      fail("no retrain after the last core reset");
  endtask

  // Each monitor reset alone at its minimum length
  task automatic test_reset_mon();
    longint t_reset [4];

    // Quiet lanes: every FIFO word holds a folded beat when the lane is reset.
    // Eight and then thirteen beats leave the write pointer off zero in at least
    // one round, so a write side that kept its pointer would fold them again.
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 8 + 5 * round; i++)
          beat_queue[k].push_back({1'b0, 1'(round), 6'(32 + i % 8), 8'd100});
      for (int k = 0; k < 4; k++)
        wait_lane_idle(k);
      tick(40);
      for (int k = 0; k < 4; k++)
        mon_reset(k, 8);
      tick(40);
    end
    for (int k = 0; k < 4; k++)
      for (int parity = 1; parity >= 0; parity--) begin
        first_beats_after_mon_reset(k, parity);
        tick(40);
      end
    for (int r = 0; r < 8; r++)
      retrain_alone(r, "after the quiet monitor resets");

    gen_rate = 100;
    gen_mix = '{40, 40, 20};
    lanes_drifting(100);
    ref_periodic(1500, 187, cycle + 200);
    tick(1500);
    for (int k = 0; k < 4; k++) begin
      if (k % 2 == 0)
        for (int i = 0; i < 4000 && !(strm_on[k] && strm_idx[k] >= 10); i++)
          tick();
      else
        tick(300);
      watch_ready_low = 1'b1;
      ready_low_seen = 1'b0;
      t_reset[k] = cycle;
      mon_reset(k, 8);
      tick(40);
      watch_ready_low = 1'b0;
      if (ready_low_seen)
        fail($sformatf("hdr_ready dropped around the reset of monitor lane %0d", k));
      tick(800);
    end

    // Each lane reset alone at minimum length, asserted and released in every gap
    // between clock edges, while beats cross at the full rate
    find_gap_points();
    foreach (gap_points[i])
      for (int k = 0; k < 4; k++) begin
        tick(urange(20, 40));
        wait_phase(gap_points[i]);
        mon_rst_n[k] = 1'b0;
        mon_assert_bookkeeping(k);
        #20.0;
        mon_rst_n[k] = 1'b1;
        mon_release_bookkeeping(k);
        @(posedge core_clk);
        #0.2;
        mon_sweeps++;
      end
    tick(3500);
    for (int k = 0; k < 4; k++)
      if (retrains_after(2 * k, t_reset[k]) + retrains_after(2 * k + 1, t_reset[k]) == 0)
        fail($sformatf("no retrain on lane %0d after its monitor reset", k));
    drain(3000);
  endtask

  // Core reset alone and all resets together at minimum length, asserted and released
  // in every gap between clock edges, while beats cross at the full rate
  task automatic test_reset_all();
    set_limits(760, 800, 880);
    gen_rate = 80;
    gen_mix = '{40, 40, 20};
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_RULE;
      ready_low_pct[k] = 30;
    end
    lanes_drifting(100);
    ref_periodic(600, 75, cycle + 200);
    tick(600);
    find_gap_points();
    for (int i = 0; i < 2 * gap_points.size(); i++) begin
      bit together;
      together = i % 2;
      tick(urange(450, 650));
      header_queue.push_back(make_header(urange(0, 7), 1, 1'b0));
      wait_phase(gap_points[i / 2]);

      // 20 ns is 16 core cycles and 8 monitor cycles
      core_rst_n = 1'b0;
      core_assert_bookkeeping();
      if (together)
        for (int k = 0; k < 4; k++) begin
          mon_rst_n[k] = 1'b0;
          mon_assert_bookkeeping(k);
        end
      #20.0;
      core_rst_n = 1'b1;
      core_release_bookkeeping();
      if (together)
        for (int k = 0; k < 4; k++) begin
          mon_rst_n[k] = 1'b1;
          mon_release_bookkeeping(k);
        end
      @(posedge core_clk);
      #0.2;
      core_sweeps++;
    end
    tick(2500);
    drain(3000);
  endtask

  // Standby: refresh and clocks running, no headers, one small beat per lane in
  // every 64 monitor cycles, so no rank drifts and the ports stay quiet
  task automatic test_idle();
    int     spacing;
    int     beats [4];
    longint start;

    spacing = int'(64.0 * 2.5 / core_period);
    for (int k = 0; k < 4; k++)
      beats[k] = 0;
    ref_periodic(3120, 390, cycle + 300);
    start = cycle;
    win_lo = start + 512;
    win_hi = win_lo + IDLE_WINDOW;

    while (cycle < win_hi + 256) begin
      for (int k = 0; k < 4; k++)
        if ((cycle - start) % spacing == 32 * k) begin
          if (beat_queue[k].size() > 0)
            fail($sformatf("monitor lane %0d did not send its idle beat within %0d cycles", k, spacing));
          beat_queue[k].push_back({1'(urange(0, 1)), 1'(urange(0, 1)), 6'(urange(0, 39)), 8'(urange(-3, 3))});
          if (cycle > win_lo && cycle <= win_hi)
            beats[k]++;
        end
      tick();
      if (hdr_ready !== 1'b1)
        fail("hdr_ready not high while idle");
      if (rel_valid !== 4'h0)
        fail($sformatf("release ports offered %b while idle", rel_valid));
      if (upd_valid !== 4'h0)
        fail($sformatf("update lanes sent %b while idle", upd_valid));
    end

    for (int k = 0; k < 4; k++)
      if (beats[k] != IDLE_WINDOW / spacing && beats[k] != IDLE_WINDOW / spacing + 1)
        fail($sformatf("monitor lane %0d sent %0d idle beats in the window", k, beats[k]));
    for (int r = 0; r < 8; r++)
      if (retrain_count[r] != 0 || deferral_count[r] != 0)
        fail($sformatf("rank %0d was retrained %0d times and deferred %0d times while idle", r, retrain_count[r], deferral_count[r]));

    // Gated clocks must wake for the first header after the standby
    for (int r = 0; r < 8; r++) begin
      header_queue.push_back(make_header(r, r % 3, 1'b0));
      tick(20);
    end
    drain(600);
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    int unsigned seed_value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    trace_on = $test$plusargs("trace");
    rng_state = 32'h9e37_79b9 ^ (seed_value * 32'h85eb_ca6b);
    if (rng_state == 0)
      rng_state = 1;

    cycle = 0;
    errors = 0;
    finished = 1'b0;
    win_lo = NEVER;
    win_hi = NEVER;
    accepted_in_window = 0;
    accepted_total = 0;
    codes_checked = 0;
    initial_checked = 0;
    exact_retrains = 0;
    words_exact = 0;
    words_free_order = 0;
    beats_before_read = 0;
    beats_after_read = 0;
    boundary_checks = 0;
    mon_sweeps = 0;
    core_sweeps = 0;
    drift_checks = 1'b0;
    drift_last_code = 0;
    drift_hold_end = 0;
    for (int c = 0; c < 3; c++)
      held_age_max[c] = 0;
    core_resets = 0;
    ref_force_until = -1;
    tag_counter = 0;
    gen_rate = 0;
    withdraw_pct = 0;
    gen_mix = '{40, 40, 20};
    offer_valid = 1'b0;
    offer_random = 1'b0;
    offer_data = '0;
    host_taken = 1'b0;
    hdr_ready_q = 1'b0;
    hdr_ready_fell = 1'b0;
    hdr_ready_rose = 1'b0;
    watch_ready_low = 1'b0;
    ready_low_seen = 1'b0;
    win_lo_ns = 0.0;
    win_hi_ns = 0.0;
    for (int r = 0; r < 8; r++) begin
      gen_weight[r] = 1;
      gen_skip[r] = -1;
      ref_start[r] = NEVER;
      ref_prev[r] = NEVER;
      ref_period[r] = 0;
      rand_rank_on[r] = 1'b0;
      bias[r][0] = 0;
      bias[r][1] = 0;
      retrain_count[r] = 0;
      deferral_count[r] = 0;
      done_count[r] = 0;
      stream_last[r] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_HIGH;
      ready_low_pct[k] = 0;
      ready_stall[k] = 0;
      lane_rate[k] = 0;
      lane_overrun[k] = 1'b0;
      overrun_end[k] = -1000;
      noise[k] = 0;
      lane_sent_last[k] = 1'b0;
      mon_edges_since_release[k] = 0;
      mon_release_close[k] = 1'b0;
      last_ready_low[k] = -1000;
      last_rule_break[k] = -1000;
      prev_low_valid[k] = 1'b0;
      low_history[k] = '0;
      strm_on[k] = 1'b0;
      strm_ignore[k] = 1'b0;
      strm_idx[k] = 0;
      strm_rank[k] = 0;
      strm_rise[k] = -1;
      upd_since_assert[k] = 0;
      pin_busy[k] = 1'b0;
      overrun_sent[k] = 0;
      upd_prev_valid[k] = 1'b0;
      upd_last_edge[k] = 0;
      upd_edges[k] = 0;
      upd_stop_reported[k] = 1'b0;
      upd_phase_pending[k] = 1'b0;
      upd_parity[k] = -1;
      mon_valid[k] = 1'b0;
      mon_data[k] = '0;
    end

    case (test_name)
      "workload":     cycle_budget = 30000;
      "drift":        cycle_budget = 40000;
      "config":       cycle_budget = 40000;
      "backpressure": cycle_budget = 16000;
      "rotation":     cycle_budget = 26000;
      "contention":   cycle_budget = 10000;
      "ages":         cycle_budget = 150000;
      "reset_core":   cycle_budget = 26000;
      "reset_mon":    cycle_budget = 24000;
      "reset_all":    cycle_budget = 20000;
      "idle":         cycle_budget = 16000;
      default: begin
        $display("unknown run %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    if (trace_on)
      $display("TRACE 0 RUN %s", test_name);

    // Inputs at rest, every reset asserted from time zero
    scan_en = 1'b0;
    scan_in = '0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    ref_active = '0;
    ref_sampled = '0;
    rel_ready = 4'hf;
    core_clk = 1'b0;
    core_rst_n = 1'b0;
    mon_rst_n = 4'h0;
    core_assert_bookkeeping();
    for (int k = 0; k < 4; k++)
      mon_assert_bookkeeping(k);
    scoreboard_reset();

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
    join_none

    tick(20);
    for (int k = 0; k < 4; k++) begin
      mon_rst_n[k] = 1'b1;
      mon_release_bookkeeping(k);
    end
    tick(2);
    core_rst_n = 1'b1;
    core_release_bookkeeping();
    tick(170);

    case (test_name)
      "workload":     test_workload();
      "drift":        test_drift();
      "config":       test_config();
      "backpressure": test_backpressure();
      "rotation":     test_rotation();
      "contention":   test_contention();
      "ages":         test_ages();
      "reset_core":   test_reset_core();
      "reset_mon":    test_reset_mon();
      "idle":         test_idle();
      default:        test_reset_all();
    endcase
    finish_run();
  end

endmodule

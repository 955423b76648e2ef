// Retrain scheduler. A rank is due when its drift flag is set or its retrain
// interval has run out. We assign at most one due rank per cycle to a free
// sequencer, never to a subchannel that a sequencer already works on, and search
// the ranks in rotation from the one after the last assignment or deferral.
module mrc_retrain_scheduler #(
  parameter int NUM_SEQ = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [7:0]         ref_active,
  input  logic [15:0]        cfg_interval,
  input  logic [7:0]         drift,
  input  logic [NUM_SEQ-1:0] seq_idle,
  input  logic [NUM_SEQ-1:0] seq_done,
  input  logic [NUM_SEQ-1:0] seq_defer,
  output logic [NUM_SEQ-1:0] assign_valid,
  output logic [2:0]         assign_rank,
  output logic [7:0]         ref_start
);

  // Refresh status
  logic [7:0] ref_registered;
  logic [7:0] ref_last;

  always_ff @(posedge clk)
    ref_registered <= ref_active;

  always_ff @(posedge clk)
    if (rst) begin
      ref_last  <= '0;
      ref_start <= '0;
    end else begin
      ref_last  <= ref_registered;
      ref_start <= ref_registered & ~ref_last;
    end

  // Interval time base, one tick per 1024 cycles
  // Only the two low bits and the flag of their last count run on the free clock.
  // The upper eight bits step behind a gate that the flag opens once in four cycles.
  logic [1:0] prescale_low;
  logic       low_last;
  logic [7:0] prescale_high;
  logic       prescale_clk;
  logic       tick;

  always_ff @(posedge clk)
    if (rst) begin
      prescale_low <= '0;
      low_last     <= 1'b0;
    end else begin
      prescale_low <= prescale_low + 2'd1;
      low_last     <= prescale_low == 2'd2;
    end

  mrc_clock_gate u_prescale_gate (
    .clk         (clk),
    .enable      (low_last | rst),
    .test_enable (scan_en),
    .gated_clk   (prescale_clk)
  );

  always_ff @(posedge prescale_clk)
    if (rst)
      prescale_high <= '0;
    else
      prescale_high <= prescale_high + 8'd1;

  assign tick = low_last && &prescale_high;

  // Sequencer ownership
  logic [2:0] seq_rank [NUM_SEQ];
  logic [7:0] rank_finishing;
  logic [3:0] subchannel_busy;
  logic [2:0] deferred_rank;
  logic       any_defer;

  always_comb begin
    rank_finishing  = '0;
    subchannel_busy = '0;
    deferred_rank   = '0;
    any_defer       = 1'b0;
    for (int seq = NUM_SEQ - 1; seq >= 0; seq--) begin
      if (seq_done[seq] || seq_defer[seq])
        rank_finishing[seq_rank[seq]] = 1'b1;
      if (!seq_idle[seq] || assign_valid[seq])
        subchannel_busy[seq_rank[seq][2:1]] = 1'b1;
      if (seq_defer[seq]) begin
        deferred_rank = seq_rank[seq];
        any_defer     = 1'b1;
      end
    end
  end

  // Interval counters
  // A counter restarts at 1 after reset, because the first tick then ends a whole
  // unit, and at 0 after a commit, which lands inside a unit. A rank is due once
  // the count exceeds the interval, so never before the interval has passed.
  logic [16:0] interval_count [8];
  logic [7:0]  interval_due;
  logic [7:0]  rank_done;

  always_comb begin
    rank_done = '0;
    for (int seq = 0; seq < NUM_SEQ; seq++)
      if (seq_done[seq])
        rank_done[seq_rank[seq]] = 1'b1;
  end

  always_ff @(posedge clk)
    for (int rank = 0; rank < 8; rank++)
      if (rst)
        interval_count[rank] <= 17'd1;
      else if (rank_done[rank])
        interval_count[rank] <= '0;
      else if (tick && !(&interval_count[rank]))
        interval_count[rank] <= interval_count[rank] + 17'd1;

  always_ff @(posedge clk)
    if (rst)
      interval_due <= '0;
    else
      for (int rank = 0; rank < 8; rank++)
        interval_due[rank] <= !rank_done[rank]
                              && cfg_interval != 16'd0
                              && interval_count[rank] > {1'b0, cfg_interval};

  // Candidates in rotation
  logic [7:0]         candidate;
  logic [2:0]         pointer;
  logic [2:0]         chosen_rank;
  logic               chosen_found;
  logic [NUM_SEQ-1:0] seq_free;
  logic [NUM_SEQ-1:0] chosen_seq;
  logic               decide;
  logic               unit_enable;

  logic [7:0] ready_rank;
  logic [3:0] sibling_turn;

  always_comb
    for (int rank = 0; rank < 8; rank++)
      ready_rank[rank] = (drift[rank] || interval_due[rank])
                         && !subchannel_busy[rank / 2]
                         && !rank_finishing[rank];

  // When both ranks of a subchannel are due, the one that was not assigned last
  // goes first. Without this the rotation reaches the even rank first every time
  // round, and the odd rank of a busy subchannel was never served.
  always_comb
    for (int rank = 0; rank < 8; rank++)
      candidate[rank] = ready_rank[rank]
                        && !(ready_rank[rank ^ 1] && sibling_turn[rank / 2] != rank[0]);

  always_comb begin
    chosen_rank  = '0;
    chosen_found = 1'b0;
    for (int step = 8; step >= 1; step--)
      if (candidate[pointer + 3'(step)]) begin
        chosen_rank  = pointer + 3'(step);
        chosen_found = 1'b1;
      end
  end

  assign seq_free = seq_idle & ~assign_valid;

  always_comb begin
    chosen_seq = '0;
    for (int seq = NUM_SEQ - 1; seq >= 0; seq--)
      if (seq_free[seq])
        chosen_seq = NUM_SEQ'(1) << seq;
  end

  assign decide = unit_enable && chosen_found && |seq_free;

  always_ff @(posedge clk)
    if (rst)
      pointer <= '0;
    else if (decide)
      pointer <= chosen_rank;
    else if (any_defer)
      pointer <= deferred_rank;

  // Unit clock gate
  logic gated_clk;

  always_ff @(posedge clk)
    unit_enable <= rst || (|(drift | interval_due) && |seq_idle);

  mrc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Assignment
  always_ff @(posedge gated_clk)
    if (rst) begin
      assign_valid <= '0;
      assign_rank  <= '0;
    end else begin
      assign_valid <= decide ? chosen_seq : '0;
      if (decide)
        assign_rank <= chosen_rank;
    end

  always_ff @(posedge gated_clk)
    if (rst)
      sibling_turn <= '0;
    else if (decide)
      sibling_turn[chosen_rank[2:1]] <= !chosen_rank[0];

  always_ff @(posedge gated_clk)
    for (int seq = 0; seq < NUM_SEQ; seq++)
      if (rst)
        seq_rank[seq] <= '0;
      else if (decide && chosen_seq[seq])
        seq_rank[seq] <= chosen_rank;

endmodule

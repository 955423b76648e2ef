// MRC block: retraining coordinator and request hold queues
module mrc
  import mrc_pkg::*;
#(
  parameter int NUM_SEQ = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hdr_valid,
  input  logic [63:0] hdr_data,
  output logic        hdr_ready,
  input  logic [7:0]  ref_active,
  output logic        rel0_valid,
  output logic [63:0] rel0_data,
  input  logic        rel0_ready,
  output logic        rel1_valid,
  output logic [63:0] rel1_data,
  input  logic        rel1_ready,
  output logic        rel2_valid,
  output logic [63:0] rel2_data,
  input  logic        rel2_ready,
  output logic        rel3_valid,
  output logic [63:0] rel3_data,
  input  logic        rel3_ready,
  input  logic        mon_clk0,
  input  logic        mon_clk1,
  input  logic        mon_clk2,
  input  logic        mon_clk3,
  input  logic        mon_rst_n0,
  input  logic        mon_rst_n1,
  input  logic        mon_rst_n2,
  input  logic        mon_rst_n3,
  input  logic        mon_valid0,
  input  logic        mon_valid1,
  input  logic        mon_valid2,
  input  logic        mon_valid3,
  input  logic [15:0] mon_data0,
  input  logic [15:0] mon_data1,
  input  logic [15:0] mon_data2,
  input  logic [15:0] mon_data3,
  output logic        upd_clk0,
  output logic        upd_clk1,
  output logic        upd_clk2,
  output logic        upd_clk3,
  output logic        upd_valid0,
  output logic        upd_valid1,
  output logic        upd_valid2,
  output logic        upd_valid3,
  output logic [15:0] upd_data0,
  output logic [15:0] upd_data1,
  output logic [15:0] upd_data2,
  output logic [15:0] upd_data3,
  input  logic        scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Core reset
  logic core_rst_n_sync;
  logic rst;

  mrc_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  always_ff @(posedge core_clk)
    rst <= !core_rst_n_sync;

  // Pins by lane and port
  logic [3:0]       rel_ready;
  logic [3:0]       rel_valid;
  logic [3:0][63:0] rel_data;
  logic [3:0]       mon_clk;
  logic [3:0]       mon_rst_n;
  logic [3:0]       mon_valid;
  logic [3:0][15:0] mon_data;
  logic [3:0]       upd_clk_pin;
  logic [3:0]       upd_valid;
  logic [3:0][15:0] upd_data;

  assign rel_ready = {rel3_ready, rel2_ready, rel1_ready, rel0_ready};
  assign mon_clk   = {mon_clk3, mon_clk2, mon_clk1, mon_clk0};
  assign mon_rst_n = {mon_rst_n3, mon_rst_n2, mon_rst_n1, mon_rst_n0};
  assign mon_valid = {mon_valid3, mon_valid2, mon_valid1, mon_valid0};
  assign mon_data  = {mon_data3, mon_data2, mon_data1, mon_data0};

  assign {rel3_valid, rel2_valid, rel1_valid, rel0_valid} = rel_valid;
  assign {rel3_data, rel2_data, rel1_data, rel0_data}     = rel_data;
  assign {upd_clk3, upd_clk2, upd_clk1, upd_clk0}         = upd_clk_pin;
  assign {upd_valid3, upd_valid2, upd_valid1, upd_valid0} = upd_valid;
  assign {upd_data3, upd_data2, upd_data1, upd_data0}     = upd_data;

  // Intake
  logic [7:0]   ring_full;
  logic [3:0]   dist_valid;
  logic [3:0]   dist_rank;
  logic [7:0]   dist_class;
  logic [255:0] dist_data;
  logic [15:0]  cfg_threshold_read;
  logic [15:0]  cfg_threshold_write;
  logic [15:0]  cfg_interval;
  logic [29:0]  cfg_limit;

  mrc_intake u_intake (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .hdr_valid           (hdr_valid),
    .hdr_data            (hdr_data),
    .ring_full           (ring_full),
    .hdr_ready           (hdr_ready),
    .dist_valid          (dist_valid),
    .dist_rank           (dist_rank),
    .dist_class          (dist_class),
    .dist_data           (dist_data),
    .cfg_threshold_read  (cfg_threshold_read),
    .cfg_threshold_write (cfg_threshold_write),
    .cfg_interval        (cfg_interval),
    .cfg_limit           (cfg_limit)
  );

  // Sequencer outputs
  logic [NUM_SEQ-1:0]        seq_idle;
  logic [NUM_SEQ-1:0]        seq_done;
  logic [NUM_SEQ-1:0]        seq_defer;
  logic [NUM_SEQ-1:0][1:0]   seq_subchannel;
  logic [NUM_SEQ-1:0]        seq_active;
  logic [NUM_SEQ-1:0][7:0]   seq_hold;
  logic [NUM_SEQ-1:0]        seq_trim_req;
  logic [NUM_SEQ-1:0]        seq_trim_write;
  logic [NUM_SEQ-1:0][6:0]   seq_trim_addr;
  logic [NUM_SEQ-1:0][63:0]  seq_trim_wdata;
  logic [7:0]               seq_discard_start [NUM_SEQ];
  logic [7:0]               seq_discard_end [NUM_SEQ];
  logic [NUM_SEQ-1:0]        seq_beat_valid;
  logic [NUM_SEQ-1:0][15:0]  seq_beat_data;
  logic [NUM_SEQ-1:0]        seq_notice_post;
  logic [NUM_SEQ-1:0][3:0]   seq_notice_kind;
  logic [2:0]               seq_notice_rank [NUM_SEQ];
  logic [NUM_SEQ-1:0]        seq_trim_grant;
  logic [NUM_SEQ-1:0]        seq_trim_rvalid;
  logic [NUM_SEQ-1:0][63:0]  seq_trim_rdata;

  // A sequencer serves one subchannel while it is active
  logic [3:0] seq_on [NUM_SEQ];

  for (genvar seq = 0; seq < NUM_SEQ; seq++) begin : g_seq_on
    for (genvar sub = 0; sub < 4; sub++) begin : g_sub
      assign seq_on[seq][sub] = seq_active[seq] && seq_subchannel[seq] == 2'(sub);
    end
  end

  // Hold rings, r = 2 * subchannel + rank
  logic [7:0]       ring_hold;
  logic [7:0]       ring_pop;
  logic [7:0]       ring_head_valid;
  logic [7:0][63:0] ring_head_data;
  logic [239:0]     age_bound;
  logic [23:0]      age_saturated;
  logic [63:0]      occupancy;

  always_comb begin
    ring_hold = '0;
    for (int seq = 0; seq < NUM_SEQ; seq++) begin
      ring_hold = ring_hold | seq_hold[seq];
    end
  end

  // Ring cycle count
  // One free-running count serves all eight rings. Each ring used to keep its own,
  // with the same reset and a step every cycle, so every copy held this value.
  // It sits beside the root gates on the standby branch of the clock tree.
  logic [8:0] ring_cycle;

  always_ff @(posedge core_clk)
    if (rst)
      ring_cycle <= '0;
    else
      ring_cycle <= ring_cycle + 9'd1;

  for (genvar ring = 0; ring < 8; ring++) begin : g_ring
    localparam int SUB  = ring / 2;
    localparam int RANK = ring % 2;

    logic [1:0] head_class;

    mrc_hold_ring u_ring (
      .clk           (core_clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .cycle         (ring_cycle),
      .in_valid      (dist_valid[SUB] && dist_rank[SUB] == 1'(RANK)),
      .in_class      (dist_class[SUB*2 +: 2]),
      .in_data       (dist_data[SUB*64 +: 64]),
      .hold          (ring_hold[ring]),
      .pop           (ring_pop[ring]),
      .ring_full     (ring_full[ring]),
      .head_valid    (ring_head_valid[ring]),
      .head_data     (ring_head_data[ring]),
      .head_class    (head_class),
      .age_bound     (age_bound[ring*30 +: 30]),
      .age_saturated (age_saturated[ring*3 +: 3]),
      .occupancy     (occupancy[ring*8 +: 8])
    );
  end

  // Drift path per subchannel: lane capture, tracker, trim port, notices, update lane
  logic             upd_clk;
  logic             upd_rise;
  logic [3:0]       notice_slot_free;
  logic [7:0]       drift;
  logic [3:0]       sub_trim_grant;
  logic [3:0]       sub_trim_rvalid;
  logic [3:0][63:0] sub_trim_rdata;

  mrc_clock_divider u_divider (
    .clk      (core_clk),
    .rst      (rst),
    .upd_clk  (upd_clk),
    .upd_rise (upd_rise)
  );

  for (genvar sub = 0; sub < 4; sub++) begin : g_sub
    logic [3:0]   write_gray;
    logic [127:0] fifo_words;
    logic [3:0]   drop_gray;
    logic [3:0]   read_gray;
    logic         init_done;
    logic         trim_req;
    logic         trim_write;
    logic [6:0]   trim_addr;
    logic [63:0]  trim_wdata;
    logic         trim_grant;
    logic         trim_rvalid;
    logic [63:0]  trim_rdata;
    logic [1:0]   discard_start;
    logic [1:0]   discard_end;
    logic [15:0]  discard_count;
    logic [7:0]   drop_count;
    logic         notice_post;
    logic [3:0]   notice_kind;
    logic         notice_rank;
    logic [63:0]  notice_data;
    logic         beat_valid;
    logic [15:0]  beat_data;

    mrc_lane_capture u_capture (
      .mon_clk    (mon_clk[sub]),
      .mon_rst_n  (mon_rst_n[sub]),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .mon_valid  (mon_valid[sub]),
      .mon_data   (mon_data[sub]),
      .init_done  (init_done),
      .read_gray  (read_gray),
      .write_gray (write_gray),
      .fifo_words (fifo_words),
      .drop_gray  (drop_gray)
    );

    // Sequencer requests of this subchannel, at most one sequencer at a time
    always_comb begin
      trim_req      = 1'b0;
      trim_write    = 1'b0;
      trim_addr     = '0;
      trim_wdata    = '0;
      discard_start = '0;
      discard_end   = '0;
      notice_post   = 1'b0;
      notice_kind   = '0;
      notice_rank   = 1'b0;
      beat_valid    = 1'b0;
      beat_data     = '0;
      for (int seq = 0; seq < NUM_SEQ; seq++) begin
        discard_start = discard_start | seq_discard_start[seq][sub*2 +: 2];
        discard_end   = discard_end | seq_discard_end[seq][sub*2 +: 2];
        if (seq_on[seq][sub]) begin
          trim_req    = trim_req | seq_trim_req[seq];
          trim_write  = trim_write | seq_trim_write[seq];
          trim_addr   = trim_addr | seq_trim_addr[seq];
          trim_wdata  = trim_wdata | seq_trim_wdata[seq];
          notice_post = notice_post | seq_notice_post[seq];
          notice_kind = notice_kind | seq_notice_kind[seq];
          notice_rank = notice_rank | seq_notice_rank[seq][0];
          beat_valid  = beat_valid | seq_beat_valid[seq];
          beat_data   = beat_data | seq_beat_data[seq];
        end
      end
    end

    mrc_drift_tracker u_tracker (
      .clk                 (core_clk),
      .rst                 (rst),
      .mon_rst_n           (mon_rst_n[sub]),
      .scan_en             (scan_en),
      .write_gray          (write_gray),
      .fifo_words          (fifo_words),
      .drop_gray           (drop_gray),
      .cfg_threshold_read  (cfg_threshold_read),
      .cfg_threshold_write (cfg_threshold_write),
      .seq_req             (trim_req),
      .seq_write           (trim_write),
      .seq_addr            (trim_addr),
      .seq_wdata           (trim_wdata),
      .discard_start       (discard_start),
      .discard_end         (discard_end),
      .count_clear         (notice_post),
      .read_gray           (read_gray),
      .init_done           (init_done),
      .drift               (drift[sub*2 +: 2]),
      .seq_grant           (trim_grant),
      .seq_rvalid          (trim_rvalid),
      .seq_rdata           (trim_rdata),
      .discard_count       (discard_count),
      .drop_count          (drop_count)
    );

    // Notice header
    assign notice_data = {OPCODE_CONFIG, notice_kind, 2'(sub), notice_rank, 13'b0,
                          drop_count, discard_count, 16'b0};

    mrc_release_port u_port (
      .clk              (core_clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .ring0_valid      (ring_head_valid[sub*2]),
      .ring0_data       (ring_head_data[sub*2]),
      .ring1_valid      (ring_head_valid[sub*2+1]),
      .ring1_data       (ring_head_data[sub*2+1]),
      .notice_post      (notice_post),
      .notice_data      (notice_data),
      .rel_ready        (rel_ready[sub]),
      .ring0_pop        (ring_pop[sub*2]),
      .ring1_pop        (ring_pop[sub*2+1]),
      .notice_slot_free (notice_slot_free[sub]),
      .rel_valid        (rel_valid[sub]),
      .rel_data         (rel_data[sub])
    );

    mrc_update_lane u_update (
      .clk         (core_clk),
      .upd_clk     (upd_clk),
      .upd_rise    (upd_rise),
      .rst         (rst),
      .core_rst_n  (core_rst_n),
      .scan_en     (scan_en),
      .beat_valid  (beat_valid),
      .beat_data   (beat_data),
      .upd_clk_out (upd_clk_pin[sub]),
      .upd_valid   (upd_valid[sub]),
      .upd_data    (upd_data[sub])
    );

    assign sub_trim_grant[sub]  = trim_grant;
    assign sub_trim_rvalid[sub] = trim_rvalid;
    assign sub_trim_rdata[sub]  = trim_rdata;
  end

  // Trim port answers per sequencer
  always_comb begin
    seq_trim_grant  = '0;
    seq_trim_rvalid = '0;
    seq_trim_rdata  = '0;
    for (int seq = 0; seq < NUM_SEQ; seq++) begin
      for (int sub = 0; sub < 4; sub++) begin
        if (seq_on[seq][sub]) begin
          seq_trim_grant[seq]  = seq_trim_grant[seq] | sub_trim_grant[sub];
          seq_trim_rvalid[seq] = seq_trim_rvalid[seq] | sub_trim_rvalid[sub];
          seq_trim_rdata[seq]  = seq_trim_rdata[seq] | sub_trim_rdata[sub];
        end
      end
    end
  end

  // Retrain scheduler and sequencers
  logic [NUM_SEQ-1:0] assign_valid;
  logic [2:0]         assign_rank;
  logic [7:0]         ref_start;

  mrc_retrain_scheduler #(
    .NUM_SEQ (NUM_SEQ)
  ) u_scheduler (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .ref_active   (ref_active),
    .cfg_interval (cfg_interval),
    .drift        (drift),
    .seq_idle     (seq_idle),
    .seq_done     (seq_done),
    .seq_defer    (seq_defer),
    .assign_valid (assign_valid),
    .assign_rank  (assign_rank),
    .ref_start    (ref_start)
  );

  for (genvar seq = 0; seq < NUM_SEQ; seq++) begin : g_seq
    mrc_retrain_sequencer u_sequencer (
      .clk              (core_clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .assign_valid     (assign_valid[seq]),
      .assign_rank      (assign_rank),
      .ref_start        (ref_start),
      .cfg_limit        (cfg_limit),
      .age_bound        (age_bound),
      .age_saturated    (age_saturated),
      .occupancy        (occupancy),
      .trim_grant       (seq_trim_grant[seq]),
      .trim_rvalid      (seq_trim_rvalid[seq]),
      .trim_rdata       (seq_trim_rdata[seq]),
      .notice_slot_free (notice_slot_free),
      .idle             (seq_idle[seq]),
      .done             (seq_done[seq]),
      .defer            (seq_defer[seq]),
      .subchannel       (seq_subchannel[seq]),
      .active           (seq_active[seq]),
      .hold             (seq_hold[seq]),
      .trim_req         (seq_trim_req[seq]),
      .trim_write       (seq_trim_write[seq]),
      .trim_addr        (seq_trim_addr[seq]),
      .trim_wdata       (seq_trim_wdata[seq]),
      .discard_start    (seq_discard_start[seq]),
      .discard_end      (seq_discard_end[seq]),
      .beat_valid       (seq_beat_valid[seq]),
      .beat_data        (seq_beat_data[seq]),
      .notice_post      (seq_notice_post[seq]),
      .notice_kind      (seq_notice_kind[seq]),
      .notice_rank      (seq_notice_rank[seq])
    );
  end

endmodule

// Drift tracker of one subchannel. We read monitor beats from the lane FIFO and
// fold each one into the read or write filter of its bit in the trim table: a read,
// one cycle for the update and a write two cycles after the read. The retrain
// sequencer of the subchannel gets every port cycle that no beat uses. After a core
// reset every trim word is written with its initial value before beats are taken.
module mrc_drift_tracker
  import mrc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         mon_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   write_gray,
  input  logic [127:0] fifo_words,
  input  logic [3:0]   drop_gray,
  input  logic [15:0]  cfg_threshold_read,
  input  logic [15:0]  cfg_threshold_write,
  input  logic         seq_req,
  input  logic         seq_write,
  input  logic [6:0]   seq_addr,
  input  logic [63:0]  seq_wdata,
  input  logic [1:0]   discard_start,
  input  logic [1:0]   discard_end,
  input  logic         count_clear,
  output logic [3:0]   read_gray,
  output logic         init_done,
  output logic [1:0]   drift,
  output logic         seq_grant,
  output logic         seq_rvalid,
  output logic [63:0]  seq_rdata,
  output logic [15:0]  discard_count,
  output logic [7:0]   drop_count
);

  localparam logic [63:0] INIT_WORD = {INIT_CODE, 16'h0000, 8'h00, INIT_CODE, 16'h0000, 8'h00};
  localparam logic [5:0]  LAST_BIT  = 6'd39;

  // Read side reset
  logic mon_rst_n_sync;
  logic mon_reset;
  logic fifo_rst;

  mrc_reset_sync u_mon_reset_sync (
    .clk         (clk),
    .rst_n_async (mon_rst_n),
    .rst_n_sync  (mon_rst_n_sync)
  );

  always_ff @(posedge clk)
    mon_reset <= ~mon_rst_n_sync;

  assign fifo_rst = rst | mon_reset;

  // Pointer and drop counter crossings
  logic [3:0] write_gray_sync;
  logic [3:0] drop_gray_sync;

  mrc_sync #(.WIDTH(4)) u_write_sync (
    .clk (clk),
    .rst (fifo_rst),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  mrc_sync #(.WIDTH(4)) u_drop_sync (
    .clk (clk),
    .rst (fifo_rst),
    .d   (drop_gray),
    .q   (drop_gray_sync)
  );

  // Unit clock gate
  logic unit_enable;
  logic gated_clk;

  mrc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable | fifo_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // State behind the unit gate
  logic        init_active;
  logic [6:0]  init_addr;
  logic [3:0]  read_ptr;
  logic [3:0]  read_ptr_next;
  logic        beat_valid;
  logic [15:0] beat_word;
  logic        fold_read;
  logic        fold_update;
  logic        fold_write;
  logic [6:0]  fold_addr;
  logic        fold_direction;
  logic [7:0]  fold_error;
  logic        seq_read_pending;
  logic [63:0] port_word;
  logic        check_valid;
  logic        check_rank;
  logic        check_direction;
  logic [15:0] check_magnitude;

  // Trim table port
  logic        trim_clock_enable;
  logic        ram_chip_enable;
  logic        ram_write_enable;
  logic [6:0]  ram_addr;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  // Beat decode
  logic       fifo_nonempty;
  logic       beat_direction;
  logic       beat_rank;
  logic [5:0] beat_bit;
  logic       beat_ignored;
  logic       beat_discarded;
  logic       fold_free;
  logic       beat_taken;
  logic       beat_folded;
  logic       discard_event;
  logic       pop;
  logic [1:0] discard_window;

  assign fifo_nonempty  = read_gray != write_gray_sync;
  assign beat_direction = beat_word[15];
  assign beat_rank      = beat_word[14];
  assign beat_bit       = beat_word[13:8];
  assign beat_ignored   = beat_bit > LAST_BIT;
  assign beat_discarded = !beat_ignored && discard_window[beat_rank];

  // A new read waits until the write of the previous beat has been issued.
  assign fold_free     = !fold_read && !fold_update;
  assign beat_folded   = beat_valid && !beat_ignored && !beat_discarded && fold_free;
  assign beat_taken    = beat_valid && (beat_ignored || beat_discarded || fold_free);
  assign discard_event = beat_valid && beat_discarded;
  assign pop           = unit_enable && init_done && fifo_nonempty && (!beat_valid || beat_taken);

  // Gate enables, one cycle ahead
  logic init_active_next;

  assign init_active_next = rst || (init_active && init_addr != 7'd127);

  always_ff @(posedge clk) begin
    unit_enable <= rst || init_active || fifo_nonempty || beat_valid || fold_read || fold_update
                   || fold_write || seq_req || seq_read_pending;
    trim_clock_enable <= init_active_next || beat_folded || fold_update || seq_req;
  end

  // Table initialization
  always_ff @(posedge gated_clk)
    if (rst) begin
      init_active <= 1'b1;
      init_addr   <= '0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_active <= init_active_next;
      init_addr   <= init_addr + 7'd1;
      init_done   <= !init_active_next;
    end

  // FIFO read side
  assign read_ptr_next = read_ptr + 4'd1;

  always_ff @(posedge gated_clk)
    if (fifo_rst) begin
      read_ptr   <= '0;
      read_gray  <= '0;
      beat_valid <= 1'b0;
    end else if (pop) begin
      read_ptr   <= read_ptr_next;
      read_gray  <= read_ptr_next ^ (read_ptr_next >> 1);
      beat_valid <= 1'b1;
    end else if (beat_taken) begin
      beat_valid <= 1'b0;
    end

  // The word is read from the monitor-domain flops only after the synchronized
  // write pointer has passed it, so this path is bounded, not synchronized.
  always_ff @(posedge gated_clk)
    if (pop)
      beat_word <= fifo_words[read_ptr[2:0]*16 +: 16];

  // Fold pipeline: read, update, write
  always_ff @(posedge gated_clk)
    if (rst) begin
      fold_read   <= 1'b0;
      fold_update <= 1'b0;
      fold_write  <= 1'b0;
    end else begin
      fold_read   <= beat_folded;
      fold_update <= fold_read;
      fold_write  <= fold_update;
    end

  always_ff @(posedge gated_clk)
    if (beat_folded) begin
      fold_addr      <= {beat_rank, beat_bit};
      fold_direction <= beat_direction;
      fold_error     <= beat_word[7:0];
    end

  // Filter update
  logic signed [15:0] read_acc;
  logic signed [15:0] write_acc;
  logic signed [15:0] error_wide;
  logic        [15:0] read_acc_next;
  logic        [15:0] write_acc_next;
  logic        [7:0]  read_count_next;
  logic        [7:0]  write_count_next;
  logic        [63:0] updated_word;

  assign read_acc   = ram_read_data[23:8];
  assign write_acc  = ram_read_data[55:40];
  assign error_wide = 16'(signed'(fold_error));

  // Both filters are computed and one is kept, which keeps the direction select
  // off the front of the adder, since the SRAM data arrives late in the cycle.
  assign read_acc_next    = read_acc - (read_acc >>> 2) + error_wide;
  assign write_acc_next   = write_acc - (write_acc >>> 2) + error_wide;
  assign read_count_next  = (&ram_read_data[7:0]) ? ram_read_data[7:0] : ram_read_data[7:0] + 8'd1;
  assign write_count_next = (&ram_read_data[39:32]) ? ram_read_data[39:32] : ram_read_data[39:32] + 8'd1;

  assign updated_word = fold_direction
                        ? {ram_read_data[63:56], write_acc_next, write_count_next, ram_read_data[31:0]}
                        : {ram_read_data[63:24], read_acc_next, read_count_next};

  // One register serves both the updated word of a beat and the data of a
  // sequencer read. The two loads come from different port cycles, and each
  // value is used in the cycle after its load.
  always_ff @(posedge gated_clk)
    if (fold_update)
      port_word <= updated_word;
    else if (seq_read_pending)
      port_word <= ram_read_data;

  // Drift check, two stages after the write
  logic signed [15:0] check_acc;
  logic        [7:0]  check_count;
  logic        [15:0] check_threshold;
  logic               drift_set;

  assign check_acc   = fold_direction ? port_word[55:40] : port_word[23:8];
  assign check_count = fold_direction ? port_word[39:32] : port_word[7:0];

  always_ff @(posedge gated_clk)
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= fold_write && check_count >= 8'd4;

  always_ff @(posedge gated_clk)
    if (fold_write) begin
      check_rank      <= fold_addr[6];
      check_direction <= fold_direction;
      check_magnitude <= check_acc[15] ? 16'(-check_acc) : check_acc;
    end

  assign check_threshold = check_direction ? cfg_threshold_write : cfg_threshold_read;
  assign drift_set       = check_valid && check_magnitude >= check_threshold;

  // Sequencer access
  logic port_busy;

  assign port_busy = init_active || fold_read || fold_write;
  assign seq_grant = seq_req && trim_clock_enable && !port_busy;
  assign seq_rdata = port_word;

  always_ff @(posedge gated_clk)
    if (rst) begin
      seq_read_pending <= 1'b0;
      seq_rvalid       <= 1'b0;
    end else begin
      seq_read_pending <= seq_grant && !seq_write;
      seq_rvalid       <= seq_read_pending;
    end

  // Trim table
  assign ram_chip_enable  = init_active || fold_read || fold_write || seq_grant;
  assign ram_write_enable = init_active || fold_write || (seq_grant && seq_write);

  always_comb begin
    if (init_active) begin
      ram_addr       = init_addr;
      ram_write_data = INIT_WORD;
    end else if (fold_read || fold_write) begin
      ram_addr       = fold_addr;
      ram_write_data = port_word;
    end else begin
      ram_addr       = seq_addr;
      ram_write_data = seq_wdata;
    end
  end

  mrc_ram_1rw u_trim_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (trim_clock_enable),
    .chip_enable  (ram_chip_enable),
    .write_en     (ram_write_enable),
    .addr         (ram_addr),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // Notice clock gate
  // The discard windows, drift flags and notice counters change only on a
  // sequencer pulse, a fetched beat, a drift check or a moving drop count. None
  // of these is known a cycle ahead, so the gate opens on the flops themselves
  // and on one compare of the drop count.
  logic [3:0] drop_binary;
  logic [3:0] drop_last;
  logic [3:0] drop_step;
  logic [8:0] drop_sum;
  logic       drop_moving;
  logic       notice_clk;

  assign drop_moving = drop_binary != drop_last || drop_step != 4'd0;

  mrc_clock_gate u_notice_gate (
    .clk         (clk),
    .enable      (fifo_rst | count_clear | beat_valid | check_valid | (|discard_start) | (|discard_end)
                  | drop_moving),
    .test_enable (scan_en),
    .gated_clk   (notice_clk)
  );

  // Discard windows and drift flags
  always_ff @(posedge notice_clk)
    if (rst) begin
      discard_window <= '0;
      drift          <= '0;
    end else begin
      for (int rank = 0; rank < 2; rank++) begin
        if (discard_end[rank])
          discard_window[rank] <= 1'b0;
        else if (discard_start[rank])
          discard_window[rank] <= 1'b1;

        if (discard_end[rank])
          drift[rank] <= 1'b0;
        else if (drift_set && check_rank == 1'(rank))
          drift[rank] <= 1'b1;
      end
    end

  // Discard counter
  // The notice reads the count in the clearing cycle, so a discard in that cycle
  // starts the next count instead of being lost.
  always_ff @(posedge notice_clk)
    if (rst)
      discard_count <= '0;
    else if (count_clear)
      discard_count <= {15'd0, discard_event};
    else if (discard_event && discard_count != 16'hFFFF)
      discard_count <= discard_count + 16'd1;

  // Drop counter
  assign drop_binary = {drop_gray_sync[3],
                        ^drop_gray_sync[3:2],
                        ^drop_gray_sync[3:1],
                        ^drop_gray_sync[3:0]};

  always_ff @(posedge notice_clk)
    if (fifo_rst) begin
      drop_last <= '0;
      drop_step <= '0;
    end else if (drop_moving) begin
      drop_last <= drop_binary;
      drop_step <= drop_binary - drop_last;
    end

  assign drop_sum = {1'b0, drop_count} + {5'd0, drop_step};

  always_ff @(posedge notice_clk)
    if (rst)
      drop_count <= '0;
    else if (count_clear)
      drop_count <= {4'd0, drop_step};
    else if (drop_step != 4'd0)
      drop_count <= drop_sum[8] ? 8'hFF : drop_sum[7:0];

endmodule

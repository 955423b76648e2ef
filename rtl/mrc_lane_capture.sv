// Monitor lane capture and the write side of its 8-deep FIFO, on the lane's own
// clock. Beats are discarded until the tracker's initialization flag has crossed,
// and a beat that finds the FIFO full is dropped and counted in a Gray counter.
module mrc_lane_capture (
  input  logic         mon_clk,
  input  logic         mon_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         mon_valid,
  input  logic [15:0]  mon_data,
  input  logic         init_done,
  input  logic [3:0]   read_gray,
  output logic [3:0]   write_gray,
  output logic [127:0] fifo_words,
  output logic [3:0]   drop_gray
);

  // Write side reset, from the lane reset and a copy of the core reset
  logic lane_rst_n_sync;
  logic core_rst_n_sync;
  logic lane_reset;
  logic core_reset;
  logic write_rst;

  mrc_reset_sync u_lane_reset_sync (
    .clk         (mon_clk),
    .rst_n_async (mon_rst_n),
    .rst_n_sync  (lane_rst_n_sync)
  );

  mrc_reset_sync u_core_reset_sync (
    .clk         (mon_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  always_ff @(posedge mon_clk) begin
    lane_reset <= ~lane_rst_n_sync;
    core_reset <= ~core_rst_n_sync;
  end

  assign write_rst = lane_reset | core_reset;

  // Capture flops at the pins
  // No reset term here, so all 17 inputs see the same path into their flop. The
  // data flops load only on a beat, gated by the valid pin itself. The valid flop
  // stays on the free clock, because it has no reset and must clear on the first
  // edge after power-up.
  logic        capture_valid;
  logic [15:0] capture_data;
  logic        capture_clk;

  mrc_clock_gate u_capture_gate (
    .clk         (mon_clk),
    .enable      (mon_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge mon_clk)
    capture_valid <= mon_valid;

  always_ff @(posedge capture_clk)
    capture_data <= mon_data;

  // Crossings from the core side
  logic       init_seen;
  logic [3:0] read_gray_sync;

  mrc_sync #(.WIDTH(1)) u_init_sync (
    .clk (mon_clk),
    .rst (write_rst),
    .d   (init_done),
    .q   (init_seen)
  );

  mrc_sync #(.WIDTH(4)) u_read_sync (
    .clk (mon_clk),
    .rst (write_rst),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // Unit clock gate
  // The captured valid is the flop one cycle ahead of every write.
  logic gated_clk;

  mrc_clock_gate u_unit_gate (
    .clk         (mon_clk),
    .enable      (capture_valid | write_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Write pointer and drop counter
  logic [3:0] write_ptr;
  logic [3:0] write_ptr_next;
  logic [3:0] drop_binary;
  logic [3:0] drop_binary_next;
  logic       fifo_full;
  logic       accept;
  logic       push;
  logic       drop;

  assign fifo_full        = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign accept           = capture_valid && init_seen;
  assign push             = accept && !fifo_full;
  assign drop             = accept && fifo_full;
  assign write_ptr_next   = write_ptr + 4'd1;
  assign drop_binary_next = drop_binary + 4'd1;

  always_ff @(posedge gated_clk)
    if (write_rst) begin
      write_ptr   <= '0;
      write_gray  <= '0;
      drop_binary <= '0;
      drop_gray   <= '0;
    end else begin
      if (push) begin
        write_ptr  <= write_ptr_next;
        write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
      end
      if (drop) begin
        drop_binary <= drop_binary_next;
        drop_gray   <= drop_binary_next ^ (drop_binary_next >> 1);
      end
    end

  // FIFO words
  // Written slot by slot: Yosys turns an indexed part-select into a select that
  // starts below bit 0, which Verilator mis-simulates in the mutant runs.
  always_ff @(posedge gated_clk)
    for (int slot = 0; slot < 8; slot++)
      if (push && write_ptr[2:0] == 3'(slot))
        fifo_words[slot*16 +: 16] <= capture_data;

endmodule

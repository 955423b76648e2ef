// Release port of one subchannel. Each cycle in which the skid register is empty we
// choose one of the two ring heads or the notice slot; the rings alternate and the
// notice takes a cycle that no ring uses, or wins once it has waited 16 cycles. The
// choice goes to the pin register, or to the skid register when the pin register is
// full and not taken. rel_ready only selects between holding and loading these two.
module mrc_release_port
  import mrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ring0_valid,
  input  logic [63:0] ring0_data,
  input  logic        ring1_valid,
  input  logic [63:0] ring1_data,
  input  logic        notice_post,
  input  logic [63:0] notice_data,
  input  logic        rel_ready,
  output logic        ring0_pop,
  output logic        ring1_pop,
  output logic        notice_slot_free,
  output logic        rel_valid,
  output logic [63:0] rel_data
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        notice_valid;
  logic [63:0] notice_slot;
  logic        notice_urgent;
  logic        last_ring1;
  logic        choose_ring0;
  logic        choose_ring1;
  logic        choose_notice;
  logic        chosen_valid;
  logic [63:0] chosen_data;

  // Unit clock gate
  // The ring heads and a posted notice open the gate in the cycle in which they
  // appear, so the notice flags can sit behind it.
  logic port_open;
  logic port_clk;

  always_ff @(posedge clk)
    if (rst)
      port_open <= 1'b0;
    else
      port_open <= rel_valid || skid_valid || chosen_valid || notice_valid || notice_post;

  mrc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_open | ring0_valid | ring1_valid | notice_post | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // Choice
  // It looks only at registered state, never at rel_ready, so a head taken from a
  // ring always has a place in the pin or the skid register.
  always_comb begin
    choose_ring0  = 1'b0;
    choose_ring1  = 1'b0;
    choose_notice = 1'b0;
    if (!skid_valid) begin
      if (notice_valid && notice_urgent)
        choose_notice = 1'b1;
      else if (ring0_valid && ring1_valid) begin
        choose_ring0 = last_ring1;
        choose_ring1 = !last_ring1;
      end else if (ring0_valid)
        choose_ring0 = 1'b1;
      else if (ring1_valid)
        choose_ring1 = 1'b1;
      else if (notice_valid)
        choose_notice = 1'b1;
    end
  end

  assign ring0_pop    = choose_ring0;
  assign ring1_pop    = choose_ring1;
  assign chosen_valid = choose_ring0 || choose_ring1 || choose_notice;

  always_comb begin
    if (choose_ring0)
      chosen_data = ring0_data;
    else if (choose_ring1)
      chosen_data = ring1_data;
    else
      chosen_data = notice_slot;
  end

  always_ff @(posedge port_clk)
    if (rst)
      last_ring1 <= 1'b0;
    else if (choose_ring0 || choose_ring1)
      last_ring1 <= choose_ring1;

  // Notice slot
  // A waiting notice keeps port_open high, so the flags change only at edges at
  // which the gate is open.
  logic       slot_clk;
  logic [4:0] notice_wait;

  always_ff @(posedge port_clk)
    if (rst) begin
      notice_valid     <= 1'b0;
      notice_slot_free <= 1'b1;
    end else if (notice_post) begin
      notice_valid     <= 1'b1;
      notice_slot_free <= 1'b0;
    end else if (choose_notice) begin
      notice_valid     <= 1'b0;
      notice_slot_free <= 1'b1;
    end

  // The slot loads only on a post into a free slot, so its gate stays closed in standby
  mrc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      ((notice_post && notice_slot_free) | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk)
    if (notice_post)
      notice_slot <= notice_data;

  always_ff @(posedge port_clk)
    if (rst)
      notice_wait <= '0;
    else if (!notice_valid || choose_notice)
      notice_wait <= '0;
    else if (!notice_urgent)
      notice_wait <= notice_wait + 5'd1;

  assign notice_urgent = notice_wait == 5'(NOTICE_WAIT);

  // Pin and skid registers
  // rel_ready arrives late in the cycle and drives nothing but these hold selects.
  logic pin_load;

  assign pin_load = rel_ready || !rel_valid;

  always_ff @(posedge port_clk)
    if (rst) begin
      rel_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (pin_load)
        rel_valid <= skid_valid || chosen_valid;
      skid_valid <= !rel_ready && rel_valid && (skid_valid || chosen_valid);
    end

  always_ff @(posedge port_clk)
    if (rst)
      rel_data <= '0;
    else if (pin_load && (skid_valid || chosen_valid))
      rel_data <= skid_valid ? skid_data : chosen_data;

  always_ff @(posedge port_clk)
    if (!skid_valid && chosen_valid)
      skid_data <= chosen_data;

endmodule

// Retrain sequencer. Once a rank is assigned we prefetch its 40 trim words through
// the tracker's port and keep the 80 new delay codes in a flop buffer, then wait for
// the next rising edge of the rank's refresh. A two-cycle defer check decides whether
// the ring may be held. If it may, the ring is held for 164 cycles while the codes
// stream to the update lane, then a done notice is posted and the 40 words are
// written back with the new codes and cleared filters. Otherwise a deferral notice
// is posted and the rank is given back.
module mrc_retrain_sequencer
  import mrc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         assign_valid,
  input  logic [2:0]   assign_rank,
  input  logic [7:0]   ref_start,
  input  logic [29:0]  cfg_limit,
  input  logic [239:0] age_bound,
  input  logic [23:0]  age_saturated,
  input  logic [63:0]  occupancy,
  input  logic         trim_grant,
  input  logic         trim_rvalid,
  input  logic [63:0]  trim_rdata,
  input  logic [3:0]   notice_slot_free,
  output logic         idle,
  output logic         done,
  output logic         defer,
  output logic [1:0]   subchannel,
  output logic         active,
  output logic [7:0]   hold,
  output logic         trim_req,
  output logic         trim_write,
  output logic [6:0]   trim_addr,
  output logic [63:0]  trim_wdata,
  output logic [7:0]   discard_start,
  output logic [7:0]   discard_end,
  output logic         beat_valid,
  output logic [15:0]  beat_data,
  output logic         notice_post,
  output logic [3:0]   notice_kind,
  output logic [2:0]   notice_rank
);

  localparam int         WORDS         = 40;
  localparam logic [5:0] LAST_WORD     = 6'(WORDS - 1);
  localparam logic [7:0] STREAM_CYCLES = 8'(4 * WORDS);
  localparam logic [7:0] HOLD_LAST     = 8'(HOLD_CYCLES - 1);
  localparam logic [9:0] FIXED_TERMS   = 10'(CHECK_HOLD + CHECK_SLACK);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREFETCH,
    STATE_WAIT,
    STATE_CHECK,
    STATE_HOLD,
    STATE_COMMIT,
    STATE_CLOSE
  } state_t;

  // Assignment
  // The assignment pulse can arrive while the unit gate is closed, so the rank and
  // the idle flag sit on the free-running clock.
  logic       start;
  logic       finish;
  logic [2:0] rank;
  logic [7:0] rank_select;
  logic       unit_enable;

  assign start = assign_valid && idle;

  always_ff @(posedge clk)
    if (rst) begin
      idle <= 1'b1;
      rank <= '0;
    end else if (start) begin
      idle <= 1'b0;
      rank <= assign_rank;
    end else if (finish) begin
      idle <= 1'b1;
    end

  assign active      = !idle;
  assign subchannel  = rank[2:1];
  assign notice_rank = rank;
  assign rank_select = 8'd1 << rank;

  // Unit clock gate
  logic gated_clk;

  always_ff @(posedge clk)
    unit_enable <= rst || start || !idle;

  mrc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Control state
  state_t     state;
  logic [5:0] issue_bit;
  logic [5:0] fill_bit;
  logic [7:0] hold_count;
  logic       notice_pending;
  logic       issue_grant;
  logic       post_now;
  logic       refresh_start;
  logic       check_pass;
  logic       hold_end;

  assign issue_grant   = trim_grant && trim_req;
  assign refresh_start = state == STATE_WAIT && ref_start[rank];
  assign hold_end      = state == STATE_HOLD && hold_count == HOLD_LAST;
  assign post_now      = notice_pending && notice_slot_free[rank[2:1]] && !notice_post;
  assign finish        = state == STATE_CLOSE && !notice_pending && !notice_post;

  assign trim_addr = {rank[0], issue_bit};

  // Fetched words and code buffer
  logic        fetch_capture;
  logic        fetch_valid;
  logic [47:0] fetch_word;
  logic [15:0] code_buffer [WORDS];

  assign fetch_capture = trim_rvalid && state == STATE_PREFETCH;

  always_ff @(posedge gated_clk)
    if (rst)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= fetch_capture;

  always_ff @(posedge gated_clk)
    if (fetch_capture)
      fetch_word <= {trim_rdata[63:40], trim_rdata[31:8]};

  function automatic logic [7:0] new_code(input logic [7:0] code, input logic [15:0] acc);
    logic signed [16:0] step;
    logic signed [17:0] sum;
    step = ($signed({acc[15], acc}) + 17'sd32) >>> 6;
    sum  = $signed({10'd0, code}) + $signed({step[16], step});
    if (sum < 18'sd0)
      return 8'd0;
    else if (sum > 18'sd255)
      return 8'd255;
    else
      return sum[7:0];
  endfunction

  // The new codes are registered before they fan out to the 40 buffer entries.
  logic        fill_valid;
  logic [15:0] fill_codes;

  always_ff @(posedge gated_clk)
    if (rst)
      fill_valid <= 1'b0;
    else
      fill_valid <= fetch_valid;

  always_ff @(posedge gated_clk)
    if (fetch_valid)
      fill_codes <= {new_code(fetch_word[47:40], fetch_word[39:24]),
                     new_code(fetch_word[23:16], fetch_word[15:0])};

  always_ff @(posedge gated_clk)
    if (fill_valid)
      code_buffer[fill_bit] <= fill_codes;

  // Defer check, first cycle: the held rank's figures and the limits in force
  // The figures are taken in every cycle of the wait, which keeps the refresh edge
  // out of the enable of these flops. The copy taken with the edge is the one checked.
  logic [29:0] check_age;
  logic [2:0]  check_saturated;
  logic [7:0]  check_occupancy;
  logic [2:0]  check_limit_ok;
  logic [29:0] check_budget;

  always_ff @(posedge gated_clk)
    if (state == STATE_WAIT) begin
      check_age       <= age_bound[rank*30 +: 30];
      check_saturated <= age_saturated[rank*3 +: 3];
      check_occupancy <= occupancy[rank*8 +: 8];
      for (int class_index = 0; class_index < 3; class_index++) begin
        check_limit_ok[class_index]        <= cfg_limit[class_index*10 +: 10] >= 10'(MIN_LIMIT);
        check_budget[class_index*10 +: 10] <= cfg_limit[class_index*10 +: 10] - FIXED_TERMS;
      end
    end

  // Defer check, second cycle: every class, with or without entries
  logic [2:0]  class_pass;
  logic [11:0] class_load [3];

  always_comb
    for (int class_index = 0; class_index < 3; class_index++) begin
      class_load[class_index] = 12'(check_age[class_index*10 +: 10])
                                + 12'(check_occupancy) * 12'(CHECK_DRAIN);
      class_pass[class_index] = !check_saturated[class_index]
                                && check_limit_ok[class_index]
                                && class_load[class_index] <= {2'b00, check_budget[class_index*10 +: 10]};
    end

  assign check_pass = &class_pass;

  // Sequence
  always_ff @(posedge gated_clk)
    if (rst) begin
      state          <= STATE_IDLE;
      trim_req       <= 1'b0;
      trim_write     <= 1'b0;
      issue_bit      <= '0;
      fill_bit       <= '0;
      hold_count     <= '0;
      hold           <= '0;
      discard_start  <= '0;
      discard_end    <= '0;
      done           <= 1'b0;
      defer          <= 1'b0;
      notice_pending <= 1'b0;
      notice_kind    <= '0;
    end else begin
      discard_start <= '0;
      discard_end   <= '0;
      done          <= 1'b0;
      defer         <= 1'b0;

      case (state)
        STATE_IDLE:
          if (!idle) begin
            state      <= STATE_PREFETCH;
            trim_req   <= 1'b1;
            trim_write <= 1'b0;
            issue_bit  <= '0;
            fill_bit   <= '0;
          end

        STATE_PREFETCH: begin
          if (issue_grant) begin
            if (issue_bit == LAST_WORD)
              trim_req <= 1'b0;
            else
              issue_bit <= issue_bit + 6'd1;
          end
          if (fill_valid) begin
            fill_bit <= fill_bit + 6'd1;
            if (fill_bit == LAST_WORD)
              state <= STATE_WAIT;
          end
        end

        STATE_WAIT:
          if (refresh_start)
            state <= STATE_CHECK;

        STATE_CHECK:
          if (check_pass) begin
            state         <= STATE_HOLD;
            hold          <= rank_select;
            discard_start <= rank_select;
            hold_count    <= '0;
          end else begin
            state          <= STATE_CLOSE;
            notice_pending <= 1'b1;
            notice_kind    <= NOTICE_DEFER;
          end

        STATE_HOLD: begin
          hold_count <= hold_count + 8'd1;
          if (hold_end) begin
            state          <= STATE_COMMIT;
            hold           <= '0;
            notice_pending <= 1'b1;
            notice_kind    <= NOTICE_DONE;
            trim_req       <= 1'b1;
            trim_write     <= 1'b1;
            issue_bit      <= '0;
          end
        end

        STATE_COMMIT:
          if (issue_grant) begin
            if (issue_bit == LAST_WORD) begin
              state      <= STATE_CLOSE;
              trim_req   <= 1'b0;
              trim_write <= 1'b0;
            end else begin
              issue_bit <= issue_bit + 6'd1;
            end
          end

        STATE_CLOSE:
          if (finish) begin
            state <= STATE_IDLE;
            done  <= notice_kind == NOTICE_DONE;
            defer <= notice_kind == NOTICE_DEFER;
            if (notice_kind == NOTICE_DONE)
              discard_end <= rank_select;
          end

        default:
          state <= STATE_IDLE;
      endcase

      if (post_now)
        notice_pending <= 1'b0;
    end

  // Notice
  // The port's slot flag is registered and only this sequencer fills the slot of
  // its subchannel, so a slot seen free stays free for the registered post.
  always_ff @(posedge gated_clk)
    if (rst)
      notice_post <= 1'b0;
    else
      notice_post <= post_now;

  // Buffer read
  // The buffer has one read mux, and its select is a register set a cycle ahead,
  // because the select fans out to every buffer flop. In the hold it steps every
  // four cycles with the beat pairs and wraps to word 0 after the last pair, which
  // it reaches in time for the commit.
  logic [5:0]  read_index;
  logic [15:0] buffer_entry;
  logic        stream_load;
  logic        commit_load;

  assign buffer_entry = code_buffer[read_index];
  assign stream_load  = state == STATE_HOLD && !hold_count[0] && hold_count < STREAM_CYCLES;
  assign commit_load  = hold_end || (state == STATE_COMMIT && issue_grant && issue_bit != LAST_WORD);

  always_ff @(posedge gated_clk)
    if (state == STATE_CHECK)
      read_index <= '0;
    else if (state == STATE_HOLD && hold_count[1:0] == 2'b11)
      read_index <= read_index == LAST_WORD ? 6'd0 : read_index + 6'd1;
    else if (commit_load)
      read_index <= read_index + 6'd1;

  // Code stream, one beat every second cycle of the hold
  always_ff @(posedge gated_clk)
    if (rst)
      beat_valid <= 1'b0;
    else if (state == STATE_HOLD && !hold_count[0])
      beat_valid <= hold_count < STREAM_CYCLES;

  always_ff @(posedge gated_clk)
    if (stream_load)
      beat_data <= {hold_count[1], rank[0], hold_count[7:2],
                    hold_count[1] ? buffer_entry[15:8] : buffer_entry[7:0]};

  // Commit data, loaded one word ahead of the grant that takes it
  logic [15:0] commit_codes;

  always_ff @(posedge gated_clk)
    if (commit_load)
      commit_codes <= buffer_entry;

  assign trim_wdata = {commit_codes[15:8], 24'd0, commit_codes[7:0], 24'd0};

endmodule

// Hold ring of one rank. Headers queue in a 128-word register file in front of a
// two-entry output stage, and a header that finds the memory empty and the output
// stage with room goes straight into the output stage. For the defer check we count,
// per class, the entries that arrived in each of the last eight epochs of 64 cycles,
// and derive from them a registered bound on the age of the oldest entry.
module mrc_hold_ring
  import mrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [8:0]  cycle,
  input  logic        in_valid,
  input  logic [1:0]  in_class,
  input  logic [63:0] in_data,
  input  logic        hold,
  input  logic        pop,
  output logic        ring_full,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [1:0]  head_class,
  output logic [29:0] age_bound,
  output logic [2:0]  age_saturated,
  output logic [7:0]  occupancy
);

  // Unit clock gate
  logic ring_open;
  logic ring_clk;

  always_ff @(posedge clk)
    if (rst)
      ring_open <= 1'b0;
    else
      ring_open <= occupancy != '0 || in_valid;

  mrc_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_open | in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // Epoch and phase of the shared cycle count
  logic [2:0] epoch;
  logic [5:0] phase;
  logic       rollover;
  logic [2:0] next_epoch;

  assign epoch      = cycle[8:6];
  assign phase      = cycle[5:0];
  assign rollover   = &phase;
  assign next_epoch = epoch + 3'd1;

  // Pointers and counts
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  stored;
  logic        read_pending;
  logic [63:0] stage_data [2];
  logic        stage_head;
  logic        stage_tail;
  logic [1:0]  stage_count;
  logic        stored_any;
  logic        stage_room;
  logic        bypass;
  logic        write_en;
  logic        read_en;
  logic        insert;
  logic [63:0] insert_data;
  logic [63:0] read_data;

  assign stored_any = stored != '0;
  assign stage_room = !stage_count[1];

  // A header takes the bypass only behind nothing (memory empty, no read in flight,
  // a free output stage place), which keeps the ring a FIFO. The memory is read at
  // the earliest in the cycle after the write, so an address is never read and
  // written at one edge.
  assign bypass   = in_valid && !stored_any && !read_pending && stage_room;
  assign write_en = in_valid && !bypass;

  // Without a pop in this cycle the output stage must keep a place for the data
  // of this read; with a pop, the place it frees is enough.
  assign read_en = stored_any && (pop || stage_count == 2'd0 || (stage_count == 2'd1 && !read_pending));

  assign insert      = bypass || read_pending;
  assign insert_data = read_pending ? read_data : in_data;

  always_ff @(posedge ring_clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
      stage_head    <= 1'b0;
      stage_tail    <= 1'b0;
      stage_count   <= '0;
    end else begin
      if (write_en)
        write_pointer <= write_pointer + 7'd1;
      if (read_en)
        read_pointer <= read_pointer + 7'd1;
      if (write_en && !read_en)
        stored <= stored + 8'd1;
      else if (read_en && !write_en)
        stored <= stored - 8'd1;
      read_pending <= read_en;
      if (pop)
        stage_head <= !stage_head;
      if (insert)
        stage_tail <= !stage_tail;
      if (insert && !pop)
        stage_count <= stage_count + 2'd1;
      else if (pop && !insert)
        stage_count <= stage_count - 2'd1;
    end

  for (genvar entry = 0; entry < 2; entry++) begin : g_stage
    always_ff @(posedge ring_clk)
      if (insert && stage_tail == 1'(entry))
        stage_data[entry] <= insert_data;
  end

  // Memory
  // The write clock enable is the arriving valid itself, because the distribution
  // register that feeds the ring loads at the edge before the write.
  logic read_open;

  always_ff @(posedge ring_clk)
    if (rst)
      read_open <= 1'b0;
    else
      read_open <= stored_any || write_en;

  mrc_ram_1r1w u_ram (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_clock_enable (in_valid),
    .read_clock_enable  (read_open),
    .write_en           (write_en),
    .write_addr         (write_pointer),
    .write_data         (in_data),
    .read_en            (read_en),
    .read_addr          (read_pointer),
    .read_data          (read_data)
  );

  // Head
  assign head_valid = stage_count != '0 && !hold;
  assign head_data  = stage_data[stage_head];

  always_comb begin
    if (!head_data[63])
      head_class = CLASS_READ;
    else if (!head_data[62])
      head_class = CLASS_WRITE;
    else
      head_class = CLASS_MAINT;
  end

  // Occupancy and ring full
  always_ff @(posedge ring_clk)
    if (rst) begin
      occupancy <= '0;
      ring_full <= 1'b0;
    end else begin
      if (in_valid && !pop)
        occupancy <= occupancy + 8'd1;
      else if (pop && !in_valid)
        occupancy <= occupancy - 8'd1;
      ring_full <= occupancy >= 8'(RING_FULL_LEVEL);
    end

  // Epoch masks
  // older[i][j] is set when slot j holds entries older than slot i in the current
  // epoch numbering. It depends on the epoch alone and is shared by the classes.
  logic [7:0] older [8];

  always_comb begin
    for (int i = 0; i < EPOCHS; i++) begin
      for (int j = 0; j < EPOCHS; j++) begin
        older[i][j] = 3'(epoch - 3'(j)) > 3'(epoch - 3'(i));
      end
    end
  end

  // Phase plus the age offset, split at the epoch boundary
  logic [6:0] phase_offset;

  assign phase_offset = {1'b0, phase} + 7'(AGE_OFFSET);

  // Class age counters
  for (genvar cls = 0; cls < 3; cls++) begin : g_class
    logic [6:0] slot [8];
    logic [7:0] overflow;
    logic [7:0] slot_nonzero;
    logic [7:0] aged;
    logic [7:0] oldest;
    logic [2:0] distance;
    logic       overflow_nonzero;
    logic       arrive;
    logic       depart;
    logic       take_overflow;
    logic [7:0] take_slot;
    logic [7:0] rollover_sum;
    logic [9:0] bound;

    assign arrive           = in_valid && in_class == 2'(cls);
    assign depart           = pop && head_class == 2'(cls);
    assign overflow_nonzero = overflow != '0;

    always_comb begin
      for (int i = 0; i < EPOCHS; i++) begin
        slot_nonzero[i] = slot[i] != '0;
      end
    end

    // Oldest non-empty epoch, as a one-hot slot select and as a distance
    always_comb begin
      for (int i = 0; i < EPOCHS; i++) begin
        oldest[i] = slot_nonzero[i] && (slot_nonzero & older[i]) == '0;
      end
    end

    always_comb begin
      for (int k = 0; k < EPOCHS; k++) begin
        aged[k] = slot_nonzero[3'(epoch - 3'(k))];
      end
    end

    always_comb begin
      distance = '0;
      for (int k = 0; k < EPOCHS; k++) begin
        if (aged[k])
          distance = 3'(k);
      end
    end

    // A departure takes from the overflow counter first, then from the oldest epoch
    assign take_overflow = depart && overflow_nonzero;
    assign take_slot     = depart && !overflow_nonzero ? oldest : '0;
    assign rollover_sum  = overflow + 8'(slot[next_epoch]);

    for (genvar index = 0; index < EPOCHS; index++) begin : g_slot
      logic grow;

      assign grow = arrive && epoch == 3'(index);

      always_ff @(posedge ring_clk)
        if (rst)
          slot[index] <= '0;
        else if (rollover && next_epoch == 3'(index))
          slot[index] <= '0;
        else if (grow && !take_slot[index])
          slot[index] <= slot[index] + 7'd1;
        else if (take_slot[index] && !grow)
          slot[index] <= slot[index] - 7'd1;
    end

    // Entries still counted when their epoch comes round again are at least 512
    // cycles old; they move to the overflow counter, which marks the class saturated.
    always_ff @(posedge ring_clk)
      if (rst)
        overflow <= '0;
      else if (rollover) begin
        if (take_overflow || take_slot[next_epoch])
          overflow <= rollover_sum - 8'd1;
        else
          overflow <= rollover_sum;
      end else if (take_overflow)
        overflow <= overflow - 8'd1;

    // Age bound: 64 * distance + phase + offset, 0 for an empty class, all ones
    // while saturated
    always_comb begin
      if (overflow_nonzero)
        bound = '1;
      else if (slot_nonzero == '0)
        bound = '0;
      else
        bound = {4'({1'b0, distance} + 4'(phase_offset[6])), phase_offset[5:0]};
    end

    always_ff @(posedge ring_clk)
      if (rst) begin
        age_bound[cls*10 +: 10] <= '0;
        age_saturated[cls]      <= 1'b0;
      end else begin
        age_bound[cls*10 +: 10] <= bound;
        age_saturated[cls]      <= overflow_nonzero;
      end
  end

endmodule

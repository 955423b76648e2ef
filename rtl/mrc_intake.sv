// Request intake. A header is registered at the pins, decoded in the next cycle and
// then copied into the distribution register of its subchannel, next to that ring
// pair. Configuration packets write their register at the decode edge and go no
// further. hdr_ready is a plain flop, low while any ring is near full.
module mrc_intake
  import mrc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hdr_valid,
  input  logic [63:0]  hdr_data,
  input  logic [7:0]   ring_full,
  output logic         hdr_ready,
  output logic [3:0]   dist_valid,
  output logic [3:0]   dist_rank,
  output logic [7:0]   dist_class,
  output logic [255:0] dist_data,
  output logic [15:0]  cfg_threshold_read,
  output logic [15:0]  cfg_threshold_write,
  output logic [15:0]  cfg_interval,
  output logic [29:0]  cfg_limit
);

  logic accept;

  assign accept = hdr_valid && hdr_ready;

  // Ready credit
  // A ring counts as full at 120 of its 130 places, which leaves room for the
  // headers accepted before a lower ready reaches the pin.
  logic input_open;

  always_ff @(posedge clk)
    if (rst) begin
      hdr_ready  <= 1'b0;
      input_open <= 1'b0;
    end else begin
      hdr_ready  <= ~|ring_full;
      input_open <= ~|ring_full;
    end

  // Input register
  // Its gate opens only on an accept (the pin's valid and a copy of the credit),
  // so standby noise on hdr_data never reaches the 64 data flops.
  logic        input_valid;
  logic [63:0] input_data;
  logic        input_clk;

  mrc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      ((input_open & hdr_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk)
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= accept;

  always_ff @(posedge input_clk)
    if (accept)
      input_data <= hdr_data;

  // Decode
  logic [3:0] opcode;
  logic       input_config;
  logic [1:0] input_class;
  logic [1:0] input_subchannel;
  logic       input_rank;

  assign opcode           = input_data[63:60];
  assign input_config     = opcode == OPCODE_CONFIG;
  assign input_subchannel = input_data[7:6];
  assign input_rank       = input_data[8];

  always_comb begin
    if (!opcode[3])
      input_class = CLASS_READ;
    else if (!opcode[2])
      input_class = CLASS_WRITE;
    else
      input_class = CLASS_MAINT;
  end

  // Decode register and configuration registers
  logic        decode_open;
  logic        decode_clk;
  logic        decode_valid;
  logic [1:0]  decode_subchannel;
  logic        decode_rank;
  logic [1:0]  decode_class;
  logic [63:0] decode_data;
  logic        config_write;
  logic [3:0]  config_select;
  logic [15:0] config_value;

  always_ff @(posedge clk)
    if (rst)
      decode_open <= 1'b0;
    else
      decode_open <= accept || input_valid;

  mrc_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_open | rst),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk)
    if (rst)
      decode_valid <= 1'b0;
    else
      decode_valid <= input_valid && !input_config;

  always_ff @(posedge decode_clk)
    if (input_valid && !input_config) begin
      decode_subchannel <= input_subchannel;
      decode_rank       <= input_rank;
      decode_class      <= input_class;
      decode_data       <= input_data;
    end

  assign config_write  = input_valid && input_config;
  assign config_select = input_data[59:56];
  assign config_value  = input_data[15:0];

  always_ff @(posedge decode_clk)
    if (rst) begin
      cfg_threshold_read  <= THRESHOLD_RESET;
      cfg_threshold_write <= THRESHOLD_RESET;
      cfg_interval        <= INTERVAL_RESET;
      cfg_limit           <= {3{LIMIT_RESET}};
    end else if (config_write) begin
      case (config_select)
        4'd0: cfg_threshold_read <= config_value;
        4'd1: cfg_threshold_write <= config_value;
        4'd2: cfg_interval <= config_value;
        4'd3: cfg_limit[0*10 +: 10] <= config_value[9:0];
        4'd4: cfg_limit[1*10 +: 10] <= config_value[9:0];
        4'd5: cfg_limit[2*10 +: 10] <= config_value[9:0];
        default: ;
      endcase
    end

  // Distribution registers, one per subchannel
  for (genvar sub = 0; sub < 4; sub++) begin : g_dist
    logic dist_open;
    logic dist_clk;
    logic dist_load;

    assign dist_load = decode_valid && decode_subchannel == 2'(sub);

    always_ff @(posedge clk)
      if (rst)
        dist_open <= 1'b0;
      else
        dist_open <= (input_valid && !input_config && input_subchannel == 2'(sub)) || dist_load;

    mrc_clock_gate u_dist_gate (
      .clk         (clk),
      .enable      (dist_open | rst),
      .test_enable (scan_en),
      .gated_clk   (dist_clk)
    );

    logic        valid;
    logic        rank;
    logic [1:0]  class_code;
    logic [63:0] data;

    always_ff @(posedge dist_clk)
      if (rst)
        valid <= 1'b0;
      else
        valid <= dist_load;

    always_ff @(posedge dist_clk)
      if (dist_load) begin
        rank       <= decode_rank;
        class_code <= decode_class;
        data       <= decode_data;
      end

    assign dist_valid[sub]         = valid;
    assign dist_rank[sub]          = rank;
    assign dist_class[sub*2 +: 2]  = class_code;
    assign dist_data[sub*64 +: 64] = data;
  end

endmodule

// Hold ring memory: 128x64 register file with gated write and read clocks
module mrc_ram_1r1w (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_clock_enable,
  input  logic        read_clock_enable,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic write_clock;
  logic read_clock;

  mrc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  mrc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_en),
    .ren_in    (read_en),
    .wclk      (write_clock),
    .rclk      (read_clock)
  );

endmodule

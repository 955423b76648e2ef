// Trim table memory: 128x64 single-port SRAM with a gated clock
module mrc_ram_1rw (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        chip_enable,
  input  logic        write_en,
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clock;

  mrc_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clock)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (read_data),
    .wd_in   (write_data),
    .addr_in (addr),
    .we_in   (write_en),
    .ce_in   (chip_enable),
    .clk     (macro_clock)
  );

endmodule

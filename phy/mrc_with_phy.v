// mrc with a PHY slice on each of its lanes, for flat timing of the lanes
module mrc_with_phy (
  input         core_clk,
  input         core_rst_n,
  input  [3:0]  mon_rst_n,
  input         hdr_valid,
  input  [63:0] hdr_data,
  output        hdr_ready,
  input  [7:0]  ref_active,
  output        rel0_valid,
  output [63:0] rel0_data,
  input         rel0_ready,
  output        rel1_valid,
  output [63:0] rel1_data,
  input         rel1_ready,
  output        rel2_valid,
  output [63:0] rel2_data,
  input         rel2_ready,
  output        rel3_valid,
  output [63:0] rel3_data,
  input         rel3_ready,
  input         scan_en,
  input  [20:0] scan_in,
  output [20:0] scan_out
);

  // Lane nets between the block and the slices
  wire        mon_clk0, mon_valid0, upd_clk0, upd_valid0;
  wire [15:0] mon_data0, upd_data0;
  wire        mon_clk1, mon_valid1, upd_clk1, upd_valid1;
  wire [15:0] mon_data1, upd_data1;
  wire        mon_clk2, mon_valid2, upd_clk2, upd_valid2;
  wire [15:0] mon_data2, upd_data2;
  wire        mon_clk3, mon_valid3, upd_clk3, upd_valid3;
  wire [15:0] mon_data3, upd_data3;

  mrc u_mrc (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_ready(hdr_ready),
    .ref_active(ref_active),
    .rel0_valid(rel0_valid),
    .rel0_data(rel0_data),
    .rel0_ready(rel0_ready),
    .rel1_valid(rel1_valid),
    .rel1_data(rel1_data),
    .rel1_ready(rel1_ready),
    .rel2_valid(rel2_valid),
    .rel2_data(rel2_data),
    .rel2_ready(rel2_ready),
    .rel3_valid(rel3_valid),
    .rel3_data(rel3_data),
    .rel3_ready(rel3_ready),
    .mon_clk0(mon_clk0),
    .mon_rst_n0(mon_rst_n[0]),
    .mon_valid0(mon_valid0),
    .mon_data0(mon_data0),
    .upd_clk0(upd_clk0),
    .upd_valid0(upd_valid0),
    .upd_data0(upd_data0),
    .mon_clk1(mon_clk1),
    .mon_rst_n1(mon_rst_n[1]),
    .mon_valid1(mon_valid1),
    .mon_data1(mon_data1),
    .upd_clk1(upd_clk1),
    .upd_valid1(upd_valid1),
    .upd_data1(upd_data1),
    .mon_clk2(mon_clk2),
    .mon_rst_n2(mon_rst_n[2]),
    .mon_valid2(mon_valid2),
    .mon_data2(mon_data2),
    .upd_clk2(upd_clk2),
    .upd_valid2(upd_valid2),
    .upd_data2(upd_data2),
    .mon_clk3(mon_clk3),
    .mon_rst_n3(mon_rst_n[3]),
    .mon_valid3(mon_valid3),
    .mon_data3(mon_data3),
    .upd_clk3(upd_clk3),
    .upd_valid3(upd_valid3),
    .upd_data3(upd_data3),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  phy_slice u_phy0 (
    .mon_clk(mon_clk0),
    .mon_valid(mon_valid0),
    .mon_data(mon_data0),
    .upd_clk(upd_clk0),
    .upd_valid(upd_valid0),
    .upd_data(upd_data0)
  );

  phy_slice u_phy1 (
    .mon_clk(mon_clk1),
    .mon_valid(mon_valid1),
    .mon_data(mon_data1),
    .upd_clk(upd_clk1),
    .upd_valid(upd_valid1),
    .upd_data(upd_data1)
  );

  phy_slice u_phy2 (
    .mon_clk(mon_clk2),
    .mon_valid(mon_valid2),
    .mon_data(mon_data2),
    .upd_clk(upd_clk2),
    .upd_valid(upd_valid2),
    .upd_data(upd_data2)
  );

  phy_slice u_phy3 (
    .mon_clk(mon_clk3),
    .mon_valid(mon_valid3),
    .mon_data(mon_data3),
    .upd_clk(upd_clk3),
    .upd_valid(upd_valid3),
    .upd_data(upd_data3)
  );
endmodule

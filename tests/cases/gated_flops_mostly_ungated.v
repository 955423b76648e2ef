// Hand-written netlist in which five of six flops bypass the clock gate
module gated_flops_case (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input [4:0] d;
  output [4:0] q;
  wire clk;
  wire gated_clk;
  wire \u_unit.leaf_clk ;
  wire inverted_clk;
  wire mixed_clk;
  wire divided;
  wire divided_clk;
  wire [4:0] qn;

  ICGx1_ASAP7_75t_R u_gate (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk)
  );
  BUFx2_ASAP7_75t_R u_leaf_buffer (
    .A(gated_clk),
    .Y(\u_unit.leaf_clk )
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.gated_reg  (
    .CLK(\u_unit.leaf_clk ),
    .D(d[0]),
    .QN(qn[0])
  );

  DFFHQNx1_ASAP7_75t_R \u_unit.free_reg  (
    .CLK(clk),
    .D(d[1]),
    .QN(qn[1])
  );

  INVx2_ASAP7_75t_R u_clock_inverter (
    .A(clk),
    .Y(inverted_clk)
  );
  SDFHx1_ASAP7_75t_R \u_unit.scan_reg  (
    .CLK(inverted_clk),
    .D(d[2]),
    .SE(scan_en),
    .SI(1'b0),
    .QN(qn[2])
  );

  // A clock through logic is not a clock gate
  AND2x2_ASAP7_75t_R u_and_gate (
    .A(clk),
    .B(enable),
    .Y(mixed_clk)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.logic_reg  (
    .CLK(mixed_clk),
    .D(d[3]),
    .QN(qn[3])
  );

  DFFHQNx1_ASAP7_75t_R \u_divider.divide_reg  (
    .CLK(clk),
    .D(divided),
    .QN(divided)
  );
  assign divided_clk = divided;
  DFFLQNx1_ASAP7_75t_R \u_lane.out_reg  (
    .CLK(divided_clk),
    .D(d[4]),
    .QN(qn[4])
  );

  assign q = qn;
endmodule

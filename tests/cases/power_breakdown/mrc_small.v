// A clock root, one unit gate, an ungated and a gated flop, for the breakdown's bad input
module mrc (core_clk, mon_clk0, mon_clk1, mon_clk2, mon_clk3, hdr_valid, hdr_ready);
  input core_clk;
  input mon_clk0;
  input mon_clk1;
  input mon_clk2;
  input mon_clk3;
  input hdr_valid;
  output hdr_ready;
  wire root_clk;
  wire ring_clk;
  wire cycle_qn;

  BUFx12_ASAP7_75t_SL clkbuf_0_core_clk (.A(core_clk), .Y(root_clk));
  ICGx4_ASAP7_75t_SL \g_ring[0].u_ring.u_ring_gate.u_icg  (.CLK(root_clk), .ENA(hdr_valid), .SE(1'b0), .GCLK(ring_clk));
  SDFHx1_ASAP7_75t_L \g_ring[0].u_ring.cycle[0]$_SDFF_PP0_  (.CLK(root_clk), .D(hdr_valid), .SE(1'b0), .SI(1'b0), .QN(cycle_qn));
  SDFHx1_ASAP7_75t_L \g_ring[0].u_ring.stored[0]$_SDFFE_PP0P_  (.CLK(ring_clk), .D(cycle_qn), .SE(1'b0), .SI(1'b0), .QN(hdr_ready));
endmodule

// Hand-written netlist in which four of eight standard cells are SLVT
module vt_share_case (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire [5:0] n;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_inverter (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n[1]), .Y(n[2]));
  AO21x1_ASAP7_75t_SL u_and_or (.A1(n[2]), .A2(a), .B(b), .Y(n[3]));
  OR2x2_ASAP7_75t_L u_or (.A(n[3]), .B(a), .Y(n[4]));
  XOR2xp5_ASAP7_75t_R u_xor (.A(n[4]), .B(b), .Y(n[5]));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n[5]), .QN(y));
  TIELOx1_ASAP7_75t_R u_tie_low ();

  // Excluded from the count
  TAPCELL_ASAP7_75t_SL u_tap ();
  DECAPx2_ASAP7_75t_SL u_decap ();
  FILLER_ASAP7_75t_SL u_filler ();
  fakeram7_128x64 u_ram ();
endmodule

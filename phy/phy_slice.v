// PHY slice as mrc sees it: the monitor lane it forwards and the update lane it receives
(* blackbox *)
module phy_slice (
  output        mon_clk,
  output        mon_valid,
  output [15:0] mon_data,
  input         upd_clk,
  input         upd_valid,
  input  [15:0] upd_data
);
endmodule

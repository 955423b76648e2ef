// Bad input of scripts/cts_power.py: the power table names an instance that this
// netlist does not have
module mrc_small (a, y);
  input a;
  output y;
  BUFx2_ASAP7_75t_SL kept (.A(a), .Y(y));
endmodule

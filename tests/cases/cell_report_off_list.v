// Netlist with a full adder, an xp33 inverter and too many SLVT gates
module cell_report_off_list (a, b, c, clk, s, co, q);
  input a, b, c, clk;
  output s, co, q;
  wire n1, n2, n3;
  FAx1_ASAP7_75t_R adder (.A(a), .B(b), .CI(c), .SN(n1), .CON(n2));
  INVxp33_ASAP7_75t_L weak (.A(n1), .Y(s));
  INVx2_ASAP7_75t_SL fast0 (.A(n2), .Y(co));
  NAND2xp5_ASAP7_75t_SL fast1 (.A(a), .B(b), .Y(n3));
  DFFHQNx1_ASAP7_75t_L state (.CLK(clk), .D(n3), .QN(q));
endmodule

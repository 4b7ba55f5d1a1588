// Chain budget bad case

module chain_budget_long(core_clk, reg_clk, test_clk, enable, reset_n, d, q);
  input core_clk;
  input reg_clk;
  input test_clk;
  input enable;
  input reset_n;
  input [14:0] d;
  output [14:0] q;
  wire gated_clk;
  wire buffered_clk;

  ICGx1_ASAP7_75t_R gate (
    .GCLK(gated_clk),
    .CLK(core_clk),
    .ENA(enable),
    .SE(1'b0)
  );
  BUFx2_ASAP7_75t_R clock_buffer (
    .Y(buffered_clk),
    .A(core_clk)
  );
  DFFHQNx1_ASAP7_75t_R \flop[0]  (
    .QN(q[0]),
    .CLK(core_clk),
    .D(d[0])
  );
  DFFHQNx1_ASAP7_75t_R \flop[1]  (
    .QN(q[1]),
    .CLK(core_clk),
    .D(d[1])
  );
  DFFHQNx1_ASAP7_75t_R \flop[2]  (
    .QN(q[2]),
    .CLK(core_clk),
    .D(d[2])
  );
  DFFHQNx1_ASAP7_75t_R \flop[3]  (
    .QN(q[3]),
    .CLK(gated_clk),
    .D(d[3])
  );
  DFFHQNx1_ASAP7_75t_R \flop[4]  (
    .QN(q[4]),
    .CLK(gated_clk),
    .D(d[4])
  );
  DFFHQNx1_ASAP7_75t_R \flop[5]  (
    .QN(q[5]),
    .CLK(gated_clk),
    .D(d[5])
  );
  DFFHQNx1_ASAP7_75t_R \flop[6]  (
    .QN(q[6]),
    .CLK(buffered_clk),
    .D(d[6])
  );
  DFFHQNx1_ASAP7_75t_R \flop[7]  (
    .QN(q[7]),
    .CLK(buffered_clk),
    .D(d[7])
  );
  DFFHQNx1_ASAP7_75t_R \flop[8]  (
    .QN(q[8]),
    .CLK(buffered_clk),
    .D(d[8])
  );
  DFFHQNx1_ASAP7_75t_R \flop[9]  (
    .QN(q[9]),
    .CLK(reg_clk),
    .D(d[9])
  );
  DFFHQNx1_ASAP7_75t_R \flop[10]  (
    .QN(q[10]),
    .CLK(reg_clk),
    .D(d[10])
  );
  DFFHQNx1_ASAP7_75t_R \flop[11]  (
    .QN(q[11]),
    .CLK(reg_clk),
    .D(d[11])
  );
  DFFHQNx1_ASAP7_75t_R \flop[12]  (
    .QN(q[12]),
    .CLK(test_clk),
    .D(d[12])
  );
  DHLx1_ASAP7_75t_R latch (
    .Q(q[13]),
    .CLK(core_clk),
    .D(d[13])
  );
  DFFASRHQNx1_ASAP7_75t_R synchronizer (
    .QN(q[14]),
    .CLK(core_clk),
    .D(d[14]),
    .RESETN(reset_n),
    .SETN(1'b1)
  );
endmodule

// Skewed clock case

module clock_check_skewed (
  input  clk,
  input  d,
  output q_near,
  output q_far
);

  wire [24:0] chain;

  assign chain[0] = clk;

  BUFx2_ASAP7_75t_L chain_buffer_0 (.A(chain[0]), .Y(chain[1]));
  BUFx2_ASAP7_75t_L chain_buffer_1 (.A(chain[1]), .Y(chain[2]));
  BUFx2_ASAP7_75t_L chain_buffer_2 (.A(chain[2]), .Y(chain[3]));
  BUFx2_ASAP7_75t_L chain_buffer_3 (.A(chain[3]), .Y(chain[4]));
  BUFx2_ASAP7_75t_L chain_buffer_4 (.A(chain[4]), .Y(chain[5]));
  BUFx2_ASAP7_75t_L chain_buffer_5 (.A(chain[5]), .Y(chain[6]));
  BUFx2_ASAP7_75t_L chain_buffer_6 (.A(chain[6]), .Y(chain[7]));
  BUFx2_ASAP7_75t_L chain_buffer_7 (.A(chain[7]), .Y(chain[8]));
  BUFx2_ASAP7_75t_L chain_buffer_8 (.A(chain[8]), .Y(chain[9]));
  BUFx2_ASAP7_75t_L chain_buffer_9 (.A(chain[9]), .Y(chain[10]));
  BUFx2_ASAP7_75t_L chain_buffer_10 (.A(chain[10]), .Y(chain[11]));
  BUFx2_ASAP7_75t_L chain_buffer_11 (.A(chain[11]), .Y(chain[12]));
  BUFx2_ASAP7_75t_L chain_buffer_12 (.A(chain[12]), .Y(chain[13]));
  BUFx2_ASAP7_75t_L chain_buffer_13 (.A(chain[13]), .Y(chain[14]));
  BUFx2_ASAP7_75t_L chain_buffer_14 (.A(chain[14]), .Y(chain[15]));
  BUFx2_ASAP7_75t_L chain_buffer_15 (.A(chain[15]), .Y(chain[16]));
  BUFx2_ASAP7_75t_L chain_buffer_16 (.A(chain[16]), .Y(chain[17]));
  BUFx2_ASAP7_75t_L chain_buffer_17 (.A(chain[17]), .Y(chain[18]));
  BUFx2_ASAP7_75t_L chain_buffer_18 (.A(chain[18]), .Y(chain[19]));
  BUFx2_ASAP7_75t_L chain_buffer_19 (.A(chain[19]), .Y(chain[20]));
  BUFx2_ASAP7_75t_L chain_buffer_20 (.A(chain[20]), .Y(chain[21]));
  BUFx2_ASAP7_75t_L chain_buffer_21 (.A(chain[21]), .Y(chain[22]));
  BUFx2_ASAP7_75t_L chain_buffer_22 (.A(chain[22]), .Y(chain[23]));
  BUFx2_ASAP7_75t_L chain_buffer_23 (.A(chain[23]), .Y(chain[24]));

  DFFHQNx1_ASAP7_75t_L near_flop (.CLK(clk), .D(d), .QN(q_near));
  DFFHQNx1_ASAP7_75t_L far_flop (.CLK(chain[24]), .D(d), .QN(q_far));

endmodule

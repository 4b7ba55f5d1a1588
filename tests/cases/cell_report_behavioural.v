// RTL given where a netlist is expected
module cell_report_behavioural (input clk, input d, output reg q);
  always @(posedge clk) q <= d;
endmodule

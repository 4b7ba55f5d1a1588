// Prover clock

// Toggle the unit clock at every prover step and count the first steps.
// The flops run on $global_clock, which read_slang lacks, so this file is
// read with read_verilog -formal.
module lb_prover_clock (
  output reg       clk,
  output reg [1:0] step
);

  initial clk = 1'b0;
  initial step = 2'd0;

  always @($global_clock) begin
    clk <= !clk;
    if (step != 2'd3)
      step <= step + 2'd1;
  end

endmodule

// Prover clock watch

// Assert that the clock changes at every prover step. The flop runs on
// $global_clock, which read_slang lacks, so this file is read with
// read_verilog -formal.
module lb_clock_watch (
  input clk
);

  reg last;

  initial last = 1'b1;

  always @($global_clock) begin
    last <= clk;
  end

  always @* begin
    assert (clk != last);
  end

endmodule

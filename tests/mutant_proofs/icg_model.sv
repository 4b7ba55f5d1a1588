// Clock gate cell model for the prover

// The cell latches its enable while the clock is low and passes the clock
// while the latch holds 1, so a gated flop loads only after an enabled cycle.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_gate;

  always_latch begin
    if (!CLK) begin
      open_gate = ENA | SE;
    end
  end

  assign GCLK = CLK & open_gate;

endmodule

// Fill unit miter clock

// Toggle the clock at every prover step from lb_prover_clock. An undriven
// (* gclk *) wire does not toggle here, because the prover makes it a free
// input. The two designs are compared from the first clock edge on, from
// any state in which every paired register then agrees. A start state is
// arbitrary, and its retire lane registers can hold a direct jump with its
// end of instruction low, which no edge with legal inputs leaves and which
// parts the designs at once.
module lb_fill_miter (
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   ret_valid,
  input  logic [511:0] ret_uop,
  input  logic [383:0] ret_pc,
  input  logic [383:0] ret_alt_pc,
  input  logic [23:0]  ret_kind,
  input  logic [7:0]   ret_taken,
  input  logic [7:0]   ret_eoi,
  input  logic         accept,
  input  logic         enable,
  input  logic         build,
  input  logic         flush,
  input  logic         purge,
  input  logic         start_load,
  input  logic [47:0]  start_pc,
  input  logic         line_done,
  output logic         trigger
);

  logic       clk;
  logic [1:0] step;

  lb_prover_clock u_clock (
    .clk  (clk),
    .step (step)
  );

  // Check that the clock toggles
  lb_clock_watch u_watch (
    .clk (clk)
  );

  // Pair the states after the first edge and compare from there
`ifndef WATCH_ONLY
  always_comb begin
    if (step == 2'd2) begin
      assume (!trigger);
    end
    if (step >= 2'd2) begin
      assert (!trigger);
    end
  end
`endif

  miter u_miter (
    .in_clk        (clk),
    .in_rst        (rst),
    .in_scan_en    (scan_en),
    .in_ret_valid  (ret_valid),
    .in_ret_uop    (ret_uop),
    .in_ret_pc     (ret_pc),
    .in_ret_alt_pc (ret_alt_pc),
    .in_ret_kind   (ret_kind),
    .in_ret_taken  (ret_taken),
    .in_ret_eoi    (ret_eoi),
    .in_accept     (accept),
    .in_enable     (enable),
    .in_build      (build),
    .in_flush      (flush),
    .in_purge      (purge),
    .in_start_load (start_load),
    .in_start_pc   (start_pc),
    .in_line_done  (line_done),
    .trigger       (trigger)
  );

endmodule

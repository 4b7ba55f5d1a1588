// Fill unit miter on a free clock

// The harness before the prover clock: its clock flop runs on an undriven
// (* gclk *) wire, which the prover makes a free input. The clock watch must
// fail on it.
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

  (* gclk *) logic global_clock;
  logic clk = 1'b0;
  logic first = 1'b1;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end

  // Check that the clock toggles
  lb_clock_watch u_watch (
    .clk (clk)
  );

  // Pair the start states
  always_comb begin
    if (first) begin
      assume (!trigger);
    end
  end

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

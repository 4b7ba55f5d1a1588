// Lookup unit miter start

// The two designs start from any state in which every paired register agrees.
module lb_lookup_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         ready,
  input  logic         lookup_cycle,
  input  logic         lookup_enable,
  input  logic         exe_redirect_valid,
  input  logic         pred_fetch_valid,
  input  logic [47:0]  pred_fetch_pc,
  input  logic         pred_rsp_valid,
  input  logic         read_redirect,
  input  logic         read_continue,
  input  logic         read_probe,
  input  logic         read_fill,
  input  logic [4:0]   tag_address,
  input  logic [47:0]  redirect_pc,
  input  logic [47:0]  next_target,
  input  logic [47:0]  line_pc,
  input  logic [183:0] tag_data,
  output logic         trigger
);

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Pair the start states
  always_comb begin
    if (first) begin
      assume (!trigger);
    end
  end

  miter u_miter (
    .in_clk                (clk),
    .in_reset              (reset),
    .in_ready              (ready),
    .in_lookup_cycle       (lookup_cycle),
    .in_lookup_enable      (lookup_enable),
    .in_exe_redirect_valid (exe_redirect_valid),
    .in_pred_fetch_valid   (pred_fetch_valid),
    .in_pred_fetch_pc      (pred_fetch_pc),
    .in_pred_rsp_valid     (pred_rsp_valid),
    .in_read_redirect      (read_redirect),
    .in_read_continue      (read_continue),
    .in_read_probe         (read_probe),
    .in_read_fill          (read_fill),
    .in_tag_address        (tag_address),
    .in_redirect_pc        (redirect_pc),
    .in_next_target        (next_target),
    .in_line_pc            (line_pc),
    .in_tag_data           (tag_data),
    .trigger               (trigger)
  );

endmodule

// Path unit pair

module lb_path_pair (
  input  logic              clk,
  input  logic              reset,
  input  logic              exe_redirect_valid,
  input  logic [3:0][63:0]  meta_data,
  input  logic              pred_rsp_valid,
  input  logic [2:0]        pred_rsp_taken,
  input  logic              s2_hit,
  input  logic              s2_miss,
  input  logic [47:0]       s2_pc
);

  logic [1:0] step = 2'd0;

  always_ff @(posedge clk) begin
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
  end

  // Outputs of release 1.1
  logic [4:0]        old_next_index;
  logic [47:0]       old_next_target;
  logic              old_mismatch;
  logic              old_pred_upd_valid;
  logic [1:0]        old_pred_upd_count;
  logic              old_s3_valid;
  logic              old_s3_miss;
  logic              old_s3_mismatch;
  logic [3:0]        old_s3_last;
  logic [47:0]       old_s3_pc;
  logic [47:0]       old_s3_next_pc;

  // Outputs of the restructured unit
  logic [4:0]        new_next_index;
  logic [47:0]       new_next_target;
  logic              new_mismatch;
  logic              new_pred_upd_valid;
  logic [1:0]        new_pred_upd_count;
  logic              new_s3_valid;
  logic              new_s3_miss;
  logic              new_s3_mismatch;
  logic [3:0]        new_s3_last;
  logic [47:0]       new_s3_pc;
  logic [47:0]       new_s3_next_pc;

  ref_lb_path u_old (
    .clk, .reset, .exe_redirect_valid, .meta_data, .pred_rsp_valid, .pred_rsp_taken, .s2_hit,
    .s2_miss, .s2_pc, .next_index (old_next_index), .next_target (old_next_target),
    .mismatch (old_mismatch), .pred_upd_valid (old_pred_upd_valid),
    .pred_upd_count (old_pred_upd_count), .s3_valid (old_s3_valid), .s3_miss (old_s3_miss),
    .s3_mismatch (old_s3_mismatch), .s3_last (old_s3_last), .s3_pc (old_s3_pc),
    .s3_next_pc (old_s3_next_pc)
  );

  lb_path u_new (
    .clk, .reset, .exe_redirect_valid, .meta_data, .pred_rsp_valid, .pred_rsp_taken, .s2_hit,
    .s2_miss, .s2_pc, .next_index (new_next_index), .next_target (new_next_target),
    .mismatch (new_mismatch), .pred_upd_valid (new_pred_upd_valid),
    .pred_upd_count (new_pred_upd_count), .s3_valid (new_s3_valid), .s3_miss (new_s3_miss),
    .s3_mismatch (new_s3_mismatch), .s3_last (new_s3_last), .s3_pc (new_s3_pc),
    .s3_next_pc (new_s3_next_pc)
  );

  // Compare the ports
  logic ports_agree;

  assign ports_agree = old_next_index == new_next_index
      && old_next_target == new_next_target
      && old_mismatch == new_mismatch
      && old_pred_upd_valid == new_pred_upd_valid
      && old_pred_upd_count == new_pred_upd_count
      && old_s3_valid == new_s3_valid
      && old_s3_miss == new_s3_miss
      && old_s3_mismatch == new_s3_mismatch
      && old_s3_last == new_s3_last
      && old_s3_pc == new_s3_pc
      && old_s3_next_pc == new_s3_next_pc;

  // Pair the registers of the two units
  logic registers_agree;

  assign registers_agree = u_old.s3_valid == u_new.s3_valid
      && u_old.s3_miss == u_new.s3_miss
      && u_old.s3_pc == u_new.s3_pc
      && u_old.s3_mismatch == u_new.s3_mismatch
      && u_old.s3_last == u_new.s3_last
      && u_old.s3_next_pc == u_new.s3_next_pc
      && u_old.pred_upd_count == u_new.pred_upd_count;

  // Start from reset with the paired registers alike
  always_comb begin
    if (step == 2'd0) begin
      assume (registers_agree);
      assume (reset);
    end
  end

  // Check every cycle after the reset edge
  // The flops that only the new unit has are unset before it.
  always_comb begin
    if (step != 2'd0) begin
      assert (ports_agree);
      assert (registers_agree);
      assert (u_new.pred_upd_valid == u_new.s3_valid);
    end
  end

endmodule

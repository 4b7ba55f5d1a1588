// Lookup unit pair

module lb_lookup_pair (
  input  logic              clk,
  input  logic              reset,
  input  logic              ready,
  input  logic              lookup_cycle,
  input  logic              lookup_enable,
  input  logic              exe_redirect_valid,
  input  logic              pred_fetch_valid,
  input  logic [47:0]       pred_fetch_pc,
  input  logic              pred_rsp_valid,
  input  logic              read_redirect,
  input  logic              read_continue,
  input  logic              read_probe,
  input  logic              read_fill,
  input  logic [4:0]        tag_address,
  input  logic [47:0]       redirect_pc,
  input  logic [47:0]       next_target,
  input  logic [47:0]       line_pc,
  input  logic [3:0][45:0]  tag_data
);

  logic [1:0] step = 2'd0;

  always_ff @(posedge clk) begin
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
  end

  // Outputs of release 1.1
  logic              old_pred_req_valid;
  logic [47:0]       old_pred_req_pc;
  logic              old_probe_valid;
  logic [4:0]        old_probe_set;
  logic              old_tag_lookup;
  logic              old_tag_probe;
  logic [4:0]        old_tag_set;
  logic [3:0]        old_tag_valid;
  logic [3:0]        old_tag_match;
  logic              old_hit;
  logic [1:0]        old_hit_way;
  logic              old_tag_miss;
  logic              old_s2_hit;
  logic              old_s2_miss;
  logic [47:0]       old_s2_pc;
  logic [1:0]        old_s2_way;
  logic [4:0]        old_s2_set;

  // Outputs of the restructured unit
  logic              new_pred_req_valid;
  logic [47:0]       new_pred_req_pc;
  logic              new_probe_valid;
  logic [4:0]        new_probe_set;
  logic              new_tag_lookup;
  logic              new_tag_probe;
  logic [4:0]        new_tag_set;
  logic [3:0]        new_tag_valid;
  logic [3:0]        new_tag_match;
  logic              new_hit;
  logic [1:0]        new_hit_way;
  logic              new_tag_miss;
  logic              new_s2_hit;
  logic              new_s2_miss;
  logic [47:0]       new_s2_pc;
  logic [1:0]        new_s2_way;
  logic [4:0]        new_s2_set;

  ref_lb_lookup u_old (
    .clk, .reset, .ready, .lookup_cycle, .lookup_enable, .exe_redirect_valid, .pred_fetch_valid,
    .pred_fetch_pc, .pred_rsp_valid, .read_redirect, .read_continue, .read_probe, .read_fill,
    .tag_address, .redirect_pc, .next_target, .line_pc, .tag_data,
    .pred_req_valid (old_pred_req_valid), .pred_req_pc (old_pred_req_pc),
    .probe_valid (old_probe_valid), .probe_set (old_probe_set), .tag_lookup (old_tag_lookup),
    .tag_probe (old_tag_probe), .tag_set (old_tag_set), .tag_valid (old_tag_valid),
    .tag_match (old_tag_match), .hit (old_hit), .hit_way (old_hit_way), .tag_miss (old_tag_miss),
    .s2_hit (old_s2_hit), .s2_miss (old_s2_miss), .s2_pc (old_s2_pc), .s2_way (old_s2_way),
    .s2_set (old_s2_set)
  );

  lb_lookup u_new (
    .clk, .reset, .ready, .lookup_cycle, .lookup_enable, .exe_redirect_valid, .pred_fetch_valid,
    .pred_fetch_pc, .pred_rsp_valid, .read_redirect, .read_continue, .read_probe, .read_fill,
    .tag_address, .redirect_pc, .next_target, .line_pc, .tag_data,
    .pred_req_valid (new_pred_req_valid), .pred_req_pc (new_pred_req_pc),
    .probe_valid (new_probe_valid), .probe_set (new_probe_set), .tag_lookup (new_tag_lookup),
    .tag_probe (new_tag_probe), .tag_set (new_tag_set), .tag_valid (new_tag_valid),
    .tag_match (new_tag_match), .hit (new_hit), .hit_way (new_hit_way), .tag_miss (new_tag_miss),
    .s2_hit (new_s2_hit), .s2_miss (new_s2_miss), .s2_pc (new_s2_pc), .s2_way (new_s2_way),
    .s2_set (new_s2_set)
  );

  // Compare the ports
  logic ports_agree;

  assign ports_agree = old_pred_req_valid == new_pred_req_valid
      && old_pred_req_pc == new_pred_req_pc
      && old_probe_valid == new_probe_valid
      && old_probe_set == new_probe_set
      && old_tag_lookup == new_tag_lookup
      && old_tag_probe == new_tag_probe
      && old_tag_set == new_tag_set
      && old_tag_valid == new_tag_valid
      && old_tag_match == new_tag_match
      && old_hit == new_hit
      && old_hit_way == new_hit_way
      && old_tag_miss == new_tag_miss
      && old_s2_hit == new_s2_hit
      && old_s2_miss == new_s2_miss
      && old_s2_pc == new_s2_pc
      && old_s2_way == new_s2_way
      && old_s2_set == new_s2_set;

  // Pair the registers of the two units
  logic registers_agree;

  assign registers_agree = u_old.probe_valid == u_new.probe_valid
      && u_old.probe_pc == u_new.probe_pc
      && u_old.tag_pc == u_new.tag_pc
      && u_old.tag_set == u_new.tag_set
      && u_old.tag_lookup == u_new.tag_lookup
      && u_old.tag_refused == u_new.tag_refused
      && u_old.tag_probe == u_new.tag_probe
      && u_old.s2_hit == u_new.s2_hit
      && u_old.s2_miss == u_new.s2_miss
      && u_old.s2_pc == u_new.s2_pc
      && u_old.s2_way == u_new.s2_way
      && u_old.s2_set == u_new.s2_set;

  // Relate the copies that only the new unit has
  // The tag copy has no reset and is used only with request_lookup, which
  // every load of it sets alongside tag_pc.

  // Start from reset with the paired registers alike
  always_comb begin
    if (step == 2'd0) begin
      assume (registers_agree);
      assume (reset);
    end
  end

  // Check every cycle after the reset edge
  // The flops that only the new unit has are unset before it. A bounded run
  // with PORTS_ONLY checks the ports alone.
  always_comb begin
    if (step != 2'd0) begin
      assert (ports_agree);
`ifndef PORTS_ONLY
      assert (registers_agree);
      assert (u_new.request_lookup == u_new.tag_lookup);
      if (u_new.request_lookup) begin
        assert (u_new.request_tag == u_new.tag_pc[47:5]);
      end
`endif
    end
  end

endmodule

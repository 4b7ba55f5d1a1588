// Control unit pair

module lb_ctrl_pair (
  input  logic        reset,
  input  logic        scan_en,
  input  logic        exe_redirect_valid,
  input  logic [47:0] exe_redirect_pc,
  input  logic        tag_lookup,
  input  logic        tag_probe,
  input  logic        hit,
  input  logic        tag_miss,
  input  logic        s2_hit,
  input  logic        s2_miss,
  input  logic [47:0] s2_pc,
  input  logic [1:0]  s2_way,
  input  logic [4:0]  s2_set,
  input  logic        pred_rsp_valid,
  input  logic        mismatch,
  input  logic        clear_all_step,
  input  logic        fill_busy,
  input  logic [4:0]  victim_set,
  input  logic        fill_write,
  input  logic [1:0]  fill_way,
  input  logic [4:0]  fill_set,
  input  logic        line_done,
  input  logic [1:0]  line_drop,
  input  logic        dec_first,
  input  logic        dec_mismatch,
  input  logic        dec_miss,
  input  logic        request,
  input  logic        write,
  input  logic [3:0]  address,
  input  logic [3:0]  write_data
);

  // Clock and start
  // The clock toggles at every prover step, so the clock gate latches of
  // the counters see both phases. The first clock cycle holds reset.
  logic       clk;
  logic [1:0] step;

  lb_prover_clock u_clock (
    .clk  (clk),
    .step (step)
  );

  // Outputs of release 1.1
  logic        old_ready, old_lookup_cycle, old_walk, old_redirect_lookup, old_continue_lookup;
  logic        old_probe_allowed, old_running, old_lookup_enable, old_invalidate, old_invalidate_write;
  logic        old_clear_all_pending, old_clear_all_active, old_accept, old_enable, old_build;
  logic        old_flush, old_purge, old_start_load, old_core_ack;
  logic [4:0]  old_walk_set, old_redirect_set, old_invalidate_set, old_clear_all_set;
  logic [1:0]  old_invalidate_way, old_victim_way;
  logic [47:0] old_redirect_pc, old_start_pc;
  logic [31:0] old_core_rdata;

  // Outputs of the restructured unit
  logic        new_ready, new_lookup_cycle, new_walk, new_redirect_lookup, new_continue_lookup;
  logic        new_probe_allowed, new_running, new_lookup_enable, new_invalidate;
  logic        new_clear_all_pending, new_clear_all_active, new_accept, new_enable, new_build;
  logic        new_flush, new_purge, new_start_load, new_core_ack;
  logic [4:0]  new_walk_set, new_redirect_set, new_invalidate_set, new_clear_all_set;
  logic [3:0]  new_invalidate_select;
  logic [1:0]  new_victim_way;
  logic [47:0] new_redirect_pc, new_start_pc;
  logic [31:0] new_core_rdata;

  ref_lb_ctrl u_old (
    .clk, .reset, .scan_en, .exe_redirect_valid, .exe_redirect_pc,
    .ready (old_ready), .lookup_cycle (old_lookup_cycle), .walk (old_walk), .walk_set (old_walk_set),
    .redirect_lookup (old_redirect_lookup), .redirect_set (old_redirect_set), .redirect_pc (old_redirect_pc),
    .continue_lookup (old_continue_lookup), .probe_allowed (old_probe_allowed), .running (old_running),
    .lookup_enable (old_lookup_enable),
    .tag_lookup, .tag_probe, .hit, .tag_miss, .s2_hit, .s2_miss, .s2_pc, .s2_way, .s2_set,
    .pred_rsp_valid, .mismatch,
    .invalidate (old_invalidate), .invalidate_write (old_invalidate_write), .invalidate_way (old_invalidate_way),
    .invalidate_set (old_invalidate_set), .clear_all_pending (old_clear_all_pending),
    .clear_all_active (old_clear_all_active), .clear_all_set (old_clear_all_set),
    .clear_all_step, .fill_busy, .victim_set, .victim_way (old_victim_way),
    .fill_write, .fill_way, .fill_set,
    .accept (old_accept), .enable (old_enable), .build (old_build), .flush (old_flush), .purge (old_purge),
    .start_load (old_start_load), .start_pc (old_start_pc),
    .line_done, .line_drop, .dec_first, .dec_mismatch, .dec_miss, .request, .write, .address, .write_data,
    .core_ack (old_core_ack), .core_rdata (old_core_rdata)
  );

  lb_ctrl u_new (
    .clk, .reset, .scan_en, .exe_redirect_valid, .exe_redirect_pc,
    .ready (new_ready), .lookup_cycle (new_lookup_cycle), .walk (new_walk), .walk_set (new_walk_set),
    .redirect_lookup (new_redirect_lookup), .redirect_set (new_redirect_set), .redirect_pc (new_redirect_pc),
    .continue_lookup (new_continue_lookup), .probe_allowed (new_probe_allowed), .running (new_running),
    .lookup_enable (new_lookup_enable),
    .tag_lookup, .tag_probe, .hit, .tag_miss, .s2_hit, .s2_miss, .s2_pc, .s2_way, .s2_set,
    .pred_rsp_valid, .mismatch,
    .invalidate (new_invalidate), .invalidate_select (new_invalidate_select),
    .invalidate_set (new_invalidate_set), .clear_all_pending (new_clear_all_pending),
    .clear_all_active (new_clear_all_active), .clear_all_set (new_clear_all_set),
    .clear_all_step, .fill_busy, .victim_set, .victim_way (new_victim_way),
    .fill_write, .fill_way, .fill_set,
    .accept (new_accept), .enable (new_enable), .build (new_build), .flush (new_flush), .purge (new_purge),
    .start_load (new_start_load), .start_pc (new_start_pc),
    .line_done, .line_drop, .dec_first, .dec_mismatch, .dec_miss, .request, .write, .address, .write_data,
    .core_ack (new_core_ack), .core_rdata (new_core_rdata)
  );

  // Compare the ports
  logic ports_agree;

  assign ports_agree =
      old_ready == new_ready && old_lookup_cycle == new_lookup_cycle && old_walk == new_walk
      && old_walk_set == new_walk_set && old_redirect_lookup == new_redirect_lookup
      && old_redirect_set == new_redirect_set && old_redirect_pc == new_redirect_pc
      && old_continue_lookup == new_continue_lookup && old_probe_allowed == new_probe_allowed
      && old_running == new_running && old_lookup_enable == new_lookup_enable
      && old_invalidate == new_invalidate && old_invalidate_set == new_invalidate_set
      && old_clear_all_pending == new_clear_all_pending && old_clear_all_active == new_clear_all_active
      && old_clear_all_set == new_clear_all_set && old_victim_way == new_victim_way
      && old_accept == new_accept && old_enable == new_enable && old_build == new_build
      && old_flush == new_flush && old_purge == new_purge && old_start_load == new_start_load
      && old_start_pc == new_start_pc && old_core_ack == new_core_ack && old_core_rdata == new_core_rdata;

  // Compare the invalidation terms of the tag write enables
  // The old storage adds invalidate_write for the way invalidate_way, the new
  // one adds invalidate_select gated by the redirect. Both OR the term with
  // the same read, clear and line write terms.
  logic [3:0] old_tag_invalidate;
  logic [3:0] new_tag_invalidate;

  for (genvar way = 0; way < 4; way++) begin : g_way
    assign old_tag_invalidate[way] = old_invalidate_write & (old_invalidate_way == 2'(way));
    assign new_tag_invalidate[way] = new_invalidate_select[way] & ~exe_redirect_valid;
  end

  // Pair the registers of the two units
  logic registers_agree;
  logic counts_agree;
  logic trees_agree;
  logic counters_agree;

  always_comb begin
    counts_agree = 1'b1;
    for (int line = 0; line < 128; line++) begin
      counts_agree &= u_old.count[line] == u_new.count[line];
    end
    trees_agree = 1'b1;
    for (int set = 0; set < 32; set++) begin
      trees_agree &= u_old.tree[set] == u_new.tree[set];
    end
  end

  assign counters_agree =
      u_old.g_counter[0].value == u_new.g_counter[0].value && u_old.g_counter[1].value == u_new.g_counter[1].value
      && u_old.g_counter[2].value == u_new.g_counter[2].value && u_old.g_counter[3].value == u_new.g_counter[3].value
      && u_old.g_counter[4].value == u_new.g_counter[4].value
      && u_old.g_counter[0].u_gate.u_cell.open_gate == u_new.g_counter[0].u_gate.u_cell.open_gate
      && u_old.g_counter[1].u_gate.u_cell.open_gate == u_new.g_counter[1].u_gate.u_cell.open_gate
      && u_old.g_counter[2].u_gate.u_cell.open_gate == u_new.g_counter[2].u_gate.u_cell.open_gate
      && u_old.g_counter[3].u_gate.u_cell.open_gate == u_new.g_counter[3].u_gate.u_cell.open_gate
      && u_old.g_counter[4].u_gate.u_cell.open_gate == u_new.g_counter[4].u_gate.u_cell.open_gate;

  assign registers_agree = counts_agree && trees_agree && counters_agree
      && u_old.ready == u_new.ready && u_old.walk_set == u_new.walk_set
      && u_old.lookup_cycle == u_new.lookup_cycle && u_old.redirect_held == u_new.redirect_held
      && u_old.redirect_pc == u_new.redirect_pc && u_old.redirect_pending == u_new.redirect_pending
      && u_old.running == u_new.running && u_old.fill_on == u_new.fill_on && u_old.flush == u_new.flush
      && u_old.written == u_new.written && u_old.written_line == u_new.written_line
      && u_old.s3_line == u_new.s3_line && u_old.s3_count == u_new.s3_count && u_old.s3_over == u_new.s3_over
      && u_old.count_change == u_new.count_change && u_old.invalidate == u_new.invalidate
      && u_old.clear_all_pending == u_new.clear_all_pending && u_old.clear_all_active == u_new.clear_all_active
      && u_old.clear_all_set == u_new.clear_all_set
      && u_old.u_request_sync.first == u_new.u_request_sync.first
      && u_old.u_request_sync.q == u_new.u_request_sync.q
      && u_old.core_ack == u_new.core_ack && u_old.core_rdata == u_new.core_rdata
      && u_old.lookup_enable == u_new.lookup_enable && u_old.fill_enable == u_new.fill_enable
      && u_old.threshold == u_new.threshold;

  // Relate the registers that only the new unit has
  // A select bit is the registered invalidation of its way less a line write
  // over the same line at that edge, which the old unit finds a cycle later
  // as rewritten_late. Each high part increment is current, or the low part
  // has just wrapped or been cleared and cannot carry at the next event.
  logic [3:0] select_expected;
  logic       increments_current;

  for (genvar way = 0; way < 4; way++) begin : g_select
    assign select_expected[way] = u_new.invalidate & (u_new.s3_line[6:5] == 2'(way))
                                & ~(u_new.written & (u_new.written_line == u_new.s3_line));
  end

  always_comb begin
    increments_current = 1'b1;
    for (int index = 0; index < 5; index++) begin
      case (index)
        0: increments_current &= (u_new.g_counter[0].high_next == u_new.g_counter[0].value[31:4] + 28'd1)
                                 || (u_new.g_counter[0].value[3:0] <= 4'd2);
        1: increments_current &= (u_new.g_counter[1].high_next == u_new.g_counter[1].value[31:4] + 28'd1)
                                 || (u_new.g_counter[1].value[3:0] <= 4'd2);
        2: increments_current &= (u_new.g_counter[2].high_next == u_new.g_counter[2].value[31:4] + 28'd1)
                                 || (u_new.g_counter[2].value[3:0] <= 4'd2);
        3: increments_current &= (u_new.g_counter[3].high_next == u_new.g_counter[3].value[31:4] + 28'd1)
                                 || (u_new.g_counter[3].value[3:0] <= 4'd2);
        default: increments_current &= (u_new.g_counter[4].high_next == u_new.g_counter[4].value[31:4] + 28'd1)
                                        || (u_new.g_counter[4].value[3:0] <= 4'd2);
      endcase
    end
  end

  // Start from reset with the paired registers alike
  always_comb begin
    if (step == 2'd0) begin
      assume (registers_agree);
    end
    if (step <= 2'd1) begin
      assume (reset);
    end
  end

  // Check the ports and tag terms every step
  // The select register has a reset and no partner, so the tag terms are
  // compared from the reset edge on.
  always_comb begin
    assert (ports_agree);
    if (step >= 2'd1) begin
      assert (old_tag_invalidate == new_tag_invalidate);
    end
  end

  // Check the register relations for the induction
  // A bounded run with PORTS_ONLY leaves them out, so that its first failure
  // is one at the ports.
`ifndef PORTS_ONLY
  always_comb begin
    assert (registers_agree);
    if (step >= 2'd2) begin
      assert (new_invalidate_select == select_expected);
      assert (increments_current);
    end
  end
`endif

endmodule

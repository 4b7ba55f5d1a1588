// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int POSITION_BITS = 10;
  localparam int CHAIN_BITS = 4;
  localparam int SNAPSHOTS = POSITION_BITS + CHAIN_BITS;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         pred_req_valid;
  logic [47:0]  pred_req_pc;
  logic         pred_upd_valid;
  logic [1:0]   pred_upd_count;
  logic [7:0]   dec_valid;
  logic [511:0] dec_uop;
  logic [47:0]  dec_pc;
  logic [47:0]  dec_next_pc;
  logic         dec_first;
  logic         dec_last;
  logic         dec_mismatch;
  logic         dec_miss;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  lowick_lb dut (
    .core_clk           (core_clk),
    .core_rst_n         (1'b1),
    .reg_clk            (reg_clk),
    .reg_rst_n          (1'b1),
    .exe_redirect_valid (1'b0),
    .exe_redirect_pc    (48'd0),
    .pred_fetch_valid   (1'b0),
    .pred_fetch_pc      (48'd0),
    .pred_req_valid     (pred_req_valid),
    .pred_req_pc        (pred_req_pc),
    .pred_rsp_valid     (1'b0),
    .pred_rsp_taken     (3'd0),
    .pred_upd_valid     (pred_upd_valid),
    .pred_upd_count     (pred_upd_count),
    .dec_valid          (dec_valid),
    .dec_uop            (dec_uop),
    .dec_pc             (dec_pc),
    .dec_next_pc        (dec_next_pc),
    .dec_first          (dec_first),
    .dec_last           (dec_last),
    .dec_mismatch       (dec_mismatch),
    .dec_miss           (dec_miss),
    .ret_valid          (8'd0),
    .ret_uop            (512'd0),
    .ret_pc             (384'd0),
    .ret_alt_pc         (384'd0),
    .ret_kind           (24'd0),
    .ret_taken          (8'd0),
    .ret_eoi            (8'd0),
    .reg_req            (1'b0),
    .reg_write          (1'b0),
    .reg_addr           (4'd0),
    .reg_wdata          (32'd0),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  `include "flops.svh"

  int   length [CHAINS];
  bit   inverting [CHAINS];
  int   block;
  int   cycles;
  real  core_period;
  real  reg_period;
  real  cycle;
  bit   driven [CHAINS][];
  logic observed [CHAINS][];
  int   signature [FLOPS];
  bit   signature_unknown [FLOPS];
  int   gate_clock [GATES];
  int   gate_faults [GATES];
  int   errors;

  // Read the chains from the plusargs
  task automatic read_plusargs();
    int period_ps;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverting%0d=%%d", chain), flag)) begin
        $fatal(1, "scan-shift: chain %0d has no +length or +inverting plusarg", chain);
      end
      inverting[chain] = flag[0];
    end
    if (!$value$plusargs("core_period_ps=%d", period_ps)) begin
      $fatal(1, "scan-shift: no +core_period_ps plusarg");
    end
    core_period = period_ps / 1000.0;
    if (!$value$plusargs("reg_period_ps=%d", period_ps)) begin
      $fatal(1, "scan-shift: no +reg_period_ps plusarg");
    end
    reg_period = period_ps / 1000.0;
  endtask

  // Pick the scan input of a chain for an edge
  // A block ends with a snapshot, in which the flop at each position must
  // hold one bit of its signature, the chain number above the position.
  // Each QN-only flop inverts, so the bit entering a position is inverted
  // once more for every flop it passes.
  function automatic bit next_bit(int chain, int edge_number);
    int block_end;
    int position;
    int snapshot;
    int code;
    block_end = (edge_number / block + 1) * block - 1;
    position = block_end - edge_number;
    snapshot = edge_number / block - 1;
    if (snapshot < 0 || snapshot >= SNAPSHOTS || position >= length[chain]) begin
      return 1'($urandom);
    end
    code = (chain << POSITION_BITS) | position;
    return code[snapshot] ^ ~position[0];
  endfunction

  // Check a scan output against the bit that entered its chain
  function automatic void check_output(int chain, int edge_number);
    logic value;
    logic expected;
    value = observed[chain][edge_number];
    if (edge_number < length[chain] - 1) begin
      if (!$isunknown(value)) begin
        if (errors < 40) begin
          $display("scan-shift: chain %0d gives a known %b after edge %0d, before its %0d flops were loaded",
                   chain, value, edge_number, length[chain]);
        end
        errors++;
      end
      return;
    end
    expected = driven[chain][edge_number - length[chain] + 1] ^ inverting[chain];
    if (value !== expected) begin
      if (errors < 40) begin
        $display("scan-shift: chain %0d gives %b after edge %0d, expected %b", chain, value, edge_number, expected);
      end
      errors++;
    end
  endfunction

  // Compare each gated clock with its source
  function automatic void check_gates(int phase, int cycle_number);
    read_gates();
    for (int gate = 0; gate < GATES; gate++) begin
      int expected;
      if (gate_clock[gate] < 0 && gate_value[gate] === 1'b1 && phase < 2) begin
        gate_clock[gate] = phase;
      end
      expected = (gate_clock[gate] == phase) ? 1 : 0;
      if (gate_value[gate] !== 1'(expected)) begin
        if (gate_faults[gate] == 0) begin
          $display("scan-shift: clock gate %s gives %b in phase %0d of cycle %0d", gate_name[gate],
                   gate_value[gate], phase, cycle_number);
        end
        gate_faults[gate]++;
      end
    end
  endfunction

  // Record the snapshot bits of every chain flop
  function automatic void take_snapshot(int snapshot);
    read_flops();
    for (int flop = 0; flop < FLOPS; flop++) begin
      if ($isunknown(flop_value[flop])) begin
        signature_unknown[flop] = 1'b1;
      end else if (flop_value[flop]) begin
        signature[flop] |= 1 << snapshot;
      end
    end
  endfunction

  // Find the delay and inversion that a failing chain shows
  function automatic void explain_chain(int chain);
    for (int delay = 1; delay <= 2 * block; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit fits;
        int known;
        fits = 1'b1;
        known = 0;
        for (int edge_number = delay - 1; edge_number < cycles && fits; edge_number++) begin
          if (!$isunknown(observed[chain][edge_number])) begin
            known++;
            fits = observed[chain][edge_number] === (driven[chain][edge_number - delay + 1] ^ 1'(flip));
          end
        end
        if (fits && known > block) begin
          $display("scan-shift: chain %0d behaves as %0d flops, inverting %s, against %0d, inverting %s in the report",
                   chain, delay, flip ? "yes" : "no", length[chain], inverting[chain] ? "yes" : "no");
          return;
        end
      end
    end
    $display("scan-shift: chain %0d behaves as no shift register of up to %0d flops", chain, 2 * block);
  endfunction

  initial begin
    int chain_errors [CHAINS];
    int misplaced;
    int unknown;
    int broken_gates;

    read_plusargs();
    block = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      block = (length[chain] > block) ? length[chain] : block;
    end
    if (block >= (1 << POSITION_BITS)) begin
      $fatal(1, "scan-shift: a chain of %0d flops needs more than %0d position bits", block, POSITION_BITS);
    end
    cycles = (SNAPSHOTS + 2) * block;
    cycle = (core_period > reg_period) ? core_period : reg_period;
    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain] = new[cycles];
      observed[chain] = new[cycles];
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      signature[flop] = 0;
      signature_unknown[flop] = 1'b0;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      gate_clock[gate] = -1;
      gate_faults[gate] = 0;
    end
    errors = 0;
    $display("scan-shift: %0d chains, %0d flops, %0d clock gates, %0d shift cycles of %.1f ns",
             CHAINS, FLOPS, GATES, cycles, cycle);

    // Load the first bits with scan_en high and every flop unknown
    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain][0] = next_bit(chain, 0);
      scan_in[chain] = driven[chain][0];
    end
    #(cycle);

    // Shift, one core_clk and one reg_clk edge a cycle
    // Both clocks run at the slower shift period, reg_clk a quarter cycle
    // behind, so that every gate can be told apart by the phase it follows.
    for (int edge_number = 0; edge_number < cycles; edge_number++) begin
      core_clk = 1'b1;
      #(cycle / 8);
      check_gates(0, edge_number);
      #(cycle / 8);
      reg_clk = 1'b1;
      #(cycle / 4);
      core_clk = 1'b0;
      #(cycle / 8);
      check_gates(1, edge_number);
      #(cycle / 8);
      reg_clk = 1'b0;
      #(cycle / 8);
      check_gates(2, edge_number);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_number] = scan_out[chain];
        check_output(chain, edge_number);
      end
      if ((edge_number + 1) % block == 0) begin
        int finished;
        finished = (edge_number + 1) / block;
        if (finished >= 2 && finished <= SNAPSHOTS + 1) begin
          take_snapshot(finished - 2);
        end
        $display("scan-shift: block %0d of %0d shifted, %0d errors", finished, SNAPSHOTS + 2, errors);
      end
      if (edge_number + 1 < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          driven[chain][edge_number + 1] = next_bit(chain, edge_number + 1);
          scan_in[chain] = driven[chain][edge_number + 1];
        end
      end
      #(cycle / 8);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors[chain] = 0;
      for (int edge_number = 0; edge_number < cycles; edge_number++) begin
        logic expected;
        if (edge_number < length[chain] - 1) begin
          if (!$isunknown(observed[chain][edge_number])) begin
            chain_errors[chain]++;
          end
        end else begin
          expected = driven[chain][edge_number - length[chain] + 1] ^ inverting[chain];
          if (observed[chain][edge_number] !== expected) begin
            chain_errors[chain]++;
          end
        end
      end
      if (chain_errors[chain] == 0) begin
        $display("scan-shift: chain %0d passed, %0d flops, inverting %s, first known bit after edge %0d",
                 chain, length[chain], inverting[chain] ? "yes" : "no", length[chain] - 1);
      end else begin
        $display("scan-shift: chain %0d FAILED in %0d of %0d cycles", chain, chain_errors[chain], cycles);
        explain_chain(chain);
      end
    end

    // Report the flop positions
    misplaced = 0;
    unknown = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      int expected;
      expected = (flop_chain[flop] << POSITION_BITS) | flop_position[flop];
      if (signature_unknown[flop]) begin
        if (unknown < 10) begin
          $display("scan-shift: flop %s (chain %0d position %0d) was unknown in a snapshot",
                   flop_name[flop], flop_chain[flop], flop_position[flop]);
        end
        unknown++;
      end else if (signature[flop] != expected) begin
        if (misplaced < 10) begin
          $display("scan-shift: flop %s is at chain %0d position %0d, the report gives chain %0d position %0d",
                   flop_name[flop], signature[flop] >> POSITION_BITS, signature[flop] % (1 << POSITION_BITS),
                   flop_chain[flop], flop_position[flop]);
        end
        misplaced++;
      end
    end
    $display("scan-shift: %0d of %0d flops at their reported place, %0d misplaced, %0d unknown",
             FLOPS - misplaced - unknown, FLOPS, misplaced, unknown);

    // Report the clock gates
    broken_gates = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_faults[gate] > 0 || gate_clock[gate] < 0) begin
        broken_gates++;
      end
    end
    $display("scan-shift: %0d of %0d clock gates passed their clock in every shift cycle", GATES - broken_gates, GATES);

    if (errors == 0 && misplaced == 0 && unknown == 0 && broken_gates == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $error("scan-shift: %0d output errors, %0d misplaced flops, %0d unknown flops, %0d clock gates failed",
             errors, misplaced, unknown, broken_gates);
      $display("SCAN-SHIFT FAIL");
    end
    $finish;
  end

endmodule

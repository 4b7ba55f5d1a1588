// Reset unknown-state testbench

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam bit [31:0] CONTROL_RESET = 32'h0000_000b;
  localparam int WALK_CYCLES = 32;
  localparam int ACK_TIMEOUT = 64;
  localparam int MAX_REPORTS = 20;

  real core_period;
  real reg_period;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         exe_redirect_valid = 1'b0;
  logic [47:0]  exe_redirect_pc = '0;
  logic         pred_fetch_valid = 1'b0;
  logic [47:0]  pred_fetch_pc = '0;
  wire          pred_req_valid;
  wire  [47:0]  pred_req_pc;
  logic         pred_rsp_valid = 1'b0;
  logic [2:0]   pred_rsp_taken = '0;
  wire          pred_upd_valid;
  wire  [1:0]   pred_upd_count;
  wire  [7:0]   dec_valid;
  wire  [511:0] dec_uop;
  wire  [47:0]  dec_pc;
  wire  [47:0]  dec_next_pc;
  wire          dec_first;
  wire          dec_last;
  wire          dec_mismatch;
  wire          dec_miss;
  logic [7:0]   ret_valid = '0;
  logic [511:0] ret_uop = '0;
  logic [383:0] ret_pc = '0;
  logic [383:0] ret_alt_pc = '0;
  logic [23:0]  ret_kind = '0;
  logic [7:0]   ret_taken = '0;
  logic [7:0]   ret_eoi = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [3:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [8:0]   scan_out;

  lowick_lb dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .exe_redirect_valid (exe_redirect_valid),
    .exe_redirect_pc    (exe_redirect_pc),
    .pred_fetch_valid   (pred_fetch_valid),
    .pred_fetch_pc      (pred_fetch_pc),
    .pred_req_valid     (pred_req_valid),
    .pred_req_pc        (pred_req_pc),
    .pred_rsp_valid     (pred_rsp_valid),
    .pred_rsp_taken     (pred_rsp_taken),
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
    .ret_valid          (ret_valid),
    .ret_uop            (ret_uop),
    .ret_pc             (ret_pc),
    .ret_alt_pc         (ret_alt_pc),
    .ret_kind           (ret_kind),
    .ret_taken          (ret_taken),
    .ret_eoi            (ret_eoi),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b0),
    .scan_in            (9'd0),
    .scan_out           (scan_out)
  );

  int  errors = 0;
  bit  core_quiet = 1'b0;
  bit  core_known = 1'b0;
  bit  reg_quiet = 1'b0;
  bit  reg_known = 1'b0;
  bit  reading = 1'b0;
  int  misses_seen = 0;
  bit  [47:0] miss_pc;
  bit  expect_miss = 1'b0;

  function automatic void report(string text);
    if (errors < MAX_REPORTS) begin
      $display("reset-xcheck: at %0t: %s", $realtime, text);
    end
    errors++;
  endfunction

  // Run the clocks
  initial begin
    int core_ps;
    int reg_ps;
    if (!$value$plusargs("core_period_ps=%d", core_ps) || !$value$plusargs("reg_period_ps=%d", reg_ps)) begin
      $fatal(1, "reset-xcheck: +core_period_ps and +reg_period_ps are needed");
    end
    core_period = core_ps / 1000.0;
    reg_period = reg_ps / 1000.0;
    fork
      forever #(core_period / 2) core_clk = ~core_clk;
      forever #(reg_period / 2) reg_clk = ~reg_clk;
    join
  end

  // Change the data inputs every cycle
  // Only the valids and the register request stay quiet, so that data the
  // block must ignore is known but never constant. The data changes a
  // quarter cycle after the edge, away from the negative edge at which the
  // test drives its own inputs.
  always @(posedge core_clk) begin
    #(core_period / 4);
    if (!expect_miss) begin
      exe_redirect_pc <= 48'({$urandom, $urandom});
    end
    pred_fetch_pc <= 48'({$urandom, $urandom});
    pred_rsp_taken <= 3'($urandom);
    for (int word = 0; word < 16; word++) begin
      ret_uop[32 * word +: 32] <= $urandom;
    end
    for (int word = 0; word < 12; word++) begin
      ret_pc[32 * word +: 32] <= $urandom;
      ret_alt_pc[32 * word +: 32] <= $urandom;
    end
    ret_kind <= 24'($urandom);
    ret_taken <= 8'($urandom);
    ret_eoi <= 8'($urandom);
  end

  always @(posedge reg_clk) begin
    #(reg_period / 4);
    if (!reading) begin
      reg_write <= 1'($urandom);
      reg_addr <= 4'($urandom);
      reg_wdata <= $urandom;
    end
  end

  // Check the core outputs in the middle of each cycle
  always @(negedge core_clk) begin
    if (core_quiet) begin
      if (pred_req_valid !== 1'b0 || pred_upd_valid !== 1'b0 || dec_valid !== 8'd0 ||
          (dec_miss !== 1'b0 && !expect_miss)) begin
        report($sformatf("not quiet after reset: pred_req_valid %b pred_upd_valid %b dec_valid %b dec_miss %b",
                         pred_req_valid, pred_upd_valid, dec_valid, dec_miss));
      end
    end
    if (core_known) begin
      if ($isunknown({pred_req_valid, pred_upd_valid, dec_valid, dec_first, dec_last, dec_mismatch, dec_miss})) begin
        report($sformatf("unknown control output: pred_req_valid %b pred_upd_valid %b dec_valid %b dec_first %b dec_last %b dec_mismatch %b dec_miss %b",
                         pred_req_valid, pred_upd_valid, dec_valid, dec_first, dec_last, dec_mismatch, dec_miss));
      end
      if (pred_req_valid === 1'b1 && $isunknown(pred_req_pc)) begin
        report("pred_req_pc is unknown with pred_req_valid");
      end
      if (pred_upd_valid === 1'b1 && $isunknown(pred_upd_count)) begin
        report("pred_upd_count is unknown with pred_upd_valid");
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (dec_valid[lane] === 1'b1 && $isunknown(dec_uop[64 * lane +: 64])) begin
          report($sformatf("dec_uop lane %0d is unknown with its dec_valid", lane));
        end
      end
      if (dec_valid !== 8'd0 && $isunknown({dec_pc, dec_next_pc})) begin
        report("dec_pc or dec_next_pc is unknown with a packet");
      end
      if (dec_miss === 1'b1) begin
        if ($isunknown(dec_next_pc)) begin
          report("dec_next_pc is unknown with dec_miss");
        end else if (!expect_miss || dec_next_pc !== miss_pc) begin
          report($sformatf("dec_miss for %h, expected %s %h", dec_next_pc, expect_miss ? "a miss of" : "none, last redirect",
                           miss_pc));
        end
        misses_seen++;
      end
    end
  end

  // Check the register port in the middle of each reg_clk cycle
  always @(negedge reg_clk) begin
    if (reg_quiet && reg_ack !== 1'b0 && !reading) begin
      report($sformatf("reg_ack is %b with no request", reg_ack));
    end
    if (reg_known) begin
      if ($isunknown(reg_ack)) begin
        report("reg_ack is unknown");
      end
    end
  end

  // Read a register over the four-phase handshake
  task automatic read_register(bit [3:0] address, bit [31:0] expected, string name);
    int waited;
    logic [31:0] value;
    @(negedge reg_clk);
    reading = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      report($sformatf("no acknowledge for a read of %s", name));
    end else begin
      value = reg_rdata;
      if ($isunknown(value)) begin
        report($sformatf("%s reads %b, unknown bits", name, value));
      end else if (value !== expected) begin
        report($sformatf("%s reads %h, expected %h", name, value, expected));
      end else begin
        $display("reset-xcheck: %s reads %h", name, value);
      end
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      report($sformatf("reg_ack stays %b after the read of %s", reg_ack, name));
    end
    reading = 1'b0;
  endtask

  initial begin
    int core_hold;
    int reg_hold;

    // Hold both resets from the start, with every flop and SRAM word unknown
    $timeformat(-9, 3, " ns", 0);
    #1;
    core_hold = 4 + $urandom_range(0, 40);
    reg_hold = 4 + $urandom_range(0, 4);
    $display("reset-xcheck: core_rst_n low for %0d core_clk cycles, reg_rst_n for %0d reg_clk cycles",
             core_hold, reg_hold);
    fork
      begin
        repeat (3) @(posedge core_clk);
        @(negedge core_clk);
        core_quiet = 1'b1;
        repeat (core_hold - 3) @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("reset-xcheck: core_rst_n released at %0t", $realtime);
      end
      begin
        repeat (3) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_quiet = 1'b1;
        reg_known = 1'b1;
        repeat (reg_hold - 3) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        $display("reset-xcheck: reg_rst_n released at %0t", $realtime);
      end
    join

    // Wait for the synchronizer and the walk of the sets
    repeat (3 + WALK_CYCLES + 8) @(negedge core_clk);
    core_known = 1'b1;
    $display("reset-xcheck: reset walk over at %0t, checking every control output", $realtime);

    // Read the registers back at their reset values
    read_register(4'd0, CONTROL_RESET, "control");
    read_register(4'd1, 32'd0, "invalidate");
    read_register(4'd2, 32'd1, "status");
    read_register(4'd3, 32'd0, "address 3");
    read_register(4'd4, 32'd0, "hits");
    read_register(4'd5, 32'd0, "misses");
    read_register(4'd6, 32'd0, "mismatches");
    read_register(4'd7, 32'd0, "fills");

    // Look up a line in the empty cache
    @(negedge core_clk);
    miss_pc = 48'({$urandom, $urandom});
    expect_miss = 1'b1;
    exe_redirect_pc <= miss_pc;
    exe_redirect_valid <= 1'b1;
    @(negedge core_clk);
    exe_redirect_valid <= 1'b0;
    repeat (12) @(negedge core_clk);
    expect_miss = 1'b0;
    if (misses_seen != 1) begin
      report($sformatf("the lookup of %h after reset gave %0d dec_miss cycles, expected 1", miss_pc, misses_seen));
    end else begin
      $display("reset-xcheck: the first lookup missed at %h", miss_pc);
    end
    read_register(4'd2, 32'd1, "status after the miss");
    read_register(4'd5, 32'd1, "misses after the miss");

    // Probe the empty cache from the front end
    @(negedge core_clk);
    pred_fetch_valid <= 1'b1;
    repeat (40) @(negedge core_clk);
    pred_fetch_valid <= 1'b0;
    repeat (20) @(negedge core_clk);
    read_register(4'd2, 32'd1, "status after the probes");

    if (errors == 0) begin
      $display("RESET-XCHECK PASS");
    end else begin
      $error("reset-xcheck: %0d errors", errors);
      $display("RESET-XCHECK FAIL");
    end
    $finish;
  end

endmodule

// Invalidate-all acknowledge cases

localparam bit [47:0] BASE_OWED = 48'h6e47_d3a0_7100;
localparam bit [47:0] BASE_ACK_LOOP = 48'h6e47_d3a0_7200;
localparam int OWED_CORE_PHASES = 5;

// Build the one-line loop that runs while the walk steps
task automatic prog_owed();
  place_at(BASE_OWED);
  plain(3);
  ret(1, BASE_OWED);
endtask

// Build a one-line loop of two micro-ops
task automatic prog_ack_loop();
  place_at(BASE_ACK_LOOP);
  plain(1);
  ret(1, BASE_ACK_LOOP);
endtask

// Count the rises of reg_ack with no request up
int stray_acks;
bit stray_ack_before;

initial begin
  stray_acks = 0;
  stray_ack_before = 0;
end

always @(negedge reg_clk) begin
  if (reg_rst_n === 1'b1 && reg_ack === 1'b1 && !stray_ack_before && request_age == 0)
    stray_acks = stray_acks + 1;
  stray_ack_before = (reg_ack === 1'b1);
end

// Fill the loop line and run it
task automatic run_owed_loop(string what);
  int misses;
  fill_loop_line(BASE_OWED);
  redirect_driven(BASE_OWED);
  misses = misses_seen;
  wait_cycles(11);
  if (misses_seen != misses || block_stopped)
    fail($sformatf("bench: loop line %h does not run before %s", BASE_OWED, what));
endtask

// Raise an invalidate-all write and cut it with a register reset
// The reset is asserted delay core cycles after the edge at which the request reaches the
// core domain, the second core_clk edge after the reg_clk edge that samples it, and the
// requester lowers reg_req with it.
task automatic cut_invalidate(int delay);
  @(negedge reg_clk);
  while (reg_ack !== 1'b0 || reg_rst_n !== 1'b1)
    @(negedge reg_clk);
  reg_write = 1'b1;
  reg_addr = A_INVALIDATE;
  reg_wdata = 32'h1;
  reg_req = 1'b1;
  port_reading = 0;
  @(posedge reg_clk);
  repeat (2 + delay) @(posedge core_clk);
  #(core_period * 0.3);
  reg_rst_n = 1'b0;
  reg_req = 1'b0;
  #(reg_period * 5.0);
  reg_rst_n = 1'b1;
endtask

// Check that the walk of the cut command ran to its end
task automatic expect_walk_ended(string what);
  int waited;
  waited = 0;
  while (!block_stopped && waited < 150) begin
    @(tick);
    waited = waited + 1;
  end
  if (!block_stopped)
    fail($sformatf("loop line %h still hits 150 cycles after %s, so the walk of the invalidate-all write did not run to its end (Resets and the register port)",
                   BASE_OWED, what));
  forbid_hit = 1;
  enter_miss(BASE_OWED);
  forbid_hit = 0;
endtask

// Access control in the first reg_clk cycles after a register reset that cut invalidate-all
// The access waits for the walk and must then be served as any other: a read returns the
// register and a write is performed.
task automatic owed_access_trial(bit write, int delay, int late);
  bit [31:0] value;
  bit ok;
  string access;
  string what;
  access = "read";
  if (write)
    access = "write";
  what = $sformatf("a register reset %0d core cycles after the invalidate-all write reached the core domain, then a %s of control %0d reg_clk cycles after the release",
                   delay, access, late);
  note($sformatf("reset: %s", what));
  max_cycles = max_cycles + 700;
  run_owed_loop(what);
  cut_invalidate(delay);
  repeat (late) @(negedge reg_clk);
  reg_access(write, A_CONTROL, 32'hf, value, ok);
  if (!ok)
    fail($sformatf("the %s of control after %s did not complete (Resets and the register port)", access, what));
  else if (!write && value !== CONTROL_RESET)
    fail($sformatf("read of control after %s returned %h, expected %h: the acknowledge of the cut write completed it (Resets and the register port)",
                   what, value, CONTROL_RESET));
  if (write) begin
    reg_read(A_CONTROL, value);
    if (value !== 32'hf)
      fail($sformatf("control reads %h after %s of %h was acknowledged, so the write was not performed (Resets and the register port)",
                     value, what, 32'hf));
    reg_write_word(A_CONTROL, CONTROL_RESET);
  end
  expect_walk_ended(what);
endtask

// Raise no request after the register reset, then access the port normally
// The loop line is retired again retire_at core cycles after the request is raised, unless
// retire_at is negative. Its write, made while the loop runs, can still be under way when the
// command is accepted and then delays the walk by a few cycles. Together with the shift of the
// start by a reg_clk cycle, which moves the acceptance to the other lookup parity, this places
// the end of the walk at each core_clk phase of the reg_clk period.
task automatic owed_idle_trial(int shift, int retire_at);
  int strays;
  string what;
  what = $sformatf("a register reset 1 core cycle after the invalidate-all write reached the core domain, with no request after it (start shifted by %0d reg_clk cycles, loop line retired %0d cycles after the request)",
                   shift, retire_at);
  note($sformatf("reset: %s", what));
  max_cycles = max_cycles + 600;
  run_owed_loop(what);
  repeat (shift) @(negedge reg_clk);
  strays = stray_acks;
  fork
    cut_invalidate(1);
    begin
      if (retire_at >= 0) begin
        wait (reg_req === 1'b1);
        wait_cycles(retire_at);
        retire_start(BASE_OWED, 8, 0, 0);
        retire_stop_at(BASE_OWED + 48'd4, 2);
        wait_retire_done(20);
      end
    end
  join
  repeat (40) @(negedge reg_clk);
  if (stray_acks != strays)
    fail($sformatf("reg_ack rose %0d times with reg_req low after %s (Resets and the register port)", stray_acks - strays, what));
  expect_walk_ended(what);
  reg_expect(A_CONTROL, CONTROL_RESET, "control after an invalidate-all write cut by a register reset");
endtask

// Reset the core while the walk of a cut invalidate-all write runs
// The core reset is placed at each core_clk phase of the reg_clk period, so that a pulse of the
// core domain's acknowledge would be sampled by the register domain in one of the trials.
task automatic owed_core_trial(int phase);
  int strays;
  string what;
  what = $sformatf("a core reset %0d cycles into the walk of an invalidate-all write cut by a register reset", 20 + phase);
  note($sformatf("reset: %s", what));
  max_cycles = max_cycles + 600;
  run_owed_loop(what);
  strays = stray_acks;
  cut_invalidate(1);
  wait_cycles(20 + phase);
  core_reset(5);
  repeat (20) @(negedge reg_clk);
  if (stray_acks != strays)
    fail($sformatf("reg_ack rose %0d times with reg_req low after %s (Resets and the register port)", stray_acks - strays, what));
  wait_edge(ready_edge);
  enter_miss(NOWHERE + 48'h3e0);
  reg_expect(A_CONTROL, CONTROL_RESET, "control after a core reset that cut the walk of invalidate-all");
endtask

// Reset the core while the walk of an invalidate-all write runs with its request up
task automatic owed_paid_trial(int into_walk);
  bit [31:0] value;
  bit ok;
  string what;
  what = $sformatf("a core reset %0d cycles after an invalidate-all write was raised, its request up", into_walk);
  note($sformatf("reset: %s", what));
  max_cycles = max_cycles + 600;
  run_owed_loop(what);
  fork
    reg_access(1'b1, A_INVALIDATE, 32'h1, value, ok);
    begin
      wait (reg_req === 1'b1);
      wait_cycles(into_walk);
      core_reset(5);
    end
  join
  if (!ok)
    fail($sformatf("the invalidate-all write was not acknowledged after %s (Resets and the register port)", what));
  wait_edge(ready_edge);
  enter_miss(NOWHERE + 48'h3e4);
  reg_expect(A_INVALIDATE, 32'h0, "invalidate after a core reset that cut its walk");
endtask

task automatic owed_ack_cases();
  note("reset: invalidate-all writes cut by a register reset");
  for (int delay = 0; delay < 4; delay++) begin
    owed_access_trial(1'b0, delay, 2 * (delay % 2));
    owed_access_trial(1'b1, delay, 2 * (1 - delay % 2));
  end
  for (int shift = 0; shift < 2; shift++)
    for (int retire_at = -1; retire_at < 8; retire_at++)
      owed_idle_trial(shift, retire_at);
  for (int phase = 0; phase < OWED_CORE_PHASES; phase++)
    owed_core_trial(phase);
  owed_paid_trial(30);
  owed_paid_trial(60);
  check_counters();
endtask

// Retire a two-micro-op loop every four cycles through an invalidate-all write
// The fill unit waits for the loop, which retires until the cycle in which reg_ack rises. No
// line built from those groups may be valid after the handshake, so the loop must miss.
task automatic ack_purge_trial(int delay);
  bit [47:0] line;
  int stopped_at;
  int prior;
  line = BASE_ACK_LOOP;
  max_cycles = max_cycles + 500;
  enter_miss(line);
  retire_start(line, 8, 0, 0);
  for (int k = 0; k < 80; k++) begin
    retire_plan.push_back(2);
    retire_plan.push_back(0);
    retire_plan.push_back(0);
    retire_plan.push_back(0);
  end
  retire_until_ack = 1;
  wait_cycles(delay);
  reg_write_word(A_INVALIDATE, 32'h1);
  stopped_at = retire_last_cycle;
  if (retire_on || retire_until_ack) begin
    fail($sformatf("bench: the loop did not stop retiring at reg_ack of the invalidate-all write %0d cycles after its start", delay));
    retire_until_ack = 0;
    retire_stop();
    wait_retire_done(20);
  end
  if (real'(stopped_at + 10) * core_period < port_ack_time)
    fail($sformatf("bench: the loop stopped retiring at cycle %0d, more than ten cycles before reg_ack rose", stopped_at));
  note($sformatf("mismatch: invalidate-all %0d cycles into the loop, last group driven at cycle %0d", delay, stopped_at));

  // Look the loop up once the handshake is over
  prior = delivered.exists(line) ? delivered[line] : 0;
  redirect_driven(line);
  wait_cycles(12);
  if ((delivered.exists(line) ? delivered[line] : 0) != prior || last_miss_pc != line) begin
    fail($sformatf("loop line %h hit after the handshake of an invalidate-all write raised %0d cycles into the loop, so a line built from micro-ops retired before reg_ack is valid (Mismatch counts and invalidation)",
                   line, delay));

    // Clear the line, so that the next trial starts from a miss
    enter_miss(NOWHERE + 48'h2c0 + 48'(4 * delay));
    invalidate_all("after a loop line that stayed valid");
  end
  enter_miss(NOWHERE + 48'h2c0 + 48'(4 * delay));
endtask

task automatic ack_purge_cases();
  note("mismatch: invalidate-all while a loop retires until reg_ack rises");
  for (int delay = 5; delay <= 15; delay++)
    ack_purge_trial(delay);
  enter_miss(NOWHERE + 48'h2f0);
  check_counters();
endtask

// Lockstep testbench

`timescale 1ps/1ps

`define LOCKSTEP_PORTS(side) \
    .core_clk           (core_clk), \
    .core_rst_n         (core_rst_n), \
    .reg_clk            (reg_clk), \
    .reg_rst_n          (reg_rst_n), \
    .exe_redirect_valid (exe_redirect_valid), \
    .exe_redirect_pc    (exe_redirect_pc), \
    .pred_fetch_valid   (pred_fetch_valid), \
    .pred_fetch_pc      (pred_fetch_pc), \
    .pred_req_valid     (side``.pred_req_valid), \
    .pred_req_pc        (side``.pred_req_pc), \
    .pred_rsp_valid     (pred_rsp_valid), \
    .pred_rsp_taken     (pred_rsp_taken), \
    .pred_upd_valid     (side``.pred_upd_valid), \
    .pred_upd_count     (side``.pred_upd_count), \
    .dec_valid          (side``.dec_valid), \
    .dec_uop            (side``.dec_uop), \
    .dec_pc             (side``.dec_pc), \
    .dec_next_pc        (side``.dec_next_pc), \
    .dec_first          (side``.dec_first), \
    .dec_last           (side``.dec_last), \
    .dec_mismatch       (side``.dec_mismatch), \
    .dec_miss           (side``.dec_miss), \
    .ret_valid          (ret_valid), \
    .ret_uop            (ret_uop), \
    .ret_pc             (ret_pc), \
    .ret_alt_pc         (ret_alt_pc), \
    .ret_kind           (ret_kind), \
    .ret_taken          (ret_taken), \
    .ret_eoi            (ret_eoi), \
    .reg_req            (reg_req), \
    .reg_write          (reg_write), \
    .reg_addr           (reg_addr), \
    .reg_wdata          (reg_wdata), \
    .reg_ack            (side``.reg_ack), \
    .reg_rdata          (side``.reg_rdata), \
    .scan_en            (scan_en), \
    .scan_in            (scan_in), \
    .scan_out           (side``.scan_out)

`define LOCKSTEP_COMPARE(port) \
    if (reference.port !== current.port) \
      mismatch_found(`"port`", $sformatf("%h", reference.port), $sformatf("%h", current.port));

module lockstep_tb;

  localparam int LANES = 8;
  localparam int SLOTS = 16;
  localparam int CODE = 4096;
  localparam int POOL = 32;
  localparam int TRACE = 16;

  localparam int PLAIN = 0;
  localparam int COND = 1;
  localparam int JUMP = 2;
  localparam int RETURN = 3;
  localparam int INDIRECT = 4;
  localparam int SERIAL = 5;

  typedef struct packed {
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
    logic [8:0]   scan_out;
  } outputs_t;

  // Clocks, resets and shared inputs
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         exe_redirect_valid = 1'b0;
  logic [47:0]  exe_redirect_pc = '0;
  logic         pred_fetch_valid = 1'b0;
  logic [47:0]  pred_fetch_pc = '0;
  logic         pred_rsp_valid = 1'b0;
  logic [2:0]   pred_rsp_taken = '0;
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
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;

  outputs_t reference;
  outputs_t current;

  ref_lowick_lb u_ref (`LOCKSTEP_PORTS(reference));
  lowick_lb u_cur (`LOCKSTEP_PORTS(current));

  // Run settings
  int unsigned seed = 1;
  int cycles = 50000;
  int directed_cycles = 20000;
  int progress_every = 20000;
  int after_mismatch = 40;
  int core_half = 500;
  int reg_half = 2500;
  bit relaxed = 0;

  // Pseudo-random numbers
  bit [63:0] random_state;

  function automatic bit [63:0] next_random();
    bit [63:0] value;
    random_state = random_state + 64'h9e37_79b9_7f4a_7c15;
    value = random_state;
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  function automatic int below(int limit);
    bit [63:0] value;
    value = next_random();
    return (limit <= 1) ? 0 : int'(value[62:32] % limit);
  endfunction

  function automatic bit chance(int per_mille);
    return below(1000) < per_mille;
  endfunction

  // Counts
  longint core_cycle = 0;
  longint reg_cycle = 0;
  int lines_delivered = 0;
  int lines_mismatched = 0;
  int misses = 0;
  int requests = 0;
  int responses = 0;
  int redirects = 0;
  int fetch_offers = 0;
  int core_resets = 0;
  int reg_resets = 0;
  int reg_reads = 0;
  int reg_writes = 0;
  int control_writes = 0;
  int invalidate_alls = 0;
  int counter_clears = 0;
  int counter_reads_high = 0;
  int counter_carries_seen = 0;
  bit [31:0] counter_max = 0;
  bit [31:0] counter_last [5];
  int line_writes = 0;
  int invalidations = 0;
  int invalidations_written_over = 0;
  int invalidations_written_late = 0;
  int takeovers = 0;
  int walks = 0;
  int carries [5];
  int wraps [5];
  int presets = 0;
  bit [31:0] counter_before [5];
  int mismatches = 0;
  longint first_mismatch_cycle = -1;
  bit stop_requested = 0;
  bit failed = 0;

  // Differences between the releases and their cause
  // The include is written from the table of fixed cases. It holds their probe
  // and the forces of the rerun, some of which follow force_decisions.
  bit force_decisions = 0;
`include "lockstep_decisions.svh"

  int decision_differences = 0;
  int case_differences [DECISIONS];
  longint case_last_cycle [DECISIONS];
  longint first_decision_cycle = -1;
  longint last_decision_cycle = -1;
  int fill_differences = 0;
  int fill_episodes = 0;
  longint first_fill_cycle = -1;
  longint last_fill_cycle = -1;
  int port_episodes = 0;
  longint first_port_cycle = -1;
  longint last_port_cycle = -1;
  int untraced = 0;
  int traces_left = 3;
  string cycle_ports = "";
  longint cycle_ports_at = -1;

  // Trace of the last cycles
  typedef struct {
    longint   cycle;
    bit       core_rst_n;
    bit       redirect;
    bit [47:0] redirect_pc;
    bit       rsp;
    bit [2:0] taken;
    bit       fetch;
    bit [47:0] fetch_pc;
    bit [7:0] ret_valid;
    bit       reg_req;
    outputs_t reference;
    outputs_t current;
    bit [DECISIONS-1:0] decisions;
  } trace_t;

  trace_t trace [TRACE];

  // Program of loops
  int code_count = 0;
  bit [47:0] code_pc [CODE];
  int code_uops [CODE];
  int code_kind [CODE];
  int code_special [CODE];
  bit [47:0] code_target [CODE];
  int code_bias [CODE];
  int code_period [CODE];
  int code_visits [CODE];
  int pc_index [bit [47:0]];
  bit [47:0] loop_base [$];
  bit [47:0] directed_base [2];

  // Retire stream
  int walk_index = 0;
  int walk_uop = 0;
  bit walk_dir = 0;
  bit restart_pending = 0;
  int restart_index = 0;
  int retire_full = 600;
  int retire_gap = 100;
  bit lane_noise = 1;

  // Front end and predictor
  bit [47:0] pool [POOL];
  int pool_next = 0;
  int redirect_rate = 10;
  int fetch_rate = 400;
  int drop_rate = 80;
  int flip_rate = 100;
  int spurious_rate = 0;
  int pause_left = 0;
  bit request_before = 0;
  bit [47:0] request_before_pc = '0;
  bit directed = 0;
  int directed_loop = 0;
  int miss_redirect_delay = -1;
  bit [47:0] miss_redirect_pc = '0;

  // Resets
  int core_reset_rate = 20;
  int reg_reset_rate = 60;
  int core_reset_left = 0;
  int reg_reset_left = 0;

  // Register port driver
  typedef enum int {REG_IDLE, REG_REQUEST, REG_RELEASE} reg_state_t;
  reg_state_t reg_state = REG_IDLE;
  int reg_gap = 20;
  int reg_wait = 0;
  int reg_threshold_low = 300;
  bit reg_enable_owed = 0;
  int read_share = 450;
  int invalidate_rate = 20;

  // Clocks
  initial begin
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #777;
    forever #(reg_half) reg_clk = ~reg_clk;
  end

  // Give every micro-op of the program its own value
  function automatic bit [63:0] uop_value(bit [47:0] pc, int index);
    bit [63:0] value;
    value = {pc, 16'(index)} ^ 64'h5851_f42d_4c95_7f2d;
    value = (value ^ (value >> 29)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 32)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 29);
  endfunction

  function automatic bit [2:0] uop_kind(int index, int position);
    bit [63:0] value;
    case (code_kind[index])
      JUMP: return 3'd2;
      SERIAL: if (position == code_special[index]) return 3'd5;
      COND, RETURN, INDIRECT: if (position == code_uops[index] - 1) return 3'(code_kind[index]);
      default: ;
    endcase
    value = uop_value(code_pc[index], position);
    case (value[1:0])
      2'd1: return 3'd6;
      2'd2: return 3'd7;
      default: return 3'd0;
    endcase
  endfunction

  // Build the program
  function automatic int pick_uops();
    int draw;
    draw = below(100);
    if (draw < 55) return 1;
    if (draw < 80) return 2;
    if (draw < 90) return 3;
    if (draw < 95) return 4;
    if (draw < 99) return 5 + below(4);
    return 9 + below(8);
  endfunction

  function automatic void place(bit [47:0] pc, int uops, int kind, bit [47:0] target, int bias, int period, int special);
    int index;
    index = code_count;
    code_pc[index] = pc;
    code_uops[index] = uops;
    code_kind[index] = kind;
    code_target[index] = target;
    code_bias[index] = bias;
    code_period[index] = period;
    code_special[index] = special;
    code_visits[index] = 0;
    pc_index[pc] = index;
    code_count = code_count + 1;
  endfunction

  function automatic bit [47:0] free_base(int set, int length);
    bit [47:0] base;
    bit [63:0] value;
    bit clash;
    do begin
      value = next_random();
      base = {value[47:12], 12'h0} | (48'(below(8)) << 9);
      if (set >= 0) begin
        base[9:5] = {value[9:7], 2'(set)};
        base[4:2] = 3'(set >> 2) ^ base[9:7];
      end else begin
        base[9:2] = value[9:2];
      end
      clash = 0;
      for (int k = 0; k <= length + 1; k++)
        if (pc_index.exists(base + 48'(4 * k)))
          clash = 1;
    end while (clash);
    return base;
  endfunction

  function automatic int set_of(bit [47:0] pc);
    return int'(pc[4:0] ^ pc[9:5]);
  endfunction

  function automatic int pick_bias();
    case (below(6))
      0: return 0;
      1: return 30;
      2: return 970;
      3: return 1000;
      4: return 500;
      default: return 900;
    endcase
  endfunction

  task automatic build_program();
    int loops;
    int length;
    int draw;
    int set;
    int uops;
    bit [47:0] base;
    bit [47:0] pc;
    int lengths [$];

    // Draw the loops with a few shared sets
    loops = 6 + below(10);
    for (int loop = 0; loop < loops; loop++) begin
      length = 2 + below(22);
      set = (loop > 0 && below(3) == 0) ? set_of(loop_base[below(loop)]) : -1;
      base = free_base(set, length);
      loop_base.push_back(base);
      lengths.push_back(length);
      for (int k = 0; k <= length + 1; k++)
        pc_index[base + 48'(4 * k)] = -1;
    end
    foreach (loop_base[loop]) begin
      base = loop_base[loop];
      length = lengths[loop];
      for (int k = 0; k < length; k++) begin
        pc = base + 48'(4 * k);
        draw = below(100);
        if (k == length - 1) begin
          if (below(10) < 7)
            place(pc, 1 + below(2), COND, base, 1000, 2 + below(12), 0);
          else
            place(pc, 1, JUMP, base, 0, 1, 0);
        end else if (draw < 45) begin
          uops = (below(60) == 0) ? SLOTS + 1 + below(4) : pick_uops();
          place(pc, uops, PLAIN, '0, 0, 1, 0);
        end else if (draw < 70) begin
          uops = 1 + below(2);
          if (below(5) == 0)
            place(pc, uops, COND, base, below(2) ? 0 : 300, 1, 0);
          else
            place(pc, uops, COND, base + 48'(4 * (k + 1 + below(length - k))), pick_bias(), 1, 0);
        end else if (draw < 78 && k + 2 < length) begin
          place(pc, 1, JUMP, base + 48'(4 * (k + 2 + below(length - k - 2))), 0, 1, 0);
        end else if (draw < 83) begin
          place(pc, 1 + below(2), RETURN, base, 0, 1, 0);
        end else if (draw < 88) begin
          place(pc, 1 + below(2), INDIRECT, base + 48'(4 * below(length)), 0, 1, 0);
        end else if (draw < 94) begin
          uops = 1 + below(3);
          place(pc, uops, SERIAL, '0, 0, 1, below(uops));
        end else begin
          place(pc, 5 + below(4), PLAIN, '0, 0, 1, 0);
        end
      end
      place(base + 48'(4 * length), 1, JUMP, loop_base[(loop + 1) % loop_base.size()], 0, 1, 0);
    end

    // Add two one-line loops on one set whose branch exit leads back to the start
    // The branch falls through when retired, so a taken prediction mismatches
    // at branch 0 and the lookup of the exit hits the same line again.
    for (int loop = 0; loop < 2; loop++) begin
      base = free_base((loop == 0) ? below(32) : set_of(directed_base[0]), 4);
      directed_base[loop] = base;
      place(base, 1 + below(3), PLAIN, '0, 0, 1, 0);
      place(base + 48'd4, 1, COND, base, 0, 1, 0);
      place(base + 48'd8, 1 + below(2), PLAIN, '0, 0, 1, 0);
      place(base + 48'd12, 1, JUMP, base, 0, 1, 0);
    end
    $display("lockstep: program of %0d loops and %0d instructions, directed loops at %h and %h (set %0d)",
             loop_base.size(), code_count, directed_base[0], directed_base[1], set_of(directed_base[0]));
  endtask

  function automatic bit program_pc(bit [47:0] pc);
    return pc_index.exists(pc) && pc_index[pc] >= 0;
  endfunction

  function automatic bit [47:0] random_program_pc();
    return code_pc[below(code_count)];
  endfunction

  function automatic bit [47:0] next_pc(int index, bit dir);
    case (code_kind[index])
      COND: return dir ? code_target[index] : code_pc[index] + 48'd4;
      JUMP, RETURN, INDIRECT: return code_target[index];
      default: return code_pc[index] + 48'd4;
    endcase
  endfunction

  function automatic bit retired_dir(int index);
    if (code_period[index] > 1)
      return (code_visits[index] % code_period[index]) != code_period[index] - 1;
    return chance(code_bias[index]);
  endfunction

  // Predict the directions of a line from the branches' usual outcomes
  function automatic bit [2:0] usual_dirs(bit [47:0] pc);
    bit [2:0] dirs;
    int slots;
    int branches;
    int index;
    bit dir;
    dirs = 3'(next_random());
    slots = 0;
    branches = 0;
    for (int guard = 0; guard < 64 && program_pc(pc); guard++) begin
      index = pc_index[pc];
      if (code_kind[index] == JUMP) begin
        if (slots > 0)
          break;
        pc = code_target[index];
        continue;
      end
      if (slots + code_uops[index] > SLOTS)
        break;
      slots = slots + code_uops[index];
      if (code_kind[index] == COND) begin
        dir = (code_period[index] > 1) ? 1'b1 : (code_bias[index] >= 500);
        dirs[branches] = dir;
        branches = branches + 1;
        if (branches == 3)
          break;
      end else if (code_kind[index] != PLAIN) begin
        break;
      end
      pc = next_pc(index, dir);
    end
    return dirs;
  endfunction

  function automatic void remember(bit [47:0] pc);
    pool[pool_next] = pc;
    pool_next = (pool_next + 1) % POOL;
  endfunction

  function automatic bit [47:0] pick_target();
    bit [63:0] noise;
    int draw;
    draw = below(100);
    noise = next_random();
    if (directed)
      return (draw < 80) ? directed_base[directed_loop] : directed_base[1 - directed_loop];
    if (draw < 35) return loop_base[below(loop_base.size())];
    if (draw < 60) return pool[below(POOL)];
    if (draw < 80) return random_program_pc();
    if (draw < 92) return code_pc[walk_index];
    return {noise[47:2], 2'b00};
  endfunction

  // Follow a redirect at the next instruction boundary, as the core would
  function automatic void steer_retire(bit [47:0] pc);
    if (program_pc(pc)) begin
      restart_pending = 1;
      restart_index = pc_index[pc];
    end
  endfunction

  // Drive one retire group along the program
  function automatic void drive_retire();
    int lanes;
    int size;
    int index;
    bit [63:0] noise;
    lanes = 0;
    size = 0;
    if (!chance(retire_gap))
      size = chance(retire_full) ? LANES : 1 + below(LANES);
    while (lanes < size) begin
      if (walk_uop == 0 && restart_pending) begin
        walk_index = restart_index;
        restart_pending = 0;
        walk_dir = retired_dir(walk_index);
      end
      index = walk_index;
      noise = next_random();
      ret_uop[64 * lanes +: 64] = uop_value(code_pc[index], walk_uop);
      ret_pc[48 * lanes +: 48] = code_pc[index];
      ret_kind[3 * lanes +: 3] = uop_kind(index, walk_uop);
      ret_eoi[lanes] = (walk_uop == code_uops[index] - 1);
      if (code_kind[index] == COND && walk_uop == code_uops[index] - 1) begin
        ret_taken[lanes] = walk_dir;
        ret_alt_pc[48 * lanes +: 48] = next_pc(index, ~walk_dir);
      end else begin
        ret_taken[lanes] = lane_noise & noise[0];
        ret_alt_pc[48 * lanes +: 48] = lane_noise ? noise[63:16] : '0;
      end
      lanes = lanes + 1;
      walk_uop = walk_uop + 1;
      if (walk_uop == code_uops[index]) begin
        walk_uop = 0;
        if (code_kind[index] == COND)
          code_visits[index] = code_visits[index] + 1;
        walk_index = pc_index[next_pc(index, walk_dir)];
        walk_dir = retired_dir(walk_index);
        if (code_kind[index] != PLAIN && code_kind[index] != COND)
          remember(code_pc[walk_index]);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      ret_valid[lane] = (lane < lanes);
      if (lane >= lanes) begin
        noise = lane_noise ? next_random() : '0;
        ret_uop[64 * lane +: 64] = noise;
        ret_pc[48 * lane +: 48] = noise[47:0];
        ret_alt_pc[48 * lane +: 48] = noise[63:16];
        ret_kind[3 * lane +: 3] = noise[2:0];
        ret_taken[lane] = noise[3];
        ret_eoi[lane] = noise[4];
      end
    end
  endfunction

  // Answer the request of the cycle before
  function automatic void drive_predictor();
    bit [63:0] noise;
    bit [2:0] dirs;
    int flip;
    noise = next_random();
    if (pause_left == 0 && chance(2))
      pause_left = 1 + below(30);
    if (request_before && pause_left == 0 && !chance(drop_rate)) begin
      dirs = usual_dirs(request_before_pc);
      flip = below(3);
      if (directed && chance(900))
        dirs = 3'b111;
      else if (chance(flip_rate))
        dirs[flip] = ~dirs[flip];
      pred_rsp_valid = 1'b1;
      pred_rsp_taken = dirs;
      responses = responses + 1;
    end else begin
      pred_rsp_valid = !request_before && chance(spurious_rate);
      pred_rsp_taken = noise[2:0];
    end
    if (pause_left > 0)
      pause_left = pause_left - 1;
  endfunction

  function automatic void drive_front_end();
    bit [63:0] noise;
    int draw;
    noise = next_random();
    draw = below(100);
    pred_fetch_valid = chance(fetch_rate);
    if (directed)
      pred_fetch_pc = (draw < 85) ? directed_base[directed_loop] : pool[below(POOL)];
    else if (draw < 45)
      pred_fetch_pc = pool[below(POOL)];
    else if (draw < 70)
      pred_fetch_pc = code_pc[walk_index];
    else if (draw < 80)
      pred_fetch_pc = loop_base[below(loop_base.size())];
    else if (draw < 90)
      pred_fetch_pc = random_program_pc();
    else
      pred_fetch_pc = noise[47:0];
    if (pred_fetch_valid)
      fetch_offers = fetch_offers + 1;
  endfunction

  function automatic void drive_redirect();
    bit [47:0] pc;
    bit [63:0] noise;
    noise = next_random();
    exe_redirect_valid = 1'b0;
    exe_redirect_pc = noise[47:0];
    if (miss_redirect_delay == 0 || chance(redirect_rate)) begin
      pc = (miss_redirect_delay == 0) ? miss_redirect_pc : pick_target();
      exe_redirect_valid = 1'b1;
      exe_redirect_pc = pc;
      redirects = redirects + 1;
      remember(pc);
      steer_retire(pc);
      miss_redirect_delay = -1;
    end else if (miss_redirect_delay > 0) begin
      miss_redirect_delay = miss_redirect_delay - 1;
    end
  endfunction

  // Note what the reference showed this cycle
  function automatic void observe();
    if (reference.dec_first && reference.dec_valid != 0) begin
      lines_delivered = lines_delivered + 1;
      remember(reference.dec_next_pc);
      if (reference.dec_mismatch)
        lines_mismatched = lines_mismatched + 1;
    end
    if (reference.dec_miss) begin
      misses = misses + 1;
      remember(reference.dec_next_pc);
      if (miss_redirect_delay < 0 && chance(300)) begin
        miss_redirect_delay = below(24);
        miss_redirect_pc = reference.dec_next_pc;
      end
    end
    if (reference.pred_req_valid)
      requests = requests + 1;
    request_before = reference.pred_req_valid;
    request_before_pc = reference.pred_req_pc;
  endfunction

  // Count internal events of the reference, whose RTL is frozen at its commit
  function automatic void count_reference();
    if (u_ref.line_done)
      line_writes = line_writes + 1;
    if (u_ref.invalidate)
      invalidations = invalidations + 1;
    if (u_ref.u_ctrl.s2_hit && pred_rsp_valid && u_ref.u_ctrl.mismatch && u_ref.u_ctrl.count_over
        && u_ref.u_ctrl.rewritten && !exe_redirect_valid)
      invalidations_written_over = invalidations_written_over + 1;
    if (u_ref.u_ctrl.invalidate && !exe_redirect_valid && u_ref.u_ctrl.rewritten_late)
      invalidations_written_late = invalidations_written_late + 1;
    if (u_ref.tag_lookup && u_ref.tag_probe && u_ref.hit)
      takeovers = takeovers + 1;
    if (u_ref.u_ctrl.clear_all_start)
      walks = walks + 1;
    count_carries(0, u_ref.u_ctrl.g_counter[0].value);
    count_carries(1, u_ref.u_ctrl.g_counter[1].value);
    count_carries(2, u_ref.u_ctrl.g_counter[2].value);
    count_carries(3, u_ref.u_ctrl.g_counter[3].value);
    count_carries(4, u_ref.u_ctrl.g_counter[4].value);
  endfunction

  // Count the carries out of bit 3 and the wraps past bit 31 of each counter
  function automatic void count_carries(int index, bit [31:0] value);
    bit [31:0] previous;
    previous = counter_before[index];
    if (value != previous && value - previous <= 3 && value[31:4] != previous[31:4]) begin
      carries[index] = carries[index] + 1;
      if (value < previous)
        wraps[index] = wraps[index] + 1;
    end
    counter_before[index] = value;
  endfunction

`ifdef LOCKSTEP_PRESET
  // Place every counter of both blocks near the wrap
  // The register map can only clear a counter, so the value is deposited in
  // both blocks at once. The low four bits are zero, so that the current RTL's
  // high part increment is formed again before the first carry.
  task automatic preset_counters();
    bit [31:0] value;
    @(negedge core_clk);
    value = 32'hffff_ff00 | (32'(below(12)) << 4);
    u_ref.u_ctrl.g_counter[0].value = value;
    u_cur.u_ctrl.g_counter[0].value = value;
    u_ref.u_ctrl.g_counter[1].value = value;
    u_cur.u_ctrl.g_counter[1].value = value;
    u_ref.u_ctrl.g_counter[2].value = value;
    u_cur.u_ctrl.g_counter[2].value = value;
    u_ref.u_ctrl.g_counter[3].value = value;
    u_cur.u_ctrl.g_counter[3].value = value;
    u_ref.u_ctrl.g_counter[4].value = value;
    u_cur.u_ctrl.g_counter[4].value = value;
    for (int index = 0; index < 5; index++)
      counter_before[index] = value;
    presets = presets + 1;
  endtask
`endif

  // Compare and report
  // Gather the ports that differ in this core cycle
  function automatic void mismatch_found(string port, string reference_value, string current_value);
    mismatches = mismatches + 1;
    if (cycle_ports_at != core_cycle) begin
      cycle_ports = "";
      cycle_ports_at = core_cycle;
    end
    if (reference_value.len() > 16)
      cycle_ports = {cycle_ports, " ", port};
    else
      cycle_ports = {cycle_ports, " ", port, " (", reference_value, " ", current_value, ")"};
  endfunction

  // Name the fixed cases of a mask
  function automatic string case_names(bit [DECISIONS-1:0] mask);
    string names;
    names = "";
    for (int index = 0; index < DECISIONS; index++) begin
      if (mask[index] && names != "")
        names = {names, " "};
      if (mask[index])
        names = {names, decision_name(index)};
    end
    return names;
  endfunction

  // Say when each fixed case last differed
  function automatic string case_history();
    string text;
    text = "";
    for (int index = 0; index < DECISIONS; index++)
      if (case_last_cycle[index] >= 0)
        text = {text, $sformatf(", %s last at cycle %0d (%0d before)", decision_name(index), case_last_cycle[index],
                                core_cycle - case_last_cycle[index])};
    return text;
  endfunction

  // Fail a difference that no decision difference came before
  function automatic void untraced_difference(string what);
    untraced = untraced + 1;
    $error("lockstep: %s differs at core cycle %0d (reg cycle %0d) with no decision difference of a fixed case before it",
           what, core_cycle, reg_cycle);
    if (first_mismatch_cycle < 0) begin
      first_mismatch_cycle = core_cycle;
      failed = 1;
      print_trace();
    end
  endfunction

  // Report each run of cycles in which the ports differ
  function automatic void note_port_difference();
    if (last_port_cycle == core_cycle)
      return;
    if (last_port_cycle < core_cycle - 1) begin
      port_episodes = port_episodes + 1;
      if (first_port_cycle < 0)
        first_port_cycle = core_cycle;
      if (last_decision_cycle < 0) begin
        untraced_difference($sformatf("port%s", cycle_ports));
      end else begin
        $display("lockstep: difference %0d at core cycle %0d:%s; fill outputs last differed at cycle %0d%s",
                 port_episodes, core_cycle, cycle_ports, last_fill_cycle, case_history());
        if (traces_left > 0) begin
          traces_left = traces_left - 1;
          print_trace();
        end
      end
    end
    last_port_cycle = core_cycle;
  endfunction

  // Compare the decisions of the fixed cases and the line write of both fill units
  function automatic void probe_fill();
    bit fill_differs;
    bit [DECISIONS-1:0] differ;
    differ = decisions_differ();
    if (differ != 0) begin
      decision_differences = decision_differences + 1;
      for (int index = 0; index < DECISIONS; index++) begin
        if (differ[index]) begin
          case_differences[index] = case_differences[index] + 1;
          case_last_cycle[index] = core_cycle;
        end
      end
      if (first_decision_cycle < 0) begin
        first_decision_cycle = core_cycle;
        $display("lockstep: first decision difference at core cycle %0d: %s", core_cycle, case_names(differ));
      end
      last_decision_cycle = core_cycle;
    end
    fill_differs = u_ref.line_valid !== u_cur.line_valid || u_ref.line_pc !== u_cur.line_pc
                   || u_ref.line_uop !== u_cur.line_uop || u_ref.line_meta !== u_cur.line_meta
                   || u_ref.line_drop !== u_cur.line_drop;
    if (!fill_differs)
      return;
    fill_differences = fill_differences + 1;
    if (last_fill_cycle < core_cycle - 1) begin
      fill_episodes = fill_episodes + 1;
      if (first_fill_cycle < 0) begin
        first_fill_cycle = core_cycle;
        if (last_decision_cycle >= 0)
          $display("lockstep: fill outputs first differ at core cycle %0d%s",
                   core_cycle, case_history());
      end
      if (last_decision_cycle < 0)
        untraced_difference("fill unit line write");
    end
    last_fill_cycle = core_cycle;
  endfunction

  function automatic bit [31:0] fold(bit [511:0] value);
    bit [31:0] result;
    result = '0;
    for (int part = 0; part < 16; part++)
      result = result ^ value[32 * part +: 32];
    return result;
  endfunction

  function automatic string side_text(outputs_t side);
    return $sformatf("req %b %h upd %b %0d dec %h pc %h next %h f%b l%b m%b x%b uop#%h ack %b %h",
                     side.pred_req_valid, side.pred_req_pc, side.pred_upd_valid, side.pred_upd_count,
                     side.dec_valid, side.dec_pc, side.dec_next_pc, side.dec_first, side.dec_last,
                     side.dec_mismatch, side.dec_miss, fold(side.dec_uop), side.reg_ack, side.reg_rdata);
  endfunction

  function automatic void print_trace();
    trace_t entry;
    $display("lockstep: trace of the cycles up to the first difference (inputs of the cycle, then outputs)");
    for (int back = TRACE - 1; back >= 0; back--) begin
      if (core_cycle < back)
        continue;
      entry = trace[(core_cycle - back) % TRACE];
      if (entry.cycle != core_cycle - back)
        continue;
      $display("  cycle %0d: rst_n %b redirect %b %h rsp %b %b fetch %b %h ret %h reg_req %b",
               entry.cycle, entry.core_rst_n, entry.redirect, entry.redirect_pc, entry.rsp, entry.taken,
               entry.fetch, entry.fetch_pc, entry.ret_valid, entry.reg_req);
      $display("    reference %s", side_text(entry.reference));
      $display("    current   %s", side_text(entry.current));
      if (entry.decisions != 0)
        $display("    decisions that differ: %s", case_names(entry.decisions));
    end
  endfunction

  function automatic void compare_outputs();
    outputs_t masked_reference;
    outputs_t masked_current;
    masked_reference = reference;
    masked_current = current;

    // Drop the don't-care values in a relaxed run
    if (relaxed) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!reference.dec_valid[lane]) masked_reference.dec_uop[64 * lane +: 64] = '0;
        if (!current.dec_valid[lane]) masked_current.dec_uop[64 * lane +: 64] = '0;
      end
      if (reference.dec_valid == 0 && !reference.dec_miss) begin
        masked_reference.dec_pc = '0;
        masked_reference.dec_next_pc = '0;
      end
      if (current.dec_valid == 0 && !current.dec_miss) begin
        masked_current.dec_pc = '0;
        masked_current.dec_next_pc = '0;
      end
      if (!reference.pred_req_valid) masked_reference.pred_req_pc = '0;
      if (!current.pred_req_valid) masked_current.pred_req_pc = '0;
      if (!reference.pred_upd_valid) masked_reference.pred_upd_count = '0;
      if (!current.pred_upd_valid) masked_current.pred_upd_count = '0;
      if (!reference.reg_ack) masked_reference.reg_rdata = '0;
      if (!current.reg_ack) masked_current.reg_rdata = '0;
    end
    if (masked_reference !== masked_current) begin
      compare_ports(masked_reference, masked_current);
      note_port_difference();
    end
  endfunction

  function automatic void compare_ports(outputs_t reference, outputs_t current);
    `LOCKSTEP_COMPARE(pred_req_valid)
    `LOCKSTEP_COMPARE(pred_req_pc)
    `LOCKSTEP_COMPARE(pred_upd_valid)
    `LOCKSTEP_COMPARE(pred_upd_count)
    `LOCKSTEP_COMPARE(dec_valid)
    `LOCKSTEP_COMPARE(dec_uop)
    `LOCKSTEP_COMPARE(dec_pc)
    `LOCKSTEP_COMPARE(dec_next_pc)
    `LOCKSTEP_COMPARE(dec_first)
    `LOCKSTEP_COMPARE(dec_last)
    `LOCKSTEP_COMPARE(dec_mismatch)
    `LOCKSTEP_COMPARE(dec_miss)
    `LOCKSTEP_COMPARE(reg_ack)
    `LOCKSTEP_COMPARE(reg_rdata)
    `LOCKSTEP_COMPARE(scan_out)
  endfunction

  // Start and end core resets
  function automatic void drive_core_reset();
    if (core_reset_left > 0) begin
      core_reset_left = core_reset_left - 1;
      core_rst_n = (core_reset_left == 0);
    end else if (below(100000) < core_reset_rate) begin
      core_reset_left = 4 + below(9);
      core_rst_n = 1'b0;
      core_resets = core_resets + 1;
    end
  endfunction

  // Compare and observe in the middle of each cycle
  // The inputs change 1 ps after the rising edge, so the falling edge sees the
  // inputs and outputs of one cycle.
  always @(negedge core_clk) begin
    probe_fill();
    compare_outputs();
    trace[core_cycle % TRACE].cycle = core_cycle;
    trace[core_cycle % TRACE].core_rst_n = core_rst_n;
    trace[core_cycle % TRACE].redirect = exe_redirect_valid;
    trace[core_cycle % TRACE].redirect_pc = exe_redirect_pc;
    trace[core_cycle % TRACE].rsp = pred_rsp_valid;
    trace[core_cycle % TRACE].taken = pred_rsp_taken;
    trace[core_cycle % TRACE].fetch = pred_fetch_valid;
    trace[core_cycle % TRACE].fetch_pc = pred_fetch_pc;
    trace[core_cycle % TRACE].ret_valid = ret_valid;
    trace[core_cycle % TRACE].reg_req = reg_req;
    trace[core_cycle % TRACE].reference = reference;
    trace[core_cycle % TRACE].current = current;
    trace[core_cycle % TRACE].decisions = decisions_differ();
    count_reference();
    observe();
  end

  // Drive the next cycle just after the rising edge
  always @(posedge core_clk) begin
    #1;
    core_cycle = core_cycle + 1;
    if (core_cycle > 40) begin
      drive_core_reset();
      drive_redirect();
      drive_predictor();
      drive_front_end();
      drive_retire();
    end
    scan_in = 9'(next_random());
  end

  // Register side
  task automatic finish_transfer();
    bit [31:0] value;
    int index;
    if (reg_write) begin
      reg_writes = reg_writes + 1;
      return;
    end
    reg_reads = reg_reads + 1;
    value = reference.reg_rdata;
    if (reg_addr >= 4 && reg_addr <= 8) begin
      index = int'(reg_addr) - 4;
      if (value > 15)
        counter_reads_high = counter_reads_high + 1;
      if (value[31:4] != counter_last[index][31:4] && value > counter_last[index])
        counter_carries_seen = counter_carries_seen + 1;
      counter_last[index] = value;
      if (value > counter_max)
        counter_max = value;
    end
  endtask

  task automatic start_transfer();
    bit [31:0] data;
    int draw;
    data = 32'(next_random());
    draw = below(1000);
    reg_write = 1'b1;
    if (reg_enable_owed) begin
      reg_addr = 4'd0;
      data[1:0] = 2'b11;
      data[3:2] = chance(reg_threshold_low) ? 2'(below(2)) : 2'(below(4));
      reg_enable_owed = 0;
      control_writes = control_writes + 1;
    end else if (draw < invalidate_rate) begin
      reg_addr = 4'd1;
      data[0] = 1'b1;
      invalidate_alls = invalidate_alls + 1;
    end else if (draw < invalidate_rate + read_share) begin
      reg_write = 1'b0;
      reg_addr = (below(3) == 0) ? 4'(below(16)) : 4'(4 + below(5));
    end else if (draw < invalidate_rate + read_share + 200) begin
      reg_addr = 4'd0;
      data[3:2] = chance(reg_threshold_low) ? 2'(below(2)) : 2'(below(4));
      data[0] = !chance(directed ? 0 : 40);
      data[1] = !chance(directed ? 0 : 60);
      reg_enable_owed = !(data[0] && data[1]);
      control_writes = control_writes + 1;
    end else if (draw < invalidate_rate + read_share + 330) begin
      reg_addr = 4'(4 + below(5));
      counter_clears = counter_clears + 1;
    end else begin
      reg_addr = 4'(below(16));
      if (reg_addr == 4'd1)
        data[0] = 1'b0;
      if (reg_addr == 4'd0)
        reg_addr = 4'd3;
    end
    reg_wdata = data;
    reg_req = 1'b1;
    reg_state = REG_REQUEST;
    reg_wait = 0;
  endtask

  always @(posedge reg_clk) begin
    #1;
    reg_cycle = reg_cycle + 1;
    if (reg_reset_left > 0) begin
      reg_reset_left = reg_reset_left - 1;
      reg_rst_n = (reg_reset_left == 0);
    end else if (reg_cycle > 10 && below(100000) < reg_reset_rate) begin
      reg_reset_left = 4 + below(5);
      reg_rst_n = 1'b0;
      reg_resets = reg_resets + 1;
    end

    // Drop a transfer that a register reset cuts off
    if (!reg_rst_n && reg_state != REG_IDLE) begin
      reg_req = 1'b0;
      reg_state = REG_IDLE;
      reg_gap = 8;
    end
    reg_wait = reg_wait + 1;
    if (reg_wait > 4000 && !failed) begin
      $error("lockstep: register transfer at address %0d not finished after %0d reg cycles (core cycle %0d)",
             reg_addr, reg_wait, core_cycle);
      failed = 1;
      stop_requested = 1;
    end
    case (reg_state)
      REG_IDLE: begin
        reg_wait = 0;
        if (reg_gap > 0) begin
          reg_gap = reg_gap - 1;
          if (below(4) == 0) begin
            reg_write = 1'(next_random());
            reg_addr = 4'(next_random());
            reg_wdata = 32'(next_random());
          end
        end else if (reg_rst_n && reference.reg_ack == 1'b0 && core_cycle > 60) begin
          start_transfer();
        end
      end
      REG_REQUEST: begin
        if (reference.reg_ack) begin
          finish_transfer();
          reg_req = 1'b0;
          reg_state = REG_RELEASE;
        end
      end
      default: begin
        if (!reference.reg_ack) begin
          reg_state = REG_IDLE;
          reg_gap = below(directed ? 12 : 40);
        end
      end
    endcase
  end

  // Compare the register outputs on the register clock too
  always @(negedge reg_clk) begin
    if (reference.reg_ack !== current.reg_ack || reference.reg_rdata !== current.reg_rdata)
      compare_outputs();
  end

  // Settings of one seed
  task automatic draw_settings();
    retire_full = 200 + below(800);
    retire_gap = below(400);
    lane_noise = below(4) != 0;
    redirect_rate = 2 + below(30);
    fetch_rate = below(4) == 0 ? 0 : 100 + below(900);
    drop_rate = below(250);
    flip_rate = below(300);
    spurious_rate = below(3) == 0 ? below(200) : 0;
    core_reset_rate = below(4) == 0 ? 0 : 5 + below(25);
    reg_reset_rate = below(4) == 0 ? 0 : 20 + below(80);
    reg_threshold_low = 200 + below(700);
    invalidate_rate = 10 + below(60);
    $display("lockstep: settings full %0d gap %0d noise %0d redirect %0d fetch %0d drop %0d flip %0d spurious %0d threshold_low %0d invalidate %0d (per mille), core_reset %0d reg_reset %0d (per 100,000 cycles)",
             retire_full, retire_gap, lane_noise, redirect_rate, fetch_rate, drop_rate, flip_rate,
             spurious_rate, reg_threshold_low, invalidate_rate, core_reset_rate, reg_reset_rate);
  endtask

  // Directed phase on the two one-line loops
  task automatic set_directed(int loop, int threshold);
    directed = 1;
    directed_loop = loop;
    retire_full = 1000;
    retire_gap = 0;
    redirect_rate = 4;
    fetch_rate = 800;
    drop_rate = 20;
    flip_rate = 0;
    spurious_rate = 0;
    core_reset_rate = 0;
    reg_reset_rate = 0;
    reg_threshold_low = (threshold <= 1) ? 1000 : 0;
    read_share = 600;
    invalidate_rate = 40;
    reg_enable_owed = 1;
    steer_retire(directed_base[loop]);
  endtask

  function automatic void progress(string phase);
    $display("lockstep: %s cycle %0d: lines written %0d, hits %0d, mismatching lines %0d, misses %0d, invalidations %0d (%0d and %0d written over at the tag read and after it), takeovers %0d, invalidate-all %0d, resets %0d core %0d reg, register transfers %0d read %0d write, counter reads above 15 %0d, differences %0d",
             phase, core_cycle, line_writes, lines_delivered, lines_mismatched, misses, invalidations,
             invalidations_written_over, invalidations_written_late, takeovers, walks, core_resets, reg_resets, reg_reads, reg_writes,
             counter_reads_high, mismatches);
  endfunction

  task automatic run_cycles(string phase, int count);
    for (int step = 0; step < count && !stop_requested; step++) begin
      @(posedge core_clk);
      if (core_cycle % progress_every == 0)
        progress(phase);
      if (first_mismatch_cycle >= 0 && core_cycle > first_mismatch_cycle + after_mismatch)
        stop_requested = 1;
    end
  endtask

  initial begin
    int round;
    string masking;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("directed=%d", directed_cycles));
    void'($value$plusargs("progress=%d", progress_every));
    relaxed = $test$plusargs("relaxed");
    force_decisions = $test$plusargs("force_decisions");
    for (int index = 0; index < DECISIONS; index++) begin
      case_differences[index] = 0;
      case_last_cycle[index] = -1;
      if (force_decisions)
        $display("lockstep: fixed case %s decided by %s, forced to the reference's", decision_name(index),
                 decision_nets(index));
      else
        $display("lockstep: fixed case %s decided by %s", decision_name(index), decision_nets(index));
    end
    if (force_decisions)
      force_all_decisions();
    random_state = {32'h1ce4_e5b9, seed};
    reg_half = 2300 + 2 * below(200) + 1;
    masking = relaxed ? ", don't-care values masked" : "";
    $display("lockstep: seed %0d, %0d random and %0d directed core cycles, reg_clk half period %0d ps%s",
             seed, cycles, directed_cycles, reg_half, masking);
    build_program();
    for (int index = 0; index < POOL; index++)
      remember(loop_base[index % loop_base.size()]);
    walk_index = pc_index[loop_base[0]];
    walk_dir = retired_dir(walk_index);
    draw_settings();

    // Release both resets, the register domain first
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;

    // Random traffic
    run_cycles("random", cycles);
    progress("random");

    // Invalidation against a rewrite of the same way, in rounds of each threshold
    round = 0;
    while (!stop_requested && round * 2500 < directed_cycles) begin
      set_directed(round % 2, (round / 2) % 3);
`ifdef LOCKSTEP_PRESET
      preset_counters();
`endif
      run_cycles("directed", 2500);
      round = round + 1;
    end
    progress("directed");

    // Let the last transfers and lines settle
    directed = 0;
    redirect_rate = 0;
    fetch_rate = 0;
    retire_gap = 1000;
    run_cycles("drain", 400);
    progress("end");
    $display("lockstep: counters read %0d times above 15, %0d reads past a carry of bit 3, largest value %0d; %0d control writes, %0d clears, %0d invalidate-all writes, %0d redirects, %0d fetch offers, %0d requests, %0d responses",
             counter_reads_high, counter_carries_seen, counter_max, control_writes, counter_clears, invalidate_alls,
             redirects, fetch_offers, requests, responses);
    $display("lockstep: reference counters carried out of bit 3 %0d %0d %0d %0d %0d times and wrapped %0d %0d %0d %0d %0d times (hits, misses, mismatches, fills, drops), %0d presets near the wrap",
             carries[0], carries[1], carries[2], carries[3], carries[4],
             wraps[0], wraps[1], wraps[2], wraps[3], wraps[4], presets);
    $display("lockstep: counts cycles=%0d reg_cycles=%0d lines_written=%0d hits=%0d mismatching_lines=%0d misses=%0d invalidations=%0d invalidations_written_over=%0d invalidations_written_late=%0d takeovers=%0d invalidate_all=%0d core_resets=%0d reg_resets=%0d register_reads=%0d register_writes=%0d counter_reads_above_15=%0d counter_carries=%0d counter_wraps=%0d differences=%0d",
             core_cycle, reg_cycle, line_writes, lines_delivered, lines_mismatched, misses, invalidations,
             invalidations_written_over, invalidations_written_late, takeovers, walks, core_resets, reg_resets,
             reg_reads, reg_writes, counter_reads_high, carries.sum(), wraps.sum(), mismatches);
    for (int index = 0; index < DECISIONS; index++)
      $display("lockstep: fixed case %s differed in %0d cycles", decision_name(index), case_differences[index]);
    $display("lockstep: release counts decision_differences=%0d first_decision=%0d fill_differences=%0d fill_episodes=%0d first_fill=%0d port_episodes=%0d first_port=%0d untraced=%0d",
             decision_differences, first_decision_cycle, fill_differences, fill_episodes, first_fill_cycle,
             port_episodes, first_port_cycle, untraced);
    if (failed) begin
      $display("lockstep: first untraced difference at core cycle %0d", first_mismatch_cycle);
      $display("LOCKSTEP FAIL");
    end else if (port_episodes > 0 || fill_episodes > 0) begin
      $display("lockstep: %0d port and %0d fill output differences, each after a decision difference of a fixed case",
               port_episodes, fill_episodes);
      $display("LOCKSTEP TRACED");
    end else begin
      $display("lockstep: %0d core cycles and %0d reg cycles, no port differed", core_cycle, reg_cycle);
      $display("LOCKSTEP PASS");
    end
    $finish;
  end

endmodule

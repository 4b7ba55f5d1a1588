// Fill unit armed state beside the mutant's

// At every edge armed_mutant takes the next state that the mutant gives
// armed, computed from this unit's registers and inputs. While the two agree,
// a mutant unit that starts alike stays in the same state as this one, so
// agreement at every step after reset proves the mutant equal. The induction
// also needs the unit's rule that an idle unit is never armed. The outputs are
// left open, which keeps the proof to the cone of armed.
module lb_armed_idle (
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
  input  logic         line_done
);

  localparam logic [1:0] MODE_IDLE = 2'd0;

  logic       clk;
  logic [1:0] step;
  logic       armed_mutant;
  logic       restart_mutant;

  lb_prover_clock u_clock (
    .clk  (clk),
    .step (step)
  );

  lb_fill_proof u_proof (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ret_valid  (ret_valid),
    .ret_uop    (ret_uop),
    .ret_pc     (ret_pc),
    .ret_alt_pc (ret_alt_pc),
    .ret_kind   (ret_kind),
    .ret_taken  (ret_taken),
    .ret_eoi    (ret_eoi),
    .accept     (accept),
    .enable     (enable),
    .build      (build),
    .flush      (flush),
    .purge      (purge),
    .start_load (start_load),
    .start_pc   (start_pc),
    .line_valid (),
    .line_pc    (),
    .line_uop   (),
    .line_meta  (),
    .line_done  (line_done)
  );

  // Take the mutant's restart branch, with the mode test stuck at 1
  assign restart_mutant = u_proof.u_fill.load_taken
                        | ((~enable | flush | (~u_proof.u_fill.building & (~u_proof.u_fill.armed | u_proof.u_fill.armed_left))) & 1'b1);

  // Follow the mutant's armed from the unit's state
  always_ff @(posedge clk) begin
    if (rst) begin
      armed_mutant <= 1'b0;
    end else if (purge) begin
      armed_mutant <= u_proof.u_fill.load_taken | (u_proof.u_fill.mode != MODE_IDLE);
    end else if (restart_mutant) begin
      armed_mutant <= u_proof.u_fill.load_taken;
    end else if (u_proof.u_fill.orphan & u_proof.u_fill.jump_only) begin
      armed_mutant <= u_proof.u_fill.armed;
    end else if (u_proof.u_fill.seek_carry) begin
      armed_mutant <= 1'b0;
    end else if (u_proof.u_fill.head_on & u_proof.u_fill.any_valid) begin
      armed_mutant <= u_proof.u_fill.armed & ~u_proof.u_fill.armed_left;
    end else begin
      armed_mutant <= u_proof.u_fill.armed;
    end
  end

  // Reset through the first clock edge
  always_comb begin
    if (step <= 2'd1) begin
      assume (rst);
    end
  end

  // Compare after reset, with the idle rule that the induction needs
  always_comb begin
    if (step >= 2'd2) begin
      assert (armed_mutant == u_proof.u_fill.armed);
      assert (!((u_proof.u_fill.mode == MODE_IDLE) && u_proof.u_fill.armed));
    end
  end

endmodule

// Fill unit line placement beside the mutant's

// The mutant inverts free_buffer[~head_buffer] in the choice of the next
// line's buffer. Its choice and its store decision are computed here from
// this unit's signals, at every group that places a line. The store decision
// may differ only while a finished line waits in a buffer or a line waits for
// its exit, which is Line write (a). The buffer alone may differ otherwise,
// and that is not checked here. The outputs are left open, which keeps the
// proof to the placement cone.
module lb_next_buffer (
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

  logic       clk;
  logic [1:0] step;
  logic       head_mutant;
  logic       buffer_mutant;
  logic       stored_mutant;
  logic       placing;
  logic       waiting;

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

  // Place the next line as the mutant does
  always_comb begin
    head_mutant = ~u_proof.u_fill.next_carried
                & ((~u_proof.u_fill.head_stored & u_proof.u_fill.free_buffer[~u_proof.u_fill.head_buffer])
                 | (~u_proof.u_fill.next_fits[~u_proof.u_fill.head_buffer] & u_proof.u_fill.head_fits));
    buffer_mutant = head_mutant ? u_proof.u_fill.head_buffer : ~u_proof.u_fill.head_buffer;
    if (u_proof.u_fill.next_carried) begin
      stored_mutant = u_proof.u_fill.next_stored;
    end else if (buffer_mutant == u_proof.u_fill.head_buffer) begin
      stored_mutant = u_proof.u_fill.head_fits;
    end else begin
      stored_mutant = u_proof.u_fill.next_fits[buffer_mutant];
    end
  end

  // Find the groups that place a line, and the lines that wait
  always_comb begin
    placing = u_proof.u_fill.writing & u_proof.u_fill.head_on & u_proof.u_fill.any_valid & ~purge & ~rst
            & (u_proof.u_fill.next_started | u_proof.u_fill.end_at_group_end | u_proof.u_fill.double_end);
    waiting = (u_proof.u_fill.full != 2'b00) | u_proof.u_fill.exit_pending;
  end

  // Reset through the first clock edge
  always_comb begin
    if (step <= 2'd1) begin
      assume (rst);
    end
  end

  // Compare the store decisions after reset
  always_comb begin
    if (step >= 2'd2) begin
      assert (!placing || (stored_mutant == u_proof.u_fill.next_stored) || waiting);
    end
  end

endmodule

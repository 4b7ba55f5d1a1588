// Fill unit block harness

// Clock the fill harness at every prover step, with every input free and
// every register free at the start. The assertions are those of the mutant
// block that shadow_block.py adds to the fill unit.
module lb_fill_block (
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

endmodule

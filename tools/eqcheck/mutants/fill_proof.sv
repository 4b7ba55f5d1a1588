// Fill unit proof harness

module lb_fill_proof #(
  parameter int SLOTS = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [7:0]          ret_valid,
  input  logic [511:0]        ret_uop,
  input  logic [383:0]        ret_pc,
  input  logic [383:0]        ret_alt_pc,
  input  logic [23:0]         ret_kind,
  input  logic [7:0]          ret_taken,
  input  logic [7:0]          ret_eoi,
  input  logic                accept,
  input  logic                enable,
  input  logic                build,
  input  logic                flush,
  input  logic                purge,
  input  logic                start_load,
  input  logic [47:0]         start_pc,
  output logic                line_valid,
  output logic [47:0]         line_pc,
  output logic [SLOTS*64-1:0] line_uop,
  output logic [255:0]        line_meta,
  input  logic                line_done
);

  logic [7:0] retire_valid;
  logic [7:0] retire_eoi;

  // Keep the retire lanes contiguous from lane 0
  always_comb begin
    retire_valid[0] = ret_valid[0];
    for (int lane = 1; lane < 8; lane++) begin
      retire_valid[lane] = retire_valid[lane-1] & ret_valid[lane];
    end
  end

  // End the instruction at every direct jump
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      retire_eoi[lane] = ret_eoi[lane] | (ret_kind[3*lane +: 3] == 3'd2);
    end
  end

  lb_fill #(.SLOTS(SLOTS)) u_fill (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ret_valid  (retire_valid),
    .ret_uop    (ret_uop),
    .ret_pc     (ret_pc),
    .ret_alt_pc (ret_alt_pc),
    .ret_kind   (ret_kind),
    .ret_taken  (ret_taken),
    .ret_eoi    (retire_eoi),
    .accept     (accept),
    .enable     (enable),
    .build      (build),
    .flush      (flush),
    .purge      (purge),
    .start_load (start_load),
    .start_pc   (start_pc),
    .line_valid (line_valid),
    .line_pc    (line_pc),
    .line_uop   (line_uop),
    .line_meta  (line_meta),
    .line_done  (line_done)
  );

endmodule

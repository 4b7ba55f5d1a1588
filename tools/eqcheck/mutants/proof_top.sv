// Mutant proof harness

module lb_proof_top #(
  parameter int SLOTS = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         exe_redirect_valid,
  input  logic [47:0]  exe_redirect_pc,
  input  logic         pred_fetch_valid,
  input  logic [47:0]  pred_fetch_pc,
  output logic         pred_req_valid,
  output logic [47:0]  pred_req_pc,
  input  logic         pred_rsp_valid,
  input  logic [2:0]   pred_rsp_taken,
  output logic         pred_upd_valid,
  output logic [1:0]   pred_upd_count,
  output logic [7:0]   dec_valid,
  output logic [511:0] dec_uop,
  output logic [47:0]  dec_pc,
  output logic [47:0]  dec_next_pc,
  output logic         dec_first,
  output logic         dec_last,
  output logic         dec_mismatch,
  output logic         dec_miss,
  input  logic [7:0]   ret_valid,
  input  logic [511:0] ret_uop,
  input  logic [383:0] ret_pc,
  input  logic [383:0] ret_alt_pc,
  input  logic [23:0]  ret_kind,
  input  logic [7:0]   ret_taken,
  input  logic [7:0]   ret_eoi,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [8:0]   scan_in
);

  logic [7:0]  retire_valid;
  logic [7:0]  retire_eoi;
  logic [47:0] request_pc;
  logic [8:0]  unused_scan;

  // Keep the retire lanes contiguous from lane 0
  // The interface allows no gap, so the proof covers legal retire groups only.
  always_comb begin
    retire_valid[0] = ret_valid[0];
    for (int lane = 1; lane < 8; lane++) begin
      retire_valid[lane] = retire_valid[lane-1] & ret_valid[lane];
    end
  end

  // End the instruction at every direct jump
  // A direct jump is the whole of its instruction, with ret_eoi set.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      retire_eoi[lane] = ret_eoi[lane] | (ret_kind[3*lane +: 3] == 3'd2);
    end
  end

  lowick_lb #(.SLOTS(SLOTS)) dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .exe_redirect_valid (exe_redirect_valid),
    .exe_redirect_pc    (exe_redirect_pc),
    .pred_fetch_valid   (pred_fetch_valid),
    .pred_fetch_pc      (pred_fetch_pc),
    .pred_req_valid     (pred_req_valid),
    .pred_req_pc        (request_pc),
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
    .ret_valid          (retire_valid),
    .ret_uop            (ret_uop),
    .ret_pc             (ret_pc),
    .ret_alt_pc         (ret_alt_pc),
    .ret_kind           (ret_kind),
    .ret_taken          (ret_taken),
    .ret_eoi            (retire_eoi),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (unused_scan)
  );

  // Show pred_req_pc only with pred_req_valid
  // The interface defines the PC only for a request, so the proof ignores it otherwise.
  assign pred_req_pc = pred_req_valid ? request_pc : '0;

endmodule

// Lookup unit proof harness

module lb_lookup_proof (
  input  logic             clk,
  input  logic             reset,
  input  logic             ready,
  input  logic             lookup_cycle,
  input  logic             lookup_enable,
  input  logic             exe_redirect_valid,
  input  logic             pred_fetch_valid,
  input  logic [47:0]      pred_fetch_pc,
  input  logic             pred_rsp_valid,
  output logic             pred_req_valid,
  output logic [47:0]      pred_req_pc,
  input  logic             read_redirect,
  input  logic             read_continue,
  input  logic             read_probe,
  input  logic             read_fill,
  input  logic [4:0]       tag_address,
  input  logic [47:0]      redirect_pc,
  input  logic [47:0]      next_target,
  input  logic [47:0]      line_pc,
  input  logic [3:0][45:0] tag_data,
  output logic             probe_valid,
  output logic [4:0]       probe_set,
  output logic             tag_lookup,
  output logic             tag_probe,
  output logic [4:0]       tag_set,
  output logic [3:0]       tag_valid,
  output logic [3:0]       tag_match,
  output logic             hit,
  output logic [1:0]       hit_way,
  output logic             tag_miss,
  output logic             s2_hit,
  output logic             s2_miss,
  output logic [47:0]      s2_pc,
  output logic [1:0]       s2_way,
  output logic [4:0]       s2_set
);

  logic        read_done;
  logic [47:0] request_pc;
  logic [4:0]  read_set;
  logic [3:0]  way_match;
  logic        any_match;
  logic [1:0]  match_way;

  // Note a tag read at the last edge
  // No reset, because a read during reset loads the tag PC in both designs alike.
  always_ff @(posedge clk) begin
    read_done <= read_redirect | read_continue | read_probe | read_fill;
  end

  lb_lookup u_lookup (
    .clk                (clk),
    .reset              (reset),
    .ready              (ready),
    .lookup_cycle       (lookup_cycle),
    .lookup_enable      (lookup_enable),
    .exe_redirect_valid (exe_redirect_valid),
    .pred_fetch_valid   (pred_fetch_valid),
    .pred_fetch_pc      (pred_fetch_pc),
    .pred_rsp_valid     (pred_rsp_valid),
    .pred_req_valid     (pred_req_valid),
    .pred_req_pc        (request_pc),
    .read_redirect      (read_redirect),
    .read_continue      (read_continue),
    .read_probe         (read_probe),
    .read_fill          (read_fill),
    .tag_address        (tag_address),
    .redirect_pc        (redirect_pc),
    .next_target        (next_target),
    .line_pc            (line_pc),
    .tag_data           (tag_data),
    .probe_valid        (probe_valid),
    .probe_set          (probe_set),
    .tag_lookup         (tag_lookup),
    .tag_probe          (tag_probe),
    .tag_set            (read_set),
    .tag_valid          (tag_valid),
    .tag_match          (way_match),
    .hit                (any_match),
    .hit_way            (match_way),
    .tag_miss           (tag_miss),
    .s2_hit             (s2_hit),
    .s2_miss            (s2_miss),
    .s2_pc              (s2_pc),
    .s2_way             (s2_way),
    .s2_set             (s2_set)
  );

  // Show the tag compare only in the cycle after a tag read
  // The storage and the control unit use these outputs only then, and the
  // interface defines pred_req_pc only with pred_req_valid, which needs a read.
  assign pred_req_pc = read_done ? request_pc : '0;
  assign tag_set = read_done ? read_set : '0;
  assign tag_match = read_done ? way_match : '0;
  assign hit = read_done & any_match;
  assign hit_way = read_done ? match_way : '0;

endmodule

// Group-rest term of release 2.1

module fill_rest_end (
  input  logic       open_end_at_end,
  input  logic       next_carried,
  input  logic [2:0] open_branches,
  input  logic [3:0] branches_last,
  input  logic [7:0] next_lane,
  input  logic [7:0] third_last,
  output logic       rest_end
);

  assign rest_end = open_end_at_end
                  | (next_carried & ((5'(open_branches) + 5'(branches_last)) >= 5'd3))
                  | |(next_lane & third_last);

endmodule

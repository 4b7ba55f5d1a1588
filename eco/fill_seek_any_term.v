// Seek-any set term of release 2.1

module fill_seek_any_set (
  input  logic       rst,
  input  logic [1:0] mode,
  input  logic       leave_cause,
  input  logic       armed_ends,
  input  logic       armed_waits,
  input  logic       fill_on,
  input  logic       build,
  output logic       seek_set
);

  // Set seek_any where the mode is left for a dropped armed line; fill_on
  // holds in both products, so purge and a start load are already out.
  assign seek_set = ~rst & (mode != 2'd0) & leave_cause & (armed_ends | (armed_waits & fill_on & ~build));

endmodule

// Fill unit outputs while valid

// Show line_pc, line_uop and line_meta only with line_valid. The storage
// starts a line write only on line_valid, and rst resets it with the fill unit.
module lb_fill_shown #(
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

  logic [47:0]         raw_pc;
  logic [SLOTS*64-1:0] raw_uop;
  logic [255:0]        raw_meta;

  lb_fill_proof #(.SLOTS(SLOTS)) u_proof (
    .clk, .rst, .scan_en, .ret_valid, .ret_uop, .ret_pc, .ret_alt_pc, .ret_kind, .ret_taken, .ret_eoi,
    .accept, .enable, .build, .flush, .purge, .start_load, .start_pc,
    .line_valid, .line_pc (raw_pc), .line_uop (raw_uop), .line_meta (raw_meta), .line_done
  );

  assign line_pc = raw_pc & {48{line_valid}};
  assign line_uop = raw_uop & {(SLOTS*64){line_valid}};
  assign line_meta = raw_meta & {256{line_valid}};

endmodule

// Users of the tag compare

// Assert that the storage and the lookup take the tag compare, the tag set
// and the request PC only in the cycle after a tag read.

module lb_storage_reads (
  input logic       clk,
  input logic       reset,
  input logic       read_redirect,
  input logic       read_continue,
  input logic       read_probe,
  input logic       read_fill,
  input logic       tag_lookup,
  input logic       meta_enable,
  input logic       meta_owner,
  input logic [2:0] fill_state
);

  logic read_done;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    read_done <= read_redirect | read_continue | read_probe | read_fill;
    started <= started | reset;
  end

  // Check the way choice, which is taken in the pair write and the decide state
  always_comb begin
    if (started && (fill_state == 3'd1 || fill_state == 3'd2)) begin
      assert (read_done);
    end
  end

  // Check the metadata address, which is the hit way and tag set unless fill owns it
  always_comb begin
    if (meta_enable && !meta_owner) begin
      assert (tag_lookup);
    end
  end

endmodule

module lb_lookup_reads (
  input logic clk,
  input logic reset,
  input logic read_redirect,
  input logic read_continue,
  input logic read_probe,
  input logic read_fill,
  input logic tag_lookup,
  input logic tag_refused
);

  logic read_done;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    read_done <= read_redirect | read_continue | read_probe | read_fill;
    started <= started | reset;
  end

  // Check that a lookup or refusal follows a tag read
  always_comb begin
    if (started && (tag_lookup || tag_refused)) begin
      assert (read_done);
    end
  end

endmodule

bind lb_storage lb_storage_reads u_reads (.*, .fill_state(fill_state));
bind lb_lookup lb_lookup_reads u_reads (.*);

// Stand in for the macros, whose read data the prover leaves free
module lb_sram_32x46 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);
endmodule

module lb_sram_128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

// SRAM wrappers with the address held while idle

// The macros ignore the address while ce_in is low. These copies of the RTL wrappers hold it
// at zero then, so that a change of an idle address is not taken for a difference.

module lb_sram_128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (enable ? address : 7'd0),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

module lb_sram_32x46 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  fakeram_32x46 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (enable ? address : 5'd0),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

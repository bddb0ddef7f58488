// Single-port SRAM of 256 rows, wrapping the kit's fakeram_256x64.
module rrp_sram_256x64 (
  input  logic              clk,
  input  logic              enable,
  input  logic              write,
  input  logic [8-1:0]     addr,
  input  logic [64-1:0]     write_data,
  output logic [64-1:0]     read_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

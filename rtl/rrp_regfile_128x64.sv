// Two-port register file with a bit mask, wrapping the kit's fakeregfile_128x64.
module rrp_regfile_128x64 (
  input  logic              clk,
  input  logic              read_enable,
  input  logic [7-1:0]     read_addr,
  output logic [64-1:0]     read_data,
  input  logic              write_enable,
  input  logic [7-1:0]     write_addr,
  input  logic [64-1:0]     write_data,
  input  logic [64-1:0]     write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule

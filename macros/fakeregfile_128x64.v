// Simulation model of the kit's fakeregfile_128x64, a two-port register file with a bit mask.
module fakeregfile_128x64 (
  input               rclk,
  input               wclk,
  input               ren_in,
  input               wen_in,
  input      [7-1:0] raddr_in,
  input      [7-1:0] waddr_in,
  input      [64-1:0] wdata_in,
  input      [64-1:0] wmask_in,
  output reg [64-1:0] rdata_out
);

  reg [64-1:0] mem [0:128-1];

  // read on the same edge as a write to the same row returns the old row
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

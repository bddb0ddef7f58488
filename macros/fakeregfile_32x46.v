// Simulation model of the kit's fakeregfile_32x46, a two-port register file with a bit mask.
module fakeregfile_32x46 (
  input               rclk,
  input               wclk,
  input               ren_in,
  input               wen_in,
  input      [5-1:0] raddr_in,
  input      [5-1:0] waddr_in,
  input      [46-1:0] wdata_in,
  input      [46-1:0] wmask_in,
  output reg [46-1:0] rdata_out
);

  reg [46-1:0] mem [0:32-1];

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

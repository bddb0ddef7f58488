// Behavioural model of the kit's ICGx4_ASAP7_75t_L for simulation.
module ICGx4_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  // The latch is open while the clock is low, so an unknown enable
  // reaches GCLK only at the next rising edge.
  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

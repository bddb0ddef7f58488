// Two-flop synchronizer for one level signal from another clock domain.
module rrp_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;

  // no reset: the destination holds its own logic in reset longer than two cycles
  always_ff @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule

// Clock gate for one register bank, over the kit's integrated clock-gating cell.
module rrp_clock_gate #(
  parameter bit BRANCH = 1'b0   // 1: drives leaf buffers, 0: drives its flops
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  if (BRANCH) begin : g_branch
    ICGx5_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_leaf
    ICGx4_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule

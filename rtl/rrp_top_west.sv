// West column descriptor registers and the ready cadence of the four lanes.
module rrp_top_west
  import rrp_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     ready_rst_n,
  input  logic                     core_ready,
  input  logic [3:0]               accept_next,
  input  logic [3:0]               dsc_valid,
  input  logic [3:0][DSC_BITS-1:0] dsc_data,
  output logic [3:0]               dsc_ready,
  output logic [3:0]               lane_dsc_valid,
  // each lane's slice has a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  output logic [3:0][DSC_BITS-1:0] lane_dsc_data,
  /* verilator lint_on MULTIDRIVEN */
  input  logic                     scan_en
);

  logic [3:0] transfer;

  assign transfer = dsc_valid & dsc_ready;

  // READY
  // Ready takes the reset a cycle early, so that it is already low in the first
  // cycle in which the lanes and the top are held in reset.
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      dsc_ready <= '0;
    end else begin
      dsc_ready <= accept_next & {4{core_ready}};
    end
  end

  // DESCRIPTOR VALID
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_dsc_valid <= '0;
    end else begin
      lane_dsc_valid <= transfer;
    end
  end

  // DESCRIPTORS
  // The lane reads dsc_data only with dsc_valid, so each lane's register loads only on
  // its transfer.
  logic [3:0] clk_lane_dsc_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rrp_clock_gate #(
      .BRANCH (1'b1)
    ) u_gate_lane_dsc_data (
      .clk         (clk),
      .enable      (transfer[lane]),
      .test_enable (scan_en),
      .gated_clk   (clk_lane_dsc_data[lane])
    );

    always_ff @(posedge clk_lane_dsc_data[lane]) begin
      lane_dsc_data[lane] <= dsc_data[lane];
    end
  end

endmodule

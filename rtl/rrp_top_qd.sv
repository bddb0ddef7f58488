// Queue-depth fan-out from the east port to the lane of each update.
module rrp_top_qd (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             qd_valid,
  input  logic [1:0]       qd_port,
  input  logic [2:0]       qd_class,
  input  logic [15:0]      qd_depth,
  output logic [3:0]       lane_qd_valid,
  // each lane's slice has a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  output logic [3:0][2:0]  lane_qd_class,
  output logic [3:0][15:0] lane_qd_depth,
  /* verilator lint_on MULTIDRIVEN */
  input  logic             scan_en
);

  // INPUT REGISTER
  logic        update_valid;
  logic [1:0]  update_port;
  logic [2:0]  update_class;
  logic [15:0] update_depth;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= qd_valid;
    end
  end

  // The update loads only on an arrival, because lane_select reads it only with update_valid.
  logic clk_update;

  rrp_clock_gate #(
    .BRANCH (1'b0)
  ) u_gate_update (
    .clk         (clk),
    .enable      (qd_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_update)
  );

  always_ff @(posedge clk_update) begin
    update_port <= qd_port;
    update_class <= qd_class;
    update_depth <= qd_depth;
  end

  // LANE REGISTERS
  logic [3:0] lane_select;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_select[lane] = update_valid && update_port == 2'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_qd_valid <= '0;
    end else begin
      lane_qd_valid <= lane_select;
    end
  end

  logic [3:0] clk_lane_qd;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rrp_clock_gate #(
      .BRANCH (1'b0)
    ) u_gate_lane_qd (
      .clk         (clk),
      .enable      (lane_select[lane]),
      .test_enable (scan_en),
      .gated_clk   (clk_lane_qd[lane])
    );

    always_ff @(posedge clk_lane_qd[lane]) begin
      lane_qd_class[lane] <= update_class;
      lane_qd_depth[lane] <= update_depth;
    end
  end

endmodule

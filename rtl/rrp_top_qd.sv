// Queue-depth fan-out from the east port to the lane of each update.
module rrp_top_qd (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             qd_valid,
  input  logic [1:0]       qd_port,
  input  logic [2:0]       qd_class,
  input  logic [15:0]      qd_depth,
  output logic [3:0]       lane_qd_valid,
  output logic [3:0][2:0]  lane_qd_class,
  output logic [3:0][15:0] lane_qd_depth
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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_select[lane]) begin
        lane_qd_class[lane] <= update_class;
        lane_qd_depth[lane] <= update_depth;
      end
    end
  end

endmodule

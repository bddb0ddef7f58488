// Result merge of the four lanes into the two result slots.
module rrp_top_merge
  import rrp_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic [3:0]               lane_res_valid,
  input  logic [3:0][RES_BITS-1:0] lane_res_data,
  output logic                     res0_valid,
  output logic [RES_BITS-1:0]      res0_data,
  output logic                     res1_valid,
  output logic [RES_BITS-1:0]      res1_data,
  input  logic                     scan_en
);

  // MERGE INPUT REGISTER
  logic [3:0]               entry_valid;
  // each lane's slice has a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][RES_BITS-1:0] entry_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]               clk_entry_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= lane_res_valid;
    end
  end

  // Each entry loads only with a result, because nothing reads it while entry_valid is low.
  for (genvar lane = 0; lane < 4; lane++) begin : g_entry
    rrp_clock_gate #(
      .BRANCH (1'b1)
    ) u_gate_entry_data (
      .clk         (clk),
      .enable      (lane_res_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (clk_entry_data[lane])
    );

    always_ff @(posedge clk_entry_data[lane]) begin
      entry_data[lane] <= lane_res_data[lane];
    end
  end

  // HEAD OF EACH LANE
  // Lanes 0 and 1 always find a free slot, so only lanes 2 and 3 hold a waiting result,
  // and a held result is older than the lane's input register.
  logic [3:2]               held_valid;
  /* verilator lint_off MULTIDRIVEN */
  logic [3:2][RES_BITS-1:0] held_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]               head_valid;
  logic [3:0][RES_BITS-1:0] head_data;

  assign head_valid = {held_valid, 2'b00} | entry_valid;

  always_comb begin
    head_data[0] = entry_data[0];
    head_data[1] = entry_data[1];
    for (int lane = 2; lane < 4; lane++) begin
      head_data[lane] = held_valid[lane] ? held_data[lane] : entry_data[lane];
    end
  end

  // SLOT GRANTS
  logic [3:0] first_grant;
  logic [3:0] second_grant;
  logic [3:0] leaving;

  assign first_grant = head_valid & ~(head_valid - 4'd1);
  assign second_grant = (head_valid & ~first_grant) & ~((head_valid & ~first_grant) - 4'd1);
  assign leaving = first_grant | second_grant;

  logic [RES_BITS-1:0] first_data;
  logic [RES_BITS-1:0] second_data;

  always_comb begin
    first_data = '0;
    second_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      first_data = first_data | ({RES_BITS{first_grant[lane]}} & head_data[lane]);
      second_data = second_data | ({RES_BITS{second_grant[lane]}} & head_data[lane]);
    end
  end

  // LANE BUFFERS
  // A lane sends at most one result in three cycles and waits at most one cycle here,
  // so one held entry a lane never overflows.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= (head_valid[3:2] & ~leaving[3:2]) | (held_valid & entry_valid[3:2]);
    end
  end

  // The buffer loads only from a valid entry and never while it holds, because nothing
  // reads it while held_valid is low.
  logic [3:2] held_load;
  logic [3:2] clk_held_data;

  always_comb begin
    for (int lane = 2; lane < 4; lane++) begin
      held_load[lane] = entry_valid[lane] && !(held_valid[lane] && !leaving[lane]);
    end
  end

  for (genvar lane = 2; lane < 4; lane++) begin : g_held
    rrp_clock_gate #(
      .BRANCH (1'b1)
    ) u_gate_held_data (
      .clk         (clk),
      .enable      (held_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (clk_held_data[lane])
    );

    always_ff @(posedge clk_held_data[lane]) begin
      held_data[lane] <= entry_data[lane];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      res0_valid <= 1'b0;
      res1_valid <= 1'b0;
    end else begin
      res0_valid <= |first_grant;
      res1_valid <= |second_grant;
    end
  end

  // An empty slot carries zero data.
  always_ff @(posedge clk) begin
    res0_data <= first_data;
    res1_data <= second_data;
  end

endmodule

// Top registers behind ring stop 5.
module rrp_top_regs (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [15:0] cfg_req_addr,
  output logic        cfg_rsp_valid,
  output logic        cfg_rsp_error,
  output logic [31:0] cfg_rsp_rdata,
  input  logic [4:0]  init_done_reg,
  input  logic        res0_valid,
  input  logic        res1_valid,
  input  logic        scan_en
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_CNT_RES0 = 16'h0010;
  localparam logic [15:0] ADDR_CNT_RES1 = 16'h0011;
  localparam logic [31:0] ID_VALUE = 32'h0052_5250;

  // RESULT COUNTERS
  // The result valids come from the east column and are registered here first, so that
  // the wire does not add to the carry chain.
  logic [1:0]       count_step;
  // each slot's counter has a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][31:0] count;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]       clk_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_step <= '0;
    end else begin
      count_step <= {res1_valid, res0_valid};
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_count
    rrp_clock_gate #(
      .BRANCH (1'b1)
    ) u_gate_count (
      .clk         (clk),
      .enable      (count_step[slot] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_count[slot])
    );

    always_ff @(posedge clk_count[slot]) begin
      if (!core_rst_n) begin
        count[slot] <= '0;
      end else begin
        count[slot] <= count[slot] + 32'd1;
      end
    end
  end

  // READ DECODE
  logic        decoded;
  logic [31:0] read_data;

  always_comb begin
    decoded = 1'b1;
    read_data = '0;
    case (cfg_req_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_STATUS: read_data = {27'd0, init_done_reg};
      ADDR_CNT_RES0: read_data = count[0];
      ADDR_CNT_RES1: read_data = count[1];
      default: decoded = 1'b0;
    endcase
  end

  // RESPONSE
  // Every register here is read-only, so a write to a decoded address is answered as done.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= cfg_req_valid;
    end
  end

  logic clk_cfg_rsp;

  rrp_clock_gate #(
    .BRANCH (1'b1)
  ) u_gate_cfg_rsp (
    .clk         (clk),
    .enable      (cfg_req_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_cfg_rsp)
  );

  always_ff @(posedge clk_cfg_rsp) begin
    cfg_rsp_error <= !decoded;
    cfg_rsp_rdata <= (cfg_req_write || !decoded) ? 32'd0 : read_data;
  end

endmodule

// Core side of a register ring stop, on clk.
module rrp_ring_stop_core (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        ring_ready,       // ring out of reset, synchronized to clk
  input  logic        request,          // synchronized to clk
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        cfg_req_valid,
  output logic        cfg_req_write,
  output logic [15:0] cfg_req_addr,
  output logic [31:0] cfg_req_wdata,
  input  logic        cfg_rsp_valid,
  input  logic        cfg_rsp_error,
  input  logic [31:0] cfg_rsp_rdata,
  input  logic        scan_en
);

  logic start;
  logic abandon;
  logic waiting;
  logic dropped;
  logic answered;

  // The request fields are held by the ring side while request is high, so they are
  // sampled here only in the cycle that starts the access.
  assign start = request && ring_ready && core_ready && !waiting && !acknowledge;
  assign abandon = !request || !ring_ready;

  // HANDSHAKE
  // An access that the partition has begun is completed, and its answer dropped
  // when the ring side gave up the request meanwhile.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_req_valid <= 1'b0;
      answered <= 1'b0;
      waiting <= 1'b0;
      dropped <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      cfg_req_valid <= start;
      answered <= cfg_rsp_valid;
      if (start) begin
        waiting <= 1'b1;
        dropped <= 1'b0;
      end else if (waiting && answered) begin
        waiting <= 1'b0;
        acknowledge <= !(dropped || abandon);
      end else if (waiting && abandon) begin
        dropped <= 1'b1;
      end else if (acknowledge && abandon) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // PARTITION REQUEST
  logic clk_cfg_req;

  rrp_clock_gate #(
    .BRANCH (1'b1)
  ) u_gate_cfg_req (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clk_cfg_req)
  );

  always_ff @(posedge clk_cfg_req) begin
    cfg_req_write <= request_write;
    cfg_req_addr <= request_addr;
    cfg_req_wdata <= request_wdata;
  end

  // PARTITION RESPONSE
  logic clk_response;

  rrp_clock_gate #(
    .BRANCH (1'b1)
  ) u_gate_response (
    .clk         (clk),
    .enable      (cfg_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    response_error <= cfg_rsp_error;
    response_rdata <= cfg_rsp_rdata;
  end

endmodule

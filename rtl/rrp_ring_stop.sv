// Register ring stop: ring side, core side and the handshake synchronizers between them.
module rrp_ring_stop #(
  parameter logic [2:0] STOP = 3'd0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_ready_ring,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        ring_ready_core,
  output logic        cfg_req_valid,
  output logic        cfg_req_write,
  output logic [15:0] cfg_req_addr,
  output logic [31:0] cfg_req_wdata,
  input  logic        cfg_rsp_valid,
  input  logic        cfg_rsp_error,
  input  logic [31:0] cfg_rsp_rdata,
  input  logic        scan_en
);

  logic        request;
  logic        request_core;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic        response_error;
  logic [31:0] response_rdata;

  // RING SIDE
  rrp_ring_stop_ring #(
    .STOP (STOP)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_ready     (core_ready_ring),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge_ring),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .scan_en        (scan_en)
  );

  // HANDSHAKE SYNCHRONIZERS
  rrp_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_core)
  );

  rrp_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_ring)
  );

  // CORE SIDE
  rrp_ring_stop_core u_core (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .ring_ready     (ring_ready_core),
    .request        (request_core),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_error  (cfg_rsp_error),
    .cfg_rsp_rdata  (cfg_rsp_rdata),
    .scan_en        (scan_en)
  );

endmodule

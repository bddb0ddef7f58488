// Top level of the bridge port stage: partitions, west and east columns, ring stops and resets.
module rrp_top
  import rrp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                dsc0_valid,
  output logic                dsc0_ready,
  input  logic [DSC_BITS-1:0] dsc0_data,
  input  logic                dsc1_valid,
  output logic                dsc1_ready,
  input  logic [DSC_BITS-1:0] dsc1_data,
  input  logic                dsc2_valid,
  output logic                dsc2_ready,
  input  logic [DSC_BITS-1:0] dsc2_data,
  input  logic                dsc3_valid,
  output logic                dsc3_ready,
  input  logic [DSC_BITS-1:0] dsc3_data,
  input  logic [PKT_BITS-1:0] pkt_in,
  output logic [PKT_BITS-1:0] pkt_out,
  output logic                res0_valid,
  output logic [RES_BITS-1:0] res0_data,
  output logic                res1_valid,
  output logic [RES_BITS-1:0] res1_data,
  input  logic                qd_valid,
  input  logic [1:0]          qd_port,
  input  logic [2:0]          qd_class,
  input  logic [15:0]         qd_depth,
  input  logic                ring_in_valid,
  input  logic [63:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [63:0]         ring_out_data,
  input  logic                scan_en,
  input  logic                test_mode,
  // Chains 20 to 24 enter the top's own flops only once the flow has stitched them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // RESETS AND INIT DONE
  logic [4:0] partition_rst_n;
  logic       core_rst_n;
  logic       ready_rst_n;
  logic [4:0] init_done;
  logic [4:0] init_done_reg;
  logic       core_ready;
  logic       ring_ready_core;
  logic       ring_side_rst_n;
  logic       core_ready_ring;

  rrp_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .init_done       (init_done),
    .partition_rst_n (partition_rst_n),
    .core_rst_n      (core_rst_n),
    .ready_rst_n     (ready_rst_n),
    .init_done_reg   (init_done_reg),
    .core_ready      (core_ready),
    .ring_ready_core (ring_ready_core),
    .ring_side_rst_n (ring_side_rst_n),
    .core_ready_ring (core_ready_ring)
  );

  // SLOT COUNTER
  logic [4:0] slot_sync;
  logic [3:0] accept_next;

  rrp_top_slot u_slot (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .slot_sync   (slot_sync),
    .accept_next (accept_next)
  );

  // WEST COLUMN
  logic [3:0]               dsc_ready;
  logic [3:0]               lane_dsc_valid;
  logic [3:0][DSC_BITS-1:0] lane_dsc_data;

  rrp_top_west u_west (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .ready_rst_n    (ready_rst_n),
    .core_ready     (core_ready),
    .accept_next    (accept_next),
    .dsc_valid      ({dsc3_valid, dsc2_valid, dsc1_valid, dsc0_valid}),
    .dsc_data       ({dsc3_data, dsc2_data, dsc1_data, dsc0_data}),
    .dsc_ready      (dsc_ready),
    .lane_dsc_valid (lane_dsc_valid),
    .lane_dsc_data  (lane_dsc_data),
    .scan_en        (scan_en)
  );

  assign dsc0_ready = dsc_ready[0];
  assign dsc1_ready = dsc_ready[1];
  assign dsc2_ready = dsc_ready[2];
  assign dsc3_ready = dsc_ready[3];

  // PACKET BUS
  logic [PKT_BITS-1:0] pkt_west;
  logic [PKT_BITS-1:0] pkt_middle;

  rrp_top_pkt_stage u_pkt_stage1 (
    .clk      (clk),
    .data_in  (pkt_in),
    .data_out (pkt_west)
  );

  rrp_top_pkt_stage u_pkt_stage2 (
    .clk      (clk),
    .data_in  (pkt_west),
    .data_out (pkt_middle)
  );

  rrp_top_pkt_stage u_pkt_stage3 (
    .clk      (clk),
    .data_in  (pkt_middle),
    .data_out (pkt_out)
  );

  // EAST COLUMN
  logic [3:0]               lane_res_valid;
  logic [3:0][RES_BITS-1:0] lane_res_data;
  logic [3:0]               lane_qd_valid;
  logic [3:0][2:0]          lane_qd_class;
  logic [3:0][15:0]         lane_qd_depth;

  rrp_top_merge u_merge (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .lane_res_valid (lane_res_valid),
    .lane_res_data  (lane_res_data),
    .res0_valid     (res0_valid),
    .res0_data      (res0_data),
    .res1_valid     (res1_valid),
    .res1_data      (res1_data),
    .scan_en        (scan_en)
  );

  rrp_top_qd u_qd (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .qd_valid      (qd_valid),
    .qd_port       (qd_port),
    .qd_class      (qd_class),
    .qd_depth      (qd_depth),
    .lane_qd_valid (lane_qd_valid),
    .lane_qd_class (lane_qd_class),
    .lane_qd_depth (lane_qd_depth),
    .scan_en       (scan_en)
  );

  // RING STOPS
  // Stops 0 to 3 serve the lanes, stop 4 the learner and stop 5 the top registers,
  // and their ring order is lane 0, lane 1, learner, lane 2, lane 3, top.
  logic [6:0]         flit_valid;
  logic [6:0][63:0]   flit_data;
  logic [5:0]         cfg_req_valid;
  logic [5:0]         cfg_req_write;
  logic [5:0][15:0]   cfg_req_addr;
  // The top registers are read-only, so stop 5 leaves its write data unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][31:0]   cfg_req_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]         cfg_rsp_valid;
  logic [5:0]         cfg_rsp_error;
  logic [5:0][31:0]   cfg_rsp_rdata;

  assign flit_valid[0] = ring_in_valid;
  assign flit_data[0] = ring_in_data;
  assign ring_out_valid = flit_valid[6];
  assign ring_out_data = flit_data[6];

  rrp_ring_stop #(
    .STOP (3'd0)
  ) u_stop0 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .core_ready_ring (core_ready_ring),
    .in_valid        (flit_valid[0]),
    .in_data         (flit_data[0]),
    .out_valid       (flit_valid[1]),
    .out_data        (flit_data[1]),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_ready      (core_ready),
    .ring_ready_core (ring_ready_core),
    .cfg_req_valid   (cfg_req_valid[0]),
    .cfg_req_write   (cfg_req_write[0]),
    .cfg_req_addr    (cfg_req_addr[0]),
    .cfg_req_wdata   (cfg_req_wdata[0]),
    .cfg_rsp_valid   (cfg_rsp_valid[0]),
    .cfg_rsp_error   (cfg_rsp_error[0]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[0]),
    .scan_en         (scan_en)
  );

  rrp_ring_stop #(
    .STOP (3'd1)
  ) u_stop1 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .core_ready_ring (core_ready_ring),
    .in_valid        (flit_valid[1]),
    .in_data         (flit_data[1]),
    .out_valid       (flit_valid[2]),
    .out_data        (flit_data[2]),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_ready      (core_ready),
    .ring_ready_core (ring_ready_core),
    .cfg_req_valid   (cfg_req_valid[1]),
    .cfg_req_write   (cfg_req_write[1]),
    .cfg_req_addr    (cfg_req_addr[1]),
    .cfg_req_wdata   (cfg_req_wdata[1]),
    .cfg_rsp_valid   (cfg_rsp_valid[1]),
    .cfg_rsp_error   (cfg_rsp_error[1]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[1]),
    .scan_en         (scan_en)
  );

  rrp_ring_stop #(
    .STOP (STOP_LEARNER)
  ) u_stop4 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .core_ready_ring (core_ready_ring),
    .in_valid        (flit_valid[2]),
    .in_data         (flit_data[2]),
    .out_valid       (flit_valid[3]),
    .out_data        (flit_data[3]),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_ready      (core_ready),
    .ring_ready_core (ring_ready_core),
    .cfg_req_valid   (cfg_req_valid[4]),
    .cfg_req_write   (cfg_req_write[4]),
    .cfg_req_addr    (cfg_req_addr[4]),
    .cfg_req_wdata   (cfg_req_wdata[4]),
    .cfg_rsp_valid   (cfg_rsp_valid[4]),
    .cfg_rsp_error   (cfg_rsp_error[4]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[4]),
    .scan_en         (scan_en)
  );

  rrp_ring_stop #(
    .STOP (3'd2)
  ) u_stop2 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .core_ready_ring (core_ready_ring),
    .in_valid        (flit_valid[3]),
    .in_data         (flit_data[3]),
    .out_valid       (flit_valid[4]),
    .out_data        (flit_data[4]),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_ready      (core_ready),
    .ring_ready_core (ring_ready_core),
    .cfg_req_valid   (cfg_req_valid[2]),
    .cfg_req_write   (cfg_req_write[2]),
    .cfg_req_addr    (cfg_req_addr[2]),
    .cfg_req_wdata   (cfg_req_wdata[2]),
    .cfg_rsp_valid   (cfg_rsp_valid[2]),
    .cfg_rsp_error   (cfg_rsp_error[2]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[2]),
    .scan_en         (scan_en)
  );

  rrp_ring_stop #(
    .STOP (3'd3)
  ) u_stop3 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .core_ready_ring (core_ready_ring),
    .in_valid        (flit_valid[4]),
    .in_data         (flit_data[4]),
    .out_valid       (flit_valid[5]),
    .out_data        (flit_data[5]),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_ready      (core_ready),
    .ring_ready_core (ring_ready_core),
    .cfg_req_valid   (cfg_req_valid[3]),
    .cfg_req_write   (cfg_req_write[3]),
    .cfg_req_addr    (cfg_req_addr[3]),
    .cfg_req_wdata   (cfg_req_wdata[3]),
    .cfg_rsp_valid   (cfg_rsp_valid[3]),
    .cfg_rsp_error   (cfg_rsp_error[3]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[3]),
    .scan_en         (scan_en)
  );

  rrp_ring_stop #(
    .STOP (STOP_TOP)
  ) u_stop5 (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .core_ready_ring (core_ready_ring),
    .in_valid        (flit_valid[5]),
    .in_data         (flit_data[5]),
    .out_valid       (flit_valid[6]),
    .out_data        (flit_data[6]),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_ready      (core_ready),
    .ring_ready_core (ring_ready_core),
    .cfg_req_valid   (cfg_req_valid[5]),
    .cfg_req_write   (cfg_req_write[5]),
    .cfg_req_addr    (cfg_req_addr[5]),
    .cfg_req_wdata   (cfg_req_wdata[5]),
    .cfg_rsp_valid   (cfg_rsp_valid[5]),
    .cfg_rsp_error   (cfg_rsp_error[5]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[5]),
    .scan_en         (scan_en)
  );

  // TOP REGISTERS
  rrp_top_regs u_regs (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .cfg_req_valid (cfg_req_valid[5]),
    .cfg_req_write (cfg_req_write[5]),
    .cfg_req_addr  (cfg_req_addr[5]),
    .cfg_rsp_valid (cfg_rsp_valid[5]),
    .cfg_rsp_error (cfg_rsp_error[5]),
    .cfg_rsp_rdata (cfg_rsp_rdata[5]),
    .init_done_reg (init_done_reg),
    .res0_valid    (res0_valid),
    .res1_valid    (res1_valid),
    .scan_en       (scan_en)
  );

  // LEARN STREAMS AND REPLICA WRITES
  logic [3:0]               lrn_valid;
  logic [3:0][LRN_BITS-1:0] lrn_data;
  logic                     rpl_west_valid;
  logic [RPL_BITS-1:0]      rpl_west_data;
  logic                     rpl_east_valid;
  logic [RPL_BITS-1:0]      rpl_east_data;

  // LANE 0
  rrp_lane u_lane0 (
    .clk           (clk),
    .rst_n         (partition_rst_n[0]),
    .init_done     (init_done[0]),
    .slot_sync     (slot_sync[0]),
    .dsc_valid     (lane_dsc_valid[0]),
    .dsc_data      (lane_dsc_data[0]),
    .res_valid     (lane_res_valid[0]),
    .res_data      (lane_res_data[0]),
    .lrn_valid     (lrn_valid[0]),
    .lrn_data      (lrn_data[0]),
    .rpl_valid     (rpl_west_valid),
    .rpl_data      (rpl_west_data),
    .qd_valid      (lane_qd_valid[0]),
    .qd_class      (lane_qd_class[0]),
    .qd_depth      (lane_qd_depth[0]),
    .cfg_req_valid (cfg_req_valid[0]),
    .cfg_req_write (cfg_req_write[0]),
    .cfg_req_addr  (cfg_req_addr[0]),
    .cfg_req_wdata (cfg_req_wdata[0]),
    .cfg_rsp_valid (cfg_rsp_valid[0]),
    .cfg_rsp_error (cfg_rsp_error[0]),
    .cfg_rsp_rdata (cfg_rsp_rdata[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  // LANE 1
  rrp_lane u_lane1 (
    .clk           (clk),
    .rst_n         (partition_rst_n[1]),
    .init_done     (init_done[1]),
    .slot_sync     (slot_sync[1]),
    .dsc_valid     (lane_dsc_valid[1]),
    .dsc_data      (lane_dsc_data[1]),
    .res_valid     (lane_res_valid[1]),
    .res_data      (lane_res_data[1]),
    .lrn_valid     (lrn_valid[1]),
    .lrn_data      (lrn_data[1]),
    .rpl_valid     (rpl_west_valid),
    .rpl_data      (rpl_west_data),
    .qd_valid      (lane_qd_valid[1]),
    .qd_class      (lane_qd_class[1]),
    .qd_depth      (lane_qd_depth[1]),
    .cfg_req_valid (cfg_req_valid[1]),
    .cfg_req_write (cfg_req_write[1]),
    .cfg_req_addr  (cfg_req_addr[1]),
    .cfg_req_wdata (cfg_req_wdata[1]),
    .cfg_rsp_valid (cfg_rsp_valid[1]),
    .cfg_rsp_error (cfg_rsp_error[1]),
    .cfg_rsp_rdata (cfg_rsp_rdata[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  // LANE 2
  rrp_lane u_lane2 (
    .clk           (clk),
    .rst_n         (partition_rst_n[2]),
    .init_done     (init_done[2]),
    .slot_sync     (slot_sync[2]),
    .dsc_valid     (lane_dsc_valid[2]),
    .dsc_data      (lane_dsc_data[2]),
    .res_valid     (lane_res_valid[2]),
    .res_data      (lane_res_data[2]),
    .lrn_valid     (lrn_valid[2]),
    .lrn_data      (lrn_data[2]),
    .rpl_valid     (rpl_east_valid),
    .rpl_data      (rpl_east_data),
    .qd_valid      (lane_qd_valid[2]),
    .qd_class      (lane_qd_class[2]),
    .qd_depth      (lane_qd_depth[2]),
    .cfg_req_valid (cfg_req_valid[2]),
    .cfg_req_write (cfg_req_write[2]),
    .cfg_req_addr  (cfg_req_addr[2]),
    .cfg_req_wdata (cfg_req_wdata[2]),
    .cfg_rsp_valid (cfg_rsp_valid[2]),
    .cfg_rsp_error (cfg_rsp_error[2]),
    .cfg_rsp_rdata (cfg_rsp_rdata[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  // LANE 3
  rrp_lane u_lane3 (
    .clk           (clk),
    .rst_n         (partition_rst_n[3]),
    .init_done     (init_done[3]),
    .slot_sync     (slot_sync[3]),
    .dsc_valid     (lane_dsc_valid[3]),
    .dsc_data      (lane_dsc_data[3]),
    .res_valid     (lane_res_valid[3]),
    .res_data      (lane_res_data[3]),
    .lrn_valid     (lrn_valid[3]),
    .lrn_data      (lrn_data[3]),
    .rpl_valid     (rpl_east_valid),
    .rpl_data      (rpl_east_data),
    .qd_valid      (lane_qd_valid[3]),
    .qd_class      (lane_qd_class[3]),
    .qd_depth      (lane_qd_depth[3]),
    .cfg_req_valid (cfg_req_valid[3]),
    .cfg_req_write (cfg_req_write[3]),
    .cfg_req_addr  (cfg_req_addr[3]),
    .cfg_req_wdata (cfg_req_wdata[3]),
    .cfg_rsp_valid (cfg_rsp_valid[3]),
    .cfg_rsp_error (cfg_rsp_error[3]),
    .cfg_rsp_rdata (cfg_rsp_rdata[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // LEARNER
  rrp_learner u_learner (
    .clk            (clk),
    .rst_n          (partition_rst_n[4]),
    .init_done      (init_done[4]),
    .slot_sync      (slot_sync[4]),
    .lrn0_valid     (lrn_valid[0]),
    .lrn0_data      (lrn_data[0]),
    .lrn1_valid     (lrn_valid[1]),
    .lrn1_data      (lrn_data[1]),
    .lrn2_valid     (lrn_valid[2]),
    .lrn2_data      (lrn_data[2]),
    .lrn3_valid     (lrn_valid[3]),
    .lrn3_data      (lrn_data[3]),
    .rpl_west_valid (rpl_west_valid),
    .rpl_west_data  (rpl_west_data),
    .rpl_east_valid (rpl_east_valid),
    .rpl_east_data  (rpl_east_data),
    .cfg_req_valid  (cfg_req_valid[4]),
    .cfg_req_write  (cfg_req_write[4]),
    .cfg_req_addr   (cfg_req_addr[4]),
    .cfg_req_wdata  (cfg_req_wdata[4]),
    .cfg_rsp_valid  (cfg_rsp_valid[4]),
    .cfg_rsp_error  (cfg_rsp_error[4]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  // TOP SCAN CHAINS
  assign scan_out[24:20] = '0;

endmodule

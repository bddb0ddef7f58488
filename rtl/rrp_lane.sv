// Lane partition: VLAN, station and flood lookups of one server port, with its results and learn events.
module rrp_lane
  import rrp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   init_done,
  input  logic                   slot_sync,
  input  logic                   dsc_valid,
  // verilator lint_off UNUSEDSIGNAL
  // dei and the reserved bits are ignored
  input  logic [DSC_BITS-1:0]    dsc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   res_valid,
  output logic [RES_BITS-1:0]    res_data,
  output logic                   lrn_valid,
  output logic [LRN_BITS-1:0]    lrn_data,
  input  logic                   rpl_valid,
  input  logic [RPL_BITS-1:0]    rpl_data,
  input  logic                   qd_valid,
  input  logic [2:0]             qd_class,
  input  logic [15:0]            qd_depth,
  input  logic                   cfg_req_valid,
  input  logic                   cfg_req_write,
  input  logic [15:0]            cfg_req_addr,
  input  logic [31:0]            cfg_req_wdata,
  output logic                   cfg_rsp_valid,
  output logic                   cfg_rsp_error,
  output logic [31:0]            cfg_rsp_rdata,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // test_mode steers nothing, and the chains are stitched by the layout flow
  input  logic                   test_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PART_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // RESET AND SLOT PHASE
  logic       rst_n_q;      // the whole lane's synchronous reset
  logic [2:0] slot_phase;   // one-hot, bit 0 with the registered slot_sync

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= {slot_phase[1:0], slot_sync};
    end
  end

  // TABLE CLEAR
  logic [7:0] clear_row;
  logic       clear_write;
  logic       clk_clear;

  assign clear_write = rst_n_q && !init_done;

  rrp_clock_gate #(.BRANCH(1'b0)) u_gate_clear (
    .clk         (clk),
    .enable      (!rst_n_q || !init_done),
    .test_enable (scan_en),
    .gated_clk   (clk_clear)
  );

  always_ff @(posedge clk_clear) begin
    if (!rst_n_q) begin
      clear_row <= '0;
      init_done <= 1'b0;
    end else begin
      clear_row <= clear_row + 8'd1;
      init_done <= (clear_row == 8'hff);
    end
  end

  // DESCRIPTOR PIPELINE
  // A name ending in _lN is loaded for pipeline cycle LN and holds for the rest of the slot.
  logic [5:1]  stage_valid;   // a descriptor is in cycle L1 to L5
  logic [47:0] da_l1;
  logic [47:0] sa_l1;
  logic [11:0] vid_l1;
  logic [2:0]  pcp_l1;
  logic [5:0]  src_port_l1;
  logic [31:0] handle_l1;
  logic        clk_l1;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], dsc_valid && init_done};
    end
  end

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_l1 (
    .clk         (clk),
    .enable      (dsc_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_l1)
  );

  always_ff @(posedge clk_l1) begin
    da_l1 <= dsc_data[DSC_DA_LSB +: 48];
    sa_l1 <= dsc_data[DSC_SA_LSB +: 48];
    vid_l1 <= dsc_data[DSC_VID_LSB +: 12];
    pcp_l1 <= dsc_data[DSC_PCP_LSB +: 3];
    src_port_l1 <= dsc_data[DSC_SRC_LSB +: 6];
    handle_l1 <= dsc_data[DSC_HANDLE_LSB +: 32];
  end

  // fid and flood group from the VLAN entry
  logic [127:0] vlan_read_data [2];
  logic [15:0]  vlan_entry;
  logic [7:0]   fid_l3;
  logic [7:0]   group_l3;
  logic         clk_l3;

  always_comb begin
    if (vid_l1[11]) begin
      vlan_entry = vlan_read_data[1][{vid_l1[2:0], 4'd0} +: 16];
    end else begin
      vlan_entry = vlan_read_data[0][{vid_l1[2:0], 4'd0} +: 16];
    end
  end

  rrp_clock_gate #(.BRANCH(1'b0)) u_gate_l3 (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_l3)
  );

  always_ff @(posedge clk_l3) begin
    fid_l3 <= vlan_entry[7:0];
    group_l3 <= vlan_entry[15:8];
  end

  // fid 0 is an unconfigured VLAN and skips the station and flood reads
  logic        da_lookup;
  logic        sa_lookup;
  logic [7:0]  da_set;
  logic [7:0]  fid_l4;
  logic [47:0] sa_l4;
  logic [7:0]  sa_set_l4;
  logic        learn_lookup_l4;
  logic [2:0]  pcp_l4;
  logic [5:0]  src_port_l4;
  logic [31:0] handle_l4;
  logic        clk_l4;

  assign da_lookup = stage_valid[3] && (fid_l3 != 8'd0);
  assign da_set = set_hash(fid_l3, da_l1);

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_l4 (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_l4)
  );

  always_ff @(posedge clk_l4) begin
    fid_l4 <= fid_l3;
    sa_l4 <= sa_l1;
    sa_set_l4 <= set_hash(fid_l3, sa_l1);
    learn_lookup_l4 <= (fid_l3 != 8'd0) && !sa_l1[40];
    pcp_l4 <= pcp_l1;
    src_port_l4 <= src_port_l1;
    handle_l4 <= handle_l1;
  end

  assign sa_lookup = stage_valid[4] && learn_lookup_l4;

  // address copy for the compare channel, destination in L4 and source in L5
  // The rows compare against the key only in the cycle after a station read, so it holds outside L3 and L4.
  logic [47:0] key_mac;
  logic        clk_key_mac;

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_key_mac (
    .clk         (clk),
    .enable      (stage_valid[3] || stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_key_mac)
  );

  always_ff @(posedge clk_key_mac) begin
    if (stage_valid[3]) begin
      key_mac <= da_l1;
    end else begin
      key_mac <= sa_l4;
    end
  end

  logic station_read_done;
  logic flood_read_done;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      station_read_done <= 1'b0;
      flood_read_done <= 1'b0;
    end else begin
      station_read_done <= da_lookup || sa_lookup;
      flood_read_done <= da_lookup;
    end
  end

  // group members less the source port, zero without a flood read
  // Only the result register reads the mask, in L5, so it loads in L4 alone.
  logic [63:0] flood_read_data;
  logic [63:0] flood_mask_l5;
  logic        clk_flood_mask;

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_flood_mask (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_flood_mask)
  );

  always_ff @(posedge clk_flood_mask) begin
    if (flood_read_done) begin
      flood_mask_l5 <= flood_read_data & ~(64'd1 << src_port_l4);
    end else begin
      flood_mask_l5 <= '0;
    end
  end

  // REPLICA ROW WRITES
  // The input register is also the pending register. A row waits at most until the
  // next write cycle, and the next row arrives three cycles after this one at the earliest.
  logic         replica_pending;
  logic [7:0]   replica_set;
  logic [2:0]   replica_row;
  logic [127:0] replica_data;
  logic         replica_write;
  logic         clk_replica;

  assign replica_write = slot_phase[1] && replica_pending && init_done;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      replica_pending <= 1'b0;
    end else if (rpl_valid) begin
      replica_pending <= 1'b1;
    end else if (replica_write) begin
      replica_pending <= 1'b0;
    end
  end

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_replica (
    .clk         (clk),
    .enable      (rpl_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_replica)
  );

  always_ff @(posedge clk_replica) begin
    replica_set <= rpl_data[RPL_SET_LSB +: 8];
    replica_row <= rpl_data[RPL_ROW_LSB +: 3];
    replica_data <= rpl_data[RPL_DATA_LSB +: 128];
  end

  // TABLE ACCESS FROM THE RING
  logic        table_request;
  logic [1:0]  table_select;
  logic        table_write;
  logic [11:0] table_index;
  logic [63:0] table_data;
  logic        table_busy;      // a table read is out of its SRAM in this cycle
  logic        table_done;
  logic [63:0] table_read_data;
  logic        vlan_issue;
  logic        flood_issue;
  logic        station_issue;

  // VLAN reads in phase 1 and writes back in phase 2, flood outside phase 2, station in a free write cycle
  assign vlan_issue = table_request && !table_busy && (table_select == 2'd0) && slot_phase[1];
  assign flood_issue = table_request && !table_busy && (table_select == 2'd1) && !slot_phase[2];
  assign station_issue = table_request && !table_busy && (table_select == 2'd2) && slot_phase[1] && !replica_pending;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      table_busy <= 1'b0;
    end else begin
      table_busy <= vlan_issue || station_issue || (flood_issue && !table_write);
    end
  end

  assign table_done = table_busy || (flood_issue && table_write);

  // VLAN TABLE
  logic [1:0]   vlan_enable;
  logic [1:0]   vlan_write;
  logic [7:0]   vlan_address;
  logic [127:0] vlan_write_data;
  logic [127:0] vlan_table_row;
  logic [127:0] vlan_merged;
  logic [15:0]  vlan_ring_entry;
  logic         vlan_merge_write;

  assign vlan_merge_write = table_busy && (table_select == 2'd0) && table_write;

  always_comb begin
    if (!init_done) begin
      vlan_address = clear_row;
    end else if (stage_valid[1]) begin
      vlan_address = vid_l1[10:3];
    end else begin
      vlan_address = table_index[10:3];
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      vlan_enable[half] = clear_write
                          || (stage_valid[1] && (vid_l1[11] == half[0]))
                          || ((vlan_issue || vlan_merge_write) && (table_index[11] == half[0]));
      vlan_write[half] = clear_write || (vlan_merge_write && (table_index[11] == half[0]));
    end
  end

  assign vlan_table_row = table_index[11] ? vlan_read_data[1] : vlan_read_data[0];
  assign vlan_ring_entry = vlan_table_row[{table_index[2:0], 4'd0} +: 16];

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      if (table_index[2:0] == entry[2:0]) begin
        vlan_merged[16*entry +: 16] = table_data[15:0];
      end else begin
        vlan_merged[16*entry +: 16] = vlan_table_row[16*entry +: 16];
      end
    end
  end

  assign vlan_write_data = init_done ? vlan_merged : '0;

  rrp_sram_256x128 u_vlan0 (
    .clk        (clk),
    .enable     (vlan_enable[0]),
    .write      (vlan_write[0]),
    .addr       (vlan_address),
    .write_data (vlan_write_data),
    .read_data  (vlan_read_data[0])
  );

  rrp_sram_256x128 u_vlan1 (
    .clk        (clk),
    .enable     (vlan_enable[1]),
    .write      (vlan_write[1]),
    .addr       (vlan_address),
    .write_data (vlan_write_data),
    .read_data  (vlan_read_data[1])
  );

  // FLOOD TABLE
  logic        flood_enable;
  logic        flood_write;
  logic [7:0]  flood_address;
  logic [63:0] flood_write_data;

  assign flood_enable = clear_write || da_lookup || flood_issue;
  assign flood_write = clear_write || (flood_issue && table_write);
  assign flood_write_data = init_done ? table_data : '0;

  always_comb begin
    if (!init_done) begin
      flood_address = clear_row;
    end else if (da_lookup) begin
      flood_address = group_l3;
    end else begin
      flood_address = table_index[7:0];
    end
  end

  rrp_sram_256x64 u_flood (
    .clk        (clk),
    .enable     (flood_enable),
    .write      (flood_write),
    .addr       (flood_address),
    .write_data (flood_write_data),
    .read_data  (flood_read_data)
  );

  // STATION REPLICA
  // Every row is read for the destination in phase 2 and for the source in phase 0.
  // Phase 1 writes one pending replica row, or else serves a ring read.
  logic [STATION_ROWS-1:0]           station_enable;
  logic [STATION_ROWS-1:0]           station_write;
  logic [7:0]                        station_address;
  logic [127:0]                      station_write_data;
  logic [127:0]                      station_read_data [STATION_ROWS];
  logic [STATION_ROWS-1:0]           station_ring_select;
  logic [63:0]                       station_ring_chain [STATION_ROWS+1];
  logic [63:0]                       station_ring_row;
  logic [63:0]                       station_ring_entry;
  logic [STATION_ROWS-1:0][1:0]      row_hit;
  logic [STATION_ROWS-1:0][1:0][5:0] row_port;
  logic [STATION_ROWS-1:0][1:0]      row_static;

  always_comb begin
    if (!init_done) begin
      station_address = clear_row;
    end else if (da_lookup) begin
      station_address = da_set;
    end else if (sa_lookup) begin
      station_address = sa_set_l4;
    end else if (replica_pending) begin
      station_address = replica_set;
    end else begin
      station_address = table_index[11:4];
    end
  end

  always_comb begin
    for (int row = 0; row < STATION_ROWS; row++) begin
      station_enable[row] = clear_write
                            || da_lookup
                            || sa_lookup
                            || (replica_write && (int'(replica_row) == row))
                            || (station_issue && (int'(table_index[3:1]) == row));
      station_write[row] = clear_write || (replica_write && (int'(replica_row) == row));
      station_ring_select[row] = table_busy && (table_select == 2'd2) && (int'(table_index[3:1]) == row);
    end
  end

  assign station_write_data = init_done ? replica_data : '0;

  // The ring read runs through the rows in index order; the floorplan stands the rows in that order along the
  // compare channel, and the last one in the front channel beside the registers.
  assign station_ring_chain[0] = '0;

  for (genvar row = 0; row < STATION_ROWS; row++) begin : gen_row
    rrp_sram_256x128 u_station (
      .clk        (clk),
      .enable     (station_enable[row]),
      .write      (station_write[row]),
      .addr       (station_address),
      .write_data (station_write_data),
      .read_data  (station_read_data[row])
    );

    rrp_lane_compare u_compare (
      .clk           (clk),
      .scan_en       (scan_en),
      .compare_stage (stage_valid[4] || stage_valid[5]),
      .read_done     (station_read_done),
      .key           ({fid_l4, key_mac}),
      .read_data     (station_read_data[row]),
      .ring_select   (station_ring_select[row]),
      .ring_odd      (table_index[0]),
      .hit           (row_hit[row]),
      .port          (row_port[row]),
      .static_flag   (row_static[row]),
      .ring_in       (station_ring_chain[row]),
      .ring_out      (station_ring_chain[row+1])
    );
  end

  // an invalid entry reads as zeros
  assign station_ring_row = station_ring_chain[STATION_ROWS];

  assign station_ring_entry = station_ring_row[ENTRY_VALID_BIT] ? station_ring_row : '0;

  always_comb begin
    case (table_select)
      2'd0: table_read_data = {48'd0, vlan_ring_entry};
      2'd1: table_read_data = flood_read_data;
      default: table_read_data = station_ring_entry;
    endcase
  end

  // DECISIONS
  logic             relay_enable;
  logic [7:0][15:0] thresholds;

  rrp_lane_decide u_decide (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .qd_valid     (qd_valid),
    .qd_class     (qd_class),
    .qd_depth     (qd_depth),
    .relay_enable (relay_enable),
    .thresholds   (thresholds),
    .way_hit      (row_hit),
    .way_port     (row_port),
    .way_static   (row_static),
    .result_stage (stage_valid[5]),
    .learn_lookup (learn_lookup_l4),
    .handle       (handle_l4),
    .pcp          (pcp_l4),
    .src_port     (src_port_l4),
    .fid          (fid_l4),
    .sa           (sa_l4),
    .sa_set       (sa_set_l4),
    .flood_mask   (flood_mask_l5),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .lrn_valid    (lrn_valid),
    .lrn_data     (lrn_data)
  );

  // REGISTERS
  rrp_lane_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_error   (cfg_rsp_error),
    .cfg_rsp_rdata   (cfg_rsp_rdata),
    .count_accepted  (stage_valid[1]),
    .count_unicast   (res_valid && (res_data[RES_KIND_LSB +: 2] == KIND_UNICAST)),
    .count_hairpin   (res_valid && (res_data[RES_KIND_LSB +: 2] == KIND_HAIRPIN)),
    .count_flood     (res_valid && (res_data[RES_KIND_LSB +: 2] == KIND_FLOOD)),
    .count_learn     (lrn_valid),
    .relay_enable    (relay_enable),
    .thresholds      (thresholds),
    .table_request   (table_request),
    .table_select    (table_select),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_data      (table_data),
    .table_done      (table_done),
    .table_read_data (table_read_data)
  );

endmodule

// Learner partition: master station table, aging, flushes and replica writes.
module rrp_learner
  import rrp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                init_done,
  input  logic                slot_sync,

  input  logic                lrn0_valid,
  input  logic [LRN_BITS-1:0] lrn0_data,
  input  logic                lrn1_valid,
  input  logic [LRN_BITS-1:0] lrn1_data,
  input  logic                lrn2_valid,
  input  logic [LRN_BITS-1:0] lrn2_data,
  input  logic                lrn3_valid,
  input  logic [LRN_BITS-1:0] lrn3_data,

  output logic                rpl_west_valid,
  output logic [RPL_BITS-1:0] rpl_west_data,
  output logic                rpl_east_valid,
  output logic [RPL_BITS-1:0] rpl_east_data,

  input  logic                cfg_req_valid,
  input  logic                cfg_req_write,
  input  logic [15:0]         cfg_req_addr,
  input  logic [31:0]         cfg_req_wdata,
  output logic                cfg_rsp_valid,
  output logic                cfg_rsp_error,
  output logic [31:0]         cfg_rsp_rdata,

  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // test_mode steers nothing here, and the chains are stitched by the layout flow
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out
);

  localparam int AGE_MACROS = (WAYS + 15) / 16;   // 16 ways of 256 sets fill one age macro

  assign scan_out = '0;

  // RESET AND SLOT PHASE
  // rst_n comes from a top register and is registered once more here
  // without a reset of its own, then used as the synchronous reset.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic phase0;
  logic phase1;
  logic phase2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase0 <= 1'b0;
      phase1 <= 1'b0;
      phase2 <= 1'b0;
    end else begin
      phase0 <= slot_sync;
      phase1 <= phase0;
      phase2 <= phase1;
    end
  end

  // TABLE CLEAR
  // Row k of every master and age macro is zeroed in cycle k after the
  // reset ends. init_done rises in cycle 256, as in every lane.
  logic       clearing;
  logic [7:0] clear_addr;
  logic       clk_clear;

  rrp_clock_gate #(.BRANCH(1'b0)) u_gate_clear (
    .clk         (clk),
    .enable      (!reset_n || clearing),
    .test_enable (scan_en),
    .gated_clk   (clk_clear)
  );

  always_ff @(posedge clk_clear) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
      init_done <= 1'b0;
    end else begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clearing <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Row 0 is also written during the reset itself, which keeps the reset
  // off the macro address and data multiplexers.
  logic clear_write;

  assign clear_write = clearing;

  // SETTINGS AND COUNTERS
  logic [15:0] move_refill;
  logic [3:0]  move_depth;
  logic        sweep_due;
  logic        sweep_start;
  logic        flush_start;
  logic [1:0]  flush_kind;
  logic [5:0]  flush_port;
  logic [7:0]  flush_fid;
  logic        flush_busy;
  logic        walk_busy;
  logic        table_request;
  logic [1:0]  table_command;
  logic [7:0]  table_set;
  logic [3:0]  table_way;
  logic [61:0] table_entry;
  logic        table_done;
  logic [63:0] table_read_data;
  logic        count_event;
  logic [2:0]  count_dropped;
  logic        count_move_limited;
  logic        count_set_full;
  logic [1:0]  count_aged;
  logic        count_static_blocked;

  rrp_learner_regs u_regs (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .init_done            (init_done),
    .slot_start           (phase0),
    .cfg_req_valid        (cfg_req_valid),
    .cfg_req_write        (cfg_req_write),
    .cfg_req_addr         (cfg_req_addr),
    .cfg_req_wdata        (cfg_req_wdata),
    .cfg_rsp_valid        (cfg_rsp_valid),
    .cfg_rsp_error        (cfg_rsp_error),
    .cfg_rsp_rdata        (cfg_rsp_rdata),
    .move_refill          (move_refill),
    .move_depth           (move_depth),
    .sweep_due            (sweep_due),
    .sweep_start          (sweep_start),
    .flush_start          (flush_start),
    .flush_kind           (flush_kind),
    .flush_port           (flush_port),
    .flush_fid            (flush_fid),
    .flush_busy           (flush_busy),
    .walk_busy            (walk_busy),
    .table_request        (table_request),
    .table_command        (table_command),
    .table_set            (table_set),
    .table_way            (table_way),
    .table_entry          (table_entry),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .count_event          (count_event),
    .count_dropped        (count_dropped),
    .count_move_limited   (count_move_limited),
    .count_set_full       (count_set_full),
    .count_aged           (count_aged),
    .count_static_blocked (count_static_blocked)
  );

  // INTAKE AND QUEUE
  logic        queue_full;
  logic        queue_push;
  logic [LRN_BITS-1:0] queue_push_data;
  logic        refresh_valid;
  logic [7:0]  refresh_set;
  logic [3:0]  refresh_way;
  logic        refresh_take;

  rrp_learner_intake u_intake (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .enable          (init_done),
    .lrn_valid       ({lrn3_valid, lrn2_valid, lrn1_valid, lrn0_valid}),
    .lrn_data        ({lrn3_data, lrn2_data, lrn1_data, lrn0_data}),
    .queue_full      (queue_full),
    .queue_push      (queue_push),
    .queue_push_data (queue_push_data),
    .dropped         (count_dropped),
    .refresh_valid   (refresh_valid),
    .refresh_set     (refresh_set),
    .refresh_way     (refresh_way),
    .refresh_take    (refresh_take)
  );

  logic        head_read;
  logic        head_valid;
  logic [LRN_BITS-1:0] head_data;
  logic        queue_pop;
  logic        queue_read_enable;
  logic [4:0]  queue_read_addr;
  logic [45:0] queue_read_data_lo;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] queue_read_data_hi;             // bits 45:30 spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic        queue_write_enable;
  logic [4:0]  queue_write_addr;
  logic [45:0] queue_write_data_lo;
  logic [45:0] queue_write_data_hi;
  logic [45:0] queue_write_mask_hi;

  rrp_learner_queue u_queue_control (
    .clk           (clk),
    .reset_n       (reset_n),
    .push          (queue_push),
    .push_data     (queue_push_data),
    .full          (queue_full),
    .head_read     (head_read),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop           (queue_pop),
    .read_enable   (queue_read_enable),
    .read_addr     (queue_read_addr),
    .read_data_lo  (queue_read_data_lo),
    .read_data_hi  (queue_read_data_hi[29:0]),
    .write_enable  (queue_write_enable),
    .write_addr    (queue_write_addr),
    .write_data_lo (queue_write_data_lo),
    .write_data_hi (queue_write_data_hi),
    .write_mask_hi (queue_write_mask_hi)
  );

  rrp_regfile_32x46 u_queue_lo (
    .clk          (clk),
    .read_enable  (queue_read_enable),
    .read_addr    (queue_read_addr),
    .read_data    (queue_read_data_lo),
    .write_enable (queue_write_enable),
    .write_addr   (queue_write_addr),
    .write_data   (queue_write_data_lo),
    .write_mask   ({46{1'b1}})
  );

  rrp_regfile_32x46 u_queue_hi (
    .clk          (clk),
    .read_enable  (queue_read_enable),
    .read_addr    (queue_read_addr),
    .read_data    (queue_read_data_hi),
    .write_enable (queue_write_enable),
    .write_addr   (queue_write_addr),
    .write_data   (queue_write_data_hi),
    .write_mask   (queue_write_mask_hi)
  );

  // MOVE TOKENS
  logic [5:0] token_query_port;
  logic       has_token;
  logic       token_take;
  logic [5:0] token_take_port;

  rrp_learner_tokens u_tokens (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .slot_start   (phase0),
    .refill_slots (move_refill),
    .depth        (move_depth),
    .query_port   (token_query_port),
    .has_token    (has_token),
    .take         (token_take),
    .take_port    (token_take_port)
  );

  // WALKER
  logic                walk_valid;
  logic [7:0]          walk_set;
  logic [ROW_BITS-1:0] walk_row;
  logic                walk_sweep;
  logic [1:0]          walk_flush_kind;
  logic [5:0]          walk_flush_port;
  logic [7:0]          walk_flush_fid;
  logic                walk_take;

  rrp_learner_walker u_walker (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .sweep_due   (sweep_due),
    .sweep_start (sweep_start),
    .flush_start (flush_start),
    .flush_kind  (flush_kind),
    .flush_port  (flush_port),
    .flush_fid   (flush_fid),
    .flush_busy  (flush_busy),
    .walk_busy   (walk_busy),
    .step_valid  (walk_valid),
    .step_set    (walk_set),
    .step_row    (walk_row),
    .step_sweep  (walk_sweep),
    .step_kind   (walk_flush_kind),
    .step_port   (walk_flush_port),
    .step_fid    (walk_flush_fid),
    .step_take   (walk_take)
  );

  // TABLE PIPELINE
  logic [STATION_ROWS-1:0]              master_read;
  logic [7:0]                           master_addr;
  logic [7:0]                           key_fid;
  logic [47:0]                          key_mac;
  logic [5:0]                           key_port;
  logic [WAYS-1:0]                      way_match;
  logic [WAYS-1:0]                      way_valid;
  logic [WAYS-1:0]                      way_static;
  logic [WAYS-1:0]                      way_same_port;
  logic [WAYS-1:0]                      way_same_fid;
  logic [STATION_ROWS-1:0]              row_hit;
  logic [STATION_ROWS-1:0]              row_hit_static;
  logic [STATION_ROWS-1:0]              row_hit_same_port;
  logic                                 compare_load;
  logic [WAYS-1:0]                      way_change;
  logic [63:0]                          new_entry;
  logic [STATION_ROWS-1:0]              row_select;
  logic [127:0]                         selected_row;
  logic                                 age_read_enable;
  logic [6:0]                           age_read_addr;
  logic [AGE_MACROS-1:0][63:0]          age_read_data;
  logic                                 age_write_enable;
  logic [6:0]                           age_write_addr;
  logic [AGE_MACROS-1:0][63:0]          age_write_data;
  logic [AGE_MACROS-1:0][63:0]          age_write_mask;
  logic                                 replica_valid;
  logic [RPL_BITS-1:0]                  replica_data;

  rrp_learner_pipeline u_pipeline (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .run                  (init_done),
    .phase0               (phase0),
    .phase1               (phase1),
    .phase2               (phase2),
    .head_read            (head_read),
    .head_valid           (head_valid),
    .head_data            (head_data),
    .queue_pop            (queue_pop),
    .table_request        (table_request),
    .table_command        (table_command),
    .table_set            (table_set),
    .table_way            (table_way),
    .table_entry          (table_entry),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .walk_valid           (walk_valid),
    .walk_set             (walk_set),
    .walk_row             (walk_row),
    .walk_sweep           (walk_sweep),
    .walk_flush_kind      (walk_flush_kind),
    .walk_flush_port      (walk_flush_port),
    .walk_flush_fid       (walk_flush_fid),
    .walk_take            (walk_take),
    .token_query_port     (token_query_port),
    .has_token            (has_token),
    .token_take           (token_take),
    .token_take_port      (token_take_port),
    .refresh_valid        (refresh_valid),
    .refresh_set          (refresh_set),
    .refresh_way          (refresh_way),
    .refresh_take         (refresh_take),
    .count_event          (count_event),
    .count_move_limited   (count_move_limited),
    .count_set_full       (count_set_full),
    .count_aged           (count_aged),
    .count_static_blocked (count_static_blocked),
    .master_read          (master_read),
    .master_addr          (master_addr),
    .key_fid              (key_fid),
    .key_mac              (key_mac),
    .key_port             (key_port),
    .way_match            (way_match),
    .way_valid            (way_valid),
    .way_static           (way_static),
    .way_same_port        (way_same_port),
    .way_same_fid         (way_same_fid),
    .row_hit              (row_hit),
    .row_hit_static       (row_hit_static),
    .row_hit_same_port    (row_hit_same_port),
    .compare_load         (compare_load),
    .way_change           (way_change),
    .new_entry            (new_entry),
    .row_select           (row_select),
    .selected_row         (selected_row),
    .age_read_enable      (age_read_enable),
    .age_read_addr        (age_read_addr),
    .age_read_data        (age_read_data),
    .age_write_enable     (age_write_enable),
    .age_write_addr       (age_write_addr),
    .age_write_data       (age_write_data),
    .age_write_mask       (age_write_mask),
    .replica_valid        (replica_valid),
    .replica_data         (replica_data)
  );

  // MASTER TABLE AND ROW UNITS
  // Row r holds ways 2r (bits 63:0) and 2r+1 (bits 127:64) of every set. Its
  // row unit compares and rebuilds the row beside the macro, so only the
  // compare flags and the selected row leave the column.
  localparam int WEST_ROWS = STATION_ROWS / 2;   // rows 0 to 3 in the west column

  logic [STATION_ROWS-1:0][127:0] master_read_data;
  logic [STATION_ROWS-1:0]        row_write;
  logic [STATION_ROWS-1:0][127:0] row_write_data;
  logic [STATION_ROWS-1:0][127:0] row_chain;

  for (genvar row = 0; row < STATION_ROWS; row++) begin : gen_row
    // The select chain runs through each column's rows in index order and starts empty at its first row,
    // which the floorplan stands at the top, so that the selected row leaves at the bottom.
    logic [127:0] chain_in;

    if (row == 0 || row == WEST_ROWS) begin : gen_chain_start
      assign chain_in = '0;
    end else begin : gen_chain_link
      assign chain_in = row_chain[row - 1];
    end

    rrp_learner_row u_row (
      .clk               (clk),
      .scan_en           (scan_en),
      .key_fid           (key_fid),
      .key_mac           (key_mac),
      .key_port          (key_port),
      .read_data         (master_read_data[row]),
      .match             (way_match[2 * row +: 2]),
      .valid             (way_valid[2 * row +: 2]),
      .static_flag       (way_static[2 * row +: 2]),
      .same_port         (way_same_port[2 * row +: 2]),
      .same_fid          (way_same_fid[2 * row +: 2]),
      .row_hit           (row_hit[row]),
      .row_hit_static    (row_hit_static[row]),
      .row_hit_same_port (row_hit_same_port[row]),
      .compare_load      (compare_load),
      .change            (way_change[2 * row +: 2]),
      .new_entry         (new_entry),
      .write             (row_write[row]),
      .write_data        (row_write_data[row]),
      .select            (row_select[row]),
      .chain_in          (chain_in),
      .chain_out         (row_chain[row])
    );

    rrp_sram_256x128 u_master (
      .clk        (clk),
      .enable     (clear_write || master_read[row] || row_write[row]),
      .write      (clear_write || row_write[row]),
      .addr       (clear_write ? clear_addr : master_addr),
      .write_data (clear_write ? 128'b0 : row_write_data[row]),
      .read_data  (master_read_data[row])
    );
  end

  assign selected_row = row_chain[WEST_ROWS - 1] | row_chain[STATION_ROWS - 1];

  // AGE AND VALID STATE
  // Entry set*16 + way sits in row set/2 of its age macro, two bits an entry.
  // Ways 16 and up, where WAYS allows them, use a second macro.
  logic       age_clear;
  logic [6:0] age_write_row;

  assign age_clear = clear_write && !clear_addr[7];
  assign age_write_row = age_clear ? clear_addr[6:0] : age_write_addr;

  rrp_regfile_128x64 u_age (
    .clk          (clk),
    .read_enable  (age_read_enable),
    .read_addr    (age_read_addr),
    .read_data    (age_read_data[0]),
    .write_enable (age_clear || age_write_enable),
    .write_addr   (age_write_row),
    .write_data   (age_clear ? 64'b0 : age_write_data[0]),
    .write_mask   (age_clear ? {64{1'b1}} : age_write_mask[0])
  );

  if (AGE_MACROS > 1) begin : gen_upper_age
    rrp_regfile_128x64 u_age_upper (
      .clk          (clk),
      .read_enable  (age_read_enable),
      .read_addr    (age_read_addr),
      .read_data    (age_read_data[1]),
      .write_enable (age_clear || age_write_enable),
      .write_addr   (age_write_row),
      .write_data   (age_clear ? 64'b0 : age_write_data[1]),
      .write_mask   (age_clear ? {64{1'b1}} : age_write_mask[1])
    );
  end

  // REPLICA OUTPUT REGISTERS
  // West and east carry the same write from separate registers, one near
  // each pair of lanes.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rpl_west_valid <= 1'b0;
      rpl_east_valid <= 1'b0;
    end else begin
      rpl_west_valid <= replica_valid;
      rpl_east_valid <= replica_valid;
    end
  end

  logic clk_rpl_west;
  logic clk_rpl_east;

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_rpl_west (
    .clk         (clk),
    .enable      (replica_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_rpl_west)
  );

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_rpl_east (
    .clk         (clk),
    .enable      (replica_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_rpl_east)
  );

  always_ff @(posedge clk_rpl_west) begin
    rpl_west_data <= replica_data;
  end

  always_ff @(posedge clk_rpl_east) begin
    rpl_east_data <= replica_data;
  end

endmodule

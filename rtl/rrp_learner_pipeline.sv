// Table pipeline of the learner: one event or maintenance step a slot, and the refresh path.
module rrp_learner_pipeline
  import rrp_pkg::*;
#(
  parameter int AGE_MACROS = (WAYS + 15) / 16
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic                               run,
  input  logic                               phase0,
  input  logic                               phase1,
  input  logic                               phase2,

  // event queue
  output logic                               head_read,
  input  logic                               head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // the kind and hit way of a queued event are hints only
  input  logic [LRN_BITS-1:0]                head_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               queue_pop,

  // ring table access
  input  logic                               table_request,
  input  logic [1:0]                         table_command,
  input  logic [7:0]                         table_set,
  input  logic [3:0]                         table_way,
  input  logic [61:0]                        table_entry,
  output logic                               table_done,
  output logic [63:0]                        table_read_data,

  // walk steps
  input  logic                               walk_valid,
  input  logic [7:0]                         walk_set,
  input  logic [ROW_BITS-1:0]                walk_row,
  input  logic                               walk_sweep,
  input  logic [1:0]                         walk_flush_kind,
  input  logic [5:0]                         walk_flush_port,
  input  logic [7:0]                         walk_flush_fid,
  output logic                               walk_take,

  // move tokens
  output logic [5:0]                         token_query_port,
  input  logic                               has_token,
  output logic                               token_take,
  output logic [5:0]                         token_take_port,

  // refresh offer
  input  logic                               refresh_valid,
  input  logic [7:0]                         refresh_set,
  input  logic [3:0]                         refresh_way,
  output logic                               refresh_take,

  // counter events
  output logic                               count_event,
  output logic                               count_move_limited,
  output logic                               count_set_full,
  output logic [1:0]                         count_aged,
  output logic                               count_static_blocked,

  // master table
  output logic [STATION_ROWS-1:0]            master_read,
  output logic [7:0]                         master_addr,

  // row units
  output logic [7:0]                         key_fid,
  output logic [47:0]                        key_mac,
  output logic [5:0]                         key_port,
  input  logic [WAYS-1:0]                    way_match,
  input  logic [WAYS-1:0]                    way_valid,
  input  logic [WAYS-1:0]                    way_static,
  input  logic [WAYS-1:0]                    way_same_port,
  input  logic [WAYS-1:0]                    way_same_fid,
  input  logic [STATION_ROWS-1:0]            row_hit,
  input  logic [STATION_ROWS-1:0]            row_hit_static,
  input  logic [STATION_ROWS-1:0]            row_hit_same_port,
  output logic                               compare_load,
  output logic [WAYS-1:0]                    way_change,
  output logic [63:0]                        new_entry,
  output logic [STATION_ROWS-1:0]            row_select,
  input  logic [127:0]                       selected_row,

  // age macros
  output logic                               age_read_enable,
  output logic [6:0]                         age_read_addr,
  input  logic [AGE_MACROS-1:0][63:0]        age_read_data,
  output logic                               age_write_enable,
  output logic [6:0]                         age_write_addr,
  output logic [AGE_MACROS-1:0][63:0]        age_write_data,
  output logic [AGE_MACROS-1:0][63:0]        age_write_mask,

  // replica row write, valid in phase 2
  output logic                               replica_valid,
  output logic [RPL_BITS-1:0]                replica_data
);

  localparam logic [1:0] CMD_READ_MASTER = 2'd0;
  localparam logic [1:0] CMD_READ_AGE = 2'd1;
  localparam logic [1:0] CMD_ADD_STATIC = 2'd2;
  localparam logic [1:0] CMD_DELETE_STATIC = 2'd3;

  localparam logic [1:0] FLUSH_PORT = 2'd1;
  localparam logic [1:0] FLUSH_FID = 2'd2;
  localparam logic [1:0] FLUSH_ALL = 2'd3;

  // OPERATION CHOICE
  // The queue head is read in phase 1 and the next operation is chosen in
  // phase 2, so its set is in a register when the reads start in phase 0.
  logic table_busy;
  logic last_was_event;
  logic maintenance_waiting;
  logic take_event;
  logic take_table;
  logic take_walk;

  assign head_read = run && phase1;
  assign maintenance_waiting = (table_request && !table_busy) || walk_valid;
  assign take_event = run && phase2 && head_valid && (!maintenance_waiting || !last_was_event);
  assign take_table = run && phase2 && !take_event && table_request && !table_busy;
  assign take_walk = run && phase2 && !take_event && !take_table && walk_valid;

  assign queue_pop = take_event;
  assign walk_take = take_walk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_busy <= 1'b0;
      last_was_event <= 1'b0;
    end else begin
      if (take_table) begin
        table_busy <= 1'b1;
      end else if (table_done) begin
        table_busy <= 1'b0;
      end
      if (take_event) begin
        last_was_event <= 1'b1;
      end else if (take_table || take_walk) begin
        last_was_event <= 1'b0;
      end
    end
  end

  // OPERATION REGISTER
  logic                op_valid;
  logic                op_event;
  logic                op_table;
  logic                op_walk;
  logic [1:0]          op_command;
  logic                op_sweep;
  logic [1:0]          op_flush_kind;
  logic [7:0]          op_set;
  logic [7:0]          op_fid;
  logic [47:0]         op_mac;
  logic [5:0]          op_port;
  logic [3:0]          op_way;
  logic [ROW_BITS-1:0] op_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
      op_event <= 1'b0;
      op_table <= 1'b0;
      op_walk <= 1'b0;
    end else if (phase2) begin
      op_valid <= take_event || take_table || take_walk;
      op_event <= take_event;
      op_table <= take_table;
      op_walk <= take_walk;
    end
  end

  logic clk_operation;

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_operation (
    .clk         (clk),
    .enable      (take_event || take_table || take_walk),
    .test_enable (scan_en),
    .gated_clk   (clk_operation)
  );

  always_ff @(posedge clk_operation) begin
    if (take_event) begin
      op_set <= head_data[LRN_SET_LSB +: 8];
      op_fid <= head_data[LRN_FID_LSB +: 8];
      op_mac <= head_data[LRN_MAC_LSB +: 48];
      op_port <= head_data[LRN_PORT_LSB +: 6];
    end else if (take_table) begin
      op_command <= table_command;
      op_fid <= table_entry[ENTRY_FID_LSB +: 8];
      op_mac <= table_entry[ENTRY_MAC_LSB +: 48];
      op_port <= table_entry[ENTRY_PORT_LSB +: 6];
      op_way <= table_way;
      op_row <= ROW_BITS'(table_way >> 1);
      if (table_command == CMD_ADD_STATIC || table_command == CMD_DELETE_STATIC) begin
        op_set <= set_hash(table_entry[ENTRY_FID_LSB +: 8], table_entry[ENTRY_MAC_LSB +: 48]);
      end else begin
        op_set <= table_set;
      end
    end else begin
      op_set <= walk_set;
      op_row <= walk_row;
      op_sweep <= walk_sweep;
      op_flush_kind <= walk_flush_kind;
      op_fid <= walk_flush_fid;
      op_port <= walk_flush_port;
    end
  end

  // Add and delete compare the key in every way, as an event does.
  logic op_all_rows;
  logic op_static;

  assign op_all_rows = op_event || (op_table && op_command[1]);
  assign op_static = op_table && op_command == CMD_ADD_STATIC;

  // PHASE 0 READS
  logic op_token;

  always_comb begin
    for (int row = 0; row < STATION_ROWS; row++) begin
      master_read[row] = op_valid && phase0 && (op_all_rows || op_row == ROW_BITS'(row));
    end
  end

  assign master_addr = op_set;
  assign token_query_port = op_port;

  assign key_fid = op_fid;
  assign key_mac = op_mac;
  assign key_port = op_port;

  always_ff @(posedge clk) begin
    if (phase0) begin
      op_token <= has_token;
    end
  end

  // first set bit of a way vector, one-hot
  function automatic logic [WAYS-1:0] first_of(input logic [WAYS-1:0] ways);
    logic [WAYS-1:0] pick;
    logic            found;
    pick = '0;
    found = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      if (ways[way] && !found) begin
        pick[way] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  // PHASE 1 VICTIM
  // The victim depends on the valid and static bits and the codes alone, not
  // on the key, so it is chosen in phase 1 and registered with the compare.
  // Victim: first invalid way, else first way valid without the hit bit,
  // else the first way at or after the round-robin pointer that is not static.
  logic [WAY_BITS-1:0] pointer;
  logic [WAYS-1:0]     dynamic_ways;
  logic [WAYS-1:0]     at_or_after;
  logic [WAYS-1:0]     round_robin;
  logic [WAYS-1:0]     first_invalid;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      at_or_after[way] = WAY_BITS'(way) >= pointer;
    end
  end

  assign dynamic_ways = ~way_static;
  assign round_robin = |(dynamic_ways & at_or_after) ? first_of(dynamic_ways & at_or_after)
                                                       : first_of(dynamic_ways);
  assign first_invalid = first_of(~way_valid);

  // The choice is made for both sets of the age row, and the set's half is
  // picked last, because the set bit is heavily loaded and arrives late.
  logic [1:0][WAYS-1:0][1:0] half_code;
  logic [1:0][WAYS-1:0]      half_unhit;
  logic [1:0][WAYS-1:0]      half_victim;
  logic [1:0]                half_round_robin;
  logic [1:0][1:0]           half_expiring;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_expiring[half] = '0;
      for (int way = 0; way < WAYS; way++) begin
        half_code[half][way] = age_read_data[way / 16][{1'(half), 4'(way % 16), 1'b0} +: 2];
        half_unhit[half][way] = half_code[half][way] == AGE_VALID;
        if (op_row == ROW_BITS'(way / 2) && half_unhit[half][way]) begin
          half_expiring[half] = half_expiring[half] + 2'd1;
        end
      end
      half_round_robin[half] = &way_valid && !(|half_unhit[half]);
      if (!(&way_valid)) begin
        half_victim[half] = first_invalid;
      end else if (|half_unhit[half]) begin
        half_victim[half] = first_of(half_unhit[half]);
      end else begin
        half_victim[half] = round_robin;
      end
    end
  end

  logic [WAYS-1:0][1:0] read_code;
  logic [WAYS-1:0]      victim_choice;
  logic                 round_robin_choice;
  logic [1:0]           row_expiring;

  assign read_code = half_code[op_set[0]];
  assign victim_choice = half_victim[op_set[0]];
  assign round_robin_choice = half_round_robin[op_set[0]];
  assign row_expiring = half_expiring[op_set[0]];

  logic [WAY_BITS-1:0] round_robin_index;

  always_comb begin
    round_robin_index = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (round_robin[way]) begin
        round_robin_index = round_robin_index | WAY_BITS'(way);
      end
    end
  end

  // PHASE 1 OUTCOME
  // The row units report each row's hit, static hit and hit on the same
  // port, so the outcome and the counter events are decided in phase 1 and
  // only the ways that change are built in phase 2.
  logic hit_choice;
  logic hit_static_choice;
  logic hit_same_port_choice;
  logic full_choice;
  logic install_choice;
  logic move_choice;
  logic refresh_choice;
  logic delete_choice;
  logic discard_static;
  logic discard_limited;
  logic discard_full;

  assign hit_choice = |row_hit;
  assign hit_static_choice = |row_hit_static;
  assign hit_same_port_choice = |row_hit_same_port;
  assign full_choice = round_robin_choice && !(|dynamic_ways);

  always_comb begin
    install_choice = 1'b0;
    move_choice = 1'b0;
    refresh_choice = 1'b0;
    delete_choice = 1'b0;
    discard_static = 1'b0;
    discard_limited = 1'b0;
    discard_full = 1'b0;
    if (op_event) begin
      if (hit_choice) begin
        discard_static = hit_static_choice;
        refresh_choice = !hit_static_choice && hit_same_port_choice;
        move_choice = !hit_static_choice && !hit_same_port_choice && op_token;
        discard_limited = !hit_static_choice && !hit_same_port_choice && !op_token;
      end else begin
        install_choice = !full_choice;
        discard_full = full_choice;
      end
    end else if (op_static) begin
      install_choice = hit_choice || !full_choice;
      discard_full = !hit_choice && full_choice;
    end else if (op_table && op_command == CMD_DELETE_STATIC) begin
      delete_choice = hit_choice && hit_static_choice;
    end
  end

  // ROW SELECT
  // The chain brings the row as read: the row of a walk step or a table
  // read, else the row of the hit or the victim. It is chosen in phase 1,
  // and the decision replaces the changed ways at the chain's end.
  logic [STATION_ROWS-1:0] select_choice;

  always_comb begin
    for (int row = 0; row < STATION_ROWS; row++) begin
      if (!op_all_rows) begin
        select_choice[row] = op_row == ROW_BITS'(row);
      end else if (hit_choice) begin
        select_choice[row] = row_hit[row];
      end else begin
        select_choice[row] = victim_choice[2 * row] || victim_choice[2 * row + 1];
      end
    end
  end

  // PHASE 1 REGISTERS
  // Loaded at the end of phase 1 of an operation and used in its phase 2
  // alone, when they hold what was read in phase 0. The age codes must be held
  // here, because the refresh read at the end of phase 1 replaces the age
  // macro's output. The row units' compare flags load on the same condition.
  // op_valid changes only at the end of phase 2 and a slot is three cycles,
  // so every phase 2 with op_valid follows a load.
  logic [WAYS-1:0][1:0] code;
  logic [WAYS-1:0]      valid;
  logic [WAYS-1:0]      static_bit;
  logic [WAYS-1:0]      victim;
  logic                 use_round_robin;
  logic                 hit;
  logic                 install;
  logic                 do_move;
  logic                 do_refresh;
  logic                 do_delete;
  logic [WAY_BITS-1:0]  next_pointer;
  logic                 clk_phase1;

  assign compare_load = op_valid && phase1;

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_phase1 (
    .clk         (clk),
    .enable      (compare_load),
    .test_enable (scan_en),
    .gated_clk   (clk_phase1)
  );

  always_ff @(posedge clk_phase1) begin
    code <= read_code;
    valid <= way_valid;
    static_bit <= way_static;
    victim <= victim_choice;
    row_select <= select_choice;
    use_round_robin <= round_robin_choice;
    hit <= hit_choice;
    install <= install_choice;
    do_move <= move_choice;
    do_refresh <= refresh_choice;
    do_delete <= delete_choice;
    next_pointer <= (round_robin_index == WAY_BITS'(WAYS - 1)) ? '0 : round_robin_index + 1'b1;
  end

  // The counters, the token buckets and the register block take these in
  // phase 2.
  logic decide_choice;

  assign decide_choice = op_valid && phase1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_done <= 1'b0;
      token_take <= 1'b0;
      count_event <= 1'b0;
      count_move_limited <= 1'b0;
      count_set_full <= 1'b0;
      count_aged <= '0;
      count_static_blocked <= 1'b0;
    end else begin
      table_done <= decide_choice && op_table;
      token_take <= decide_choice && move_choice;
      count_event <= decide_choice && op_event;
      count_move_limited <= decide_choice && discard_limited;
      count_set_full <= decide_choice && discard_full;
      count_aged <= (decide_choice && op_walk && op_sweep) ? row_expiring : 2'd0;
      count_static_blocked <= decide_choice && discard_static;
    end
  end

  assign token_take_port = op_port;

  // PHASE 2 CHANGE
  logic decide;

  assign decide = op_valid && phase2;

  // Walk step: the two ways of the walked row.
  logic [WAYS-1:0] in_row;
  logic [WAYS-1:0] flush_hit;
  logic [WAYS-1:0] walk_clear;
  logic [WAYS-1:0] walk_unhit;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      in_row[way] = op_row == ROW_BITS'(way / 2);
      case (op_flush_kind)
        FLUSH_PORT: flush_hit[way] = way_same_port[way];
        FLUSH_FID: flush_hit[way] = way_same_fid[way];
        FLUSH_ALL: flush_hit[way] = 1'b1;
        default: flush_hit[way] = 1'b0;
      endcase
      if (op_sweep) begin
        walk_clear[way] = in_row[way] && code[way] == AGE_VALID;
      end else begin
        walk_clear[way] = in_row[way] && valid[way] && !static_bit[way] && flush_hit[way];
      end
      walk_unhit[way] = op_sweep && in_row[way] && code[way] == AGE_HIT;
    end
  end

  // The ways whose entry changes, the ways whose code changes, and the code
  // they take.
  logic [WAYS-1:0] change;
  logic [WAYS-1:0] recode;
  logic [1:0]      new_code;
  logic [WAYS-1:0] walk_code_valid;

  always_comb begin
    change = '0;
    recode = '0;
    new_code = AGE_HIT;
    walk_code_valid = '0;
    if (op_walk) begin
      change = walk_clear;
      recode = walk_clear | walk_unhit;
      walk_code_valid = walk_unhit;
      new_code = AGE_INVALID;
    end else if (install) begin
      change = hit ? way_match : victim;
      recode = change;
      new_code = op_static ? AGE_STATIC : AGE_HIT;
    end else if (do_move) begin
      change = way_match;
      recode = way_match;
    end else if (do_refresh) begin
      recode = way_match;
    end else if (do_delete) begin
      change = way_match;
      recode = way_match;
      new_code = AGE_INVALID;
    end
  end

  // The new entry depends on the operation alone, so it reaches the row
  // units ahead of the decision. Walk steps and deletes clear the way.
  assign new_entry = (op_walk || (op_table && op_command == CMD_DELETE_STATIC))
                     ? 64'b0 : {1'b1, op_static, op_port, op_fid, op_mac};

  assign way_change = decide ? change : '0;

  logic [1:0]   change_half;
  logic [127:0] written_row;

  always_comb begin
    change_half = '0;
    for (int way = 0; way < WAYS; way++) begin
      change_half[way % 2] = change_half[way % 2] || change[way];
    end
  end

  assign written_row = {change_half[1] ? new_entry : selected_row[127:64],
                        change_half[0] ? new_entry : selected_row[63:0]};

  logic [ROW_BITS-1:0] select_index;

  always_comb begin
    select_index = '0;
    for (int row = 0; row < STATION_ROWS; row++) begin
      if (row_select[row]) begin
        select_index = select_index | ROW_BITS'(row);
      end
    end
  end

  // PHASE 2 RESULTS
  always_comb begin
    if (op_command == CMD_READ_AGE) begin
      table_read_data = {62'b0, code[op_way]};
    end else if (op_way[0]) begin
      table_read_data = selected_row[127:64];
    end else begin
      table_read_data = selected_row[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= '0;
    end else if (decide && install && !hit && use_round_robin) begin
      pointer <= next_pointer;
    end
  end

  // PHASE 2 WRITES
  // The row units write their own rows, and the replica output registers
  // take the written row on the same edge.
  logic age_update;

  assign age_update = decide && |recode;

  assign replica_valid = decide && |change;
  assign replica_data = {written_row, 3'(select_index), op_set};

  // REFRESH
  // Read the code in phase 1, write valid and hit in phase 0 of the next
  // slot, and drop the refresh if the phase 2 write reaches its age row,
  // because that write may have cleared or replaced the entry.
  logic        refresh_read;
  logic [6:0]  refresh_row;
  logic [31:0] refresh_entry;                   // one-hot over the 32 codes of the age row
  logic [31:0] refresh_unhit;
  logic        refresh_write;
  logic        refresh_killed;

  assign refresh_take = run && phase1 && refresh_valid;

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      refresh_unhit[slot] = age_read_data[0][2 * slot +: 2] == AGE_VALID;
    end
  end

  assign refresh_killed = age_write_enable && age_write_addr == refresh_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refresh_read <= 1'b0;
      refresh_write <= 1'b0;
    end else begin
      refresh_read <= refresh_take;
      if (phase2) begin
        refresh_write <= refresh_read && |(refresh_entry & refresh_unhit) && !refresh_killed;
      end else if (phase0) begin
        refresh_write <= 1'b0;
      end
    end
  end

  logic clk_refresh;

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_refresh (
    .clk         (clk),
    .enable      (refresh_take),
    .test_enable (scan_en),
    .gated_clk   (clk_refresh)
  );

  always_ff @(posedge clk_refresh) begin
    refresh_row <= refresh_set[7:1];
    refresh_entry <= 32'b1 << {refresh_set[0], refresh_way};
  end

  // AGE MACRO PORTS
  // The refresh writes in phase 0 and the decision in phase 2, so the
  // address and the data follow the phase rather than the decision.
  logic refresh_now;

  assign refresh_now = phase0 && refresh_write;

  assign age_read_enable = (op_valid && phase0) || refresh_take;
  assign age_read_addr = phase0 ? op_set[7:1] : refresh_set[7:1];
  assign age_write_enable = age_update || refresh_now;
  assign age_write_addr = refresh_now ? refresh_row : op_set[7:1];

  always_comb begin
    age_write_data = '0;
    age_write_mask = '0;
    if (refresh_now) begin
      for (int slot = 0; slot < 32; slot++) begin
        age_write_data[0][2 * slot +: 2] = refresh_entry[slot] ? AGE_HIT : AGE_INVALID;
        age_write_mask[0][2 * slot +: 2] = {2{refresh_entry[slot]}};
      end
    end else begin
      // Both halves of the age row take the codes, and the mask picks the set's half.
      for (int way = 0; way < WAYS; way++) begin
        for (int half = 0; half < 2; half++) begin
          age_write_data[way / 16][{1'(half), 4'(way % 16), 1'b0} +: 2] = walk_code_valid[way] ? AGE_VALID
                                                                                               : new_code;
          age_write_mask[way / 16][{1'(half), 4'(way % 16), 1'b0} +: 2] = {2{recode[way] && op_set[0] == 1'(half)}};
        end
      end
    end
  end

endmodule

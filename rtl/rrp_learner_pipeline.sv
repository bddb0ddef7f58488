// Table pipeline of the learner: one event or maintenance step a slot, and the refresh path.
module rrp_learner_pipeline
  import rrp_pkg::*;
#(
  parameter int AGE_MACROS = (WAYS + 15) / 16
) (
  input  logic                               clk,
  input  logic                               reset_n,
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
  output logic [STATION_ROWS-1:0]            master_enable,
  output logic [STATION_ROWS-1:0]            master_write,
  output logic [7:0]                         master_addr,
  output logic [127:0]                       master_write_data,
  input  logic [STATION_ROWS-1:0][127:0]     master_read_data,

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

  always_ff @(posedge clk) begin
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
    end else if (take_walk) begin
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
      master_enable[row] = (op_valid && phase0 && (op_all_rows || op_row == ROW_BITS'(row)))
                           || master_write[row];
    end
  end

  assign master_addr = op_set;
  assign token_query_port = op_port;

  always_ff @(posedge clk) begin
    if (phase0) begin
      op_token <= has_token;
    end
  end

  // PHASE 1 COMPARE AND DECISION
  logic [WAYS-1:0][63:0] entry;
  logic [WAYS-1:0][1:0]  code;
  logic [WAYS-1:0]       valid;
  logic [WAYS-1:0]       static_bit;
  logic [WAYS-1:0]       match;
  logic [WAYS-1:0]       same_port;
  logic [WAYS-1:0]       unhit;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      entry[way] = master_read_data[way / 2][64 * (way % 2) +: 64];
      code[way] = age_read_data[way / 16][{op_set[0], 4'(way % 16), 1'b0} +: 2];
      valid[way] = entry[way][ENTRY_VALID_BIT];
      static_bit[way] = entry[way][ENTRY_STATIC_BIT];
      match[way] = valid[way]
                   && entry[way][ENTRY_FID_LSB +: 8] == op_fid
                   && entry[way][ENTRY_MAC_LSB +: 48] == op_mac;
      same_port[way] = entry[way][ENTRY_PORT_LSB +: 6] == op_port;
      unhit[way] = code[way] == AGE_VALID;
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

  logic                hit;
  logic                hit_static;
  logic                hit_same_port;

  assign hit = |match;
  assign hit_static = |(match & static_bit);
  assign hit_same_port = |(match & same_port);

  // Victim: first invalid way, else first way valid without the hit bit,
  // else the first way at or after the round-robin pointer that is not static.
  logic [WAY_BITS-1:0] pointer;
  logic [WAYS-1:0]     dynamic_ways;
  logic [WAYS-1:0]     at_or_after;
  logic [WAYS-1:0]     round_robin;
  logic [WAYS-1:0]     victim;
  logic                use_round_robin;
  logic                set_full;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      at_or_after[way] = WAY_BITS'(way) >= pointer;
    end
  end

  assign dynamic_ways = ~static_bit;
  assign round_robin = |(dynamic_ways & at_or_after) ? first_of(dynamic_ways & at_or_after)
                                                       : first_of(dynamic_ways);
  assign use_round_robin = &valid && !(|unhit);
  assign set_full = use_round_robin && !(|dynamic_ways);

  always_comb begin
    if (!(&valid)) begin
      victim = first_of(~valid);
    end else if (|unhit) begin
      victim = first_of(unhit);
    end else begin
      victim = round_robin;
    end
  end

  // Walk step: the two ways of the walked row.
  logic [WAYS-1:0] in_row;
  logic [WAYS-1:0] flush_hit;
  logic [WAYS-1:0] walk_clear;
  logic [WAYS-1:0] walk_unhit;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      in_row[way] = op_row == ROW_BITS'(way / 2);
      case (op_flush_kind)
        FLUSH_PORT: flush_hit[way] = entry[way][ENTRY_PORT_LSB +: 6] == op_port;
        FLUSH_FID: flush_hit[way] = entry[way][ENTRY_FID_LSB +: 8] == op_fid;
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

  // Outcome: the ways whose entry changes, the ways whose code changes, and
  // the code and entry they take.
  logic [WAYS-1:0] change;
  logic [WAYS-1:0] recode;
  logic [1:0]      new_code;
  logic [WAYS-1:0] walk_code_valid;
  logic            install;
  logic            do_move;
  logic            do_refresh;
  logic            do_delete;
  logic            discard_static;
  logic            discard_limited;
  logic            discard_full;

  always_comb begin
    install = 1'b0;
    do_move = 1'b0;
    do_refresh = 1'b0;
    do_delete = 1'b0;
    discard_static = 1'b0;
    discard_limited = 1'b0;
    discard_full = 1'b0;
    if (op_event) begin
      if (hit) begin
        discard_static = hit_static;
        do_refresh = !hit_static && hit_same_port;
        do_move = !hit_static && !hit_same_port && op_token;
        discard_limited = !hit_static && !hit_same_port && !op_token;
      end else begin
        install = !set_full;
        discard_full = set_full;
      end
    end else if (op_static) begin
      install = hit || !set_full;
      discard_full = !hit && set_full;
    end else if (op_table && op_command == CMD_DELETE_STATIC) begin
      do_delete = hit && hit_static;
    end
  end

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
      change = hit ? match : victim;
      recode = change;
      new_code = op_static ? AGE_STATIC : AGE_HIT;
    end else if (do_move) begin
      change = match;
      recode = match;
    end else if (do_refresh) begin
      recode = match;
    end else if (do_delete) begin
      change = match;
      recode = match;
      new_code = AGE_INVALID;
    end
  end

  // New row: the changed way takes the new entry, or zeros when cleared.
  logic [63:0]                       new_entry;
  logic [WAYS-1:0][63:0]             next_entry;
  logic [STATION_ROWS-1:0]           change_row;
  logic [127:0]                      next_row;
  logic [ROW_BITS-1:0]               next_row_index;

  assign new_entry = (op_walk || do_delete) ? 64'b0 : {1'b1, op_static, op_port, op_fid, op_mac};

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      next_entry[way] = change[way] ? new_entry : entry[way];
    end
    next_row = '0;
    next_row_index = '0;
    for (int row = 0; row < STATION_ROWS; row++) begin
      change_row[row] = change[2 * row] || change[2 * row + 1];
      if (change_row[row]) begin
        next_row = next_row | {next_entry[2 * row + 1], next_entry[2 * row]};
        next_row_index = next_row_index | ROW_BITS'(row);
      end
    end
  end

  logic [WAY_BITS-1:0] round_robin_index;

  always_comb begin
    round_robin_index = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (round_robin[way]) begin
        round_robin_index = round_robin_index | WAY_BITS'(way);
      end
    end
  end

  // at most the two ways of one row expire in a step
  logic [1:0] aged_ways;

  always_comb begin
    aged_ways = '0;
    for (int way = 0; way < WAYS; way++) begin
      aged_ways = aged_ways + {1'b0, walk_clear[way]};
    end
  end

  // PHASE 1 REGISTERS
  logic                    write_valid;
  logic [STATION_ROWS-1:0] write_rows;
  logic [ROW_BITS-1:0]     write_row_index;
  logic [127:0]            write_row_data;
  logic                    age_valid;
  logic [WAYS-1:0]         age_ways;
  logic [WAYS-1:0][1:0]    age_codes;
  logic                    decide;

  assign decide = op_valid && phase1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      age_valid <= 1'b0;
      table_done <= 1'b0;
      token_take <= 1'b0;
      count_event <= 1'b0;
      count_move_limited <= 1'b0;
      count_set_full <= 1'b0;
      count_aged <= '0;
      count_static_blocked <= 1'b0;
      pointer <= '0;
    end else begin
      write_valid <= decide && |change;
      age_valid <= decide && |recode;
      table_done <= decide && op_table;
      token_take <= decide && do_move;
      count_event <= decide && op_event;
      count_move_limited <= decide && discard_limited;
      count_set_full <= decide && discard_full;
      count_aged <= (decide && op_walk && op_sweep) ? aged_ways : 2'd0;
      count_static_blocked <= decide && discard_static;
      if (decide && install && !hit && use_round_robin) begin
        pointer <= (round_robin_index == WAY_BITS'(WAYS - 1)) ? '0 : round_robin_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase1) begin
      write_rows <= change_row;
      write_row_index <= next_row_index;
      write_row_data <= next_row;
      age_ways <= recode;
      for (int way = 0; way < WAYS; way++) begin
        age_codes[way] <= walk_code_valid[way] ? AGE_VALID : new_code;
      end
      token_take_port <= op_port;
      table_read_data <= (op_command == CMD_READ_AGE) ? {62'b0, code[op_way]} : entry[op_way];
    end
  end

  // PHASE 2 WRITES
  always_comb begin
    for (int row = 0; row < STATION_ROWS; row++) begin
      master_write[row] = write_valid && phase2 && write_rows[row];
    end
  end

  assign master_write_data = write_row_data;

  assign replica_valid = write_valid && phase2;
  assign replica_data = {write_row_data, 3'(write_row_index), op_set};

  // REFRESH
  // Read the code in phase 1, write valid and hit in phase 0 of the next
  // slot, and drop the refresh if the phase 2 write reaches its age row,
  // because that write may have cleared or replaced the entry.
  logic       refresh_read;
  logic [6:0] refresh_row;
  logic [4:0] refresh_slot;
  logic       refresh_write;
  logic       refresh_killed;
  logic [1:0] refresh_code;

  assign refresh_take = run && phase1 && refresh_valid;
  assign refresh_code = age_read_data[0][{refresh_slot, 1'b0} +: 2];
  assign refresh_killed = age_write_enable && age_write_addr == refresh_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refresh_read <= 1'b0;
      refresh_write <= 1'b0;
    end else begin
      refresh_read <= refresh_take;
      if (phase2) begin
        refresh_write <= refresh_read && refresh_code == AGE_VALID && !refresh_killed;
      end else if (phase0) begin
        refresh_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refresh_take) begin
      refresh_row <= refresh_set[7:1];
      refresh_slot <= {refresh_set[0], refresh_way};
    end
  end

  // AGE MACRO PORTS
  assign age_read_enable = (op_valid && phase0) || refresh_take;
  assign age_read_addr = phase0 ? op_set[7:1] : refresh_set[7:1];

  always_comb begin
    age_write_enable = 1'b0;
    age_write_addr = op_set[7:1];
    age_write_data = '0;
    age_write_mask = '0;
    if (phase2 && age_valid) begin
      age_write_enable = 1'b1;
      for (int way = 0; way < WAYS; way++) begin
        age_write_data[way / 16][{op_set[0], 4'(way % 16), 1'b0} +: 2] = age_codes[way];
        age_write_mask[way / 16][{op_set[0], 4'(way % 16), 1'b0} +: 2] = {2{age_ways[way]}};
      end
    end else if (phase0 && refresh_write) begin
      age_write_enable = 1'b1;
      age_write_addr = refresh_row;
      age_write_data[0][{refresh_slot, 1'b0} +: 2] = AGE_HIT;
      age_write_mask[0][{refresh_slot, 1'b0} +: 2] = 2'b11;
    end
  end

endmodule

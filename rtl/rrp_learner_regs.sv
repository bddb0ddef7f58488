// Learner register block, counters and aging timer behind the ring stop.
module rrp_learner_regs
  import rrp_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        init_done,
  input  logic        slot_start,

  // register request and response
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [15:0] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic        cfg_rsp_error,
  output logic [31:0] cfg_rsp_rdata,

  // settings
  output logic [15:0] move_refill,
  output logic [3:0]  move_depth,

  // aging timer
  output logic        sweep_due,
  input  logic        sweep_start,

  // flush request
  output logic        flush_start,
  output logic [1:0]  flush_kind,
  output logic [5:0]  flush_port,
  output logic [7:0]  flush_fid,
  input  logic        flush_busy,
  input  logic        walk_busy,

  // table access
  output logic        table_request,
  output logic [1:0]  table_command,
  output logic [7:0]  table_set,
  output logic [3:0]  table_way,
  output logic [61:0] table_entry,      // key and port; valid and static are ignored
  input  logic        table_done,
  input  logic [63:0] table_read_data,

  // counter events
  input  logic        count_event,
  input  logic [2:0]  count_dropped,
  input  logic        count_move_limited,
  input  logic        count_set_full,
  input  logic [1:0]  count_aged,
  input  logic        count_static_blocked
);

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_AGE_PERIOD = 16'h0002;
  localparam logic [15:0] ADDR_MOVE_REFILL = 16'h0003;
  localparam logic [15:0] ADDR_MOVE_DEPTH = 16'h0004;
  localparam logic [15:0] ADDR_FLUSH = 16'h0005;
  localparam logic [15:0] ADDR_CNT_EVENTS = 16'h0010;
  localparam logic [15:0] ADDR_CNT_DROPPED = 16'h0011;
  localparam logic [15:0] ADDR_CNT_MOVE_LIMITED = 16'h0012;
  localparam logic [15:0] ADDR_CNT_SET_FULL = 16'h0013;
  localparam logic [15:0] ADDR_CNT_AGED = 16'h0014;
  localparam logic [15:0] ADDR_CNT_STATIC_BLOCKED = 16'h0015;
  localparam logic [15:0] ADDR_TBL_INDEX = 16'h0020;
  localparam logic [15:0] ADDR_TBL_DATA_LO = 16'h0021;
  localparam logic [15:0] ADDR_TBL_DATA_HI = 16'h0022;
  localparam logic [15:0] ADDR_TBL_CMD = 16'h0023;

  localparam logic [1:0] CMD_READ_MASTER = 2'd0;
  localparam logic [1:0] CMD_READ_AGE = 2'd1;

  // REQUEST REGISTER
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req_valid;
    end
  end

  logic clk_request;

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_request (
    .clk         (clk),
    .enable      (cfg_req_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    request_write <= cfg_req_write;
    request_addr <= cfg_req_addr;
    request_wdata <= cfg_req_wdata;
  end

  // SETTINGS
  logic        aging_en;
  logic [31:0] age_period;
  logic [11:0] table_index;
  logic [31:0] table_data_lo;
  logic [31:0] table_data_hi;
  logic [31:0] count_events_value;
  logic [31:0] count_dropped_value;
  logic [31:0] count_move_limited_value;
  logic [31:0] count_set_full_value;
  logic [31:0] count_aged_value;
  logic [31:0] count_static_blocked_value;

  logic write_access;
  logic read_access;

  assign write_access = request_valid && init_done && request_write;
  assign read_access = request_valid && init_done && !request_write;

  // FLUSH AND TABLE COMMANDS
  logic flush_write;
  logic table_write;
  logic way_in_range;

  assign flush_write = write_access && request_addr == ADDR_FLUSH;
  assign table_write = write_access && request_addr == ADDR_TBL_CMD;
  assign way_in_range = 32'(table_index[3:0]) < WAYS;

  // A master or age read of a way that the table does not have reads as
  // zeros, as in the lane, and makes no table access.
  logic table_absent;

  assign table_absent = table_write
                         && (request_wdata[1:0] == CMD_READ_MASTER || request_wdata[1:0] == CMD_READ_AGE)
                         && !way_in_range;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aging_en <= 1'b0;
      move_depth <= 4'd4;
    end else if (write_access) begin
      case (request_addr)
        ADDR_CTRL: aging_en <= request_wdata[0];
        ADDR_MOVE_DEPTH: move_depth <= request_wdata[3:0];
        default: ;
      endcase
    end
  end

  logic write_age_period;
  logic write_move_refill;
  logic write_table_index;
  logic write_table_data_lo;
  logic write_table_data_hi;

  assign write_age_period = write_access && request_addr == ADDR_AGE_PERIOD;
  assign write_move_refill = write_access && request_addr == ADDR_MOVE_REFILL;
  assign write_table_index = write_access && request_addr == ADDR_TBL_INDEX;
  assign write_table_data_lo = write_access && request_addr == ADDR_TBL_DATA_LO;
  assign write_table_data_hi = write_access && request_addr == ADDR_TBL_DATA_HI;

  logic clk_age_period;
  logic clk_move_refill;
  logic clk_table_index;

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_age_period (
    .clk         (clk),
    .enable      (!reset_n || write_age_period),
    .test_enable (scan_en),
    .gated_clk   (clk_age_period)
  );

  always_ff @(posedge clk_age_period) begin
    if (!reset_n) begin
      age_period <= '0;
    end else begin
      age_period <= request_wdata;
    end
  end

  rrp_clock_gate #(.BRANCH(1'b0)) u_gate_move_refill (
    .clk         (clk),
    .enable      (!reset_n || write_move_refill),
    .test_enable (scan_en),
    .gated_clk   (clk_move_refill)
  );

  always_ff @(posedge clk_move_refill) begin
    if (!reset_n) begin
      move_refill <= 16'd1000;
    end else begin
      move_refill <= request_wdata[15:0];
    end
  end

  rrp_clock_gate #(.BRANCH(1'b0)) u_gate_table_index (
    .clk         (clk),
    .enable      (!reset_n || write_table_index),
    .test_enable (scan_en),
    .gated_clk   (clk_table_index)
  );

  always_ff @(posedge clk_table_index) begin
    if (!reset_n) begin
      table_index <= '0;
    end else begin
      table_index <= request_wdata[11:0];
    end
  end

  // TABLE DATA
  // Each half opens for a ring write to it and for the end of a table read
  // that fills it. A read's result takes precedence over a write in the same
  // cycle.
  logic read_fills_lo;
  logic read_fills_hi;
  logic absent_clears_hi;
  logic clk_table_data_lo;
  logic clk_table_data_hi;

  assign read_fills_lo = table_done && (table_command == CMD_READ_MASTER || table_command == CMD_READ_AGE);
  assign read_fills_hi = table_done && table_command == CMD_READ_MASTER;
  assign absent_clears_hi = table_absent && request_wdata[1:0] == CMD_READ_MASTER;

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_table_data_lo (
    .clk         (clk),
    .enable      (!reset_n || write_table_data_lo || read_fills_lo || table_absent),
    .test_enable (scan_en),
    .gated_clk   (clk_table_data_lo)
  );

  always_ff @(posedge clk_table_data_lo) begin
    if (!reset_n || table_absent) begin
      table_data_lo <= '0;
    end else if (table_done && table_command == CMD_READ_MASTER) begin
      table_data_lo <= table_read_data[31:0];
    end else if (table_done && table_command == CMD_READ_AGE) begin
      table_data_lo <= {30'b0, table_read_data[1:0]};
    end else begin
      table_data_lo <= request_wdata;
    end
  end

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_table_data_hi (
    .clk         (clk),
    .enable      (!reset_n || write_table_data_hi || read_fills_hi || absent_clears_hi),
    .test_enable (scan_en),
    .gated_clk   (clk_table_data_hi)
  );

  always_ff @(posedge clk_table_data_hi) begin
    if (!reset_n || absent_clears_hi) begin
      table_data_hi <= '0;
    end else if (read_fills_hi) begin
      table_data_hi <= table_read_data[63:32];
    end else begin
      table_data_hi <= request_wdata;
    end
  end

  // DECODE
  logic        mapped;
  logic [31:0] read_value;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (request_addr)
      ADDR_CTRL: read_value = {31'b0, aging_en};
      ADDR_STATUS: read_value = {30'b0, walk_busy, init_done};
      ADDR_AGE_PERIOD: read_value = age_period;
      ADDR_MOVE_REFILL: read_value = {16'b0, move_refill};
      ADDR_MOVE_DEPTH: read_value = {28'b0, move_depth};
      ADDR_FLUSH: read_value = '0;
      ADDR_CNT_EVENTS: read_value = count_events_value;
      ADDR_CNT_DROPPED: read_value = count_dropped_value;
      ADDR_CNT_MOVE_LIMITED: read_value = count_move_limited_value;
      ADDR_CNT_SET_FULL: read_value = count_set_full_value;
      ADDR_CNT_AGED: read_value = count_aged_value;
      ADDR_CNT_STATIC_BLOCKED: read_value = count_static_blocked_value;
      ADDR_TBL_INDEX: read_value = {20'b0, table_index};
      ADDR_TBL_DATA_LO: read_value = table_data_lo;
      ADDR_TBL_DATA_HI: read_value = table_data_hi;
      ADDR_TBL_CMD: read_value = '0;
      default: mapped = 1'b0;
    endcase
  end

  // FLUSH AND TABLE REQUESTS
  assign flush_start = flush_write && !flush_busy && request_wdata[1:0] != 2'd0;

  logic clk_flush;

  rrp_clock_gate #(.BRANCH(1'b0)) u_gate_flush (
    .clk         (clk),
    .enable      (flush_start),
    .test_enable (scan_en),
    .gated_clk   (clk_flush)
  );

  always_ff @(posedge clk_flush) begin
    flush_kind <= request_wdata[1:0];
    flush_port <= request_wdata[13:8];
    flush_fid <= request_wdata[23:16];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_request <= 1'b0;
    end else if (table_write && !table_absent) begin
      table_request <= 1'b1;
    end else if (table_done) begin
      table_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      table_command <= request_wdata[1:0];
    end
  end

  assign table_set = table_index[11:4];
  assign table_way = table_index[3:0];
  assign table_entry = {table_data_hi[29:0], table_data_lo};

  // RESPONSE
  logic respond_now;
  logic error_now;

  assign respond_now = request_valid && !(table_write && !table_absent);
  assign error_now = !init_done || !mapped || (flush_write && flush_busy);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= respond_now || table_done;
    end
  end

  logic clk_response;

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_response (
    .clk         (clk),
    .enable      (!reset_n || respond_now || table_done),
    .test_enable (scan_en),
    .gated_clk   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    if (!reset_n) begin
      cfg_rsp_error <= 1'b0;
      cfg_rsp_rdata <= '0;
    end else if (respond_now) begin
      cfg_rsp_error <= error_now;
      cfg_rsp_rdata <= (read_access && mapped) ? read_value : '0;
    end else begin
      // A static add that finds every way static ends with the set-full count in its own cycle.
      cfg_rsp_error <= count_set_full;
      cfg_rsp_rdata <= '0;
    end
  end

  // COUNTERS
  logic clk_count_events;
  logic clk_count_dropped;
  logic clk_count_move_limited;
  logic clk_count_set_full;
  logic clk_count_aged;
  logic clk_count_static_blocked;

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_count_events (
    .clk         (clk),
    .enable      (!reset_n || count_event),
    .test_enable (scan_en),
    .gated_clk   (clk_count_events)
  );

  always_ff @(posedge clk_count_events) begin
    if (!reset_n) begin
      count_events_value <= '0;
    end else begin
      count_events_value <= count_events_value + 32'd1;
    end
  end

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_count_dropped (
    .clk         (clk),
    .enable      (!reset_n || count_dropped != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (clk_count_dropped)
  );

  always_ff @(posedge clk_count_dropped) begin
    if (!reset_n) begin
      count_dropped_value <= '0;
    end else begin
      count_dropped_value <= count_dropped_value + {29'b0, count_dropped};
    end
  end

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_count_move_limited (
    .clk         (clk),
    .enable      (!reset_n || count_move_limited),
    .test_enable (scan_en),
    .gated_clk   (clk_count_move_limited)
  );

  always_ff @(posedge clk_count_move_limited) begin
    if (!reset_n) begin
      count_move_limited_value <= '0;
    end else begin
      count_move_limited_value <= count_move_limited_value + 32'd1;
    end
  end

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_count_set_full (
    .clk         (clk),
    .enable      (!reset_n || count_set_full),
    .test_enable (scan_en),
    .gated_clk   (clk_count_set_full)
  );

  always_ff @(posedge clk_count_set_full) begin
    if (!reset_n) begin
      count_set_full_value <= '0;
    end else begin
      count_set_full_value <= count_set_full_value + 32'd1;
    end
  end

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_count_aged (
    .clk         (clk),
    .enable      (!reset_n || count_aged != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (clk_count_aged)
  );

  always_ff @(posedge clk_count_aged) begin
    if (!reset_n) begin
      count_aged_value <= '0;
    end else begin
      count_aged_value <= count_aged_value + {30'b0, count_aged};
    end
  end

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_count_static_blocked (
    .clk         (clk),
    .enable      (!reset_n || count_static_blocked),
    .test_enable (scan_en),
    .gated_clk   (clk_count_static_blocked)
  );

  always_ff @(posedge clk_count_static_blocked) begin
    if (!reset_n) begin
      count_static_blocked_value <= '0;
    end else begin
      count_static_blocked_value <= count_static_blocked_value + 32'd1;
    end
  end

  // AGING TIMER
  // The count restarts when a sweep starts, so the period runs from one
  // sweep start to the next. A period of 0 runs the sweeps back to back.
  // The compare is registered, so a sweep falls due one cycle late.
  logic [31:0] age_timer;
  logic        age_elapsed;
  logic        clk_age_timer;

  assign sweep_due = aging_en && age_elapsed;

  always_ff @(posedge clk) begin
    if (!reset_n || !aging_en || sweep_start) begin
      age_elapsed <= 1'b0;
    end else begin
      age_elapsed <= age_timer >= age_period;
    end
  end

  // With aging off the timer holds zero, so it needs clearing only in the
  // cycle after the CTRL write that turns aging off. cfg_rsp_valid marks that
  // cycle, because a register write is answered in the next one.
  logic timer_load;

  assign timer_load = !reset_n || sweep_start || (!aging_en && cfg_rsp_valid)
                      || (aging_en && slot_start && !age_elapsed);

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_age_timer (
    .clk         (clk),
    .enable      (timer_load),
    .test_enable (scan_en),
    .gated_clk   (clk_age_timer)
  );

  always_ff @(posedge clk_age_timer) begin
    if (!reset_n || !aging_en || sweep_start) begin
      age_timer <= '0;
    end else begin
      age_timer <= age_timer + 32'd1;
    end
  end

endmodule

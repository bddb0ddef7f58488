module rrp_learner_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAYS = 16;
  localparam int ROWS = 2048;                 // 256 sets x 8 rows
  localparam int KEYS = 1024;
  localparam int LANE_DEPTH = 512;
  localparam int ERROR_LIMIT = 20;
  localparam int RESPONSE_LIMIT = 200;
  localparam int CLEAR_CYCLES = 256;
  localparam int INIT_LIMIT = 264;            // table clear and the input registers
  localparam int WALK_LIMIT = 20000;          // cycles; a walk is at most 4,096 slots
  localparam int CYCLE_LIMIT = 400000;
  localparam int RPL_FLIGHT = 12;

  // register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] AGE_PERIOD = 16'h0002;
  localparam logic [15:0] MOVE_REFILL = 16'h0003;
  localparam logic [15:0] MOVE_DEPTH = 16'h0004;
  localparam logic [15:0] FLUSH = 16'h0005;
  localparam logic [15:0] CNT_EVENTS = 16'h0010;
  localparam logic [15:0] CNT_DROPPED = 16'h0011;
  localparam logic [15:0] CNT_MOVE_LIMITED = 16'h0012;
  localparam logic [15:0] CNT_SET_FULL = 16'h0013;
  localparam logic [15:0] CNT_AGED = 16'h0014;
  localparam logic [15:0] CNT_STATIC_BLOCKED = 16'h0015;
  localparam logic [15:0] TBL_INDEX = 16'h0020;
  localparam logic [15:0] TBL_DATA_LO = 16'h0021;
  localparam logic [15:0] TBL_DATA_HI = 16'h0022;
  localparam logic [15:0] TBL_CMD = 16'h0023;

  localparam logic [1:0] KIND_NEW = 2'd1;
  localparam logic [1:0] KIND_MOVE = 2'd2;
  localparam logic [1:0] KIND_REFRESH = 2'd3;

  localparam logic [1:0] AGE_INVALID = 2'd0;
  localparam logic [1:0] AGE_VALID = 2'd1;
  localparam logic [1:0] AGE_HIT = 2'd2;
  localparam logic [1:0] AGE_STATIC = 2'd3;

  // CLOCK
  real period_ns = 1.0;
  logic clk = 1'b0;
  string test_name = "registers";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
  end

  initial begin
    #(0.5);
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // DUT
  logic rst_n = 1'b0;
  logic slot_sync;
  logic init_done;
  logic [3:0] lrn_valid = '0;
  logic [75:0] lrn_data [4];
  logic rpl_west_valid;
  logic [138:0] rpl_west_data;
  logic rpl_east_valid;
  logic [138:0] rpl_east_data;
  logic cfg_req_valid = 1'b0;
  logic cfg_req_write = 1'b0;
  logic [15:0] cfg_req_addr = '0;
  logic [31:0] cfg_req_wdata = '0;
  logic cfg_rsp_valid;
  logic cfg_rsp_error;
  logic [31:0] cfg_rsp_rdata;
  logic [3:0] scan_out;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lrn_data[lane] = '0;
    end
  end

  rrp_learner dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (init_done),
    .slot_sync      (slot_sync),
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
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_error  (cfg_rsp_error),
    .cfg_rsp_rdata  (cfg_rsp_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // ERRORS
  int errors = 0;
  int unsigned cycle = 0;
  string activity = "reset";

  // A failing run ends with a nonzero status as well as its BENCH FAIL line.
  function automatic void bench_fail(string reason);
    $display("BENCH FAIL");
    $fatal(1, "%s", reason);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d (%s): %s", cycle, activity, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors");
      bench_fail($sformatf("stopped after %0d errors", errors));
    end
  endfunction

  function automatic void finish_bench();
    $display("%s: %0d cycles, %0d replica writes, %0d errors", test_name, cycle, replica_writes, errors);
    if (errors != 0) begin
      bench_fail($sformatf("%0d errors", errors));
    end
    $display("BENCH PASS");
    $finish;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("watchdog: %s has not finished after %0d cycles (%s)", test_name, CYCLE_LIMIT, activity);
      bench_fail("watchdog");
    end
  end

  // SLOT SYNC
  // As at the top, the slot counter takes the core reset one register later than the partition.
  logic core_rst_n = 1'b0;
  logic [1:0] slot_count = '0;

  always @(posedge clk) begin
    core_rst_n <= rst_n;
    if (!core_rst_n) begin
      slot_count <= '0;
      slot_sync <= 1'b0;
    end else begin
      slot_count <= (slot_count == 2'd2) ? 2'd0 : slot_count + 2'd1;
      slot_sync <= slot_count == 2'd0;
    end
  end

  // KEYS
  logic [7:0] key_fid [KEYS];
  logic [47:0] key_mac [KEYS];
  logic [5:0] key_port [KEYS];
  logic key_static [KEYS];
  logic key_present [KEYS];
  logic key_unknown [KEYS];                   // dropped or not at intake
  logic touched [256];
  int keys = 0;

  initial begin
    for (int set = 0; set < 256; set++) begin
      touched[set] = 1'b0;
    end
  end

  function automatic logic [7:0] hash(logic [7:0] fid, logic [47:0] mac);
    logic [7:0] folded;
    folded = fid;
    for (int octet = 0; octet < 6; octet++) begin
      folded = folded ^ mac[8 * octet +: 8];
    end
    return folded;
  endfunction

  function automatic logic [7:0] set_of(int key);
    return hash(key_fid[key], key_mac[key]);
  endfunction

  // locally administered unicast address whose key falls in the given set
  function automatic int new_key(logic [7:0] fid, logic [7:0] set, logic [5:0] port);
    logic [47:0] mac;
    mac = {8'h02, 8'h5c, 16'(keys), 8'ha7, 8'h00};
    mac[7:0] = set ^ hash(fid, mac);
    key_fid[keys] = fid;
    key_mac[keys] = mac;
    key_port[keys] = port;
    key_static[keys] = 1'b0;
    key_present[keys] = 1'b0;
    key_unknown[keys] = 1'b0;
    touched[set] = 1'b1;
    keys++;
    return keys - 1;
  endfunction

  function automatic logic [63:0] entry_of(int key);
    return {1'b1, key_static[key], key_port[key], key_fid[key], key_mac[key]};
  endfunction

  // REPLICA SHADOW
  // One row of the lanes' replica per {row, set}, kept from the replica writes.
  logic [127:0] shadow [ROWS];
  int replica_writes = 0;
  int unsigned last_replica = 0;
  logic static_open = 1'b0;                   // an add static is between its request and response
  int unsigned static_until = 0;

  initial begin
    for (int index = 0; index < ROWS; index++) begin
      shadow[index] = '0;
    end
  end

  function automatic logic [63:0] shadow_entry(logic [7:0] set, int way);
    logic [127:0] row;
    row = shadow[{3'(way / 2), set}];
    return (way % 2 == 1) ? row[127:64] : row[63:0];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < ROWS; index++) begin
        shadow[index] = '0;
      end
    end else if (core_rst_n) begin
      if (rpl_west_valid !== rpl_east_valid) begin
        fail($sformatf("replica valid differs, west %b east %b", rpl_west_valid, rpl_east_valid));
      end else if (rpl_west_valid && rpl_west_data !== rpl_east_data) begin
        fail($sformatf("replica data differs, west %h east %h", rpl_west_data, rpl_east_data));
      end
      if (rpl_west_valid === 1'b1) begin
        logic [10:0] index;
        index = rpl_west_data[10:0];
        if (replica_writes > 0 && cycle - last_replica < 3) begin
          fail($sformatf("replica writes %0d cycles apart", cycle - last_replica));
        end
        // Only an add static of a key that is already present may rewrite a row as it was.
        if (rpl_west_data[138:11] === shadow[index] && !static_open && cycle > static_until) begin
          fail($sformatf("replica write to set %h row %0d leaves the row unchanged (%h)",
                         rpl_west_data[7:0], rpl_west_data[10:8], rpl_west_data[138:11]));
        end
        shadow[index] = rpl_west_data[138:11];
        replica_writes++;
        last_replica = cycle;
      end
    end
  end

  // RESPONSES
  logic outstanding = 1'b0;
  logic outstanding_write = 1'b0;
  logic response_seen = 1'b0;
  logic response_error = 1'b0;
  logic [31:0] response_data = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding = 1'b0;
    end else if (core_rst_n) begin
      if (cfg_rsp_valid === 1'b1) begin
        if (!outstanding) begin
          fail("register response with no request");
        end
        if (outstanding_write && cfg_rsp_rdata !== 32'd0) begin
          fail($sformatf("write response carries read data %h", cfg_rsp_rdata));
        end
        if (cfg_rsp_error && cfg_rsp_rdata !== 32'd0) begin
          fail($sformatf("error response carries read data %h", cfg_rsp_rdata));
        end
        outstanding = 1'b0;
        response_seen = 1'b1;
        response_error = cfg_rsp_error;
        response_data = cfg_rsp_rdata;
      end
      if (cfg_req_valid) begin
        outstanding = 1'b1;
        outstanding_write = cfg_req_write;
      end
    end
  end

  // One process carries out every register access, which keeps the many callers small.
  int access_serial = 0;
  int access_served = 0;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic access_fault;                         // expected error
  logic access_check;
  logic [31:0] access_expected;
  logic [31:0] access_rdata;
  logic access_error;

  initial begin
    forever begin
      int waited;
      wait (access_serial != access_served);
      @(negedge clk);
      cfg_req_valid = 1'b1;
      cfg_req_write = access_write;
      cfg_req_addr = access_addr;
      cfg_req_wdata = access_wdata;
      response_seen = 1'b0;
      @(negedge clk);
      cfg_req_valid = 1'b0;
      cfg_req_wdata = $urandom;
      waited = 0;
      while (!response_seen) begin
        @(negedge clk);
        waited++;
        if (waited > RESPONSE_LIMIT) begin
          fail($sformatf("no response to the %s of %h", access_write ? "write" : "read", access_addr));
          finish_bench();
        end
      end
      access_rdata = response_data;
      access_error = response_error;
      if (access_error !== access_fault) begin
        fail($sformatf("%s of %h to %h: error %b, expected %b", access_write ? "write" : "read", access_wdata,
                       access_addr, access_error, access_fault));
      end else if (access_check && access_rdata !== access_expected) begin
        fail($sformatf("register %h reads %h, expected %h", access_addr, access_rdata, access_expected));
      end
      access_served = access_serial;
    end
  end

  task automatic access(logic write, logic [15:0] addr, logic [31:0] wdata, logic fault, logic check,
                        logic [31:0] expected);
    access_write = write;
    access_addr = addr;
    access_wdata = wdata;
    access_fault = fault;
    access_check = check;
    access_expected = expected;
    access_serial++;
    wait (access_served == access_serial);
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] data, logic fault = 1'b0);
    access(1'b1, addr, data, fault, 1'b0, '0);
  endtask

  task automatic read_register(logic [15:0] addr, output logic [31:0] data);
    access(1'b0, addr, '0, 1'b0, 1'b0, '0);
    data = access_rdata;
  endtask

  task automatic expect_register(logic [15:0] addr, logic [31:0] expected);
    access(1'b0, addr, '0, 1'b0, 1'b1, expected);
  endtask

  task automatic expect_error(logic write, logic [15:0] addr);
    access(write, addr, 32'hdead_beef, 1'b1, 1'b0, '0);
  endtask

  // TABLE ACCESS
  task automatic read_entry(logic [7:0] set, int way, output logic [63:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    write_register(TBL_INDEX, {20'b0, set, 4'(way)});
    write_register(TBL_CMD, 32'd0);
    read_register(TBL_DATA_LO, low);
    read_register(TBL_DATA_HI, high);
    entry = {high, low};
  endtask

  task automatic read_age(logic [7:0] set, int way, output logic [1:0] code);
    logic [31:0] low;
    write_register(TBL_INDEX, {20'b0, set, 4'(way)});
    write_register(TBL_CMD, 32'd1);
    read_register(TBL_DATA_LO, low);
    if (low[31:2] !== '0) begin
      fail($sformatf("age read of set %h way %0d gives %h", set, way, low));
    end
    code = low[1:0];
  endtask

  // valid and static are ignored in the entry, so they are sent as noise
  task automatic static_body(int key, logic [1:0] command, logic expect_fault);
    logic [63:0] entry;
    entry = entry_of(key);
    entry[63:62] = 2'($urandom);
    write_register(TBL_DATA_LO, entry[31:0]);
    write_register(TBL_DATA_HI, entry[63:32]);
    static_open = 1'b1;
    access(1'b1, TBL_CMD, {30'b0, command}, expect_fault, 1'b0, '0);
    static_open = 1'b0;
    static_until = cycle + 4;
  endtask

  task automatic add_static(int key, logic [5:0] port, logic expect_fault = 1'b0);
    logic [5:0] old_port;
    old_port = key_port[key];
    key_port[key] = port;
    helper(DO_STATIC, key, 32'd2, '0, expect_fault);
    if (!expect_fault) begin
      key_static[key] = 1'b1;
      key_present[key] = 1'b1;
    end else begin
      key_port[key] = old_port;
    end
  endtask

  task automatic delete_static(int key);
    helper(DO_STATIC, key, 32'd3, '0, 1'b0);
    if (key_static[key]) begin
      key_present[key] = 1'b0;
      key_static[key] = 1'b0;
    end
  endtask

  // LEARN STREAMS
  // Lanes 0 and 1 send in one cycle of the slot and lanes 2 and 3 in the next, one event a slot each.
  logic [75:0] lane_event [4][LANE_DEPTH];
  int lane_head [4];
  int lane_tail [4];
  int sent_events = 0;                        // new and move
  logic drops_allowed = 1'b0;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_head[lane] = 0;
      lane_tail[lane] = 0;
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lrn_valid[lane] = 1'b0;
      if (rst_n && slot_count == ((lane < 2) ? 2'd1 : 2'd2) && lane_head[lane] != lane_tail[lane]) begin
        logic [75:0] data;
        data = lane_event[lane][lane_head[lane] % LANE_DEPTH];
        lane_head[lane]++;
        if (data[1:0] != 2'd0) begin
          lrn_valid[lane] = 1'b1;
          lrn_data[lane] = data;
          if (data[1:0] != KIND_REFRESH) begin
            sent_events++;
          end
        end else begin
          lrn_data[lane] = 76'($urandom);
        end
      end
    end
  end

  function automatic void queue_event(int lane, logic [1:0] kind, int key, logic [5:0] port, int way = 0);
    lane_event[lane][lane_tail[lane] % LANE_DEPTH] = {4'(way), set_of(key), port, key_mac[key], key_fid[key], kind};
    lane_tail[lane]++;
  endfunction

  function automatic void queue_gap(int lane);
    lane_event[lane][lane_tail[lane] % LANE_DEPTH] = '0;
    lane_tail[lane]++;
  endfunction

  task automatic wait_lanes();
    while (lane_head[0] != lane_tail[0] || lane_head[1] != lane_tail[1]
           || lane_head[2] != lane_tail[2] || lane_head[3] != lane_tail[3]) begin
      @(negedge clk);
    end
    repeat (6) @(negedge clk);
  endtask

  // Every new or move sent is either processed or dropped at intake.
  int drops_seen = 0;

  task automatic drain_body();
    logic [31:0] processed;
    logic [31:0] dropped;
    int polls;
    wait_lanes();
    polls = 0;
    do begin
      read_register(CNT_EVENTS, processed);
      read_register(CNT_DROPPED, dropped);
      polls++;
      if (polls > 400) begin
        fail($sformatf("%0d events processed and %0d dropped of %0d sent", processed, dropped, sent_events));
        finish_bench();
      end
    end while (processed + dropped != 32'(sent_events));
    if (dropped != 32'(drops_seen) && !drops_allowed) begin
      fail($sformatf("%0d events dropped at intake", dropped - 32'(drops_seen)));
    end
    drops_seen = int'(dropped);
    repeat (RPL_FLIGHT) @(negedge clk);
  endtask

  task automatic send(int lane, logic [1:0] kind, int key, logic [5:0] port);
    queue_event(lane, kind, key, port);
    drain();
  endtask

  // MODEL CHECKS
  function automatic int locate(int key);
    int found;
    logic [7:0] set;
    found = -1;
    set = set_of(key);
    for (int way = 0; way < WAYS; way++) begin
      logic [63:0] entry;
      entry = shadow_entry(set, way);
      if (entry[63] && entry[55:48] == key_fid[key] && entry[47:0] == key_mac[key]) begin
        if (found >= 0) begin
          fail($sformatf("key %0d is in ways %0d and %0d of set %h", key, found, way, set));
        end
        found = way;
      end
    end
    return found;
  endfunction

  function automatic void check_key(int key);
    int way;
    logic [63:0] entry;
    way = locate(key);
    if (key_unknown[key]) begin
      return;
    end
    if (!key_present[key]) begin
      if (way >= 0) begin
        fail($sformatf("key %0d is still in set %h way %0d", key, set_of(key), way));
      end
      return;
    end
    if (way < 0) begin
      fail($sformatf("key %0d (port %0d, static %b) is not in set %h", key, key_port[key], key_static[key],
                     set_of(key)));
      return;
    end
    entry = shadow_entry(set_of(key), way);
    if (entry !== entry_of(key)) begin
      fail($sformatf("key %0d in set %h way %0d reads %h, expected %h", key, set_of(key), way, entry,
                     entry_of(key)));
    end
  endfunction

  // Every key is where the model has it, and the replicas hold nothing else.
  function automatic void model_compare();
    int expected;
    int found;
    expected = 0;
    for (int key = 0; key < keys; key++) begin
      check_key(key);
      if (key_unknown[key] ? locate(key) >= 0 : key_present[key]) begin
        expected++;
      end
    end
    found = 0;
    for (int index = 0; index < ROWS; index++) begin
      for (int half = 0; half < 2; half++) begin
        logic [63:0] entry;
        entry = shadow[index][64 * half +: 64];
        if (entry[63]) begin
          found++;
          if (hash(entry[55:48], entry[47:0]) != index[7:0]) begin
            fail($sformatf("entry %h sits in set %h", entry, index[7:0]));
          end
        end else if (entry !== '0) begin
          fail($sformatf("invalid entry %h in set %h is not all zeros", entry, index[7:0]));
        end
      end
    end
    if (found != expected) begin
      fail($sformatf("replicas hold %0d entries, expected %0d", found, expected));
    end
  endfunction

  function automatic void expect_way(int key, int way);
    int found;
    found = locate(key);
    if (found != way) begin
      fail($sformatf("key %0d is in way %0d of set %h, expected way %0d", key, found, set_of(key), way));
    end
  endfunction

  // The replicas equal the master table once it is quiet.
  task automatic master_body();
    for (int set = 0; set < 256; set++) begin
      if (touched[set]) begin
        for (int way = 0; way < WAYS; way++) begin
          logic [63:0] entry;
          read_entry(8'(set), way, entry);
          if (entry !== shadow_entry(8'(set), way)) begin
            fail($sformatf("master set %h way %0d reads %h, replica %h", set, way, entry,
                           shadow_entry(8'(set), way)));
          end
        end
      end
    end
  endtask

  task automatic age_body(int key, logic [1:0] expected);
    logic [1:0] code;
    int way;
    way = locate(key);
    if (way < 0) begin
      fail($sformatf("key %0d has no way for an age read", key));
      return;
    end
    read_age(set_of(key), way, code);
    if (code !== expected) begin
      fail($sformatf("key %0d in set %h way %0d has age code %0d, expected %0d", key, set_of(key), way, code,
                     expected));
    end
  endtask

  // COUNTERS
  logic [31:0] counter_base [6];

  task automatic mark_counters();
    for (int index = 0; index < 6; index++) begin
      read_register(CNT_EVENTS + 16'(index), counter_base[index]);
    end
  endtask

  task automatic count_body(logic [15:0] addr, int increase);
    logic [31:0] value;
    read_register(addr, value);
    if (value - counter_base[addr - CNT_EVENTS] != 32'(increase)) begin
      fail($sformatf("counter %h rose by %0d, expected %0d", addr, value - counter_base[addr - CNT_EVENTS],
                     increase));
    end
  endtask

  // WALKS
  task automatic walk_body(logic running);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      read_register(STATUS, status);
      waited++;
      if (waited > WALK_LIMIT / 4) begin
        fail($sformatf("STATUS stays %h waiting for the walk to %s", status, running ? "start" : "end"));
        finish_bench();
      end
    end while (status[1] != running);
  endtask

  // Sweeps follow back to back at period 0, so the period is raised once one has begun.
  task automatic sweep();
    activity = "aging sweep";
    write_register(AGE_PERIOD, 32'd0);
    write_register(CTRL, 32'd1);
    wait_walk(1'b1);
    write_register(AGE_PERIOD, 32'd1_000_000);
    wait_walk(1'b0);
    write_register(CTRL, 32'd0);
    repeat (RPL_FLIGHT) @(negedge clk);
  endtask

  task automatic flush(logic [1:0] kind, logic [5:0] port, logic [7:0] fid);
    activity = $sformatf("flush kind %0d port %0d fid %0d", kind, port, fid);
    write_register(FLUSH, {8'b0, fid, 2'b0, port, 6'b0, kind});
    write_register(FLUSH, {8'b0, fid, 2'b0, port, 6'b0, kind}, 1'b1);
    wait_walk(1'b0);
    repeat (RPL_FLIGHT) @(negedge clk);
    for (int key = 0; key < keys; key++) begin
      if (key_present[key] && !key_static[key]
          && (kind == 2'd3 || (kind == 2'd1 && key_port[key] == port) || (kind == 2'd2 && key_fid[key] == fid))) begin
        key_present[key] = 1'b0;
      end
    end
  endtask

  // HELPERS
  // The longer checks run in one process of their own, which keeps the many callers small.
  localparam int DO_DRAIN = 0;
  localparam int DO_AGE = 1;
  localparam int DO_STATIC = 2;
  localparam int DO_COUNT = 3;
  localparam int DO_MASTER = 4;
  localparam int DO_WALK = 5;
  localparam int DO_MODEL = 6;

  int helper_serial = 0;
  int helper_served = 0;
  int helper_job;
  int helper_key;
  logic [31:0] helper_value;
  logic [15:0] helper_addr;
  logic helper_flag;

  task automatic helper(int job, int key = 0, logic [31:0] value = '0, logic [15:0] addr = '0, logic flag = 1'b0);
    helper_job = job;
    helper_key = key;
    helper_value = value;
    helper_addr = addr;
    helper_flag = flag;
    helper_serial++;
    wait (helper_served == helper_serial);
  endtask

  initial begin
    forever begin
      wait (helper_serial != helper_served);
      case (helper_job)
        DO_DRAIN: drain_body();
        DO_AGE: age_body(helper_key, helper_value[1:0]);
        DO_STATIC: static_body(helper_key, helper_value[1:0], helper_flag);
        DO_COUNT: count_body(helper_addr, int'(helper_value));
        DO_MASTER: master_body();
        DO_WALK: walk_body(helper_flag);
        default: model_compare();
      endcase
      helper_served = helper_serial;
    end
  end

  task automatic drain();
    helper(DO_DRAIN);
  endtask

  task automatic expect_age(int key, logic [1:0] expected);
    helper(DO_AGE, key, 32'(expected));
  endtask

  task automatic expect_count(logic [15:0] addr, int increase);
    helper(DO_COUNT, 0, 32'(increase), addr);
  endtask

  task automatic check_master();
    helper(DO_MASTER);
  endtask

  task automatic wait_walk(logic running);
    helper(DO_WALK, 0, '0, '0, running);
  endtask

  task automatic check_model();
    helper(DO_MODEL);
  endtask

  // RESET
  task automatic core_reset();
    int unsigned release_cycle;
    activity = "reset";
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    for (int key = 0; key < keys; key++) begin
      key_present[key] = 1'b0;
      key_static[key] = 1'b0;
      key_unknown[key] = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_head[lane] = lane_tail[lane];
    end
    sent_events = 0;
    drops_seen = 0;
    if (init_done !== 1'b0) begin
      fail("init_done is high during the core reset");
    end
    rst_n = 1'b1;
    release_cycle = cycle;
    repeat (8) @(negedge clk);
    // registers answer only once the table clear is over, in whichever cycle of it a request comes
    for (int request = 0; request < 30 && cycle - release_cycle < CLEAR_CYCLES - 40; request++) begin
      repeat (request % 3) @(negedge clk);
      expect_error(1'(request % 2), (request % 2 == 1) ? CTRL : STATUS);
    end
    while (init_done !== 1'b1) begin
      @(negedge clk);
      if (cycle - release_cycle > INIT_LIMIT) begin
        fail("init_done has not risen after the table clear");
        finish_bench();
      end
    end
    expect_register(STATUS, 32'd1);
    expect_register(CTRL, 32'd0);
    activity = "idle";
  endtask

  // init_done stays low through the table clear, then rises once and stays high until the next core
  // reset.
  logic init_seen = 1'b0;
  int unsigned high_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_seen = 1'b0;
      high_cycles = 0;
    end else begin
      high_cycles++;
      if (init_done === 1'b1 && !init_seen) begin
        init_seen = 1'b1;
        if (high_cycles < CLEAR_CYCLES) begin
          fail($sformatf("init_done rose %0d cycles after the core reset, before the table clear", high_cycles));
        end
      end else if (init_done !== 1'b1 && init_seen) begin
        fail($sformatf("init_done fell %0d cycles after the core reset", high_cycles));
        init_seen = 1'b0;
      end
    end
  end

  // TESTS
  task automatic test_registers();
    logic [63:0] entry;
    logic [1:0] code;

    // reset values
    expect_register(CTRL, 32'd0);
    expect_register(STATUS, 32'd1);
    expect_register(AGE_PERIOD, 32'd0);
    expect_register(MOVE_REFILL, 32'd1000);
    expect_register(MOVE_DEPTH, 32'd4);
    for (int index = 0; index < 6; index++) begin
      expect_register(CNT_EVENTS + 16'(index), 32'd0);
    end
    expect_register(TBL_INDEX, 32'd0);
    expect_register(TBL_DATA_LO, 32'd0);
    expect_register(TBL_DATA_HI, 32'd0);
    expect_register(TBL_CMD, 32'd0);

    // read and write, with the old value nonzero at each write
    write_register(AGE_PERIOD, 32'ha5a5_5a5a);
    expect_register(AGE_PERIOD, 32'ha5a5_5a5a);
    write_register(AGE_PERIOD, 32'h1234_5678);
    expect_register(AGE_PERIOD, 32'h1234_5678);
    write_register(MOVE_REFILL, 32'hffff_1234);
    expect_register(MOVE_REFILL, 32'h0000_1234);
    write_register(MOVE_REFILL, 32'h0000_edcb);
    expect_register(MOVE_REFILL, 32'h0000_edcb);
    write_register(MOVE_DEPTH, 32'hffff_fff9);
    expect_register(MOVE_DEPTH, 32'd9);
    write_register(MOVE_DEPTH, 32'd6);
    expect_register(MOVE_DEPTH, 32'd6);
    write_register(TBL_INDEX, 32'hffff_fabc);
    expect_register(TBL_INDEX, 32'h0000_0abc);
    write_register(TBL_INDEX, 32'h0000_0543);
    expect_register(TBL_INDEX, 32'h0000_0543);
    write_register(TBL_DATA_LO, 32'h8765_4321);
    write_register(TBL_DATA_HI, 32'hfedc_ba98);
    expect_register(TBL_DATA_LO, 32'h8765_4321);
    expect_register(TBL_DATA_HI, 32'hfedc_ba98);
    write_register(TBL_DATA_LO, 32'h0f0f_f0f0);
    write_register(TBL_DATA_HI, 32'h3c3c_c3c3);
    expect_register(TBL_DATA_LO, 32'h0f0f_f0f0);
    expect_register(TBL_DATA_HI, 32'h3c3c_c3c3);
    write_register(CTRL, 32'hffff_fffe);
    expect_register(CTRL, 32'd0);

    // read-only registers ignore writes and answer done
    write_register(STATUS, 32'hffff_ffff);
    expect_register(STATUS, 32'd1);
    for (int index = 0; index < 6; index++) begin
      write_register(CNT_EVENTS + 16'(index), 32'hffff_ffff);
      expect_register(CNT_EVENTS + 16'(index), 32'd0);
    end

    // undecoded addresses
    expect_error(1'b0, 16'h0006);
    expect_error(1'b1, 16'h0006);
    expect_error(1'b0, 16'h0016);
    expect_error(1'b1, 16'h001f);
    expect_error(1'b0, 16'h0024);
    expect_error(1'b1, 16'h0100);
    expect_error(1'b0, 16'h8021);
    expect_error(1'b1, 16'hffff);

    // the cleared table reads as zeros, and a read loads both data registers
    read_entry(8'h3c, 9, entry);
    if (entry !== '0) begin
      fail($sformatf("cleared master entry reads %h", entry));
    end
    write_register(TBL_DATA_LO, 32'h5555_aaaa);
    read_age(8'hc3, 8, code);
    if (code !== AGE_INVALID) begin
      fail($sformatf("cleared age code reads %0d", code));
    end
    expect_register(TBL_DATA_HI, 32'd0);

    // walks of an empty table change no row
    flush(2'd3, 6'd0, 8'd0);
    sweep();
    flush(2'd1, 6'd5, 8'd0);
    if (replica_writes != 0) begin
      fail($sformatf("%0d replica writes from walks of an empty table", replica_writes));
    end
    expect_register(CNT_AGED, 32'd0);
    expect_register(STATUS, 32'd1);
    activity = "idle";

    // a core reset returns the settings
    write_register(CTRL, 32'd1);
    write_register(AGE_PERIOD, 32'd77);
    core_reset();
    expect_register(CTRL, 32'd0);
    expect_register(AGE_PERIOD, 32'd0);
    expect_register(MOVE_REFILL, 32'd1000);
    expect_register(MOVE_DEPTH, 32'd4);
    expect_register(TBL_INDEX, 32'd0);
    expect_register(STATUS, 32'd1);
  endtask

  task automatic test_learn();
    int first [4];
    int same [6];
    int movers [5];
    int fixed;
    int reuse;
    int dynamic_key;
    int plain;
    int full [16];
    int late;
    int crowd [17];
    int burst_first;
    int idle [5];
    int high [16];
    int travellers [4][5];
    int nonzero;
    logic [31:0] processed;
    logic [31:0] dropped;
    int writes;

    activity = "learning";
    nonzero = 0;
    // keep refills out of the token counts until they are tested
    write_register(MOVE_REFILL, 32'd65535);
    mark_counters();

    // one new station per lane, each in an empty set
    for (int lane = 0; lane < 4; lane++) begin
      first[lane] = new_key(8'(11 + lane), 8'(16 * lane + 3), 6'(lane * 12 + 1));
      queue_event(lane, KIND_NEW, first[lane], key_port[first[lane]]);
      key_present[first[lane]] = 1'b1;
    end
    writes = replica_writes;
    drain();
    if (replica_writes - writes != 4) begin
      fail($sformatf("%0d replica writes for four new stations", replica_writes - writes));
    end
    for (int lane = 0; lane < 4; lane++) begin
      expect_way(first[lane], 0);
      expect_age(first[lane], AGE_HIT);
    end
    check_model();

    // stations of one set take the first invalid way in turn
    for (int index = 0; index < 6; index++) begin
      same[index] = new_key(8'(40 + index % 2), 8'h21, 6'(index + 2));
      queue_event(1, index % 2 == 0 ? KIND_NEW : KIND_MOVE, same[index], key_port[same[index]]);
      key_present[same[index]] = 1'b1;
    end
    drain();
    for (int index = 0; index < 6; index++) begin
      expect_way(same[index], index);
    end
    check_model();

    // a station seen again on its own port writes no row
    writes = replica_writes;
    send(2, KIND_NEW, same[3], key_port[same[3]]);
    send(3, KIND_MOVE, first[0], key_port[first[0]]);
    if (replica_writes != writes) begin
      fail("an event on the entry's own port wrote a row");
    end
    expect_age(same[3], AGE_HIT);
    expect_count(CNT_EVENTS, 12);

    // moves take a token of the new port, four at reset
    for (int index = 0; index < 5; index++) begin
      movers[index] = new_key(8'd60, 8'(8'h70 + index), 6'd30);
      queue_event(index % 4, KIND_NEW, movers[index], 6'd30);
      key_present[movers[index]] = 1'b1;
    end
    drain();
    for (int index = 0; index < 5; index++) begin
      send(index % 4, KIND_MOVE, movers[index], 6'd31);
      if (index < 4) begin
        key_port[movers[index]] = 6'd31;
      end
      check_key(movers[index]);
      expect_way(movers[index], 0);
    end
    expect_count(CNT_MOVE_LIMITED, 1);

    // a refill every slot fills the bucket again
    write_register(MOVE_REFILL, 32'd1);
    repeat (30) @(negedge clk);
    send(0, KIND_NEW, movers[4], 6'd31);
    key_port[movers[4]] = 6'd31;
    send(1, KIND_MOVE, movers[0], 6'd30);
    key_port[movers[0]] = 6'd30;
    check_model();
    expect_count(CNT_MOVE_LIMITED, 1);
    write_register(MOVE_REFILL, 32'd65535);

    // an idle learner repeats nothing: after one move, 300 empty slots change no counter, row, code
    // or token, so port 45 keeps three of its four tokens
    idle[0] = new_key(8'd61, 8'h7a, 6'd44);
    send(0, KIND_NEW, idle[0], 6'd44);
    key_present[idle[0]] = 1'b1;
    mark_counters();
    writes = replica_writes;
    send(1, KIND_MOVE, idle[0], 6'd45);
    key_port[idle[0]] = 6'd45;
    if (replica_writes - writes != 1) begin
      fail($sformatf("%0d replica writes for one move", replica_writes - writes));
    end
    writes = replica_writes;
    repeat (900) @(negedge clk);
    if (replica_writes != writes) begin
      fail($sformatf("%0d replica writes from an idle learner", replica_writes - writes));
    end
    expect_count(CNT_EVENTS, 1);
    for (int index = 1; index < 6; index++) begin
      expect_count(CNT_EVENTS + 16'(index), 0);
    end
    expect_way(idle[0], 0);
    check_key(idle[0]);
    expect_age(idle[0], AGE_HIT);
    for (int index = 1; index < 5; index++) begin
      idle[index] = new_key(8'd61, 8'(8'h7a + index), 6'd44);
      send(index % 4, KIND_NEW, idle[index], 6'd44);
      key_present[idle[index]] = 1'b1;
    end
    for (int index = 1; index < 5; index++) begin
      send(index % 4, KIND_MOVE, idle[index], 6'd45);
      if (index < 4) begin
        key_port[idle[index]] = 6'd45;
      end
      check_key(idle[index]);
    end
    expect_count(CNT_EVENTS, 9);
    expect_count(CNT_MOVE_LIMITED, 1);

    // static entries
    fixed = new_key(8'd70, 8'h21, 6'd3);
    add_static(fixed, 6'd3);
    expect_way(fixed, 6);
    expect_age(fixed, AGE_STATIC);
    writes = replica_writes;
    send(0, KIND_NEW, fixed, 6'd9);
    send(2, KIND_MOVE, fixed, 6'd3);
    if (replica_writes != writes) begin
      fail("an event for a static key wrote a row");
    end
    expect_count(CNT_STATIC_BLOCKED, 2);
    expect_age(fixed, AGE_STATIC);
    add_static(fixed, 6'd3);
    add_static(fixed, 6'd17);
    expect_way(fixed, 6);
    dynamic_key = same[2];
    add_static(dynamic_key, 6'd44);
    expect_way(dynamic_key, 2);
    expect_age(dynamic_key, AGE_STATIC);
    writes = replica_writes;
    plain = same[4];
    delete_static(plain);
    if (replica_writes != writes) begin
      fail("a delete static of a dynamic key wrote a row");
    end
    delete_static(dynamic_key);
    expect_age(same[1], AGE_HIT);
    check_model();
    reuse = new_key(8'd71, 8'h21, 6'd8);
    send(3, KIND_NEW, reuse, 6'd8);
    key_present[reuse] = 1'b1;
    expect_way(reuse, 2);
    check_model();

    // a set of sixteen static entries takes nothing more
    for (int way = 0; way < WAYS; way++) begin
      full[way] = new_key(8'(80 + way % 3), 8'h5e, 6'(way + 20));
      add_static(full[way], key_port[full[way]]);
      expect_way(full[way], way);
    end
    late = new_key(8'd90, 8'h5e, 6'd1);
    writes = replica_writes;
    send(1, KIND_NEW, late, 6'd1);
    if (replica_writes != writes) begin
      fail("a full set of static entries took a new key");
    end
    expect_count(CNT_SET_FULL, 1);
    delete_static(full[5]);
    expect_age(full[6], AGE_STATIC);
    send(1, KIND_NEW, late, 6'd1);
    key_present[late] = 1'b1;
    expect_way(late, 5);
    check_model();

    // Writes to the read-only registers answer with no data and change nothing, four counters being
    // nonzero here. The interface gives no register a read with a side effect for a write to trigger.
    mark_counters();
    for (int index = 0; index < 6; index++) begin
      if (counter_base[index] != 32'd0) begin
        nonzero++;
      end
      write_register(CNT_EVENTS + 16'(index), ~counter_base[index]);
      expect_count(CNT_EVENTS + 16'(index), 0);
    end
    if (nonzero < 4) begin
      fail($sformatf("only %0d counters are nonzero for the write check", nonzero));
    end
    write_register(STATUS, 32'hffff_fffe);
    expect_register(STATUS, 32'd1);
    check_model();

    // with every way valid and hit, a new key replaces exactly one
    for (int index = 0; index < 17; index++) begin
      crowd[index] = new_key(8'(100 + index % 5), 8'h66, 6'(index % 48));
      queue_event(index % 4, KIND_NEW, crowd[index], key_port[crowd[index]]);
      if (index < 16) begin
        queue_gap(index % 4);
        queue_gap(index % 4);
        queue_gap(index % 4);
      end
    end
    drain();
    begin
      int evicted;
      evicted = 0;
      for (int index = 0; index < 16; index++) begin
        if (locate(crowd[index]) >= 0) begin
          key_present[crowd[index]] = 1'b1;
        end else begin
          evicted++;
        end
      end
      key_present[crowd[16]] = 1'b1;
      if (evicted != 1) begin
        fail($sformatf("%0d of sixteen entries were replaced by one new key", evicted));
      end
    end
    check_model();

    // a burst from all four lanes fills the queue; every event is either processed or dropped
    mark_counters();
    writes = replica_writes;
    burst_first = keys;
    for (int index = 0; index < 200; index++) begin
      int key;
      key = new_key(8'(index % 7 + 1), 8'(8'h80 + index / 2), 6'(index % 48));
      key_unknown[key] = 1'b1;
      queue_event(index % 4, KIND_NEW, key, key_port[key]);
    end
    drops_allowed = 1'b1;
    drain();
    drops_allowed = 1'b0;
    read_register(CNT_EVENTS, processed);
    read_register(CNT_DROPPED, dropped);
    if (dropped == counter_base[1]) begin
      fail("a burst from four lanes dropped nothing");
    end
    if (replica_writes - writes != int'(processed - counter_base[0])) begin
      fail($sformatf("%0d replica writes for %0d new stations processed", replica_writes - writes,
                     processed - counter_base[0]));
    end
    for (int key = burst_first; key < keys; key++) begin
      key_unknown[key] = 1'b0;
      key_present[key] = locate(key) >= 0;
    end
    check_model();

    // source ports 48 to 63
    // Each lane sends one event in eight slots, so that the queue never fills, and keeps the moves to
    // one port in order. Every bucket starts full.
    activity = "ports 48 to 63";
    write_register(MOVE_REFILL, 32'd1);
    repeat (30) @(negedge clk);
    write_register(MOVE_REFILL, 32'd65535);
    mark_counters();
    writes = replica_writes;
    for (int index = 0; index < 16; index++) begin
      high[index] = new_key(8'(120 + index % 3), 8'(8'hf0 + index), 6'(48 + index));
      queue_event(index % 4, KIND_NEW, high[index], key_port[high[index]]);
      key_present[high[index]] = 1'b1;
      repeat (7) queue_gap(index % 4);
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int number = 0; number < 5; number++) begin
        travellers[lane][number] = new_key(8'd125, 8'(8'he8 + lane), 6'd5);
        queue_event(lane, KIND_NEW, travellers[lane][number], 6'd5);
        key_present[travellers[lane][number]] = 1'b1;
        repeat (7) queue_gap(lane);
      end
    end
    drain();
    for (int index = 0; index < 16; index++) begin
      expect_way(high[index], 0);
      expect_age(high[index], AGE_HIT);
    end
    check_model();

    // every high port's bucket: four moves, a fifth discarded, and an event on the entry's own port
    // that needs no token
    for (int port = 48; port < 64; port++) begin
      for (int number = 0; number < 5; number++) begin
        queue_event(port % 4, KIND_MOVE, travellers[port % 4][number], 6'(port));
        repeat (7) queue_gap(port % 4);
        if (number < 4) begin
          key_port[travellers[port % 4][number]] = 6'(port);
        end
      end
      queue_event(port % 4, KIND_MOVE, travellers[port % 4][0], 6'(port));
      repeat (7) queue_gap(port % 4);
    end
    drain();
    check_model();
    expect_count(CNT_MOVE_LIMITED, 16);
    for (int lane = 0; lane < 4; lane++) begin
      expect_age(travellers[lane][0], AGE_HIT);
      expect_way(travellers[lane][4], 4);
    end

    // ports 16 to 31 and then 32 to 47 share the low five or four bits of a high port, and their
    // buckets are still full
    for (int first = 16; first < 48; first += 16) begin
      for (int port = first; port < first + 16; port++) begin
        for (int number = 0; number < 4; number++) begin
          queue_event(port % 4, KIND_MOVE, travellers[port % 4][number], 6'(port));
          repeat (7) queue_gap(port % 4);
          key_port[travellers[port % 4][number]] = 6'(port);
        end
      end
      drain();
      check_model();
    end
    expect_count(CNT_EVENTS, 16 + 20 + 16 * 6 + 32 * 4);
    expect_count(CNT_MOVE_LIMITED, 16);
    expect_count(CNT_DROPPED, 0);
    for (int index = 3; index < 6; index++) begin
      expect_count(CNT_EVENTS + 16'(index), 0);
    end
    if (replica_writes - writes != 16 + 20 + 16 * 4 + 32 * 4) begin
      fail($sformatf("%0d replica writes for 36 new stations and 192 moves", replica_writes - writes));
    end
    check_master();
    activity = "idle";
  endtask

  task automatic test_static_full();
    int full [16];
    int late;
    int writes;

    activity = "static writes";
    mark_counters();
    for (int way = 0; way < WAYS; way++) begin
      full[way] = new_key(8'(80 + way % 3), 8'h5e, 6'(way + 20));
      add_static(full[way], key_port[full[way]]);
      expect_way(full[way], way);
    end
    late = new_key(8'd90, 8'h5e, 6'd1);
    writes = replica_writes;
    add_static(late, 6'd1, 1'b1);
    if (replica_writes != writes) begin
      fail("a full set of static entries took a new static key");
    end
    expect_count(CNT_SET_FULL, 1);
    check_model();
    check_master();
  endtask

  task automatic test_aging();
    int row [16];
    int fresh;
    int spread [24];
    int fixed;
    int during [8];
    int late;
    int aged;
    int writes;
    int gaps [10];
    int wall;
    logic [9:0] kept;

    activity = "learning";
    kept = 10'b00_0101_0010;                  // ways 1, 4 and 6 are hit again between the sweeps
    // ways 0 to 9 of one set, and a few keys in other sets
    for (int way = 0; way < 10; way++) begin
      row[way] = new_key(8'(20 + way % 4), 8'h4b, 6'(way));
      queue_event(0, KIND_NEW, row[way], key_port[row[way]]);
      key_present[row[way]] = 1'b1;
    end
    for (int index = 0; index < 24; index++) begin
      spread[index] = new_key(8'(30 + index % 3), 8'(index * 9), 6'(index + 10));
      queue_event(1 + index % 2, KIND_NEW, spread[index], key_port[spread[index]]);
      key_present[spread[index]] = 1'b1;
    end
    drain();
    fixed = new_key(8'd22, 8'h4b, 6'd40);
    add_static(fixed, 6'd40);
    expect_way(fixed, 10);
    check_model();

    // the first sweep only clears hit bits, which sends no replica write
    mark_counters();
    writes = replica_writes;
    sweep();
    if (replica_writes != writes) begin
      fail($sformatf("%0d replica writes from a sweep that ages nothing", replica_writes - writes));
    end
    expect_count(CNT_AGED, 0);
    activity = "idle";
    for (int way = 0; way < 10; way++) begin
      expect_age(row[way], AGE_VALID);
    end
    expect_age(fixed, AGE_STATIC);

    // a refresh or an event on its own port marks the entry hit again
    queue_event(2, KIND_REFRESH, row[2], key_port[row[2]], 2);
    queue_event(3, KIND_REFRESH, spread[5], key_port[spread[5]], 0);
    drain();
    send(1, KIND_NEW, row[3], key_port[row[3]]);
    send(0, KIND_MOVE, spread[6], key_port[spread[6]]);
    expect_age(row[2], AGE_HIT);
    expect_age(row[3], AGE_HIT);
    expect_age(spread[5], AGE_HIT);
    expect_age(spread[6], AGE_HIT);
    expect_age(row[4], AGE_VALID);

    // fill the set; then a new key replaces the first way valid without the hit bit
    for (int way = 11; way < 16; way++) begin
      row[way] = new_key(8'(20 + way % 4), 8'h4b, 6'(way));
      queue_event(way % 4, KIND_NEW, row[way], key_port[row[way]]);
      queue_gap(way % 4);
      queue_gap(way % 4);
      key_present[row[way]] = 1'b1;
      drain();
      expect_way(row[way], way);
    end
    fresh = new_key(8'd23, 8'h4b, 6'd41);
    send(2, KIND_NEW, fresh, 6'd41);
    key_present[fresh] = 1'b1;
    key_present[row[0]] = 1'b0;
    expect_way(fresh, 0);
    send(2, KIND_NEW, row[0], 6'd0);
    key_present[row[0]] = 1'b1;
    key_present[row[1]] = 1'b0;
    expect_way(row[0], 1);
    check_model();

    // the second sweep removes what was not hit since the first; events meanwhile stay
    mark_counters();
    activity = "aging sweep";
    write_register(AGE_PERIOD, 32'd0);
    write_register(CTRL, 32'd1);
    wait_walk(1'b1);
    write_register(AGE_PERIOD, 32'd1_000_000);
    for (int index = 0; index < 8; index++) begin
      during[index] = new_key(8'd50, 8'(index * 31 + 7), 6'(index + 1));
      queue_event(index % 4, KIND_NEW, during[index], key_port[during[index]]);
      repeat (20) queue_gap(index % 4);
    end
    wait_walk(1'b0);
    write_register(CTRL, 32'd0);
    drain();
    aged = 0;
    for (int key = 0; key < keys; key++) begin
      if (key_present[key] && !key_static[key] && key != row[2] && key != row[3] && key != spread[5]
          && key != spread[6] && key != fresh && key != row[0] && !(key >= row[11] && key <= row[15])) begin
        key_present[key] = 1'b0;
        aged++;
      end
    end
    for (int index = 0; index < 8; index++) begin
      key_present[during[index]] = 1'b1;
    end
    expect_count(CNT_AGED, aged);
    expect_count(CNT_EVENTS, 8);
    activity = "idle";
    check_model();
    expect_age(row[2], AGE_VALID);
    expect_age(fresh, AGE_VALID);
    expect_age(fixed, AGE_STATIC);

    // a third sweep leaves only the static entry and what was learned during the second
    // the keys learned during the second sweep may be hit or not, so they are hit again first
    late = new_key(8'd51, 8'h4b, 6'd2);
    send(3, KIND_NEW, late, 6'd2);
    key_present[late] = 1'b1;
    expect_way(late, 4);
    for (int index = 0; index < 8; index++) begin
      queue_event(index % 4, KIND_NEW, during[index], key_port[during[index]]);
    end
    drain();
    mark_counters();
    sweep();
    aged = 0;
    for (int key = 0; key < keys; key++) begin
      if (key_present[key] && !key_static[key] && key != late) begin
        logic was_during;
        was_during = 1'b0;
        for (int index = 0; index < 8; index++) begin
          was_during = was_during || key == during[index];
        end
        if (!was_during) begin
          key_present[key] = 1'b0;
          aged++;
        end
      end
    end
    activity = "idle";
    check_model();
    check_master();
    expect_count(CNT_AGED, aged);

    // a sweep over one set whose entries have gaps between them: the count equals the entries removed,
    // and every way reads back its code and entry
    flush(2'd3, 6'd0, 8'd0);
    activity = "learning";
    for (int way = 0; way < 10; way++) begin
      gaps[way] = new_key(8'(24 + way % 3), 8'hb4, 6'(way + 2));
      queue_event(way % 3, KIND_NEW, gaps[way], key_port[gaps[way]]);
      key_present[gaps[way]] = 1'b1;
    end
    drain();
    mark_counters();
    writes = replica_writes;
    sweep();
    expect_count(CNT_AGED, 0);
    expect_replica_writes(writes, 0);
    for (int way = 0; way < 10; way++) begin
      if (kept[way]) begin
        send(way % 4, KIND_NEW, gaps[way], key_port[gaps[way]]);
      end
    end
    mark_counters();
    writes = replica_writes;
    sweep();
    for (int way = 0; way < 10; way++) begin
      key_present[gaps[way]] = kept[way];
    end
    expect_count(CNT_AGED, 10 - $countones(kept));
    expect_replica_writes(writes, 5);
    activity = "idle";
    check_model();
    for (int way = 0; way < WAYS; way++) begin
      expect_slot(8'hb4, way, (way < 10 && kept[way]) ? AGE_VALID : AGE_INVALID,
                  (way < 10 && kept[way]) ? entry_of(gaps[way]) : '0);
    end
    // the static entry takes the first gap, and the next sweep removes the rest
    wall = new_key(8'd27, 8'hb4, 6'd39);
    add_static(wall, 6'd39);
    expect_way(wall, 0);
    mark_counters();
    writes = replica_writes;
    sweep();
    for (int way = 0; way < 10; way++) begin
      key_present[gaps[way]] = 1'b0;
    end
    expect_count(CNT_AGED, $countones(kept));
    expect_replica_writes(writes, 3);
    check_model();
    for (int way = 0; way < WAYS; way++) begin
      expect_slot(8'hb4, way, (way == 0) ? AGE_STATIC : AGE_INVALID, (way == 0) ? entry_of(wall) : '0);
    end
    delete_static(wall);
    check_model();
  endtask

  // A sweep writes a replica row only where it clears an entry.
  function automatic void expect_replica_writes(int start, int rows);
    if (replica_writes - start != rows) begin
      fail($sformatf("%0d replica writes from a sweep that clears entries in %0d rows", replica_writes - start, rows));
    end
  endfunction

  task automatic expect_slot(logic [7:0] set, int way, logic [1:0] code, logic [63:0] entry);
    logic [1:0] read_code;
    logic [63:0] read_value;
    read_age(set, way, read_code);
    read_entry(set, way, read_value);
    if (read_code !== code) begin
      fail($sformatf("set %h way %0d has age code %0d, expected %0d", set, way, read_code, code));
    end
    if (read_value !== entry) begin
      fail($sformatf("set %h way %0d reads %h, expected %h", set, way, read_value, entry));
    end
  endtask

  task automatic test_flush();
    int station [48];
    int fixed [3];
    int during [6];
    int spread [36];
    int anchor;
    int aged;

    activity = "learning";
    for (int index = 0; index < 48; index++) begin
      station[index] = new_key(8'(10 * (1 + index % 3)), 8'(index < 16 ? 8'h2d : 8'(index * 5)), 6'(1 + index % 4));
      queue_event(index % 3, KIND_NEW, station[index], key_port[station[index]]);
      key_present[station[index]] = 1'b1;
    end
    drain();
    for (int index = 0; index < 3; index++) begin
      fixed[index] = new_key(8'(10 * (1 + index)), 8'(8'h91 + index), 6'(1 + index));
      add_static(fixed[index], key_port[fixed[index]]);
    end
    check_model();

    // flush of a port, with events of other ports meanwhile
    write_register(FLUSH, {8'd0, 8'd0, 2'b0, 6'd1, 6'b0, 2'd1});
    activity = "flush of port 1";
    for (int index = 0; index < 6; index++) begin
      during[index] = new_key(8'd40, 8'(index * 17 + 2), 6'd7);
      queue_event(index % 4, KIND_NEW, during[index], 6'd7);
      key_present[during[index]] = 1'b1;
      repeat (30) queue_gap(index % 4);
    end
    write_register(FLUSH, 32'h0000_0003, 1'b1);
    wait_walk(1'b0);
    drain();
    for (int key = 0; key < keys; key++) begin
      if (key_present[key] && !key_static[key] && key_port[key] == 6'd1) begin
        key_present[key] = 1'b0;
      end
    end
    check_model();

    // flush of a fid
    flush(2'd2, 6'd0, 8'd20);
    check_model();

    // a flush written during a sweep waits for its end
    activity = "aging sweep";
    write_register(AGE_PERIOD, 32'd0);
    write_register(CTRL, 32'd1);
    wait_walk(1'b1);
    write_register(AGE_PERIOD, 32'd1_000_000);
    write_register(FLUSH, {8'd0, 8'd30, 2'b0, 6'd0, 6'b0, 2'd2});
    write_register(FLUSH, {8'd0, 8'd30, 2'b0, 6'd0, 6'b0, 2'd2}, 1'b1);
    activity = "sweep, then flush of fid 30";
    wait_walk(1'b0);
    write_register(CTRL, 32'd0);
    repeat (RPL_FLIGHT) @(negedge clk);
    for (int key = 0; key < keys; key++) begin
      if (key_present[key] && !key_static[key] && key_fid[key] == 8'd30) begin
        key_present[key] = 1'b0;
      end
    end
    activity = "idle";
    check_model();
    check_master();

    // flush of all leaves the static entries, which only a delete removes
    flush(2'd3, 6'd0, 8'd0);
    activity = "idle";
    check_model();
    for (int index = 0; index < 3; index++) begin
      delete_static(fixed[index]);
    end
    check_model();
    check_master();

    // walks that start right after an add or delete static in another set work on their own sets and
    // rows: keys in every row of one set and in twenty others
    activity = "learning";
    for (int index = 0; index < 36; index++) begin
      spread[index] = new_key(8'(60 + index % 3), (index < 16) ? 8'h6e : 8'(index * 13 + 1), 6'(1 + index % 4));
      queue_event(index % 3, KIND_NEW, spread[index], key_port[spread[index]]);
      key_present[spread[index]] = 1'b1;
    end
    drain();
    anchor = new_key(8'd63, 8'h19, 6'd2);
    add_static(anchor, 6'd2);
    flush(2'd1, 6'd2, 8'd0);
    activity = "flush of port 2 after an add static";
    check_model();
    delete_static(anchor);
    flush(2'd2, 6'd0, 8'd61);
    activity = "flush of fid 61 after a delete static";
    check_model();
    add_static(anchor, 6'd3);
    mark_counters();
    sweep();
    activity = "sweep after an add static";
    expect_count(CNT_AGED, 0);
    delete_static(anchor);
    mark_counters();
    sweep();
    activity = "sweep after a delete static";
    aged = 0;
    for (int key = 0; key < keys; key++) begin
      if (key_present[key] && !key_static[key]) begin
        key_present[key] = 1'b0;
        aged++;
      end
    end
    expect_count(CNT_AGED, aged);
    check_model();
    activity = "learning";
    for (int index = 0; index < 36; index++) begin
      queue_event(index % 3, KIND_NEW, spread[index], key_port[spread[index]]);
      key_present[spread[index]] = 1'b1;
    end
    drain();
    add_static(anchor, 6'd4);
    flush(2'd3, 6'd0, 8'd0);
    activity = "flush of all after an add static";
    check_model();
    check_master();
    delete_static(anchor);
    activity = "idle";
  endtask

  // MOVE RUNS
  // Keys first to first + count - 1 move to port, one a slot from lane 0 behind an empty queue. Each
  // key's port is then taken from the replicas, and the moves discarded are returned.
  task automatic move_run(int first, int count, logic [5:0] port, output int limited);
    logic [31:0] events_before;
    logic [31:0] limited_before;
    logic [31:0] value;
    int moved;

    read_register(CNT_EVENTS, events_before);
    read_register(CNT_MOVE_LIMITED, limited_before);
    for (int key = first; key < first + count; key++) begin
      queue_event(0, KIND_MOVE, key, port);
    end
    drain();

    read_register(CNT_EVENTS, value);
    if (value - events_before != 32'(count)) begin
      fail($sformatf("CNT_EVENTS rose by %0d for %0d moves", value - events_before, count));
    end
    read_register(CNT_MOVE_LIMITED, value);
    limited = int'(value - limited_before);

    moved = 0;
    for (int key = first; key < first + count; key++) begin
      int way;
      logic [63:0] entry;
      way = locate(key);
      if (way >= 0) begin
        entry = shadow_entry(set_of(key), way);
        if (entry[61:56] == port) begin
          key_port[key] = port;
          moved++;
        end
      end
    end
    if (moved + limited != count) begin
      fail($sformatf("%0d of %0d moves to port %0d went through and %0d were discarded", moved, count, port,
                     limited));
    end
    check_model();
  endtask

  // Keys first to first + count - 1 are on port, and their master entries read back.
  task automatic expect_ports(int first, int count, logic [5:0] port);
    for (int key = first; key < first + count; key++) begin
      if (key_port[key] != port) begin
        fail($sformatf("key %0d is on port %0d, expected port %0d", key, key_port[key], port));
      end
      expect_slot(set_of(key), locate(key), AGE_HIT, entry_of(key));
    end
  endtask

  task automatic test_move_rate();
    int first;
    int limited;

    activity = "learning";
    write_register(MOVE_REFILL, 32'd65535);
    mark_counters();

    // 600 stations of fid 37 on port 3, over every set
    // The lane ring holds 512 events, so they go in two halves.
    first = keys;
    for (int half = 0; half < 2; half++) begin
      for (int index = 300 * half; index < 300 * (half + 1); index++) begin
        int key;
        key = new_key(8'd37, 8'(index), 6'd3);
        queue_event(0, KIND_NEW, key, 6'd3);
        key_present[key] = 1'b1;
      end
      drain();
    end
    expect_count(CNT_EVENTS, 600);
    expect_count(CNT_DROPPED, 0);
    expect_count(CNT_SET_FULL, 0);
    check_model();

    // port 9 spends its four tokens
    activity = "moves without refill";
    move_run(first, 8, 6'd9, limited);
    if (limited != 4) begin
      fail($sformatf("%0d of eight moves with four tokens were discarded", limited));
    end
    expect_ports(first, 4, 6'd9);
    expect_ports(first + 4, 4, 6'd3);

    // one move a slot with a refill in every slot
    activity = "moves at MOVE_REFILL 1";
    write_register(MOVE_DEPTH, 32'd1);
    write_register(MOVE_REFILL, 32'd1);
    move_run(first + 8, 300, 6'd9, limited);
    $display("move_rate: 300 moves at MOVE_REFILL 1 and MOVE_DEPTH 1, %0d discarded", limited);
    if (limited > 2) begin
      fail($sformatf("%0d of 300 moves at MOVE_REFILL 1 were discarded, expected at most 2", limited));
    end
    for (int key = first + 8; key < first + 308; key += 23) begin
      expect_slot(set_of(key), locate(key), AGE_HIT, entry_of(key));
    end
    expect_count(CNT_DROPPED, 0);
    expect_count(CNT_SET_FULL, 0);
    activity = "idle";
  endtask

  task automatic test_move_refill();
    int first;
    int limited;
    int moved;
    int start;

    activity = "learning";
    write_register(MOVE_REFILL, 32'd65535);
    mark_counters();
    first = keys;
    for (int index = 0; index < 140; index++) begin
      int key;
      key = new_key(8'd52, 8'(index * 7), 6'd3);
      queue_event(0, KIND_NEW, key, 6'd3);
      key_present[key] = 1'b1;
    end
    drain();
    check_model();

    // empty the bucket of port 9
    activity = "moves without refill";
    move_run(first, 5, 6'd9, limited);
    if (limited != 1) begin
      fail($sformatf("%0d of five moves with four tokens were discarded", limited));
    end
    expect_ports(first, 4, 6'd9);
    expect_ports(first + 4, 1, 6'd3);

    // A lone move finds the bucket refilled by the idle slots before it, so the move under test
    // follows one that spends the only token. It then meets an empty bucket in its refill slot.
    start = first + 5;
    for (int interval = 1; interval >= 0; interval--) begin
      activity = $sformatf("two moves at MOVE_REFILL %0d", interval);
      write_register(MOVE_DEPTH, 32'd1);
      write_register(MOVE_REFILL, 32'(interval));
      repeat (30) @(negedge clk);
      move_run(start, 2, 6'd9, limited);
      if (limited != 0) begin
        fail($sformatf("%0d of two moves in successive slots at MOVE_REFILL %0d were discarded", limited,
                       interval));
      end
      expect_ports(start, 2, 6'd9);
      start += 2;
    end

    // about one move in each interval, and never two in one
    for (int interval = 2; interval <= 3; interval++) begin
      activity = $sformatf("moves at MOVE_REFILL %0d", interval);
      write_register(MOVE_REFILL, 32'(interval));
      repeat (30) @(negedge clk);
      move_run(start, 60, 6'd9, limited);
      moved = 60 - limited;
      $display("move_refill: 60 moves at MOVE_REFILL %0d and MOVE_DEPTH 1, %0d went through", interval, moved);
      if (moved < 60 / interval || moved > 60 / interval + 1) begin
        fail($sformatf("%0d of 60 moves at MOVE_REFILL %0d went through, expected %0d or %0d", moved, interval,
                       60 / interval, 60 / interval + 1));
      end
      // the first move may spend a token left from before
      for (int window = start + 1; window + interval <= start + 60; window++) begin
        int gained;
        gained = 0;
        for (int key = window; key < window + interval; key++) begin
          if (key_port[key] == 6'd9) begin
            gained++;
          end
        end
        if (gained > 1) begin
          fail($sformatf("%0d moves in %0d successive slots at MOVE_REFILL %0d", gained, interval, interval));
        end
      end
      start += 60;
    end
    expect_count(CNT_DROPPED, 0);
    activity = "idle";
  endtask

  // SEQUENCE
  // Each test runs in its own process.
  int test_number = 0;

  initial begin
    core_reset();
    case (test_name)
      "registers": test_number = 1;
      "learn": test_number = 2;
      "static_full": test_number = 3;
      "aging": test_number = 4;
      "flush": test_number = 5;
      "move_rate": test_number = 6;
      "move_refill": test_number = 7;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
  end

  task automatic conclude();
    repeat (RPL_FLIGHT) @(negedge clk);
    expect_register(STATUS, 32'd1);
    finish_bench();
  endtask

  initial begin
    wait (test_number == 1);
    test_registers();
    conclude();
  end

  initial begin
    wait (test_number == 2);
    test_learn();
    conclude();
  end

  initial begin
    wait (test_number == 3);
    test_static_full();
    conclude();
  end

  initial begin
    wait (test_number == 4);
    test_aging();
    conclude();
  end

  initial begin
    wait (test_number == 5);
    test_flush();
    conclude();
  end

  initial begin
    wait (test_number == 6);
    test_move_rate();
    conclude();
  end

  initial begin
    wait (test_number == 7);
    test_move_refill();
    conclude();
  end

endmodule

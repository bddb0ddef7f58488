// Self-checking top-level testbench, driven by the generated command streams in tests/cases.
module rrp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // FIELDS
  localparam int WORDS = 65536;
  localparam int FIFO_DEPTH = 32;
  localparam int RING_DEPTH = 256;
  localparam int LATENCY_LIMIT = 11;
  localparam int LATENCY_FREE = 9;            // no more than two results ever meet at the merge
  localparam int RESET_GRACE = 8;
  localparam int READY_RESET_EDGES = 3;       // dscN_ready is low from the third edge after rst_n falls
  localparam int RESULT_RESET_EDGES = 4;      // results stop once the partitions and the merge have taken the reset
  localparam int CLEAR_CYCLES = 256;
  localparam int INIT_LIMIT = 2000;
  localparam int STALL_LIMIT = 400000;
  localparam int ERROR_LIMIT = 20;
  localparam int RESPONSE_LIMIT = 5000;
  localparam int RING_RELEASE_EDGES = 2;      // the ring side's reset synchronizer
  localparam int CORE_RELEASE_EDGES = 2;      // the core reset synchronizer releases two edges after rst_n rises
  localparam int CORE_DROP_RING_CYCLES = 12;  // flits already on their way, plus the stops' synchronizers

  localparam int OP_DSC = 1;
  localparam int OP_STREAM = 2;
  localparam int OP_WAIT = 3;
  localparam int OP_DRAIN = 4;
  localparam int OP_RING = 5;
  localparam int OP_RSYNC = 6;
  localparam int OP_CORE_RESET = 7;
  localparam int OP_RING_RESET = 8;
  localparam int OP_BOTH_RESET = 9;
  localparam int OP_QD = 10;
  localparam int OP_INIT = 11;
  localparam int OP_FILL = 12;
  localparam int OP_END = 13;
  localparam int OP_NOTE = 14;

  // CLOCKS
  real period_ns = 1.0;
  real ring_period_ns = 4.012;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  string test_name = "forward";
  string case_file = "";

  logic [447:0] script [WORDS];

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      ring_period_ns = 4.012 * period_ns;
    end
    void'($value$plusargs("test=%s", test_name));
    case_file = {"tests/cases/", test_name, ".hex"};
    for (int i = 0; i < WORDS; i++) begin
      script[i] = '0;
    end
    $readmemh(case_file, script);
  end

  initial begin
    #(0.5);
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The ring clock runs 0.3 percent slow so that its phase drifts across the core clock.
  initial begin
    #(0.37);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end
  end

  // DUT
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [3:0] dsc_valid = '0;
  logic [3:0] dsc_ready;
  logic [159:0] dsc_data [4];
  logic [1087:0] pkt_in = '0;
  logic [1087:0] pkt_out;
  logic res0_valid;
  logic res1_valid;
  logic [106:0] res0_data;
  logic [106:0] res1_data;
  logic qd_valid = 1'b0;
  logic [1:0] qd_port = '0;
  logic [2:0] qd_class = '0;
  logic [15:0] qd_depth = '0;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic [24:0] scan_out;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      dsc_data[lane] = '0;
    end
  end

  rrp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .dsc0_valid     (dsc_valid[0]),
    .dsc0_ready     (dsc_ready[0]),
    .dsc0_data      (dsc_data[0]),
    .dsc1_valid     (dsc_valid[1]),
    .dsc1_ready     (dsc_ready[1]),
    .dsc1_data      (dsc_data[1]),
    .dsc2_valid     (dsc_valid[2]),
    .dsc2_ready     (dsc_ready[2]),
    .dsc2_data      (dsc_data[2]),
    .dsc3_valid     (dsc_valid[3]),
    .dsc3_ready     (dsc_ready[3]),
    .dsc3_data      (dsc_data[3]),
    .pkt_in         (pkt_in),
    .pkt_out        (pkt_out),
    .res0_valid     (res0_valid),
    .res0_data      (res0_data),
    .res1_valid     (res1_valid),
    .res1_data      (res1_data),
    .qd_valid       (qd_valid),
    .qd_port        (qd_port),
    .qd_class       (qd_class),
    .qd_depth       (qd_depth),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (25'd0),
    .scan_out       (scan_out)
  );

  // ERRORS
  int errors = 0;
  int unsigned cycle = 0;
  logic finished = 1'b0;

  // A failing run ends with a nonzero status as well as its BENCH FAIL line.
  function automatic void bench_fail(string reason);
    $display("BENCH FAIL");
    $fatal(1, "%s", reason);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors");
      bench_fail($sformatf("stopped after %0d errors", errors));
    end
  endfunction

  // LANE QUEUES
  // Descriptors wait in a queue per lane; a bubble entry keeps valid low for one slot.
  logic [159:0] fifo_data [4][FIFO_DEPTH];
  logic [106:0] fifo_result [4][FIFO_DEPTH];
  logic [106:0] fifo_other [4][FIFO_DEPTH];     // second allowed result where the order is free
  logic [2:0] fifo_flags [4][FIFO_DEPTH];
  int unsigned fifo_repeat [4][FIFO_DEPTH];
  int fifo_head [4];
  int fifo_tail [4];

  // Expected results of transferred descriptors, in the lane's order.
  localparam int EXPECT_DEPTH = 64;
  logic [106:0] expect_result [4][EXPECT_DEPTH];
  logic [106:0] expect_other [4][EXPECT_DEPTH];
  logic expect_either [4][EXPECT_DEPTH];
  int unsigned expect_cycle [4][EXPECT_DEPTH];
  logic expect_optional [4][EXPECT_DEPTH];
  int expect_head [4];
  int expect_tail [4];

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      fifo_head[lane] = 0;
      fifo_tail[lane] = 0;
      expect_head[lane] = 0;
      expect_tail[lane] = 0;
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo_data[lane][i] = '0;
        fifo_result[lane][i] = '0;
        fifo_other[lane][i] = '0;
        fifo_flags[lane][i] = '0;
        fifo_repeat[lane][i] = 0;
      end
      for (int i = 0; i < EXPECT_DEPTH; i++) begin
        expect_result[lane][i] = '0;
        expect_other[lane][i] = '0;
        expect_either[lane][i] = 1'b0;
        expect_cycle[lane][i] = 0;
        expect_optional[lane][i] = 1'b0;
      end
    end
  end

  function automatic int fifo_count(int lane);
    return fifo_tail[lane] - fifo_head[lane];
  endfunction

  function automatic int expect_count(int lane);
    return expect_tail[lane] - expect_head[lane];
  endfunction

  // RESET STATE SEEN BY THE CHECKERS
  logic core_checked = 1'b0;                  // the first core reset has acted
  int unsigned reset_edges = 0;               // edges with rst_n low, counted from the first one after it fell
  realtime reset_fall_time = 0.0;
  int unsigned release_edges = 0;             // edges since rst_n rose
  logic running = 1'b0;                       // ready cadence started after init
  int unsigned phase = 0;

  // FIGURES
  int unsigned window_count [4];
  int unsigned window_first [4];
  int unsigned window_last [4];
  int unsigned latency_max = 0;
  int unsigned res_count [2];

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      window_count[lane] = 0;
      window_first[lane] = 0;
      window_last[lane] = 0;
    end
    res_count[0] = 0;
    res_count[1] = 0;
  end

  // PACKET BUS
  logic [1087:0] pkt_history [3];
  int unsigned pkt_known = 0;

  initial begin
    for (int i = 0; i < 3; i++) begin
      pkt_history[i] = '0;
    end
  end

  always @(negedge clk) begin
    for (int word = 0; word < 34; word++) begin
      pkt_in[32*word +: 32] = $urandom;
    end
  end

  always @(posedge clk) begin
    if (pkt_known >= 3 && pkt_out !== pkt_history[2]) begin
      fail($sformatf("pkt_out differs from pkt_in three cycles earlier (bits %h)", pkt_out ^ pkt_history[2]));
    end
    pkt_history[2] = pkt_history[1];
    pkt_history[1] = pkt_history[0];
    pkt_history[0] = pkt_in;
    if (pkt_known < 3) begin
      pkt_known++;
    end
  end

  // LANE DRIVERS
  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (fifo_count(lane) > 0 && !fifo_flags[lane][fifo_head[lane] % FIFO_DEPTH][0]) begin
        dsc_valid[lane] = 1'b1;
        dsc_data[lane] = fifo_data[lane][fifo_head[lane] % FIFO_DEPTH];
      end else begin
        dsc_valid[lane] = 1'b0;
        dsc_data[lane] = {$urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // TRANSFERS, READY CADENCE AND RESULTS
  function automatic string result_text(logic [106:0] result);
    return $sformatf("handle %h mask %h kind %0d class %0d src %0d", result[31:0], result[95:32],
                     result[97:96], result[100:98], result[106:101]);
  endfunction

  function automatic void take_result(int slot, logic [106:0] result);
    int lane;
    int index;
    int unsigned latency;
    lane = int'(result[31:30]);
    if (expect_count(lane) == 0) begin
      fail($sformatf("res%0d: unexpected result (%s)", slot, result_text(result)));
      return;
    end
    index = expect_head[lane] % EXPECT_DEPTH;
    if (result !== expect_result[lane][index] && !(expect_either[lane][index] && result === expect_other[lane][index])) begin
      fail($sformatf("res%0d lane %0d: got %s, expected %s", slot, lane, result_text(result),
                     result_text(expect_result[lane][index])));
    end
    latency = cycle - expect_cycle[lane][index];
    if (latency > LATENCY_LIMIT || latency != LATENCY_FREE) begin
      fail($sformatf("res%0d lane %0d: latency %0d cycles", slot, lane, latency));
    end
    if (!expect_optional[lane][index] && latency > latency_max) begin
      latency_max = latency;
    end
    expect_head[lane]++;
  endfunction

  always @(posedge clk) begin
    logic [3:0] expected_ready;
    cycle++;

    // reset tracking
    if (!rst_n) begin
      if ($realtime > reset_fall_time) begin
        reset_edges++;
      end
      release_edges = 0;
      running = 1'b0;
      if (reset_edges >= RESET_GRACE) begin
        core_checked = 1'b1;
      end
    end else begin
      reset_edges = 0;
      release_edges++;
    end

    // ready cadence: one cycle in three, lanes 2 and 3 one cycle after lanes 0 and 1
    if (core_checked && !(!rst_n && reset_edges < READY_RESET_EDGES)) begin
      // the first slot after init may fall to lanes 2 and 3
      if (!running && rst_n && (dsc_ready[0] || dsc_ready[2])) begin
        if (release_edges <= CLEAR_CYCLES) begin
          fail($sformatf("ready %0d cycles after the core reset, before the table clear", release_edges));
        end
        running = 1'b1;
        phase = dsc_ready[0] ? 0 : 1;
        res_count[0] = 0;
        res_count[1] = 0;
      end
      expected_ready = '0;
      if (running) begin
        expected_ready = {phase == 1, phase == 1, phase == 0, phase == 0};
      end
      if (dsc_ready !== expected_ready) begin
        fail($sformatf("ready %b, expected %b", dsc_ready, expected_ready));
      end
      if (running) begin
        phase = (phase + 1) % 3;
      end
      if (rst_n && !running && release_edges > INIT_LIMIT) begin
        fail("ready stays low long after the core reset");
        release_edges = 0;
      end
    end

    // transfers
    for (int lane = 0; lane < 4; lane++) begin
      if (fifo_count(lane) > 0 && dsc_ready[lane] && core_checked
          && (dsc_valid[lane] || fifo_flags[lane][fifo_head[lane] % FIFO_DEPTH][0])) begin
        int head;
        head = fifo_head[lane] % FIFO_DEPTH;
        if (!fifo_flags[lane][head][0]) begin
          if (expect_count(lane) >= EXPECT_DEPTH) begin
            fail($sformatf("lane %0d: too many results outstanding", lane));
          end else begin
            expect_result[lane][expect_tail[lane] % EXPECT_DEPTH] = fifo_result[lane][head];
            expect_other[lane][expect_tail[lane] % EXPECT_DEPTH] = fifo_other[lane][head];
            expect_either[lane][expect_tail[lane] % EXPECT_DEPTH] = fifo_flags[lane][head][2];
            expect_cycle[lane][expect_tail[lane] % EXPECT_DEPTH] = cycle;
            expect_optional[lane][expect_tail[lane] % EXPECT_DEPTH] = !rst_n;
            expect_tail[lane]++;
          end
        end
        if (fifo_flags[lane][head][1]) begin
          if (window_count[lane] == 0) begin
            window_first[lane] = cycle;
          end
          window_last[lane] = cycle;
          window_count[lane]++;
        end
        if (fifo_repeat[lane][head] > 1) begin
          fifo_repeat[lane][head]--;
        end else begin
          fifo_head[lane]++;
        end
      end
    end

    // results
    if (core_checked && !(!rst_n && reset_edges < RESULT_RESET_EDGES)) begin
      if (!rst_n && (res0_valid || res1_valid)) begin
        fail("result while the core is in reset");
      end
      if (res1_valid && !res0_valid) begin
        fail("res1 used while res0 is free");
      end
      if (res0_valid && res1_valid && res0_data[31:30] >= res1_data[31:30]) begin
        fail("res0 does not carry the lower-numbered lane");
      end
    end
    if (core_checked) begin
      if (res0_valid) begin
        take_result(0, res0_data);
        res_count[0]++;
      end
      if (res1_valid) begin
        take_result(1, res1_data);
        res_count[1]++;
      end
    end

    // missing results; those in flight at a core reset may be dropped
    for (int lane = 0; lane < 4; lane++) begin
      while (expect_count(lane) > 0 && expect_optional[lane][expect_head[lane] % EXPECT_DEPTH]
             && cycle - expect_cycle[lane][expect_head[lane] % EXPECT_DEPTH] > LATENCY_LIMIT) begin
        expect_head[lane]++;
      end
      if (expect_count(lane) > 0 && cycle - expect_cycle[lane][expect_head[lane] % EXPECT_DEPTH] > LATENCY_LIMIT) begin
        fail($sformatf("lane %0d: no result for %s", lane,
                       result_text(expect_result[lane][expect_head[lane] % EXPECT_DEPTH])));
        expect_head[lane]++;
      end
    end
  end

  // RING FLITS
  // History of the flits sampled at ring_in; a flit leaves ring_out six edges after it entered.
  localparam int HISTORY = 6;
  logic history_known [HISTORY];
  logic history_valid [HISTORY];
  logic [63:0] history_data [HISTORY];
  int unsigned ring_reset_edges = 0;
  int unsigned ring_release_edges = 0;
  logic ring_checked = 1'b0;
  logic trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  // outstanding requests by tag
  logic pending_valid [256];
  logic [447:0] pending_command [256];
  logic [3:0] pending_allow [256];
  int unsigned pending_since [256];
  real pending_time [256];
  int unsigned pending_deadline [256];        // a request dropped by a core reset is answered before this or never
  int unsigned ring_cycle = 0;

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      history_known[i] = 1'b0;
      history_valid[i] = 1'b0;
      history_data[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      pending_valid[i] = 1'b0;
      pending_command[i] = '0;
      pending_allow[i] = '0;
      pending_since[i] = 0;
      pending_time[i] = 0.0;
      pending_deadline[i] = 0;
    end
  end

  function automatic int stop_position(int stop);
    case (stop)
      0: return 0;
      1: return 1;
      4: return 2;
      2: return 3;
      3: return 4;
      5: return 5;
      default: return 6;
    endcase
  endfunction

  function automatic string flit_text(logic [63:0] flit);
    string kind;
    kind = "request";
    if (flit[63]) begin
      kind = "response";
    end
    return $sformatf("%s stop %0d tag %0d addr %h write %0d status %0d data %h", kind, flit[58:56], flit[55:48],
                     flit[47:32], flit[62], flit[61:60], flit[31:0]);
  endfunction

  // ring command fields
  function automatic logic [15:0] cmd_addr(logic [447:0] command);
    return command[15:0];
  endfunction
  function automatic logic [31:0] cmd_wdata(logic [447:0] command);
    return command[47:16];
  endfunction
  function automatic logic [2:0] cmd_stop(logic [447:0] command);
    return command[150:148];
  endfunction

  // RING DRIVER
  logic [447:0] ring_queue [RING_DEPTH];
  int ring_head = 0;
  int ring_tail = 0;
  int unsigned fill_left = 0;
  logic retry_pending = 1'b0;
  logic [447:0] retry_command = '0;
  logic [7:0] retry_tag = '0;
  logic [31:0] kept [256];                    // read data kept to compare one stop with another
  logic [7:0] next_tag = 8'd1;
  logic [7:0] wait_tag = '0;
  logic waiting = 1'b0;
  int unsigned launch_count = 0;

  initial begin
    for (int i = 0; i < RING_DEPTH; i++) begin
      ring_queue[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      kept[i] = '0;
    end
  end

  // A request left over from a reset no longer holds its stop.
  function automatic logic stop_busy(int stop);
    for (int tag = 0; tag < 256; tag++) begin
      if (pending_valid[tag] && pending_allow[tag] != 4'b1111 && int'(cmd_stop(pending_command[tag])) == stop) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic ring_idle();
    for (int tag = 0; tag < 256; tag++) begin
      if (pending_valid[tag]) begin
        return 1'b0;
      end
    end
    return ring_head == ring_tail && fill_left == 0 && !retry_pending;
  endfunction

  function automatic logic [63:0] request_flit(logic [447:0] command, logic [7:0] tag);
    logic [63:0] flit;
    flit = '0;
    flit[31:0] = command[151] ? cmd_wdata(command) : 32'd0;
    flit[47:32] = cmd_addr(command);
    flit[55:48] = tag;
    flit[58:56] = cmd_stop(command);
    flit[62] = command[151];
    return flit;
  endfunction

  function automatic void launch(logic [447:0] command, logic [7:0] tag);
    ring_in_valid = 1'b1;
    ring_in_data = request_flit(command, tag);
    pending_valid[tag] = 1'b1;
    pending_command[tag] = command;
    pending_allow[tag] = command[147:144];
    pending_since[tag] = ring_cycle;
    pending_time[tag] = $realtime;
    pending_deadline[tag] = 0;
    if (!command[152] || command[153]) begin
      waiting = 1'b1;
      wait_tag = tag;
    end
    launch_count++;
  endfunction

  always @(negedge ring_clk) begin
    logic [447:0] command;
    ring_in_valid = 1'b0;
    ring_in_data = {$urandom, $urandom};
    ring_in_data[63] = 1'b0;
    if (waiting && (!pending_valid[wait_tag] || pending_allow[wait_tag] == 4'b1111)) begin
      waiting = 1'b0;
    end
    if (!ring_rst_n || ring_release_edges < RING_RELEASE_EDGES) begin
      // nothing is sent until the stops have left reset
    end else if (fill_left > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = {1'b1, 1'b0, 2'd0, 1'b0, 3'd6, 8'hff, 16'hf111, $urandom};
      fill_left--;
    end else if (retry_pending && !waiting) begin
      retry_pending = 1'b0;
      launch(retry_command, retry_tag);
    end else if (!waiting && ring_head != ring_tail) begin
      command = ring_queue[ring_head % RING_DEPTH];
      if (command[319:312] == 8'(OP_FILL)) begin
        fill_left = command[299:268];
        ring_head++;
        if (fill_left > 0) begin
          ring_in_valid = 1'b1;
          ring_in_data = {1'b1, 1'b0, 2'd0, 1'b0, 3'd6, 8'hff, 16'hf111, $urandom};
          fill_left--;
        end
      end else if (command[192] || !stop_busy(int'(cmd_stop(command)))) begin
        while (pending_valid[next_tag] || next_tag == 8'hff || next_tag == 8'h00) begin
          next_tag++;
        end
        launch(command, next_tag);
        next_tag++;
        ring_head++;
      end
    end
  end

  // RING MONITOR
  // A poll repeats its read until the data match, or an error response turns into a done one.
  function automatic void retry(logic [447:0] command, logic [7:0] tag, logic [63:0] flit);
    if (command[191:160] <= 1) begin
      fail($sformatf("ring poll never matched: %s, expected %h under mask %h", flit_text(flit), command[79:48],
                     command[111:80]));
    end else begin
      command[191:160] = command[191:160] - 1;
      retry_command = command;
      retry_tag = tag;
      retry_pending = 1'b1;
    end
  endfunction

  function automatic void check_response(logic [63:0] flit, logic valid, logic [63:0] entering);
    logic [7:0] tag;
    logic [447:0] command;
    logic [3:0] allow;
    logic [31:0] expect_data;
    logic [31:0] mask;
    logic match;
    string bound;
    tag = flit[55:48];
    if (!pending_valid[tag]) begin
      fail($sformatf("ring response with no request (%s)", flit_text(flit)));
      return;
    end
    command = pending_command[tag];
    allow = pending_allow[tag];
    if (pending_deadline[tag] != 0 && ring_cycle > pending_deadline[tag]) begin
      fail($sformatf("ring response to a request that the core reset dropped (%s)", flit_text(flit)));
    end
    if (flit[58:56] != cmd_stop(command) || flit[47:32] != cmd_addr(command) || flit[62] != command[151]) begin
      fail($sformatf("ring response fields differ from the request (%s)", flit_text(flit)));
    end
    if (flit[59]) begin
      fail($sformatf("ring response sets the reserved bit (%s)", flit_text(flit)));
    end
    if (flit[61:60] == 2'd3 || !allow[flit[61:60]]) begin
      fail($sformatf("ring response status %0d, allowed %b (%s)", flit[61:60], allow[2:0], flit_text(flit)));
    end
    // a busy response, and any response to a request marked so, replaces the request in its own flit
    if ((flit[61:60] == 2'd2 || command[156]) && !(valid && entering == request_flit(command, tag))) begin
      fail($sformatf("ring response not in the request's own flit (%s)", flit_text(flit)));
    end
    if (flit[61:60] == 2'd2 && flit[31:0] != 32'd0) begin
      fail($sformatf("busy response with data (%s)", flit_text(flit)));
    end
    if (flit[61:60] == 2'd1 && flit[31:0] != 32'd0) begin
      fail($sformatf("error response with data (%s)", flit_text(flit)));
    end
    pending_valid[tag] = 1'b0;
    if (command[153] && flit[61:60] != 2'd0) begin
      retry(command, tag, flit);
      return;
    end
    if (flit[61:60] != 2'd0) begin
      return;
    end
    if (command[151]) begin
      if (flit[31:0] != 32'd0) begin
        fail($sformatf("write response with data (%s)", flit_text(flit)));
      end
      return;
    end
    expect_data = command[79:48];
    mask = command[111:80];
    if (command[201]) begin
      kept[command[200:193]] = flit[31:0];
    end
    if (command[202]) begin
      expect_data = kept[command[200:193]];
    end else if (command[204]) begin
      expect_data = kept[command[200:193]] + command[79:48];
    end else if (command[157]) begin
      expect_data = res_count[0];
    end else if (command[158]) begin
      expect_data = res_count[1];
    end
    bound = "";
    if (command[159]) begin
      match = (flit[31:0] & mask) >= (expect_data & mask);
      bound = "at least ";
    end else if (command[203]) begin
      match = (flit[31:0] & mask) <= (expect_data & mask);
      bound = "at most ";
    end else begin
      match = (flit[31:0] & mask) == (expect_data & mask);
      if (command[154]) begin
        match = match || (flit[31:0] & mask) == (command[143:112] & mask);
      end
    end
    if (!match && command[153]) begin
      retry(command, tag, flit);
    end else if (!match) begin
      fail($sformatf("ring read %s, expected %s%h%s under mask %h", flit_text(flit), bound, expect_data,
                     command[154] ? $sformatf(" or %h", command[143:112]) : "", mask));
    end
  endfunction

  // The stops leave a ring reset two edges after ring_rst_n rises, so flits enter from the third.
  // Flits inside the ring when the reset comes may leave or vanish until it has acted.
  always @(posedge ring_clk) begin
    logic known;
    logic valid;
    logic [63:0] entering;
    ring_cycle++;
    for (int tag = 0; tag < 256; tag++) begin
      if (pending_valid[tag] && pending_allow[tag] != 4'b1111 && ring_cycle - pending_since[tag] > RESPONSE_LIMIT) begin
        fail($sformatf("no response to %s, sent at %0.3f ns", flit_text(request_flit(pending_command[tag], 8'(tag))),
                       pending_time[tag]));
        pending_valid[tag] = 1'b0;
      end
    end
    known = history_known[HISTORY-1];
    valid = history_valid[HISTORY-1];
    entering = history_data[HISTORY-1];
    if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_release_edges = 0;
      if (ring_reset_edges > RING_RELEASE_EDGES && ring_out_valid) begin
        fail("ring_out_valid while the ring is in reset");
      end
    end else begin
      ring_reset_edges = 0;
      ring_release_edges++;
    end
    if (trace && (ring_out_valid || ring_in_valid)) begin
      $display("ring %0d: in %s %s | out %s %s", cycle, ring_in_valid ? "V" : "-", flit_text(ring_in_data),
               ring_out_valid ? "V" : "-", flit_text(ring_out_data));
    end
    if (ring_rst_n && ring_checked) begin
      if (!known) begin
        if (ring_out_valid) begin
          fail($sformatf("flit left the ring after a ring reset emptied it (%s)", flit_text(ring_out_data)));
        end
      end else if (ring_out_valid && ring_out_data[63]) begin
        if (valid && entering[63]) begin
          if (ring_out_data != entering) begin
            fail($sformatf("ring changed a passing response: in %s, out %s", flit_text(entering),
                           flit_text(ring_out_data)));
          end
        end else begin
          if (valid && stop_position(int'(entering[58:56])) == 6) begin
            fail($sformatf("ring overwrote a request to no stop (%s)", flit_text(entering)));
          end else if (valid && ring_out_data[55:48] != entering[55:48]
                       && stop_position(int'(ring_out_data[58:56])) <= stop_position(int'(entering[58:56]))) begin
            fail($sformatf("stop %0d filled a flit before stop %0d took it", ring_out_data[58:56], entering[58:56]));
          end
          check_response(ring_out_data, valid, entering);
        end
      end else if (ring_out_valid) begin
        if (!(valid && ring_out_data == entering && stop_position(int'(entering[58:56])) == 6)) begin
          fail($sformatf("ring_out carries a request that a stop should have taken (%s)", flit_text(ring_out_data)));
        end
      end else if (valid && (entering[63] || stop_position(int'(entering[58:56])) == 6)) begin
        fail($sformatf("ring lost a flit (%s)", flit_text(entering)));
      end
    end
    for (int i = HISTORY - 1; i > 0; i--) begin
      history_known[i] = history_known[i-1];
      history_valid[i] = history_valid[i-1];
      history_data[i] = history_data[i-1];
    end
    history_known[0] = ring_rst_n && ring_release_edges > RING_RELEASE_EDGES;
    history_valid[0] = ring_in_valid;
    history_data[0] = ring_in_data;
  end

  // SEQUENCER
  int pc = 0;
  int unsigned progress = 0;

  task automatic push_ring(logic [447:0] command);
    while (ring_tail - ring_head >= RING_DEPTH) begin
      @(negedge clk);
    end
    ring_queue[ring_tail % RING_DEPTH] = command;
    ring_tail++;
  endtask

  task automatic wait_drain();
    logic busy;
    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (fifo_count(lane) > 0 || expect_count(lane) > 0) begin
          busy = 1'b1;
        end
      end
      if (busy) begin
        @(negedge clk);
      end
    end
  endtask

  task automatic wait_ring();
    while (!ring_idle()) begin
      @(negedge clk);
    end
  endtask

  // Requests still held when a reset acts may be dropped, so they are no longer awaited.
  task automatic release_pending(logic core);
    for (int tag = 0; tag < 256; tag++) begin
      if (pending_valid[tag]) begin
        pending_allow[tag] = 4'b1111;
        pending_deadline[tag] = core ? ring_cycle + CORE_DROP_RING_CYCLES : 0;
      end
    end
  endtask

  task automatic drop_pending();
    for (int tag = 0; tag < 256; tag++) begin
      if (pending_valid[tag] && pending_allow[tag] == 4'b1111) begin
        pending_valid[tag] = 1'b0;
      end
    end
    retry_pending = 1'b0;
  endtask

  task automatic core_reset_start(logic [31:0] offset_ps);
    @(posedge clk);
    #(offset_ps / 1000.0);
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    dsc_valid = '0;
    release_pending(1'b1);
    ring_head = ring_tail;
    for (int lane = 0; lane < 4; lane++) begin
      fifo_head[lane] = fifo_tail[lane];
      for (int i = expect_head[lane]; i < expect_tail[lane]; i++) begin
        expect_optional[lane][i % EXPECT_DEPTH] = 1'b1;
      end
    end
  endtask

  task automatic ring_reset_start(logic [31:0] offset_ps);
    @(posedge clk);
    #(offset_ps / 1000.0);
    ring_rst_n = 1'b0;
    release_pending(1'b0);
    ring_head = ring_tail;
    for (int i = 0; i < HISTORY; i++) begin
      history_known[i] = 1'b0;
    end
  endtask

  task automatic ring_reset_end();
    ring_rst_n = 1'b1;
    drop_pending();
    fill_left = 0;
  endtask

  // One depth update to each lane in the first cycles of a core reset, while the reset reaches the
  // top's logic and the partitions, the named lane last. None may outlive the reset.
  task automatic depths_in_reset(logic [1:0] last, logic [2:0] class_index, logic [15:0] depth);
    for (int step = 1; step <= 4; step++) begin
      @(negedge clk);
      qd_valid = 1'b1;
      qd_port = last + 2'(step);
      qd_class = class_index;
      qd_depth = depth;
    end
    @(negedge clk);
    qd_valid = 1'b0;
    qd_depth = 16'(($urandom));
  endtask

  // A depth update in every cycle of a core reset, to each lane and class in turn, then to lane last
  // in the cycles before the reset synchronizer releases. All of them must be dropped.
  task automatic depths_through_reset(logic [1:0] last, logic [2:0] class_index, logic [15:0] depth);
    int unsigned step;
    step = 0;
    @(negedge clk);
    while (!rst_n || release_edges < CORE_RELEASE_EDGES) begin
      qd_valid = 1'b1;
      qd_port = rst_n ? last : 2'(step);
      qd_class = rst_n ? class_index + 3'(release_edges) : 3'(step / 4);
      qd_depth = depth;
      step++;
      @(negedge clk);
    end
    qd_valid = 1'b0;
    qd_depth = 16'(($urandom));
  endtask

  task automatic wait_init();
    @(negedge clk);
    while (!running) begin
      @(negedge clk);
    end
    drop_pending();
  endtask

  initial begin : sequencer
    logic [447:0] command;
    logic [7:0] op;
    int lane;
    int tag_before;
    // First resets from an unknown state. They fall just after time 0, so that the synchronizers see
    // an edge, and stay low for the specification's 16 ns with both clocks running.
    #(0.05);
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    ring_rst_n = 1'b0;
    #(17.0);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    ring_checked = 1'b1;
    @(negedge clk);
    if (script[0][319:312] == 8'd0) begin
      fail($sformatf("no commands in %s", case_file));
    end
    while (!finished) begin
      command = script[pc];
      op = command[319:312];
      lane = int'(command[301:300]);
      case (int'(op))
        OP_DSC, OP_STREAM: begin
          while (fifo_count(lane) >= FIFO_DEPTH) begin
            @(negedge clk);
          end
          fifo_data[lane][fifo_tail[lane] % FIFO_DEPTH] = command[159:0];
          fifo_result[lane][fifo_tail[lane] % FIFO_DEPTH] = command[266:160];
          fifo_other[lane][fifo_tail[lane] % FIFO_DEPTH] = command[426:320];
          fifo_flags[lane][fifo_tail[lane] % FIFO_DEPTH] = command[306:304];
          fifo_repeat[lane][fifo_tail[lane] % FIFO_DEPTH] = op == 8'(OP_STREAM) ? command[299:268] : 1;
          fifo_tail[lane]++;
        end
        OP_WAIT: begin
          repeat (command[299:268]) @(negedge clk);
        end
        OP_DRAIN: wait_drain();
        OP_RING, OP_FILL: begin
          // a request that a reset is timed against goes out alone
          if (command[155]) begin
            wait_ring();
          end
          tag_before = launch_count;
          push_ring(command);
          if (command[155]) begin
            while (launch_count == tag_before) begin
              @(negedge clk);
            end
          end
        end
        OP_RSYNC: wait_ring();
        OP_CORE_RESET: begin
          core_reset_start(command[31:0]);
          if (command[304]) begin
            fork
              depths_in_reset(command[37:36], command[34:32], command[63:48]);
            join_none
          end
          if (command[305]) begin
            fork
              depths_through_reset(command[37:36], command[34:32], command[63:48]);
            join_none
          end
          #(command[299:268] / 1000.0);
          rst_n = 1'b1;
        end
        OP_RING_RESET: begin
          ring_reset_start(command[31:0]);
          #(command[299:268] / 1000.0);
          ring_reset_end();
        end
        OP_BOTH_RESET: begin
          core_reset_start(command[31:0]);
          ring_rst_n = 1'b0;
          for (int i = 0; i < HISTORY; i++) begin
            history_known[i] = 1'b0;
          end
          fork
            #(command[299:268] / 1000.0) rst_n = 1'b1;
            #(command[63:32] / 1000.0) ring_reset_end();
          join
        end
        OP_QD: begin
          @(negedge clk);
          qd_valid = 1'b1;
          qd_port = command[1:0];
          qd_class = command[4:2];
          qd_depth = command[20:5];
          @(negedge clk);
          qd_valid = 1'b0;
          qd_depth = 16'(($urandom));
        end
        OP_INIT: begin
          wait_init();
          repeat (command[299:268]) @(negedge clk);
        end
        OP_NOTE: $display("step %0d at cycle %0d", command[299:268], cycle);
        OP_END: begin
          wait_drain();
          wait_ring();
          finished = 1'b1;
        end
        default: begin
          fail($sformatf("unknown command %h at line %0d", op, pc));
          finished = 1'b1;
        end
      endcase
      pc++;
      progress = cycle;
    end
    repeat (20) @(negedge clk);
    report();
  end

  function automatic void report();
    real lowest;
    logic windowed;
    lowest = 1.0e9;
    windowed = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (window_count[lane] > 0) begin
        real rate;
        windowed = 1'b1;
        rate = real'(window_count[lane]) * 1000.0 / (real'(window_last[lane] - window_first[lane] + 3) * period_ns);
        $display("lane %0d: %0d descriptors in %0d cycles", lane, window_count[lane],
                 window_last[lane] - window_first[lane] + 3);
        if (rate < lowest) begin
          lowest = rate;
        end
      end
    end
    if (windowed) begin
      $display("FIGURE lane_mfps %0.1f", lowest);
      $display("FIGURE latency_max_cycles %0d", latency_max);
    end
    $display("%0d commands, %0d cycles, %0d errors", pc, cycle, errors);
    if (errors != 0) begin
      bench_fail($sformatf("%0d errors", errors));
    end
    $display("BENCH PASS");
    $finish;
  endfunction

  // WATCHDOG
  always @(posedge clk) begin
    if (!finished && cycle - progress > STALL_LIMIT) begin
      $display("watchdog: command %0d (op %0d) has not finished after %0d cycles", pc, script[pc][319:312],
               STALL_LIMIT);
      bench_fail("watchdog");
    end
  end

endmodule

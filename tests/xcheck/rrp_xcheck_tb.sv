// Four-state check that no control output of the top is unknown once the resets have acted.
module rrp_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 3000;
  localparam int GRACE = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic skip_reset = 1'b0;

  always #0.5 clk = ~clk;
  always #2.006 ring_clk = ~ring_clk;

  // STIMULUS
  logic [3:0] dsc_valid = '0;
  logic [159:0] dsc_data [4];
  logic [3:0] dsc_ready;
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

  // Descriptors of a few stations in VLANs 0 to 3, so that some sources repeat and some miss.
  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!dsc_valid[lane] || dsc_ready[lane] === 1'b1) begin
        dsc_valid[lane] = 1'($urandom_range(0, 3) != 0);
        dsc_data[lane] = {$urandom, $urandom, $urandom, $urandom, $urandom};
        dsc_data[lane][47:0] = {40'h02_00_00_00_00, 8'($urandom_range(0, 15))};
        dsc_data[lane][95:48] = {40'h02_00_00_00_00, 8'($urandom_range(0, 15))};
        dsc_data[lane][107:96] = 12'($urandom_range(0, 3));
        dsc_data[lane][117:112] = 6'($urandom_range(0, 47));
      end
    end
    for (int word = 0; word < 34; word++) begin
      pkt_in[32*word +: 32] = $urandom;
    end
    qd_valid = 1'($urandom_range(0, 7) == 0);
    qd_port = 2'($urandom);
    qd_class = 3'($urandom);
    qd_depth = 16'($urandom);
  end

  // Ring requests to every stop: register reads and writes and VLAN writes, with gaps for responses.
  always @(negedge ring_clk) begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (ring_rst_n && $urandom_range(0, 3) == 0) begin
      ring_in_valid = 1'b1;
      ring_in_data[31:0] = $urandom_range(0, 3);
      ring_in_data[47:32] = 16'($urandom_range(0, 1) ? $urandom_range(0, 1) : 16'h0021 + 16'($urandom_range(0, 2)));
      ring_in_data[55:48] = 8'($urandom);
      ring_in_data[58:56] = 3'($urandom_range(0, 5));
      ring_in_data[62] = 1'($urandom);
    end
  end

  // CHECKS
  int unsigned core_reset_edges = 0;
  int unsigned ring_reset_edges = 0;
  logic core_acted = 1'b0;
  logic ring_acted = 1'b0;
  int unsigned errors = 0;
  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_reset_edges++;
    end
    if (core_reset_edges >= GRACE || (skip_reset && cycle > 40)) begin
      core_acted = 1'b1;
    end
    if (core_acted) begin
      if ($isunknown(dsc_ready) || $isunknown(res0_valid) || $isunknown(res1_valid)) begin
        errors++;
        $error("cycle %0d: ready %b, res0_valid %b, res1_valid %b", cycle, dsc_ready, res0_valid, res1_valid);
      end
      if ((res0_valid === 1'b1 && $isunknown(res0_data)) || (res1_valid === 1'b1 && $isunknown(res1_data))) begin
        errors++;
        $error("cycle %0d: result data unknown", cycle);
      end
    end
    if (cycle > 40 && $isunknown(pkt_out)) begin
      errors++;
      $error("cycle %0d: pkt_out unknown", cycle);
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
    end
    if (ring_reset_edges >= 3 || (skip_reset && cycle > 40)) begin
      ring_acted = 1'b1;
    end
    if (ring_acted) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
        errors++;
        $error("cycle %0d: ring_out_valid %b, ring_out_data %h", cycle, ring_out_valid, ring_out_data);
      end
    end
  end

  // SEQUENCE
  // With +no_reset neither reset is applied, which must make the check fail.
  initial begin
    skip_reset = $test$plusargs("no_reset");
    rst_n = skip_reset;
    ring_rst_n = skip_reset;
    if (!skip_reset) begin
      #17.0;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      #1200.0;
      rst_n = 1'b0;
      #16.0;
      rst_n = 1'b1;
      #400.0;
      ring_rst_n = 1'b0;
      #16.0;
      ring_rst_n = 1'b1;
    end
    wait (cycle == CYCLES);
    if (errors == 0 && core_acted && ring_acted) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule

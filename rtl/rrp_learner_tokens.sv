// Move token buckets, one for each chip port number.
module rrp_learner_tokens (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        slot_start,
  input  logic [15:0] refill_slots,
  input  logic [3:0]  depth,

  input  logic [5:0]  query_port,
  output logic        has_token,
  input  logic        take,
  input  logic [5:0]  take_port
);

  localparam int BUCKETS = 64;
  localparam int GROUPS = 4;                    // buckets share a clock gate in groups of 16
  localparam int GROUP_BUCKETS = BUCKETS / GROUPS;
  localparam logic [3:0] START_TOKENS = 4'd4;   // reset value of MOVE_DEPTH

  /* verilator lint_off MULTIDRIVEN */
  logic [BUCKETS-1:0][3:0] tokens;
  /* verilator lint_on MULTIDRIVEN */
  logic [15:0]             refill_count;
  logic                    refill;

  // REFILL TIMER
  // A refill interval of 0 or 1 refills in every slot. The buckets gain
  // their token in the cycle after the slot start.
  logic refill_due;
  logic clk_refill_count;

  assign refill_due = slot_start && (refill_count + 16'd1 >= refill_slots);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill <= 1'b0;
    end else begin
      refill <= refill_due;
    end
  end

  rrp_clock_gate #(.BRANCH(1'b0)) u_gate_refill_count (
    .clk         (clk),
    .enable      (!reset_n || slot_start),
    .test_enable (scan_en),
    .gated_clk   (clk_refill_count)
  );

  always_ff @(posedge clk_refill_count) begin
    if (!reset_n || refill_due) begin
      refill_count <= '0;
    end else begin
      refill_count <= refill_count + 16'd1;
    end
  end

  // BUCKETS
  logic [GROUPS-1:0] clk_tokens;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    rrp_clock_gate #(.BRANCH(1'b1)) u_gate_tokens (
      .clk         (clk),
      .enable      (!reset_n || refill || (take && take_port[5:4] == 2'(group))),
      .test_enable (scan_en),
      .gated_clk   (clk_tokens[group])
    );
  end

  for (genvar port = 0; port < BUCKETS; port++) begin : gen_bucket
    always_ff @(posedge clk_tokens[port / GROUP_BUCKETS]) begin
      if (!reset_n) begin
        tokens[port] <= START_TOKENS;
      end else if (take && take_port == 6'(port)) begin
        if (refill && tokens[port] < depth) begin
          tokens[port] <= tokens[port];
        end else if (tokens[port] != 4'd0) begin
          tokens[port] <= tokens[port] - 4'd1;
        end
      end else if (refill && tokens[port] < depth) begin
        tokens[port] <= tokens[port] + 4'd1;
      end
    end
  end

  // The move of a slot is decided in phase 0 (slot_start), before the bucket
  // gains that slot's refill in phase 1, so the refill due in this slot
  // counts as a token. The move spends it in phase 2.
  assign has_token = tokens[query_port] != 4'd0 || (refill_due && depth != 4'd0);

endmodule

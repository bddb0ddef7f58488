// Move token buckets, one for each chip port number.
module rrp_learner_tokens (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        slot_start,
  input  logic [15:0] refill_slots,
  input  logic [3:0]  depth,

  input  logic [5:0]  query_port,
  output logic        has_token,
  input  logic        take,
  input  logic [5:0]  take_port
);

  localparam int BUCKETS = 64;
  localparam logic [3:0] START_TOKENS = 4'd4;   // reset value of MOVE_DEPTH

  logic [BUCKETS-1:0][3:0] tokens;
  logic [15:0]             refill_count;
  logic                    refill;

  // REFILL TIMER
  // A refill interval of 0 or 1 refills in every slot. The buckets gain
  // their token in the cycle after the slot start.
  logic refill_due;

  assign refill_due = slot_start && (refill_count + 16'd1 >= refill_slots);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_count <= '0;
      refill <= 1'b0;
    end else begin
      refill <= refill_due;
      if (refill_due) begin
        refill_count <= '0;
      end else if (slot_start) begin
        refill_count <= refill_count + 16'd1;
      end
    end
  end

  // BUCKETS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tokens <= {BUCKETS{START_TOKENS}};
    end else begin
      for (int port = 0; port < BUCKETS; port++) begin
        if (take && take_port == 6'(port)) begin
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
  end

  assign has_token = tokens[query_port] != 4'd0;

endmodule

// Learn stream intake: input registers, one holding register a lane and the queue arbiter.
module rrp_learner_intake
  import rrp_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,
  input  logic                             enable,

  input  logic [3:0]                       lrn_valid,
  input  logic [3:0][LRN_BITS-1:0]         lrn_data,

  // queue write
  input  logic                             queue_full,
  output logic                             queue_push,
  output logic [LRN_BITS-1:0]              queue_push_data,
  output logic [2:0]                       dropped,

  // refresh offer, taken by the refresh path
  output logic                             refresh_valid,
  output logic [7:0]                       refresh_set,
  output logic [3:0]                       refresh_way,
  input  logic                             refresh_take
);

  localparam int LANES = 4;

  // INPUT REGISTERS
  // A lane's data register loads only with a valid event, because nothing
  // reads it without in_valid.
  logic [LANES-1:0]               in_valid;
  /* verilator lint_off MULTIDRIVEN */
  logic [LANES-1:0][LRN_BITS-1:0] in_data;
  /* verilator lint_on MULTIDRIVEN */

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= lrn_valid & {LANES{enable}};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_input
    logic clk_in_data;

    rrp_clock_gate #(.BRANCH(1'b1)) u_gate_in_data (
      .clk         (clk),
      .enable      (lrn_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (clk_in_data)
    );

    always_ff @(posedge clk_in_data) begin
      in_data[lane] <= lrn_data[lane];
    end
  end

  // HOLDING REGISTERS
  logic [LANES-1:0]               hold_valid;
  logic [LANES-1:0]               hold_refresh;
  /* verilator lint_off MULTIDRIVEN */
  logic [LANES-1:0][LRN_BITS-1:0] hold_data;
  /* verilator lint_on MULTIDRIVEN */

  logic [LANES-1:0] event_waiting;
  logic [LANES-1:0] refresh_waiting;
  logic [LANES-1:0] event_grant;
  logic [LANES-1:0] refresh_grant;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hold_refresh[lane] = hold_data[lane][LRN_KIND_LSB +: 2] == LRN_REFRESH;
    end
  end

  assign event_waiting = hold_valid & ~hold_refresh;
  assign refresh_waiting = hold_valid & hold_refresh;

  logic [LANES-1:0] arrive_refresh;
  logic [LANES-1:0] arrive_event;
  logic [LANES-1:0] store_refresh;
  logic [LANES-1:0] store_event;
  logic [LANES-1:0] drop_event;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      arrive_refresh[lane] = in_valid[lane] && in_data[lane][LRN_KIND_LSB +: 2] == LRN_REFRESH;
      arrive_event[lane] = in_valid[lane]
                           && (in_data[lane][LRN_KIND_LSB +: 2] == LRN_NEW
                               || in_data[lane][LRN_KIND_LSB +: 2] == LRN_MOVE);
      store_refresh[lane] = arrive_refresh[lane] && !event_waiting[lane];
      store_event[lane] = arrive_event[lane] && !event_waiting[lane] && !queue_full;
      drop_event[lane] = arrive_event[lane] && (event_waiting[lane] || queue_full);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (store_refresh[lane] || store_event[lane]) begin
          hold_valid[lane] <= 1'b1;
        end else if (event_grant[lane] || refresh_grant[lane]) begin
          hold_valid[lane] <= 1'b0;
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_hold
    logic clk_hold_data;

    rrp_clock_gate #(.BRANCH(1'b1)) u_gate_hold_data (
      .clk         (clk),
      .enable      (store_refresh[lane] || store_event[lane]),
      .test_enable (scan_en),
      .gated_clk   (clk_hold_data)
    );

    always_ff @(posedge clk_hold_data) begin
      hold_data[lane] <= in_data[lane];
    end
  end

  // DROP COUNT
  logic [2:0] drop_count;

  always_comb begin
    drop_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      drop_count = drop_count + {2'b0, drop_event[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped <= '0;
    end else begin
      dropped <= drop_count;
    end
  end

  // ROUND-ROBIN SELECT
  // Each pointer names the lane served last; the search starts just after it.
  logic [1:0] event_last;
  logic [1:0] refresh_last;
  logic [1:0] event_pick;
  logic [1:0] refresh_pick;
  logic       event_found;
  logic       refresh_found;

  always_comb begin
    event_pick = event_last;
    event_found = 1'b0;
    for (int step = 1; step <= LANES; step++) begin
      if (!event_found && event_waiting[2'(event_last + 2'(step))]) begin
        event_pick = 2'(event_last + 2'(step));
        event_found = 1'b1;
      end
    end
  end

  always_comb begin
    refresh_pick = refresh_last;
    refresh_found = 1'b0;
    for (int step = 1; step <= LANES; step++) begin
      if (!refresh_found && refresh_waiting[2'(refresh_last + 2'(step))]) begin
        refresh_pick = 2'(refresh_last + 2'(step));
        refresh_found = 1'b1;
      end
    end
  end

  always_comb begin
    event_grant = '0;
    refresh_grant = '0;
    event_grant[event_pick] = queue_push;
    refresh_grant[refresh_pick] = refresh_found && refresh_take;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_last <= 2'(LANES - 1);
      refresh_last <= 2'(LANES - 1);
    end else begin
      if (queue_push) begin
        event_last <= event_pick;
      end
      if (refresh_found && refresh_take) begin
        refresh_last <= refresh_pick;
      end
    end
  end

  // OUTPUTS
  assign queue_push = event_found && !queue_full;
  assign queue_push_data = hold_data[event_pick];

  assign refresh_valid = refresh_found;
  assign refresh_set = hold_data[refresh_pick][LRN_SET_LSB +: 8];
  assign refresh_way = hold_data[refresh_pick][LRN_WAY_LSB +: 4];

endmodule

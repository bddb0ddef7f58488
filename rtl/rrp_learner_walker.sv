// Table walk of an aging sweep or a flush, one master row a step.
module rrp_learner_walker
  import rrp_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                sweep_due,
  output logic                sweep_start,
  input  logic                flush_start,
  input  logic [1:0]          flush_kind,
  input  logic [5:0]          flush_port,
  input  logic [7:0]          flush_fid,
  output logic                flush_busy,
  output logic                walk_busy,

  output logic                step_valid,
  output logic [7:0]          step_set,
  output logic [ROW_BITS-1:0] step_row,
  output logic                step_sweep,
  output logic [1:0]          step_kind,
  output logic [5:0]          step_port,
  output logic [7:0]          step_fid,
  input  logic                step_take
);

  localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(STATION_ROWS - 1);

  logic active;
  logic sweeping;
  logic flush_pending;
  logic last_step;

  // A flush written during a sweep waits for the sweep's end. A flush that
  // is waiting also goes ahead of a sweep that falls due.
  logic start_flush;

  assign start_flush = !active && flush_pending;
  assign sweep_start = !active && !flush_pending && sweep_due;
  assign last_step = step_set == 8'hff && step_row == LAST_ROW;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      sweeping <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (flush_start) begin
        flush_pending <= 1'b1;
      end else if (start_flush) begin
        flush_pending <= 1'b0;
      end

      if (start_flush || sweep_start) begin
        active <= 1'b1;
        sweeping <= sweep_start;
      end else if (step_take && last_step) begin
        active <= 1'b0;
      end
    end
  end

  // WALK POSITION
  logic clk_step;

  rrp_clock_gate #(.BRANCH(1'b0)) u_gate_step (
    .clk         (clk),
    .enable      (!reset_n || start_flush || sweep_start || step_take),
    .test_enable (scan_en),
    .gated_clk   (clk_step)
  );

  always_ff @(posedge clk_step) begin
    if (!reset_n || start_flush || sweep_start) begin
      step_set <= '0;
      step_row <= '0;
    end else if (step_row == LAST_ROW) begin
      step_row <= '0;
      step_set <= step_set + 8'd1;
    end else begin
      step_row <= step_row + 1'b1;
    end
  end

  assign flush_busy = flush_pending || (active && !sweeping);
  assign walk_busy = flush_pending || active;

  assign step_valid = active;
  assign step_sweep = sweeping;
  assign step_kind = flush_kind;
  assign step_port = flush_port;
  assign step_fid = flush_fid;

endmodule

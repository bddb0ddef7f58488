// Ring side of a register ring stop, on ring_clk.
module rrp_ring_stop_ring
  import rrp_pkg::*;
#(
  parameter logic [2:0] STOP = 3'd0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_ready,       // synchronized to ring_clk
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,      // synchronized to ring_clk
  input  logic        response_error,   // held by the core side
  input  logic [31:0] response_rdata,
  input  logic        scan_en
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    REQUEST,
    ANSWER
  } state_t;

  state_t      state;
  logic [7:0]  request_tag;

  // FLIT DECODE
  logic addressed;
  logic take;
  logic turn_busy;
  logic turn_error;
  logic send;

  assign addressed = in_valid && !in_data[FLIT_RESPONSE_BIT] && in_data[FLIT_STOP_LSB +: 3] == STOP;
  assign take = addressed && core_ready && state == IDLE;
  assign turn_busy = addressed && core_ready && state != IDLE;
  assign turn_error = addressed && !core_ready;
  assign send = !in_valid && core_ready && state == ANSWER;

  // STOP STATE
  // A new request is raised only after the previous acknowledge has fallen,
  // which also covers an acknowledge left high across a ring reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else if (!core_ready) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!acknowledge) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge) begin
            state <= ANSWER;
            request <= 1'b0;
          end
        end
        ANSWER: begin
          if (send) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HELD REQUEST
  logic clk_held_request;

  rrp_clock_gate #(
    .BRANCH (1'b1)
  ) u_gate_held_request (
    .clk         (ring_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_held_request)
  );

  always_ff @(posedge clk_held_request) begin
    request_write <= in_data[FLIT_WRITE_BIT];
    request_addr <= in_data[FLIT_ADDR_LSB +: 16];
    request_wdata <= in_data[FLIT_DATA_LSB +: 32];
    request_tag <= in_data[FLIT_TAG_LSB +: 8];
  end

  // OUTGOING FLIT
  // The core side keeps its response until its next access, which cannot start before
  // this answer has left, so the answer is taken from there and not copied.
  logic        next_valid;
  logic [63:0] next_data;

  always_comb begin
    next_valid = in_valid;
    next_data = in_data;
    if (take) begin
      next_valid = 1'b0;
    end else if (turn_busy || turn_error) begin
      next_data[FLIT_RESPONSE_BIT] = 1'b1;
      next_data[FLIT_STATUS_LSB +: 2] = turn_error ? STATUS_ERROR : STATUS_BUSY;
      next_data[FLIT_DATA_LSB +: 32] = '0;
    end else if (send) begin
      next_valid = 1'b1;
      next_data[FLIT_RESPONSE_BIT] = 1'b1;
      next_data[FLIT_WRITE_BIT] = request_write;
      next_data[FLIT_STATUS_LSB +: 2] = response_error ? STATUS_ERROR : STATUS_OK;
      next_data[59] = 1'b0;             // reserved
      next_data[FLIT_STOP_LSB +: 3] = STOP;
      next_data[FLIT_TAG_LSB +: 8] = request_tag;
      next_data[FLIT_ADDR_LSB +: 16] = request_addr;
      next_data[FLIT_DATA_LSB +: 32] = request_write ? 32'd0 : response_rdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= next_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= next_data;
  end

endmodule

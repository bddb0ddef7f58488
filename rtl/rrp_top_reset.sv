// Reset synchronizers, reset distribution and the ready state of both clock domains.
module rrp_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [4:0] init_done,        // lanes 0 to 3, learner
  output logic [4:0] partition_rst_n,
  output logic       core_rst_n,
  output logic       ready_rst_n,      // one cycle ahead of core_rst_n
  output logic [4:0] init_done_reg,
  output logic       core_ready,
  output logic       ring_ready_core,
  output logic       ring_side_rst_n,
  output logic       core_ready_ring
);

  // CORE RESET
  logic core_sync_n;
  logic core_stage_n;

  rrp_reset_sync u_core_sync (
    .clk        (clk),
    .raw_rst_n  (rst_n),
    .sync_rst_n (core_sync_n)
  );

  // Every partition registers its rst_n once, so the top's own reset takes one stage more.
  always_ff @(posedge clk) begin
    partition_rst_n <= {5{core_sync_n}};
    core_stage_n <= core_sync_n;
    core_rst_n <= core_stage_n;
  end

  assign ready_rst_n = core_stage_n;

  // INIT DONE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_done_reg <= '0;
      core_ready <= 1'b0;
    end else begin
      init_done_reg <= init_done;
      core_ready <= &init_done_reg;
    end
  end

  // RING RESET
  logic ring_sync_n;

  rrp_reset_sync u_ring_sync (
    .clk        (ring_clk),
    .raw_rst_n  (ring_rst_n),
    .sync_rst_n (ring_sync_n)
  );

  assign ring_side_rst_n = ring_sync_n;

  // CROSSINGS
  rrp_sync u_ring_to_core (
    .clk      (clk),
    .async_in (ring_side_rst_n),
    .sync_out (ring_ready_core)
  );

  rrp_sync u_core_to_ring (
    .clk      (ring_clk),
    .async_in (core_ready),
    .sync_out (core_ready_ring)
  );

endmodule

// Slot counter and the slot_sync registers of every partition.
module rrp_top_slot (
  input  logic       clk,
  input  logic       core_rst_n,
  output logic [4:0] slot_sync,       // lanes 0 to 3, learner
  output logic [3:0] accept_next      // the next cycle takes descriptors, per lane
);

  logic [1:0] slot_count;

  // COUNTER
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_count <= 2'd0;
    end else if (slot_count == 2'd2) begin
      slot_count <= 2'd0;
    end else begin
      slot_count <= slot_count + 2'd1;
    end
  end

  // SLOT SYNC
  // Lanes 2 and 3 start their slot one cycle after lanes 0, 1 and the learner.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_sync <= '0;
    end else begin
      slot_sync[0] <= slot_count == 2'd0;
      slot_sync[1] <= slot_count == 2'd0;
      slot_sync[2] <= slot_count == 2'd1;
      slot_sync[3] <= slot_count == 2'd1;
      slot_sync[4] <= slot_count == 2'd0;
    end
  end

  // READY WINDOWS
  // A transfer loads the west register one edge before slot_sync, so ready leads slot_sync by a cycle.
  assign accept_next[0] = slot_count == 2'd2;
  assign accept_next[1] = slot_count == 2'd2;
  assign accept_next[2] = slot_count == 2'd0;
  assign accept_next[3] = slot_count == 2'd0;

endmodule

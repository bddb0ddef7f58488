// One register stage of the packet bus.
module rrp_top_pkt_stage
  import rrp_pkg::*;
(
  input  logic                clk,
  input  logic [PKT_BITS-1:0] data_in,
  output logic [PKT_BITS-1:0] data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule

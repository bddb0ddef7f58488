// Hairpin admission of the frozen lane, restated for the late ECO's return logic.
module rrp_lane_eco_admit (
  input  logic         relay_enable_n,
  input  logic [127:0] depths_n,
  input  logic [127:0] thresholds_n,
  input  logic [2:0]   pcp_n,            // pcp_l4
  output logic         admit
);

  logic [2:0]  pcp;
  logic [15:0] depth;
  logic [15:0] threshold;

  assign pcp = ~pcp_n;
  assign depth = ~depths_n[{pcp, 4'd0} +: 16];
  assign threshold = ~thresholds_n[{pcp, 4'd0} +: 16];
  assign admit = !relay_enable_n && (depth < threshold);

endmodule

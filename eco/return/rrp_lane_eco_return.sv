// Flood return of the late ECO, stated against the registers of the frozen lane netlist.
module rrp_lane_eco_return (
  input  logic [63:0] flood_mask_n,          // flood_mask_l5, inverted
  input  logic [63:0] flood_mask,            // flood_mask_l5, where its buffers end in true polarity
  input  logic        admit,                 // from rrp_lane_eco_admit
  input  logic [7:0]  fid_n,                 // fid_l4
  input  logic [5:0]  src_port_n,            // src_port_l4
  output logic [63:0] flood_mask_patched_n,
  output logic [63:0] flood_mask_patched
);

  // The frozen result mux reads the flood mask register only in the flood
  // case, so a return bit set there reaches the result of a flood alone,
  // and the late hit and select paths keep their gates. The return joins
  // where the register's buffers end, in whichever polarity they end.
  logic        flood_return;
  logic [63:0] return_bits;

  assign flood_return = admit && (fid_n != 8'hff);
  assign return_bits = {64{flood_return}} & (64'd1 << ~src_port_n);
  assign flood_mask_patched_n = flood_mask_n & ~return_bits;
  assign flood_mask_patched = flood_mask | return_bits;

endmodule

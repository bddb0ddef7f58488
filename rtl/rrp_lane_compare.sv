// Station compare of one replica SRAM row, registered beside the macro, and its link of the ring read chain.
module rrp_lane_compare
  import rrp_pkg::*;
(
  input  logic            clk,
  input  logic            scan_en,
  input  logic            compare_stage,  // L4 or L5, whether or not the row was read
  input  logic            read_done,      // the row was read in the previous cycle
  input  logic [55:0]     key,            // {fid, mac}
  input  logic [127:0]    read_data,
  input  logic            ring_select,
  input  logic            ring_odd,
  input  logic [63:0]     ring_in,        // the selected entry of the rows before this one in the chain
  output logic [1:0]      hit,
  output logic [1:0][5:0] port,
  output logic [1:0]      static_flag,
  output logic [63:0]     ring_out
);

  logic [1:0][ENTRY_BITS-1:0] entry;

  assign entry = read_data;

  // WAY COMPARE
  // The decision reads these registers only in L5 and L6, so they load only in L4 and L5.
  logic clk_compare;

  rrp_clock_gate #(.BRANCH(1'b0)) u_gate_compare (
    .clk         (clk),
    .enable      (compare_stage),
    .test_enable (scan_en),
    .gated_clk   (clk_compare)
  );

  always_ff @(posedge clk_compare) begin
    for (int way = 0; way < 2; way++) begin
      hit[way] <= read_done && entry[way][ENTRY_VALID_BIT] && (entry[way][55:0] == key);
      port[way] <= entry[way][ENTRY_PORT_LSB +: 6];
      static_flag[way] <= entry[way][ENTRY_STATIC_BIT];
    end
  end

  // RING READ
  // Each row adds its entry to the chain beside its own read pins, so that one 64-bit word runs along the
  // channel instead of every row's read data. The kept link stops synthesis from merging the links of
  // several rows into one gate, which would draw their read data together.
  (* keep *) logic [63:0] ring_link;

  assign ring_link = ring_in | (ring_select ? entry[ring_odd] : '0);
  assign ring_out = ring_link;

endmodule

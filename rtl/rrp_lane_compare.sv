// Station compare of one replica SRAM row, registered beside the macro.
module rrp_lane_compare
  import rrp_pkg::*;
(
  input  logic            clk,
  input  logic            read_done,    // the row was read in the previous cycle
  input  logic [55:0]     key,          // {fid, mac}
  input  logic [127:0]    read_data,
  input  logic            ring_select,
  input  logic            ring_odd,
  output logic [1:0]      hit,
  output logic [1:0][5:0] port,
  output logic [1:0]      static_flag,
  output logic [63:0]     ring_entry
);

  logic [1:0][ENTRY_BITS-1:0] entry;

  assign entry = read_data;

  // WAY COMPARE
  always_ff @(posedge clk) begin
    for (int way = 0; way < 2; way++) begin
      hit[way] <= read_done && entry[way][ENTRY_VALID_BIT] && (entry[way][55:0] == key);
      port[way] <= entry[way][ENTRY_PORT_LSB +: 6];
      static_flag[way] <= entry[way][ENTRY_STATIC_BIT];
    end
  end

  // RING READ
  assign ring_entry = ring_select ? entry[ring_odd] : '0;

endmodule

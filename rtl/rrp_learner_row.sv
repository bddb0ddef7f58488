// Key compare and row rebuild of one master SRAM row, placed beside its macro.
module rrp_learner_row
  import rrp_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  // key of the operation
  input  logic [7:0]   key_fid,
  input  logic [47:0]  key_mac,
  input  logic [5:0]   key_port,

  // ways 2r and 2r+1 as read in phase 0
  input  logic [127:0] read_data,
  output logic [1:0]   match,
  output logic [1:0]   valid,
  output logic [1:0]   static_flag,
  output logic [1:0]   same_port,
  output logic [1:0]   same_fid,
  output logic         row_hit,
  output logic         row_hit_static,
  output logic         row_hit_same_port,
  input  logic         compare_load,   // end of phase 1 of an operation

  // phase 2 write
  input  logic [1:0]   change,
  input  logic [63:0]  new_entry,
  output logic         write,
  output logic [127:0] write_data,

  // row select chain
  input  logic         select,
  input  logic [127:0] chain_in,
  output logic [127:0] chain_out
);

  logic [1:0][ENTRY_BITS-1:0] entry;
  logic [1:0]                 fid_equal;
  logic [1:0]                 key_equal;
  logic [1:0]                 port_equal;

  assign entry = read_data;

  // WAY COMPARE
  // The valid and static bits and the row hits go to the pipeline in
  // phase 1, for the victim and the outcome.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      valid[way] = entry[way][ENTRY_VALID_BIT];
      static_flag[way] = entry[way][ENTRY_STATIC_BIT];
      fid_equal[way] = entry[way][ENTRY_FID_LSB +: 8] == key_fid;
      key_equal[way] = entry[way][ENTRY_VALID_BIT]
                       && fid_equal[way]
                       && entry[way][ENTRY_MAC_LSB +: 48] == key_mac;
      port_equal[way] = entry[way][ENTRY_PORT_LSB +: 6] == key_port;
    end
  end

  assign row_hit = |key_equal;
  assign row_hit_static = |(key_equal & static_flag);
  assign row_hit_same_port = |(key_equal & port_equal);

  // REGISTERED COMPARE
  // The flops take the compare of the row read in phase 0 at the end of
  // phase 1, and the pipeline uses them in phase 2 only.
  logic clk_flags;

  rrp_clock_gate #(.BRANCH(1'b0)) u_gate_flags (
    .clk         (clk),
    .enable      (compare_load),
    .test_enable (scan_en),
    .gated_clk   (clk_flags)
  );

  always_ff @(posedge clk_flags) begin
    for (int way = 0; way < 2; way++) begin
      match[way] <= key_equal[way];
      same_port[way] <= port_equal[way];
      same_fid[way] <= fid_equal[way];
    end
  end

  // ROW REBUILD
  // The macro holds its read data until the write, because it is not enabled
  // in between, so the unchanged way is taken from its output directly.
  assign write = |change;
  assign write_data = {change[1] ? new_entry : entry[1], change[0] ? new_entry : entry[0]};

  // ROW SELECT CHAIN
  // The kept link stops synthesis from merging the links of several rows into one gate, which would draw
  // their read data together, away from their macros.
  (* keep *) logic [127:0] chain_link;

  assign chain_link = chain_in | (select ? read_data : '0);
  assign chain_out = chain_link;

endmodule

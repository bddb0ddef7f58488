// Forwarding decision from the destination lookup and learn decision from the source lookup.
module rrp_lane_decide
  import rrp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 qd_valid,
  input  logic [2:0]           qd_class,
  input  logic [15:0]          qd_depth,
  input  logic                 relay_enable,
  input  logic [7:0][15:0]     thresholds,
  input  logic [WAYS-1:0]      way_hit,
  input  logic [WAYS-1:0][5:0] way_port,
  input  logic [WAYS-1:0]      way_static,
  input  logic                 result_stage,   // L5, destination compare held
  input  logic                 learn_lookup,   // the source address was looked up
  input  logic [31:0]          handle,
  input  logic [2:0]           pcp,
  input  logic [5:0]           src_port,
  input  logic [7:0]           fid,
  input  logic [47:0]          sa,
  input  logic [7:0]           sa_set,
  input  logic [63:0]          flood_mask,     // group members less the source port
  output logic                 res_valid,
  output logic [RES_BITS-1:0]  res_data,
  output logic                 lrn_valid,
  output logic [LRN_BITS-1:0]  lrn_data
);

  // QUEUE DEPTHS
  logic             depth_valid;
  logic [2:0]       depth_class;
  logic [15:0]      depth_value;
  // verilator lint_off MULTIDRIVEN
  // each class has a gated clock of its own
  logic [7:0][15:0] depths;
  // verilator lint_on MULTIDRIVEN
  logic             clk_depth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_valid <= 1'b0;
    end else begin
      depth_valid <= qd_valid;
    end
  end

  // The class and value are read only under depth_valid, so they load only when a depth arrives.
  rrp_clock_gate #(.BRANCH(1'b0)) u_gate_depth (
    .clk         (clk),
    .enable      (qd_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_depth)
  );

  always_ff @(posedge clk_depth) begin
    depth_class <= qd_class;
    depth_value <= qd_depth;
  end

  for (genvar class_index = 0; class_index < 8; class_index++) begin : gen_depths
    logic clk_depths;

    rrp_clock_gate #(.BRANCH(1'b0)) u_gate_depths (
      .clk         (clk),
      .enable      (!rst_n || (depth_valid && (depth_class == 3'(class_index)))),
      .test_enable (scan_en),
      .gated_clk   (clk_depths)
    );

    always_ff @(posedge clk_depths) begin
      if (!rst_n) begin
        depths[class_index] <= '0;
      end else begin
        depths[class_index] <= depth_value;
      end
    end
  end

  // FIRST HIT
  logic [WAYS-1:0]     first;
  logic                any_hit;
  logic [5:0]          hit_port;
  logic                hit_static;
  logic [WAY_BITS-1:0] hit_way;

  always_comb begin
    any_hit = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      first[way] = way_hit[way] && !any_hit;
      any_hit = any_hit || way_hit[way];
    end
  end

  always_comb begin
    hit_port = '0;
    hit_static = 1'b0;
    hit_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_port = hit_port | ({6{first[way]}} & way_port[way]);
      hit_static = hit_static | (first[way] & way_static[way]);
      hit_way = hit_way | ({WAY_BITS{first[way]}} & WAY_BITS'(way));
    end
  end

  // FORWARDING
  logic        own_port;
  logic        admit;
  logic        direct;
  logic [1:0]  kind;
  logic [63:0] mask;

  assign own_port = (hit_port == src_port);
  assign admit = relay_enable && (depths[pcp] < thresholds[pcp]);
  assign direct = any_hit && (!own_port || admit);

  always_comb begin
    if (!direct) begin
      kind = KIND_FLOOD;
      mask = flood_mask;
    end else begin
      kind = own_port ? KIND_HAIRPIN : KIND_UNICAST;
      mask = 64'd1 << hit_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_stage;
    end
  end

  logic clk_res_data;

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_res_data (
    .clk         (clk),
    .enable      (result_stage),
    .test_enable (scan_en),
    .gated_clk   (clk_res_data)
  );

  always_ff @(posedge clk_res_data) begin
    res_data[RES_HANDLE_LSB +: 32] <= handle;
    res_data[RES_MASK_LSB +: 64] <= mask;
    res_data[RES_KIND_LSB +: 2] <= kind;
    res_data[RES_CLASS_LSB +: 3] <= pcp;
    res_data[RES_SRC_LSB +: 6] <= src_port;
  end

  // LEARNING
  // res_valid marks L6, in which the compare registers hold the source lookup.
  logic       learn;
  logic [1:0] learn_kind;
  logic       clk_lrn_data;

  assign learn = res_valid && learn_lookup && !(any_hit && hit_static);

  always_comb begin
    if (!any_hit) begin
      learn_kind = LRN_NEW;
    end else if (!own_port) begin
      learn_kind = LRN_MOVE;
    end else begin
      learn_kind = LRN_REFRESH;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lrn_valid <= 1'b0;
    end else begin
      lrn_valid <= learn;
    end
  end

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_lrn_data (
    .clk         (clk),
    .enable      (learn),
    .test_enable (scan_en),
    .gated_clk   (clk_lrn_data)
  );

  // hit_way is 0 on a miss, as a new event needs
  always_ff @(posedge clk_lrn_data) begin
    lrn_data[LRN_KIND_LSB +: 2] <= learn_kind;
    lrn_data[LRN_FID_LSB +: 8] <= fid;
    lrn_data[LRN_MAC_LSB +: 48] <= sa;
    lrn_data[LRN_PORT_LSB +: 6] <= src_port;
    lrn_data[LRN_SET_LSB +: 8] <= sa_set;
    lrn_data[LRN_WAY_LSB +: 4] <= 4'(hit_way);
  end

endmodule

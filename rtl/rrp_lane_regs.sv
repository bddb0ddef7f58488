// Lane registers, counters and the table commands of the register ring.
module rrp_lane_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             init_done,
  input  logic             cfg_req_valid,
  input  logic             cfg_req_write,
  input  logic [15:0]      cfg_req_addr,
  input  logic [31:0]      cfg_req_wdata,
  output logic             cfg_rsp_valid,
  output logic             cfg_rsp_error,
  output logic [31:0]      cfg_rsp_rdata,
  input  logic             count_accepted,
  input  logic             count_unicast,
  input  logic             count_hairpin,
  input  logic             count_flood,
  input  logic             count_learn,
  output logic             relay_enable,
  // verilator lint_off MULTIDRIVEN
  // each threshold and each half of the table data has a gated clock of its own
  output logic [7:0][15:0] thresholds,
  // verilator lint_on MULTIDRIVEN
  output logic             table_request,
  output logic [1:0]       table_select,   // 0 VLAN, 1 flood, 2 station replica
  output logic             table_write,
  output logic [11:0]      table_index,
  // verilator lint_off MULTIDRIVEN
  output logic [63:0]      table_data,
  // verilator lint_on MULTIDRIVEN
  input  logic             table_done,
  input  logic [63:0]      table_read_data
);

  // ADDRESS MAP
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_THRESH = 16'h0008;
  localparam logic [15:0] ADDR_CNT_ACCEPTED = 16'h0010;
  localparam logic [15:0] ADDR_CNT_UNICAST = 16'h0011;
  localparam logic [15:0] ADDR_CNT_HAIRPIN = 16'h0012;
  localparam logic [15:0] ADDR_CNT_FLOOD = 16'h0013;
  localparam logic [15:0] ADDR_CNT_LEARN = 16'h0014;
  localparam logic [15:0] ADDR_TBL_INDEX = 16'h0020;
  localparam logic [15:0] ADDR_TBL_DATA_LO = 16'h0021;
  localparam logic [15:0] ADDR_TBL_DATA_HI = 16'h0022;
  localparam logic [15:0] ADDR_TBL_CMD = 16'h0023;

  localparam logic [1:0] TABLE_STATION = 2'd2;
  localparam logic [1:0] TABLE_NONE = 2'd3;

  // REQUEST REGISTER
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        clk_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req_valid;
    end
  end

  // Every use of the request is qualified by request_valid, so it loads only on an arrival.
  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_request (
    .clk         (clk),
    .enable      (cfg_req_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    request_write <= cfg_req_write;
    request_addr <= cfg_req_addr;
    request_wdata <= cfg_req_wdata;
  end

  // COUNTERS
  logic [4:0]       count_event;
  logic [4:0][31:0] counters;   // CNT_ACCEPTED to CNT_LEARN

  assign count_event = {count_learn, count_flood, count_hairpin, count_unicast, count_accepted};

  for (genvar index = 0; index < 5; index++) begin : gen_counters
    logic clk_counters;

    rrp_clock_gate #(.BRANCH(1'b1)) u_gate_counters (
      .clk         (clk),
      .enable      (!rst_n || count_event[index]),
      .test_enable (scan_en),
      .gated_clk   (clk_counters)
    );

    always_ff @(posedge clk_counters) begin
      if (!rst_n) begin
        counters[index] <= '0;
      end else begin
        counters[index] <= counters[index] + 32'd1;
      end
    end
  end

  // DECODE
  logic        mapped;
  logic [31:0] read_value;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (request_addr)
      ADDR_CTRL: read_value = {31'd0, relay_enable};
      ADDR_STATUS: read_value = {31'd0, init_done};
      ADDR_THRESH,
      ADDR_THRESH + 16'd1,
      ADDR_THRESH + 16'd2,
      ADDR_THRESH + 16'd3,
      ADDR_THRESH + 16'd4,
      ADDR_THRESH + 16'd5,
      ADDR_THRESH + 16'd6,
      ADDR_THRESH + 16'd7: read_value = {16'd0, thresholds[request_addr[2:0]]};
      ADDR_CNT_ACCEPTED: read_value = counters[0];
      ADDR_CNT_UNICAST: read_value = counters[1];
      ADDR_CNT_HAIRPIN: read_value = counters[2];
      ADDR_CNT_FLOOD: read_value = counters[3];
      ADDR_CNT_LEARN: read_value = counters[4];
      ADDR_TBL_INDEX: read_value = {20'd0, table_index};
      ADDR_TBL_DATA_LO: read_value = table_data[31:0];
      ADDR_TBL_DATA_HI: read_value = table_data[63:32];
      ADDR_TBL_CMD: read_value = '0;
      default: mapped = 1'b0;
    endcase
  end

  // table 3 does not exist, and the station replica is written only by the learner
  logic command;
  logic command_bad;
  logic command_start;
  logic request_error;
  logic respond;
  logic response_next;
  logic register_write;

  assign command = request_write && (request_addr == ADDR_TBL_CMD);
  assign command_bad = (request_wdata[1:0] == TABLE_NONE) || ((request_wdata[1:0] == TABLE_STATION) && request_wdata[8]);
  assign request_error = !init_done || !mapped || (command && command_bad);
  assign command_start = request_valid && command && !request_error;
  assign respond = request_valid && !command_start;
  assign response_next = respond || table_done;
  assign register_write = request_valid && request_write && !request_error;

  // RESPONSE
  // Data and error are zero whenever cfg_rsp_valid is low, so they load for a response and clear after it.
  logic clk_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= response_next;
    end
  end

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_response (
    .clk         (clk),
    .enable      (!rst_n || response_next || cfg_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    if (!rst_n) begin
      cfg_rsp_error <= 1'b0;
      cfg_rsp_rdata <= '0;
    end else begin
      cfg_rsp_error <= respond && request_error;
      cfg_rsp_rdata <= (respond && !request_error && !request_write) ? read_value : '0;
    end
  end

  // CONTROL REGISTERS
  logic threshold_write;
  logic clk_table_index;

  assign threshold_write = register_write && (request_addr[15:3] == ADDR_THRESH[15:3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_enable <= 1'b0;
    end else if (register_write && (request_addr == ADDR_CTRL)) begin
      relay_enable <= request_wdata[0];
    end
  end

  for (genvar index = 0; index < 8; index++) begin : gen_thresholds
    logic clk_thresholds;

    rrp_clock_gate #(.BRANCH(1'b0)) u_gate_thresholds (
      .clk         (clk),
      .enable      (!rst_n || (threshold_write && (request_addr[2:0] == 3'(index)))),
      .test_enable (scan_en),
      .gated_clk   (clk_thresholds)
    );

    always_ff @(posedge clk_thresholds) begin
      if (!rst_n) begin
        thresholds[index] <= '0;
      end else begin
        thresholds[index] <= request_wdata[15:0];
      end
    end
  end

  rrp_clock_gate #(.BRANCH(1'b0)) u_gate_table_index (
    .clk         (clk),
    .enable      (!rst_n || (register_write && (request_addr == ADDR_TBL_INDEX))),
    .test_enable (scan_en),
    .gated_clk   (clk_table_index)
  );

  always_ff @(posedge clk_table_index) begin
    if (!rst_n) begin
      table_index <= '0;
    end else begin
      table_index <= request_wdata[11:0];
    end
  end

  // TABLE ACCESS
  // The end of a table read loads both halves, and takes priority over a ring write to either.
  logic table_read_end;
  logic clk_table_data_lo;
  logic clk_table_data_hi;

  assign table_read_end = table_done && !table_write;

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_table_data_lo (
    .clk         (clk),
    .enable      (!rst_n || table_read_end || (register_write && (request_addr == ADDR_TBL_DATA_LO))),
    .test_enable (scan_en),
    .gated_clk   (clk_table_data_lo)
  );

  rrp_clock_gate #(.BRANCH(1'b1)) u_gate_table_data_hi (
    .clk         (clk),
    .enable      (!rst_n || table_read_end || (register_write && (request_addr == ADDR_TBL_DATA_HI))),
    .test_enable (scan_en),
    .gated_clk   (clk_table_data_hi)
  );

  always_ff @(posedge clk_table_data_lo) begin
    if (!rst_n) begin
      table_data[31:0] <= '0;
    end else if (table_read_end) begin
      table_data[31:0] <= table_read_data[31:0];
    end else begin
      table_data[31:0] <= request_wdata;
    end
  end

  always_ff @(posedge clk_table_data_hi) begin
    if (!rst_n) begin
      table_data[63:32] <= '0;
    end else if (table_read_end) begin
      table_data[63:32] <= table_read_data[63:32];
    end else begin
      table_data[63:32] <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      table_select <= '0;
      table_write <= 1'b0;
    end else if (command_start) begin
      table_request <= 1'b1;
      table_select <= request_wdata[1:0];
      table_write <= request_wdata[8];
    end else if (table_done) begin
      table_request <= 1'b0;
    end
  end

endmodule

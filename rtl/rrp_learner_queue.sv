// Pointers and port control of the 32-entry learn event queue.
module rrp_learner_queue
  import rrp_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        push,
  input  logic [LRN_BITS-1:0] push_data,
  output logic        full,

  input  logic        head_read,   // read the head; data follows in the next cycle
  output logic        head_valid,
  output logic [LRN_BITS-1:0] head_data,
  input  logic        pop,

  // register file ports, low and high halves side by side
  output logic        read_enable,
  output logic [4:0]  read_addr,
  input  logic [45:0] read_data_lo,
  input  logic [29:0] read_data_hi,
  output logic        write_enable,
  output logic [4:0]  write_addr,
  output logic [45:0] write_data_lo,
  output logic [45:0] write_data_hi,
  output logic [45:0] write_mask_hi
);

  logic [5:0] count;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;

  assign full = count[5];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      head_valid <= 1'b0;
    end else begin
      count <= count + {5'b0, push} - {5'b0, pop};
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      if (head_read) begin
        head_valid <= count != 6'd0;
      end
    end
  end

  // STORAGE PORTS
  assign write_enable = push;
  assign write_addr = write_pointer;
  assign write_data_lo = push_data[45:0];
  assign write_data_hi = {16'b0, push_data[75:46]};
  assign write_mask_hi = {16'b0, {30{1'b1}}};

  assign read_enable = head_read && count != 6'd0;
  assign read_addr = read_pointer;
  assign head_data = {read_data_hi, read_data_lo};

endmodule

// Shift-mode testbench that streams a pseudo-random sequence through every scan chain of a netlist.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic shift_clock = 1'b0;

  `include "scan_chains.svh"

  localparam int SPARE_CYCLES = 128;
  localparam int CYCLES = LONGEST + SPARE_CYCLES;
  localparam int REPORTED_ERRORS = 3;

  // SHIFT CLOCK
  always #5 shift_clock = ~shift_clock;

  // PATTERN
  // Each chain gets its own 31-bit sequence, so a chain that shows another chain's data fails too.
  logic [30:0] sequence_state [CHAINS];
  logic sent [CHAINS][CYCLES];

  function automatic logic [30:0] advance(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // CHECK
  initial begin
    int errors [CHAINS];
    int first_known [CHAINS];
    int failed_chains;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      sequence_state[chain] = 31'h2545F491 ^ (31'(chain) * 31'h9E3779B);
      errors[chain] = 0;
      first_known[chain] = -1;
    end

    // Data for edge n is set half a period before it, and each chain's output is read half a
    // period after it, just before the next bit is set.
    for (int edge_index = 0; edge_index < CYCLES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edge_index] = sequence_state[chain][0];
        scan_in_bits[chain] = sequence_state[chain][0];
        sequence_state[chain] = advance(sequence_state[chain]);
      end

      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out_bits[chain])) begin
          first_known[chain] = edge_index + 1;
        end
        if (LENGTH[chain] > 0 && edge_index >= LENGTH[chain] - 1) begin
          expected = sent[chain][edge_index - LENGTH[chain] + 1] ^ INVERT[chain];
          if (scan_out_bits[chain] !== expected) begin
            if (errors[chain] < REPORTED_ERRORS) begin
              $display("chain %0d: edge %0d scan_out is %b, expected %b", chain, edge_index,
                       scan_out_bits[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
    end

    // SUMMARY
    // Every flop starts unknown, so the output must turn known on exactly the chain's length.
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0 || errors[chain] != 0 || first_known[chain] != LENGTH[chain]) begin
        failed_chains++;
        $display("chain %0d length %0d inverting %0d known after %0d edges, %0d mismatches FAIL", chain,
                 LENGTH[chain], INVERT[chain], first_known[chain], errors[chain]);
      end else begin
        $display("chain %0d length %0d inverting %0d known after %0d edges, %0d mismatches pass", chain,
                 LENGTH[chain], INVERT[chain], first_known[chain], errors[chain]);
      end
    end
    if (failed_chains != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule

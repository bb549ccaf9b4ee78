// ============================================================================
// scan_tb.sv : scan shift testbench of a gate netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  `include "scan_tables.svh"

  localparam real PERIOD_NS = 10.0;
  // Each chain sees at least 64 bits at scan_out and in every flop once it is
  // full. Zero-delay gate simulation of the whole unit takes about 0.4 s a
  // cycle in Icarus, so the pattern is kept this short.
  localparam int  PATTERN   = LONGEST + 64;

  // ==========================================================================
  // Unit
  // ==========================================================================
  logic                  clk       = 1'b0;
  logic                  rst_n     = 1'b1;
  logic                  test_mode = 1'b1;
  logic                  scan_en   = 1'b1;
  logic [SCAN_PORTS-1:0] scan_in   = '0;
  wire  [SCAN_PORTS-1:0] scan_out;

  `include "scan_unit.svh"

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Every chain gets a stream of its own, so a chain that reaches the wrong
  // port fails too. The stream opens with 0011 0101 for a readable trace.
  bit stream [CHAINS][PATTERN];
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        stream[chain][bit_index] = bit_index < 8 ? 1'(8'b1010_1100 >> bit_index) : 1'($urandom);
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Inputs change and outputs are strobed on the falling edge, half a period
  // away from the shift edge. After shift edge t, scan_out carries the bit
  // driven before edge t - LENGTH + 1, and the flop at position p holds the
  // bit driven before edge t - p.
  int    output_errors [CHAINS];
  int    flop_errors   [CHAINS];
  int    lowest_wrong  [CHAINS];

  // The flops of all chains lie in one vector, chain after chain from its
  // scan_in end. Shifting the whole vector by one moves every chain, and the
  // first bit of each chain is then set from its stream. A per-flop search
  // runs only in a cycle with a mismatch, to keep the run short.
  logic [FLOPS-1:0] shifted;
  logic [FLOPS-1:0] filled;
  logic [FLOPS-1:0] parity;
  logic [FLOPS-1:0] heads;
  logic [FLOPS-1:0] mismatch;
  logic [FLOPS-1:0] chain_mask [CHAINS];

  initial begin
    heads = '0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      parity[flop] = flop_parity[flop];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      output_errors[chain] = 0;
      flop_errors[chain] = 0;
      lowest_wrong[chain] = -1;
      heads[chain_first[chain]] = 1'b1;
      chain_mask[chain] = '0;
      for (int position = 0; position < chain_length[chain]; position++) begin
        chain_mask[chain][chain_first[chain] + position] = 1'b1;
      end
    end
    shifted = '0;
    filled = '0;
    test_mode = TEST_MODE;
    #1;

    for (int cycle = 0; cycle < PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain_port[chain]] = stream[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);

      // Ideal chains
      shifted = shifted << 1;
      filled = (filled << 1) | heads;
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted[chain_first[chain]] = stream[chain][cycle];
      end

      // Scan outputs
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = chain_length[chain];
        if (cycle >= length - 1
            && scan_out[chain_port[chain]] !== (stream[chain][cycle - length + 1] ^ chain_parity[chain])) begin
          output_errors[chain]++;
        end
      end

      // Flops
      sample_flops();
      mismatch = (flop_qn ^ ~(shifted ^ parity)) & filled;
      if (mismatch !== '0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if ((mismatch & chain_mask[chain]) === '0) begin
            continue;
          end
          for (int position = 0; position < chain_length[chain]; position++) begin
            int flop;
            flop = chain_first[chain] + position;
            if (filled[flop] && flop_qn[flop] !== ~(shifted[flop] ^ parity[flop])) begin
              if (lowest_wrong[chain] < 0 || position < lowest_wrong[chain]) begin
                lowest_wrong[chain] = position;
              end
              flop_errors[chain]++;
            end
          end
        end
      end
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================
  task automatic report();
    int failed;
    failed = 0;
    $display("%-5s %-10s %-13s %-13s %6s %6s %8s %8s %-6s %s",
             "chain", "block", "scan in", "scan out", "length", "parity",
             "out err", "flop err", "result", "nearest wrong flop to scan_in");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      string wrong;
      wrong = "-";
      if (lowest_wrong[chain] >= 0) begin
        wrong = $sformatf("%0d %s", lowest_wrong[chain], flop_name[chain_first[chain] + lowest_wrong[chain]]);
      end
      result = (output_errors[chain] == 0 && flop_errors[chain] == 0) ? "PASS" : "FAIL";
      if (result == "FAIL") begin
        failed++;
      end
      $display("%-5d %-10s %-13s %-13s %6d %6d %8d %8d %-6s %s",
               chain_port[chain], chain_name[chain],
               $sformatf("scan_in[%0d]", chain_port[chain]), $sformatf("scan_out[%0d]", chain_port[chain]),
               chain_length[chain], chain_parity[chain],
               output_errors[chain], flop_errors[chain], result, wrong);
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_longest %0d", LONGEST);
    $display("FIGURE scan_cycles %0d", PATTERN);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(PERIOD_NS * (PATTERN + 20));
    $display("SCAN FAIL watchdog after %0d cycles", PATTERN + 20);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int EXTRA = 200;
  localparam real PERIOD_NS = 10.0;

  logic scan_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // functional clocks stopped, resets released, shift mode
  ebro_xpe dut (
    .core_clk  (1'b0),
    .cfg_clk   (1'b0),
    .nand_clk  (1'b0),
    .scan_clk  (scan_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n (1'b1),
    .nand_rst_n(1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int longest;
  int cycles;
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  int checked [CHAINS];
  int failed;
  bit pattern [CHAINS][$];
  bit [63:0] state;
  bit expected;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    cycles = longest + EXTRA;
    state = 64'h2545_f491_4f6c_dd1d;
    scan_clk = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_bad[chain] = -1;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        pattern[chain].push_back(state[0]);
        scan_in[chain] = state[0];
      end
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b0;

      // the bit shifted in at cycle k leaves the last flop after the edge of cycle k + length - 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_LENGTH[chain] > 0 && cycle >= CHAIN_LENGTH[chain] - 1) begin
          expected = pattern[chain][cycle - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0 || checked[chain] == 0 || mismatches[chain] != 0) failed++;
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong%s", chain, CHAIN_LENGTH[chain], checked[chain],
               mismatches[chain], first_bad[chain] < 0 ? "" : $sformatf(", first at cycle %0d", first_bad[chain]));
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHECKED = 64;          // bits compared at the end of each chain

  logic                clk = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  // Shift runs at 100 MHz. Every other input is left open, since a flop in shift takes only SI.
  always #5 clk = ~clk;

`ifdef SCAN_ENGINE
  ssa_engine dut (
    .clk      (clk),
    .ring_clk (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  ssa_tile dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    return longest;
  endfunction

  localparam int CYCLES_MAX = 8192;

  logic [CHAINS-1:0] pattern [CYCLES_MAX];
  int                errors [CHAINS];
  int                compared [CHAINS];

  // SHIFT AND COMPARE
  // scan_out is read on the falling edge before the next bit is driven, so the bit driven at
  // cycle k shows at cycle k + LENGTH, inverted where the chain has an odd count of inversions.
  initial begin
    int cycles;
    int failed;
    logic expected;

    cycles = longest_chain() + CHECKED;
    if (cycles > CYCLES_MAX) begin
      $display("scan_shift: FAIL, chains of %0d flops exceed the bench's %0d cycles", cycles, CYCLES_MAX);
      $error("scan chains too long");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = pattern[cycle - LENGTH[chain]][chain] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[cycle][chain] = $urandom_range(1);
      scan_in = pattern[cycle];
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < CHECKED)
        failed++;
    end
    if (failed != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $error("scan shift mismatch");
    end else
      $display("scan_shift: PASS, %0d chains over %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule

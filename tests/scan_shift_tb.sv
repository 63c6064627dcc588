`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime HALF_PERIOD = 5.0;
  localparam int MARGIN = 64;
  localparam int CYCLES = 2 * LONGEST + MARGIN;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;

  scan_shift_dut dut (
    .clock       (clock),
    .scan_enable (1'b1),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  always #HALF_PERIOD clock = ~clock;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       pattern [CHAINS];

  // mismatches of chain output against its input delayed by lag stages
  function automatic int mismatches(int chain, int lag, bit invert);
    int count = 0;
    for (int cycle = lag; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - lag][chain] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1234_5679 * (chain + 1);
    end

    // shift with every chain input from its own lfsr
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen[cycle] = chain_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        chain_in[chain] = pattern[chain][0];
      end
      sent[cycle] = chain_in;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int found = -1;
      bit found_invert = 0;

      if (LENGTH[chain] > 0) begin
        errors = mismatches(chain, LENGTH[chain], INVERT[chain]);
        if (errors == 0) begin
          $display("scan-shift: chain %0d PASS, %0d stages, %0d bits checked, %0s", chain, LENGTH[chain],
                   CYCLES - LENGTH[chain], INVERT[chain] ? "inverted" : "not inverted");
          continue;
        end
      end

      // the lag and polarity that the output does follow, if any
      for (int lag = 1; lag <= LONGEST + MARGIN / 2 && found < 0; lag++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (found < 0 && mismatches(chain, lag, invert) == 0) begin
            found = lag;
            found_invert = invert;
          end
        end
      end
      failed++;
      if (LENGTH[chain] == 0) begin
        $display("scan-shift: chain %0d FAIL, no complete chain in the netlist", chain);
      end else begin
        $display("scan-shift: chain %0d FAIL, %0d of %0d bits differ from the input %0d stages earlier%0s",
                 chain, errors, CYCLES - LENGTH[chain], LENGTH[chain], INVERT[chain] ? " inverted" : "");
      end
      if (found > 0) begin
        $display("scan-shift: chain %0d output follows the input %0d stages earlier%0s", chain, found,
                 found_invert ? " inverted" : "");
      end else begin
        $display("scan-shift: chain %0d output follows no delayed copy of the input", chain);
      end
    end

    if (failed > 0) begin
      $display("SCAN-SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN-SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule

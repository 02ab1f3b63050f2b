// Drives a pseudo-random pattern into each scan chain and checks what comes out.
`timescale 1ns/1ps

module scan_shift_checker #(
  parameter int CHAINS  = 4,
  parameter int EXTRA   = 256,           // cycles checked beyond the longest chain
  parameter int LONGEST = 16384          // longest chain the pattern store takes
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int                 length [CHAINS];  // flops from scan_in to scan_out, 0 if unknown
  int                 invert [CHAINS];  // 1 when the chain inverts
  logic [LONGEST-1:0] sent [CHAINS];
  int                 compared [CHAINS];
  int                 mismatches [CHAINS];
  int                 first_mismatch [CHAINS];
  logic [31:0]        state [CHAINS];

  // One xorshift generator per chain
  function automatic logic [31:0] next_state(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    int seed;
    int longest;
    int cycles;
    int failures;
    int value;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      state[chain] = 32'h9e3779b9 * (seed + chain + 1);
    end
    cycles = longest + EXTRA;
    if (cycles > LONGEST) begin
      $fatal(1, "chains of %0d flops exceed the pattern store", longest);
    end

    // The pattern bit for cycle n goes in before rising edge n, and scan_out is
    // sampled at the falling edge after it, when bit n - length has reached the end.
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain][0])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(negedge clk);
    end

    // RESULT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %0d FAIL: no length to check against", chain);
        failures++;
      end else if (mismatches[chain] != 0) begin
        $display("chain %0d FAIL: %0d flops, %0s, %0d of %0d bits wrong, first at cycle %0d", chain,
                 length[chain], invert[chain] ? "inverting" : "not inverting", mismatches[chain],
                 compared[chain], first_mismatch[chain]);
        failures++;
      end else begin
        $display("chain %0d pass: %0d flops, %0s, %0d bits out as shifted in", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", compared[chain]);
      end
    end
    if (failures == 0) begin
      $display("SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
      $finish;
    end
    $display("SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $fatal(1, "scan shift failed");
  end

endmodule

// Scan shift driver: a pseudo-random sequence through every chain, compared at each scan output

`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              rst_n,
  output logic              cfg_rst_n,
  output logic              test_mode,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam time PERIOD = 40ns;

  // The shift-mode constraints hold both resets at 1 by case analysis,
  // because the tester keeps them released while scan_en is high. A reset
  // that moves in shift breaks that promise, even where the chains survive.
  int protocol_errors = 0;

  always @(scan_en, rst_n, cfg_rst_n) begin
    if (scan_en !== 1'b0) begin
      resets_released: assert (rst_n === 1'b1 && cfg_rst_n === 1'b1)
      else begin
        protocol_errors++;
        $error("SCAN FAIL: rst_n %b and cfg_rst_n %b while scan_en is %b at %0.1f ns", rst_n,
               cfg_rst_n, scan_en, $realtime);
      end
    end
  end

  int length [CHAINS];
  bit invert [CHAINS];
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] response [];
  int cycles;
  int failures;

  initial begin
    int chains;
    int longest;
    int word;
    int reset_pulse;
    int cfg_reset_pulse;
    bit [31:0] state [CHAINS];

    // chain lengths traced from the netlist
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL: +chains must give %0d chains", CHAINS);
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", k);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), word)) begin
        word = 0;
      end
      invert[k] = word[0];
      if (length[k] > longest) begin
        longest = length[k];
      end
    end

    // Twice the longest chain plus some, so every chain is loaded and
    // emptied with known bits at least once.
    cycles = 2 * longest + 64;
    stimulus = new[cycles];
    response = new[cycles];
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9E37_79B9 * (k + 1);
    end
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        state[k] ^= state[k] << 13;
        state[k] ^= state[k] >> 17;
        state[k] ^= state[k] << 5;
        stimulus[n][k] = state[k][0];
      end
    end

    // +reset_pulse=N lowers rst_n for one edge after shift cycle N, and
    // +cfg_reset_pulse=N lowers cfg_rst_n, as a tester that breaks the
    // shift protocol would.
    if (!$value$plusargs("reset_pulse=%d", reset_pulse)) begin
      reset_pulse = -1;
    end
    if (!$value$plusargs("cfg_reset_pulse=%d", cfg_reset_pulse)) begin
      cfg_reset_pulse = -1;
    end

    // Input 10 ns after the rising edge, output sampled 1 ns before the next
    // one. The X before the first bit keeps the first known output bit at
    // exactly the chain's length.
    clk = 1'b0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;
    #(PERIOD);
    for (int n = 0; n < cycles; n++) begin
      clk = 1'b1;
      #(PERIOD / 4);
      scan_in = stimulus[n];
      rst_n = n != reset_pulse;
      cfg_rst_n = n != cfg_reset_pulse;
      #(PERIOD / 4);
      clk = 1'b0;
      #(PERIOD / 2 - 1ns);
      response[n] = scan_out;
      #1ns;
    end

    // out[s] must be in[s - length]
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int first_known;
      int mismatches;
      int first_mismatch;
      first_known = -1;
      for (int s = 0; s < cycles && first_known < 0; s++) begin
        if (!$isunknown(response[s][k])) begin
          first_known = s;
        end
      end
      mismatches = 0;
      first_mismatch = -1;
      for (int s = length[k]; s < cycles; s++) begin
        if (response[s][k] !== (stimulus[s - length[k]][k] ^ invert[k])) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = s;
          end
        end
      end
      if (mismatches == 0 && first_known == length[k]) begin
        $display("SCAN chain %0d: length %0d, %0d bits returned after %0d cycles, PASS",
                 k, length[k], cycles - length[k], first_known);
      end else begin
        failures++;
        $display("SCAN chain %0d: length %0d, %s, %0d of %0d bits wrong (first in cycle %0d), FAIL",
                 k, length[k],
                 first_known < 0 ? "no known bit" : $sformatf("first known bit after %0d cycles", first_known),
                 mismatches, cycles - length[k], first_mismatch);
      end
    end

    $display("SCAN %0d chains, %0d shift cycles of %0d ns", CHAINS, cycles, PERIOD / 1ns);
    if (protocol_errors != 0) begin
      $error("SCAN FAIL: the reset assertion failed %0d times", protocol_errors);
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    if (protocol_errors == 0 && failures == 0) begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule

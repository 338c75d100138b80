// Scan chain routing between the top's ports and the engines' chains

module smc_test
  import smc_pkg::*;
(
  input  logic [2*ENGINES-1:0] scan_in,
  output logic [2*ENGINES-1:0] scan_out,
  output logic [4*ENGINES-1:0] engine_scan_in,
  input  logic [4*ENGINES-1:0] engine_scan_out
);

  // Top chain 2k+m enters engine k at its chain 2m, loops from its chain 2m
  // into 2m+1, and leaves from 2m+1. The flow inserts a segment of top
  // flip-flops before each top scan output after placement.
  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    for (genvar m = 0; m < 2; m++) begin : g_chain
      assign engine_scan_in[4*k + 2*m] = scan_in[2*k + m];
      assign engine_scan_in[4*k + 2*m + 1] = engine_scan_out[4*k + 2*m];
      assign scan_out[2*k + m] = engine_scan_out[4*k + 2*m + 1];
    end
  end

endmodule

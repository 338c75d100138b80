// Configuration clock: the core clock gated on every other cycle

module smc_clock_div (
  input  logic clk,
  input  logic core_reset_n,
  input  logic cfg_reset_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic cfg_clk,
  output logic cfg_phase
);

  logic phase;

  // The phase is reset only while both domains are in reset, and its reset
  // value opens the gate, so either domain alone can be reset without
  // stopping or shifting cfg_clk.
  always_ff @(posedge clk) begin
    if (!core_reset_n && !cfg_reset_n) begin
      phase <= 1'b1;
    end else begin
      phase <= !phase;
    end
  end

  smc_clock_gate u_divider_gate (
    .clk(clk),
    .enable(phase | test_mode),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  assign cfg_phase = phase;

endmodule

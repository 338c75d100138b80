// Two-stage reset synchronizer, bypassed in test mode

module smc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  // Both edges of the reset pass through the two stages, because the clock
  // always runs and the reset tree must then be a timed path.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule

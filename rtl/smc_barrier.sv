// Timestep barrier. A step token clears the four core flags, a core's done
// pulse sets its flag, and bar_done is recomputed in every cycle from the
// flags, the engines' idle bits and the crossbar's buffers and credits.

module smc_barrier
  import smc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               bar_step,
  output logic               bar_done,
  output logic               engine_step,

  input  logic [ENGINES-1:0] engine_done,
  input  logic [ENGINES-1:0] engine_idle,
  input  logic               xbar_quiet,

  output logic [9:0]         status
);

  logic step_late;
  logic [ENGINES-1:0] done_seen;
  logic [ENGINES-1:0] idle_seen;
  logic [ENGINES-1:0] flags;
  logic parity;

  // A done pulse reaches the flags through the engine's register and ours.
  // The step is delayed by the same two registers, so a step and a done in
  // one cycle at the ports meet here in one cycle and the step wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_step <= 1'b0;
      step_late <= 1'b0;
      done_seen <= '0;
      idle_seen <= '0;
      flags <= '0;
      parity <= 1'b0;
      bar_done <= 1'b0;
    end else begin
      engine_step <= bar_step;
      step_late <= engine_step;
      done_seen <= engine_done;
      idle_seen <= engine_idle;
      parity <= parity ^ engine_step;
      if (step_late) begin
        flags <= '0;
      end else begin
        flags <= flags | done_seen;
      end
      // bar_done falls in the cycle after a step, ahead of the cleared flags.
      bar_done <= flags == '1
                  && idle_seen == '1
                  && xbar_quiet
                  && !bar_step
                  && !engine_step
                  && !step_late;
    end
  end

  assign status = {parity, bar_done, idle_seen, flags};

endmodule

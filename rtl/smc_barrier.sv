// Timestep barrier. A step token clears the four core flags, a core's done
// pulse sets its flag, and bar_done is recomputed in every cycle from the
// flags, the engines' idle bits and the crossbar's buffers and credits. A
// reset sets the flags, so a group reset alone, or the whole chip after
// power-up, reports done once it is idle and the next step can start.
// The step count advances with the parity, which is its bit 0.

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

  output logic [25:0]        status
);

  logic step_late;
  logic [1:0] step_after;
  logic [ENGINES-1:0] done_seen;
  logic [ENGINES-1:0] idle_seen;
  logic [ENGINES-1:0] flags;
  logic parity;
  logic [15:1] steps;

  // A done pulse reaches the flags through the engine's register and ours.
  // The step is delayed by the same two registers, so a step and a done in
  // one cycle at the ports meet here in one cycle and the step wins. A done
  // that reaches the port up to the cycle of core_step still belongs to the
  // finished step, so it is dropped for the two cycles after the step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_step <= 1'b0;
      step_late <= 1'b0;
      step_after <= '0;
      done_seen <= '0;
      idle_seen <= '0;
      flags <= '1;
      parity <= 1'b0;
      steps <= '0;
      bar_done <= 1'b0;
    end else begin
      engine_step <= bar_step;
      step_late <= engine_step;
      step_after <= {step_after[0], step_late};
      done_seen <= engine_done;
      idle_seen <= engine_idle;
      parity <= parity ^ engine_step;
      if (engine_step) begin
        steps <= steps + {14'd0, parity};
      end
      if (step_late) begin
        flags <= '0;
      end else begin
        flags <= flags | (done_seen & {ENGINES{step_after == '0}});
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

  assign status = {steps, parity, parity, bar_done, idle_seen, flags};

endmodule

// Bring-up of one mesh link end, for both directions. The receiver reports
// up in SYNC and UP, and takes flits in every state but DOWN. The sender
// loads two credits when it enters UP and holds none in any other state, so
// a partner that resets or is disabled never leaves a count wrong. DOWN,
// SYNC and DRAIN each last at least eight cycles.

module smc_link
  import smc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,

  input  logic partner_up_in,
  input  logic credit_in,
  input  logic rx_valid,
  output logic rx_up,
  output logic rx_credit,

  input  logic buffer_ready,
  input  logic buffer_empty,
  input  logic buffer_pop,
  output logic push,
  input  logic flit_sent,
  output logic credit_ok,
  output logic credits_home,

  output logic partner_up,
  output logic drop,
  input  logic drop_clear
);

  typedef enum logic [1:0] {
    DOWN,
    SYNC,
    UP,
    DRAIN
  } state_t;

  state_t state;
  state_t next_state;
  logic [2:0] dwell;
  logic partner_was_up;
  logic credit_returned;
  logic [1:0] credits;
  logic stayed;

  // port inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_up <= 1'b0;
      partner_was_up <= 1'b0;
      credit_returned <= 1'b0;
    end else begin
      partner_up <= partner_up_in;
      partner_was_up <= partner_up;
      credit_returned <= credit_in;
    end
  end

  // state machine
  assign stayed = dwell == 3'd7;

  always_comb begin
    next_state = state;
    case (state)
      DOWN: begin
        if (buffer_empty && stayed) begin
          next_state = SYNC;
        end
      end

      SYNC: begin
        if (partner_was_up && !partner_up) begin
          next_state = DRAIN;
        end else if (partner_up && stayed) begin
          next_state = UP;
        end
      end

      UP: begin
        if (!partner_up) begin
          next_state = DRAIN;
        end
      end

      DRAIN: begin
        if (buffer_empty && stayed) begin
          next_state = SYNC;
        end
      end
    endcase
    if (!enable) begin
      next_state = DOWN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DOWN;
      dwell <= 3'd0;
      rx_up <= 1'b0;
    end else begin
      state <= next_state;
      rx_up <= next_state == SYNC || next_state == UP;
      if (next_state != state) begin
        dwell <= 3'd0;
      end else if (!stayed) begin
        dwell <= dwell + 3'd1;
      end
    end
  end

  // sender credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd0;
    end else if (next_state != UP) begin
      credits <= 2'd0;
    end else if (state != UP) begin
      credits <= 2'(LINK_CREDITS);
    end else begin
      credits <= credits + 2'(credit_returned) - 2'(flit_sent);
    end
  end

  assign credit_ok = state == UP && (credits != 2'd0 || credit_returned);
  assign credits_home = state != UP || credits == 2'(LINK_CREDITS);

  // receiver
  logic receiving;

  assign receiving = state != DOWN;
  assign push = rx_valid && receiving && buffer_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_credit <= 1'b0;
      drop <= 1'b0;
    end else begin
      rx_credit <= buffer_pop;
      drop <= (drop && !drop_clear) || (rx_valid && !push);
    end
  end

  credits_at_most_two : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= 2'(LINK_CREDITS));
  sent_against_credit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(flit_sent && !credit_ok));

endmodule

// Clock, reset, stimulus and sampling of the four-state reset runs

`timescale 1ns/1ps

module xcheck_driver #(
  parameter string NAME = "",
  parameter string ACK_NAME = "",
  parameter string ACTIVE = "",
  parameter int FIRST_CHECKED = 1,
  parameter time RELEASE_DELAY = 1ns
) (
  output logic clk,
  output logic rst_n,
  output logic bar_step,
  output logic request,
  input  logic ack
);
  import xcheck_pkg::*;

  localparam time PERIOD = 7.5ns;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;

  int cycle;
  bit counted;
  event sample;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // A step token and one request after the reset, so that the checked
  // cycles also hold a barrier step and a handshake
  initial begin
    bar_step = 1'b0;
    request = 1'b0;
    repeat (RESET_CYCLES + 20) @(posedge clk);
    #1ns;
    bar_step = 1'b1;
    @(posedge clk);
    #1ns;
    bar_step = 1'b0;
    repeat (10) @(posedge clk);
    #1ns;
    request = 1'b1;
    for (int wait_cycles = 0; ack !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 40) begin
        $error("XCHECK FAIL: %s did not rise", ACK_NAME);
        break;
      end
      @(negedge clk);
    end
    @(posedge clk);
    #1ns;
    request = 1'b0;
  end

  // The reset is released RELEASE_DELAY after edge RESET_CYCLES. The
  // outputs of cycle n are sampled 1 ns before edge n + 1, where the bench
  // checks them on the event sample.
  initial begin
    rst_n = 1'b0;
    for (int n = 0; n < RESET_CYCLES + RUN_CYCLES; n++) begin
      @(posedge clk);
      if (n == RESET_CYCLES) begin
        #(RELEASE_DELAY);
        rst_n = 1'b1;
        #(PERIOD - 1ns - RELEASE_DELAY);
      end else begin
        #(PERIOD - 1ns);
      end
      cycle = n;
      counted = n >= FIRST_CHECKED;
      -> sample;
    end
    #1ns;
    $display("XCHECK %s: reset released after edge %0d, outputs checked from cycle %0d to %0d",
             NAME, RESET_CYCLES, FIRST_CHECKED, RESET_CYCLES + RUN_CYCLES - 1);
    if (report() + expect_activity(ACTIVE) != 0) begin
      $error("XCHECK FAIL: a control output of %s is unknown", NAME);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

// Engine invariants, bound into the engine's submodules

`timescale 1ns/1ps

// Each check waits for its module's first completed reset (rst_n low at one
// edge, high at a later one), because a gate-level run starts every register
// at random and the engine at the top sees its reset only through the top's
// synchronizer. The binds name submodules only, so they find no instance
// where the engine is a flat netlist and check nothing there.
module smc_check_armed (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    armed = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n === 1'b1)
      armed <= 1'b1;
  end
endmodule

// ingest buffer
module smc_ingest_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] count
);
  logic armed;

  smc_check_armed u_armed (.clk(clk), .rst_n(rst_n), .armed(armed));

  ingest_no_overflow : assert property (@(posedge clk) disable iff (!armed || rst_n !== 1'b1)
    count <= 2'd2);
endmodule

// pointer queue
module smc_walker_checks #(
  parameter int DEPTH = 3
) (
  input logic       clk,
  input logic       rst_n,
  input logic       queue_push,
  input logic       queue_pop,
  input logic [1:0] queue_used
);
  logic armed;

  smc_check_armed u_armed (.clk(clk), .rst_n(rst_n), .armed(armed));

  queue_no_overflow : assert property (@(posedge clk) disable iff (!armed || rst_n !== 1'b1)
    !(queue_push && !queue_pop && queue_used == 2'(DEPTH)));
endmodule

// skid buffer
module smc_skid_checks #(
  parameter int DEPTH = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic       push,
  input logic       pop,
  input logic [2:0] count
);
  logic armed;

  smc_check_armed u_armed (.clk(clk), .rst_n(rst_n), .armed(armed));

  skid_no_overflow : assert property (@(posedge clk) disable iff (!armed || rst_n !== 1'b1)
    !(push && !pop && count == 3'(DEPTH)));
endmodule

// merge buffer
module smc_merge_checks #(
  parameter int DEPTH = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic [DEPTH-1:0] match,
  input logic [DEPTH-1:0] head,
  input logic             release_head,
  input logic [DEPTH-1:0] slot_open,
  input logic [DEPTH-1:0] slot_valid
);
  logic armed;

  smc_check_armed u_armed (.clk(clk), .rst_n(rst_n), .armed(armed));

  match_one_hot : assert property (@(posedge clk) disable iff (!armed || rst_n !== 1'b1)
    (match & (match - 1'b1)) == '0);
  match_not_released : assert property (@(posedge clk) disable iff (!armed || rst_n !== 1'b1)
    !(release_head && |(match & head)));
  open_in_valid : assert property (@(posedge clk) disable iff (!armed || rst_n !== 1'b1)
    (slot_open & ~slot_valid) == '0);
endmodule

// expansion queue
module smc_expand_checks #(
  parameter int DEPTH = 7,
  parameter int MASK_W = 64,
  parameter int FLIT_W = 96
) (
  input logic             clk,
  input logic             rst_n,
  input logic             rx_valid,
  input logic [FLIT_W-1:0] rx_flit,
  input logic             pop,
  input logic [DEPTH-1:0] filled,
  input logic [DEPTH-1:0] write_slot
);
  logic armed;

  smc_check_armed u_armed (.clk(clk), .rst_n(rst_n), .armed(armed));

  queue_no_overflow : assert property (@(posedge clk) disable iff (!armed || rst_n !== 1'b1)
    !(rx_valid && !pop && |(filled & write_slot)));
  flit_not_empty : assert property (@(posedge clk) disable iff (!armed || rst_n !== 1'b1)
    !(rx_valid && rx_flit[MASK_W-1:0] == '0));
endmodule

// binds
bind smc_ingest smc_ingest_checks u_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .count (count)
);

bind smc_walker smc_walker_checks #(.DEPTH(POINTER_QUEUE_DEPTH)) u_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .queue_push (queue_push),
  .queue_pop  (queue_pop),
  .queue_used (queue_used)
);

bind smc_skid smc_skid_checks #(.DEPTH(SKID_DEPTH)) u_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .push  (push),
  .pop   (pop),
  .count (count)
);

bind smc_merge smc_merge_checks #(.DEPTH(DEPTH)) u_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .match        (match),
  .head         (head),
  .release_head (release_head),
  .slot_open    (slot_open),
  .slot_valid   (slot_valid)
);

bind smc_expand smc_expand_checks #(.DEPTH(QUEUE_DEPTH), .MASK_W(MASK_W), .FLIT_W(FLIT_W)) u_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .rx_valid   (rx_valid),
  .rx_flit    (rx_flit),
  .pop        (pop),
  .filled     (filled),
  .write_slot (write_slot)
);

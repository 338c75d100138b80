// Skid buffer behind the fan-out pin registers (E5).
//
// The pin register is overwritten in every cycle, so an entry that E5 cannot
// take at once is written here. E5 always takes the oldest entry, from the
// buffer while it holds any, else straight from the pin register.

module smc_skid
  import smc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                arrival_valid,
  input  logic [21:0]         arrival_entry,
  input  logic [NEURON_W-1:0] arrival_neuron,
  input  logic                arrival_last,

  input  logic                take,
  output logic                out_valid,
  output logic [21:0]         out_entry,
  output logic [NEURON_W-1:0] out_neuron,
  output logic                out_last,

  output logic [2:0]          count
);

  localparam int ENTRY_W = 22 + NEURON_W + 1;

  logic [ENTRY_W-1:0] store [SKID_DEPTH];
  logic [1:0]         read_slot;
  logic [1:0]         write_slot;
  logic               held;
  logic               pop;
  logic               push;

  assign held = (count != 3'd0);
  assign pop = take & held;
  assign push = arrival_valid & (held | ~take);

  assign out_valid = held | arrival_valid;
  assign {out_last, out_neuron, out_entry} = held ? store[read_slot] : {arrival_last, arrival_neuron, arrival_entry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      read_slot <= 2'd0;
      write_slot <= 2'd0;
    end else begin
      count <= count + {2'b0, push} - {2'b0, pop};
      if (pop) begin
        read_slot <= read_slot + 1'b1;
      end
      if (push) begin
        write_slot <= write_slot + 1'b1;
      end
    end
  end

  // entries, one clock gate each
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    logic entry_clk;

    smc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_slot == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_W-1:0] held_entry;

    always_ff @(posedge entry_clk) begin
      held_entry <= {arrival_last, arrival_neuron, arrival_entry};
    end

    assign store[i] = held_entry;
  end

endmodule

// Entry decode and its register (E5)

module smc_entry_mask
  import smc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [21:0]         in_entry,
  input  logic [NEURON_W-1:0] in_neuron,
  input  logic                in_last,
  output logic                in_take,

  output logic                entry_valid,
  output logic [CORE_W-1:0]   entry_dest,
  output logic [WINDOW_W-1:0] entry_window,
  output logic [MASK_W-1:0]   entry_mask,
  output logic [NEURON_W-1:0] entry_neuron,
  output logic                entry_last,
  input  logic                entry_accept,

  output logic                clip
);

  logic [OFFSET_W-1:0]       offset;
  logic [ENTRY_LENGTH_W-1:0] length;
  logic [OFFSET_W:0]         range_end;
  logic [MASK_W-1:0]         mask;

  assign offset = in_entry[ENTRY_OFFSET_LSB +: OFFSET_W];
  assign length = in_entry[ENTRY_LENGTH_LSB +: ENTRY_LENGTH_W];
  assign range_end = {1'b0, offset} + {1'b0, length};

  // axons offset to offset + length, cut at the window's end
  always_comb begin
    for (int i = 0; i < MASK_W; i++) begin
      mask[i] = (7'(i) >= {1'b0, offset}) & (7'(i) <= range_end);
    end
  end

  assign in_take = ~entry_valid | entry_accept;
  assign clip = in_take & in_valid & range_end[OFFSET_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (in_take) begin
      entry_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      entry_dest <= in_entry[ENTRY_DEST_LSB +: CORE_W];
      entry_window <= in_entry[ENTRY_WINDOW_LSB +: WINDOW_W];
      entry_mask <= mask;
      entry_neuron <= in_neuron;
      entry_last <= in_last;
    end
  end

endmodule

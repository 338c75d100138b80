// Merge buffer (E6) and flit output register (E7).
//
// Slots are allocated in a ring, so the head is always the oldest slot. Only
// the spike now in E6 can have open slots: its last entry closes every slot,
// which makes all older slots releasable and the head the oldest releasable
// one. An entry ORs its mask into the open slot of its destination and window,
// or allocates the tail slot. When the ring is full and the entry misses, the
// head is released even if still open, and the entry takes that slot.

module smc_merge
  import smc_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // decoded entry from E5
  input  logic                  entry_valid,
  input  logic [CORE_W-1:0]     entry_dest,
  input  logic [WINDOW_W-1:0]   entry_window,
  input  logic [MASK_W-1:0]     entry_mask,
  input  logic [NEURON_W-1:0]   entry_neuron,
  input  logic                  entry_last,
  output logic                  entry_accept,

  // header fields taken when a flit leaves
  input  logic [CORE_W-1:0]     src_core,
  input  logic                  parity,

  output logic                  tx_valid,
  input  logic                  tx_ready,
  output logic [FLIT_W-1:0]     tx_flit,

  output logic                  empty
);

  // slot state
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] slot_open;
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;

  logic [CORE_W-1:0]   slot_dest   [DEPTH];
  logic [WINDOW_W-1:0] slot_window [DEPTH];
  logic [NEURON_W-1:0] slot_neuron [DEPTH];
  logic [MASK_W-1:0]   slot_mask   [DEPTH];

  // lookup
  logic [DEPTH-1:0] match;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = entry_valid & slot_open[i] & (slot_dest[i] == entry_dest) & (slot_window[i] == entry_window);
    end
  end

  logic hit;
  logic full;
  logic head_valid;
  logic head_open;
  logic need_slot;
  logic tx_free;
  logic release_head;
  logic allocate;

  assign hit = |match;
  assign full = |(slot_valid & tail);
  assign head_valid = |(slot_valid & head);
  assign head_open = |(slot_open & head);
  assign need_slot = entry_valid & ~hit;
  assign tx_free = ~tx_valid | tx_ready;

  // A closed head leaves as soon as the output register is free. An open head
  // leaves only to make room for an entry that found no slot.
  assign release_head = head_valid & tx_free & (~head_open | (full & need_slot));
  assign allocate = need_slot & (~full | release_head);
  assign entry_accept = hit | allocate;

  logic [DEPTH-1:0] freed;
  logic [DEPTH-1:0] taken;
  logic             close_all;

  assign freed = release_head ? head : '0;
  assign taken = allocate ? tail : '0;
  assign close_all = entry_valid & entry_accept & entry_last;

  // ring control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_open <= '0;
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
    end else begin
      slot_valid <= (slot_valid & ~freed) | taken;
      slot_open <= ((slot_open & ~freed) | taken) & ~{DEPTH{close_all}};
      if (release_head) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (allocate) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
    end
  end

  // slot payloads, one clock gate per slot
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_load;
    logic slot_clk;

    assign slot_load = taken[i] | match[i];

    smc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [CORE_W-1:0]   dest;
    logic [WINDOW_W-1:0] window;
    logic [NEURON_W-1:0] neuron;
    logic [MASK_W-1:0]   mask;

    always_ff @(posedge slot_clk) begin
      dest <= entry_dest;
      window <= entry_window;
      neuron <= entry_neuron;
      mask <= (match[i] ? mask : '0) | entry_mask;
    end

    assign slot_dest[i] = dest;
    assign slot_window[i] = window;
    assign slot_neuron[i] = neuron;
    assign slot_mask[i] = mask;
  end

  // head payload
  logic [CORE_W-1:0]   head_dest;
  logic [WINDOW_W-1:0] head_window;
  logic [NEURON_W-1:0] head_neuron;
  logic [MASK_W-1:0]   head_mask;

  always_comb begin
    head_dest = '0;
    head_window = '0;
    head_neuron = '0;
    head_mask = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_dest = head_dest | (slot_dest[i] & {CORE_W{head[i]}});
      head_window = head_window | (slot_window[i] & {WINDOW_W{head[i]}});
      head_neuron = head_neuron | (slot_neuron[i] & {NEURON_W{head[i]}});
      head_mask = head_mask | (slot_mask[i] & {MASK_W{head[i]}});
    end
  end

  // output register
  logic [FLIT_SEQUENCE_W-1:0] sequence_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      sequence_count <= '0;
    end else begin
      tx_valid <= release_head | (tx_valid & ~tx_ready);
      if (release_head) begin
        sequence_count <= sequence_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_head) begin
      tx_flit <= {parity, sequence_count, head_neuron, src_core, head_window, head_dest, head_mask};
    end
  end

  assign empty = ~|slot_valid;

endmodule

// Spike ingest (E0) and pointer read request (E1)

module smc_ingest
  import smc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                core_spike_valid,
  output logic                core_spike_ready,
  input  logic [NEURON_W-1:0] core_spike_id,
  input  logic                bist_en,

  // pointer read, E1
  input  logic                read_allowed,
  output logic                read,
  output logic [NEURON_W-1:0] read_id,

  output logic                accept,
  output logic                empty
);

  // Two entries let the ready stay a register and still take a spike in
  // every cycle.
  logic [NEURON_W-1:0] spike_id [2];
  logic [1:0]          count;
  logic                write_slot;
  logic                read_slot;

  assign accept = core_spike_valid & core_spike_ready;
  assign empty = (count == 2'd0);
  assign read = ~empty & read_allowed;
  assign read_id = spike_id[read_slot];

  logic [1:0] count_next;

  assign count_next = count + {1'b0, accept} - {1'b0, read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      core_spike_ready <= 1'b0;
    end else begin
      count <= count_next;
      core_spike_ready <= (count_next != 2'd2) & ~bist_en;
      if (accept) begin
        write_slot <= ~write_slot;
      end
      if (read) begin
        read_slot <= ~read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      spike_id[write_slot] <= core_spike_id;
    end
  end

endmodule

// Engine partition: spikes to flits, received flits to axon events.
//
// A spike's pointer word is read (E1, E2), the walker reads its fan-out
// entries one per cycle (E3, E4), each entry is decoded into a window mask
// (E5) and merged into an open flit (E6), and closed flits leave through the
// tx_ register (E7). Received flits are expanded into axon events by the
// expansion queue. The engine also holds its table access port, the BIST
// collar of its four memories and its core's step and done registers.

module smc_engine
  import smc_pkg::*;
#(
  parameter int MERGE_DEPTH = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,
  input  logic [CORE_W-1:0]       src_core,

  // core
  input  logic                    core_spike_valid,
  output logic                    core_spike_ready,
  input  logic [NEURON_W-1:0]     core_spike_id,
  output logic [LANES-1:0]        core_axon_valid,
  output logic [LANES*AXON_W-1:0] core_axon_id,
  input  logic                    core_axon_ready,
  output logic                    core_step,
  input  logic                    core_done,

  // crossbar
  output logic                    tx_valid,
  input  logic                    tx_ready,
  output logic [FLIT_W-1:0]       tx_flit,
  input  logic                    rx_valid,
  input  logic [FLIT_W-1:0]       rx_flit,
  output logic                    rx_credit,

  // request bus
  input  logic                    csr_req,
  input  logic                    csr_write,
  input  logic [CSR_ADDR_W-1:0]   csr_addr,
  input  logic [31:0]             csr_wdata,
  input  logic [3:0]              csr_wstrb,
  output logic                    csr_ack,
  output logic [31:0]             csr_rdata,

  // barrier
  input  logic                    bar_step,
  output logic                    bar_core_done,
  output logic                    bar_idle,

  // BIST broadcast
  input  logic                    bist_en,
  input  logic [1:0]              bist_sel,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_clear,
  output logic [3:0]              bist_fail
);

  // The chains are stitched into the netlist after placement.
  assign scan_out = 4'b0;

  // The core-side handshake outputs are held low from the first cycle of
  // reset, one edge before the registers behind them clear, so the core
  // never hands over a spike or takes events while the engine is in reset.
  // The crossbar side shares this reset and clears at the same edge, so its
  // outputs come straight from their registers, which keeps the reset off
  // the paths through the spine.
  logic             spike_ready;
  logic [LANES-1:0] axon_valid;
  logic             flit_valid;
  logic             credit;
  logic             ack;
  logic [3:0]       memory_fail;
  logic             step;
  logic             done;

  assign core_spike_ready = spike_ready & rst_n;
  assign core_axon_valid = axon_valid & {LANES{rst_n}};
  assign tx_valid = flit_valid;
  assign rx_credit = credit;
  assign csr_ack = ack;
  assign bist_fail = memory_fail;
  assign core_step = step & rst_n;
  assign bar_core_done = done;

  // pin registers
  logic [31:0] pointer_dout [2];
  logic [63:0] fanout_dout [2];
  logic [31:0] pointer_word [2];
  logic [63:0] fanout_word [2];

  always_ff @(posedge clk) begin
    pointer_word <= pointer_dout;
    fanout_word <= fanout_dout;
  end

  // BIST collar
  logic       bist_active;
  logic [3:0] memory_bist_en;
  logic       memory_men;
  logic       memory_wen;
  logic       memory_ren;
  logic [7:0] memory_addr;
  logic       memory_data;

  smc_bist_collar u_bist_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (memory_fail),
    .active         (bist_active),
    .memory_bist_en (memory_bist_en),
    .memory_men     (memory_men),
    .memory_wen     (memory_wen),
    .memory_ren     (memory_ren),
    .memory_addr    (memory_addr),
    .memory_data    (memory_data),
    .pointer_word   (pointer_word),
    .fanout_word    (fanout_word)
  );

  // table access
  logic        access;
  logic        access_pointer;
  logic        access_fanout;
  logic        access_write;
  logic        access_bank;
  logic [7:0]  access_addr;
  logic        access_half;
  logic [31:0] access_wdata;
  logic [31:0] access_bit_mask;
  logic        clip_event;

  smc_engine_csr u_csr (
    .clk             (clk),
    .rst_n           (rst_n),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_ack         (ack),
    .csr_rdata       (csr_rdata),
    .bist_active     (bist_active),
    .access          (access),
    .access_pointer  (access_pointer),
    .access_fanout   (access_fanout),
    .access_write    (access_write),
    .access_bank     (access_bank),
    .access_addr     (access_addr),
    .access_half     (access_half),
    .access_wdata    (access_wdata),
    .access_bit_mask (access_bit_mask),
    .pointer_word    (pointer_word),
    .fanout_word     (fanout_word),
    .clip_event      (clip_event)
  );

  // functional SRAM reads wait for table accesses and BIST
  logic functional;

  assign functional = ~access & ~bist_active;

  // ingest, E0 and E1
  logic                spike_accept;
  logic                ingest_empty;
  logic                pointer_read;
  logic [NEURON_W-1:0] pointer_read_id;
  logic                pointer_room;

  smc_ingest u_ingest (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_spike_valid (core_spike_valid),
    .core_spike_ready (spike_ready),
    .core_spike_id    (core_spike_id),
    .bist_en          (bist_en),
    .read_allowed     (functional & pointer_room),
    .read             (pointer_read),
    .read_id          (pointer_read_id),
    .accept           (spike_accept),
    .empty            (ingest_empty)
  );

  // walker, E2 to E4
  logic                fanout_read;
  logic                fanout_bank;
  logic [7:0]          fanout_addr;
  logic                arrival_valid;
  logic                arrival_bank;
  logic                arrival_half;
  logic [NEURON_W-1:0] arrival_neuron;
  logic                arrival_last;
  logic [2:0]          skid_count;
  logic                walker_empty;

  smc_walker u_walker (
    .clk             (clk),
    .rst_n           (rst_n),
    .pointer_read    (pointer_read),
    .pointer_read_id (pointer_read_id),
    .pointer_word    (pointer_word),
    .pointer_room    (pointer_room),
    .walk_allowed    (functional),
    .skid_count      (skid_count),
    .fanout_read     (fanout_read),
    .fanout_bank     (fanout_bank),
    .fanout_addr     (fanout_addr),
    .arrival_valid   (arrival_valid),
    .arrival_bank    (arrival_bank),
    .arrival_half    (arrival_half),
    .arrival_neuron  (arrival_neuron),
    .arrival_last    (arrival_last),
    .empty           (walker_empty)
  );

  // pointer banks
  for (genvar b = 0; b < 2; b++) begin : g_pointer_bank
    logic men;
    logic wen;

    assign men = ~test_mode & ~bist_active & ((pointer_read & (pointer_read_id[NEURON_W-1] == 1'(b))) | (access_pointer & (access_bank == 1'(b))));
    assign wen = access_pointer & access_write;

    smc_sram_ptr u_sram (
      .clk           (clk),
      .men           (men),
      .wen           (wen),
      .ren           (~wen),
      .addr          (access_pointer ? access_addr : pointer_read_id[7:0]),
      .din           (access_wdata),
      .bit_mask      (access_bit_mask),
      .dout          (pointer_dout[b]),
      .bist_en       (memory_bist_en[b]),
      .bist_men      (memory_men),
      .bist_wen      (memory_wen),
      .bist_ren      (memory_ren),
      .bist_addr     (memory_addr),
      .bist_din      ({32{memory_data}}),
      .bist_bit_mask ({32{1'b1}})
    );
  end

  // fan-out banks
  for (genvar b = 0; b < 2; b++) begin : g_fanout_bank
    logic men;
    logic wen;

    assign men = ~test_mode & ~bist_active & ((fanout_read & (fanout_bank == 1'(b))) | (access_fanout & (access_bank == 1'(b))));
    assign wen = access_fanout & access_write;

    smc_sram_fanout u_sram (
      .clk           (clk),
      .men           (men),
      .wen           (wen),
      .ren           (~wen),
      .addr          (access_fanout ? access_addr : fanout_addr),
      .din           ({access_wdata, access_wdata}),
      .bit_mask      (access_half ? {access_bit_mask, 32'b0} : {32'b0, access_bit_mask}),
      .dout          (fanout_dout[b]),
      .bist_en       (memory_bist_en[2 + b]),
      .bist_men      (memory_men),
      .bist_wen      (memory_wen),
      .bist_ren      (memory_ren),
      .bist_addr     (memory_addr),
      .bist_din      ({64{memory_data}}),
      .bist_bit_mask ({64{1'b1}})
    );
  end

  // skid buffer and decode, E5
  logic [63:0]         arrival_word;
  logic [21:0]         arrival_entry;
  logic                skid_take;
  logic                decode_valid;
  logic [21:0]         decode_entry;
  logic [NEURON_W-1:0] decode_neuron;
  logic                decode_last;

  assign arrival_word = fanout_word[arrival_bank];
  assign arrival_entry = arrival_half ? arrival_word[53:32] : arrival_word[21:0];

  smc_skid u_skid (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .arrival_valid  (arrival_valid),
    .arrival_entry  (arrival_entry),
    .arrival_neuron (arrival_neuron),
    .arrival_last   (arrival_last),
    .take           (skid_take),
    .out_valid      (decode_valid),
    .out_entry      (decode_entry),
    .out_neuron     (decode_neuron),
    .out_last       (decode_last),
    .count          (skid_count)
  );

  logic                entry_valid;
  logic [CORE_W-1:0]   entry_dest;
  logic [WINDOW_W-1:0] entry_window;
  logic [MASK_W-1:0]   entry_mask;
  logic [NEURON_W-1:0] entry_neuron;
  logic                entry_last;
  logic                entry_accept;

  smc_entry_mask u_entry_mask (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (decode_valid),
    .in_entry     (decode_entry),
    .in_neuron    (decode_neuron),
    .in_last      (decode_last),
    .in_take      (skid_take),
    .entry_valid  (entry_valid),
    .entry_dest   (entry_dest),
    .entry_window (entry_window),
    .entry_mask   (entry_mask),
    .entry_neuron (entry_neuron),
    .entry_last   (entry_last),
    .entry_accept (entry_accept),
    .clip         (clip_event)
  );

  // merge buffer and tx_ register, E6 and E7
  logic parity;
  logic merge_empty;

  smc_merge #(
    .DEPTH (MERGE_DEPTH)
  ) u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .entry_valid  (entry_valid),
    .entry_dest   (entry_dest),
    .entry_window (entry_window),
    .entry_mask   (entry_mask),
    .entry_neuron (entry_neuron),
    .entry_last   (entry_last),
    .entry_accept (entry_accept),
    .src_core     (src_core),
    .parity       (parity),
    .tx_valid     (flit_valid),
    .tx_ready     (tx_ready),
    .tx_flit      (tx_flit),
    .empty        (merge_empty)
  );

  // expansion queue
  smc_expand u_expand (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rx_valid        (rx_valid),
    .rx_flit         (rx_flit),
    .rx_credit       (credit),
    .core_axon_valid (axon_valid),
    .core_axon_id    (core_axon_id),
    .core_axon_ready (core_axon_ready)
  );

  // step, done and idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
      done <= 1'b0;
      parity <= 1'b0;
      bar_idle <= 1'b0;
    end else begin
      step <= bar_step;
      done <= core_done;
      parity <= parity ^ bar_step;
      bar_idle <= ingest_empty & ~spike_accept & walker_empty & (skid_count == 3'd0) & ~entry_valid & merge_empty & ~flit_valid;
    end
  end

endmodule

// The engine's ports as signals of a bench top, shared by tb/smc_engine_tb.sv
// and tests/depth/smc_engine_depth_tb.sv, which join the engine and the
// bench module by name with (.*).

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [3:0]  src_core;
  logic        core_spike_valid;
  logic        core_spike_ready;
  logic [8:0]  core_spike_id;
  logic [3:0]  core_axon_valid;
  logic [47:0] core_axon_id;
  logic        core_axon_ready;
  logic        core_step;
  logic        core_done;
  logic        tx_valid;
  logic        tx_ready;
  logic [95:0] tx_flit;
  logic        rx_valid;
  logic [95:0] rx_flit;
  logic        rx_credit;
  logic        csr_req;
  logic        csr_write;
  logic [10:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [3:0]  csr_wstrb;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        bar_step;
  logic        bar_core_done;
  logic        bar_idle;
  logic        bist_en;
  logic [1:0]  bist_sel;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic [3:0]  bist_fail;

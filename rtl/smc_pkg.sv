// Field widths and positions shared by the engine and the top

package smc_pkg;

  // axon and core IDs
  localparam int OFFSET_W = 6;
  localparam int WINDOW_W = 6;
  localparam int AXON_W = WINDOW_W + OFFSET_W;
  localparam int CORE_W = 4;
  localparam int GROUP_W = 2;
  localparam int NEURON_W = 9;
  localparam int LANES = 4;

  // pointer word
  localparam int ENTRY_INDEX_W = 10;
  localparam int PTR_START_LSB = 0;
  localparam int PTR_COUNT_LSB = 10;
  localparam int PTR_COUNT_W = 10;

  // fan-out entry
  localparam int ENTRY_DEST_LSB = 0;
  localparam int ENTRY_OFFSET_LSB = 4;
  localparam int ENTRY_WINDOW_LSB = 10;
  localparam int ENTRY_LENGTH_LSB = 16;
  localparam int ENTRY_LENGTH_W = 6;

  // flit
  localparam int MASK_W = 64;
  localparam int FLIT_W = 96;
  localparam int FLIT_DEST_LSB = 64;
  localparam int FLIT_WINDOW_LSB = 68;
  localparam int FLIT_SOURCE_LSB = 74;
  localparam int FLIT_NEURON_LSB = 78;
  localparam int FLIT_SEQUENCE_LSB = 87;
  localparam int FLIT_SEQUENCE_W = 8;
  localparam int FLIT_PARITY_BIT = 95;

  // credits
  localparam int ENGINE_CREDITS = 8;
  localparam int LINK_CREDITS = 2;

  // request bus
  localparam int CSR_ADDR_W = 11;

  // engine buffers
  localparam int SKID_DEPTH = 4;
  localparam int POINTER_QUEUE_DEPTH = 3;

  // crossbar ports: engines 0 to 3, then the north and south links
  localparam int ENGINES = 4;
  localparam int XBAR_PORTS = 6;
  localparam int NORTH_PORT = 4;
  localparam int SOUTH_PORT = 5;

  // register port
  localparam int AXI_ADDR_W = 16;
  localparam int REG_WORD_W = AXI_ADDR_W - 2;
  localparam logic [31:0] ID_VALUE = 32'h534D_4331;

  // memory BIST
  localparam int BIST_ADDR_W = 8;
  localparam int BIST_MEMORIES = 4;

endpackage

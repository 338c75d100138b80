// Table and status access from the request bus.
//
// A request takes one SRAM cycle (the access cycle), in which the pipeline's
// reads wait. Read data is taken from the pin register two cycles later, and
// the acknowledge follows and is held until the request falls.

module smc_engine_csr
  import smc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  csr_req,
  input  logic                  csr_write,
  input  logic [CSR_ADDR_W-1:0] csr_addr,
  input  logic [31:0]           csr_wdata,
  input  logic [3:0]            csr_wstrb,
  output logic                  csr_ack,
  output logic [31:0]           csr_rdata,

  input  logic                  bist_active,

  // table access
  output logic                  access,
  output logic                  access_pointer,
  output logic                  access_fanout,
  output logic                  access_write,
  output logic                  access_bank,
  output logic [7:0]            access_addr,
  output logic                  access_half,
  output logic [31:0]           access_wdata,
  output logic [31:0]           access_bit_mask,

  input  logic [31:0]           pointer_word [2],
  input  logic [63:0]           fanout_word [2],

  input  logic                  clip_event
);

  logic clip;

  // request registers
  logic                  request;
  logic                  request_write;
  logic [CSR_ADDR_W-1:0] request_addr;
  logic [31:0]           request_wdata;
  logic [3:0]            request_wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= csr_write;
    request_addr <= csr_addr;
    request_wdata <= csr_wdata;
    request_wstrb <= csr_wstrb;
  end

  // target decode: bit 10 fan-out, else bit 9 STATUS, else pointer
  logic to_fanout;
  logic to_status;

  assign to_fanout = request_addr[10];
  assign to_status = ~request_addr[10] & request_addr[9];

  // sequence: access cycle, SRAM cycle, pin register, acknowledge
  logic read_wait;
  logic read_ready;
  logic start;

  // A table access waits for a BIST run to end; STATUS needs no SRAM and is
  // served at once.
  assign start = request & ~csr_ack & ~access & ~read_wait & ~read_ready & (~bist_active | to_status);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      read_wait <= 1'b0;
      read_ready <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      access <= start;
      read_wait <= access;
      read_ready <= read_wait;
      csr_ack <= read_ready | (csr_ack & request);
    end
  end

  assign access_pointer = access & ~to_fanout & ~to_status;
  assign access_fanout = access & to_fanout;
  assign access_write = request_write;
  assign access_bank = to_fanout ? request_addr[9] : request_addr[8];
  assign access_addr = to_fanout ? request_addr[8:1] : request_addr[7:0];
  assign access_half = request_addr[0];
  assign access_wdata = request_wdata;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      access_bit_mask[8*b +: 8] = {8{request_wstrb[b]}};
    end
  end

  // read data
  logic [63:0] fanout_read;
  logic [31:0] read_data;

  assign fanout_read = fanout_word[request_addr[9]];

  always_comb begin
    if (to_fanout) begin
      read_data = request_addr[0] ? fanout_read[63:32] : fanout_read[31:0];
    end else if (to_status) begin
      read_data = {31'b0, clip};
    end else begin
      read_data = pointer_word[request_addr[8]];
    end
  end

  always_ff @(posedge clk) begin
    if (read_ready) begin
      csr_rdata <= read_data;
    end
  end

  // STATUS.clip, sticky; a clip in the cycle of a clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip <= 1'b0;
    end else begin
      clip <= (clip & ~(access & to_status & request_write & request_wdata[0])) | clip_event;
    end
  end

endmodule

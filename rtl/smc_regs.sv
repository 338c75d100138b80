// AXI4-Lite register port on cfg_clk. It takes one transaction at a time,
// write first, and answers address, strobe and read-only errors itself
// along with the ID register. Every other access is passed to the core
// clock domain on the level-handshake request bus, and a core reset that
// catches a request ends it with SLVERR.

module smc_regs
  import smc_pkg::*;
(
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,

  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [AXI_ADDR_W-1:0] s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [AXI_ADDR_W-1:0] s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,

  output logic                  hub_req,
  output logic                  hub_write,
  output logic [REG_WORD_W-1:0] hub_addr,
  output logic [31:0]           hub_wdata,
  output logic [3:0]            hub_wstrb,
  input  logic                  hub_ack,
  input  logic [31:0]           hub_rdata,
  input  logic                  hub_error,
  input  logic                  hub_busy,
  input  logic                  core_in_reset
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    REQUEST,
    RESPONSE
  } state_t;

  state_t state;
  logic [AXI_ADDR_W-1:0] write_address;
  logic [AXI_ADDR_W-1:0] read_address;
  logic [AXI_ADDR_W-1:0] accepted_address;
  logic [REG_WORD_W-1:0] address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic is_write;
  logic [1:0] response;

  // admission
  logic core_open;
  logic write_go;
  logic read_go;

  // Only the ID word is served without the core domain.
  assign core_open = !hub_busy;
  assign write_go = s_axil_awvalid && s_axil_wvalid
                    && (core_open || s_axil_awaddr[AXI_ADDR_W-1:2] == '0);
  assign read_go = !write_go && s_axil_arvalid
                   && (core_open || s_axil_araddr[AXI_ADDR_W-1:2] == '0);

  // address decode
  assign accepted_address = is_write ? write_address : read_address;

  logic misaligned;
  logic low_block;
  logic [2:0] low_index;
  logic engine_block;
  logic [1:0] engine_area;
  logic is_id;
  logic is_status;
  logic mapped;
  logic read_only;
  logic is_register;
  logic static_error;

  assign misaligned = accepted_address[1:0] != 2'b00;
  assign low_block = accepted_address[AXI_ADDR_W-1:5] == '0;
  assign low_index = accepted_address[4:2];
  assign engine_block = accepted_address[AXI_ADDR_W-1];
  assign engine_area = accepted_address[12:11];
  assign is_id = low_block && low_index == 3'd0;
  assign is_status = engine_block && engine_area == 2'b01 && accepted_address[10:2] == '0;
  assign mapped = (low_block && low_index != 3'd7)
                  || (engine_block && engine_area != 2'b01)
                  || is_status;
  assign read_only = low_block && (low_index == 3'd0 || low_index == 3'd4 || low_index == 3'd6);
  assign is_register = low_block || is_status;
  assign static_error = (is_write && read_only)
                        || (is_write && is_register && write_strobe != 4'hF);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      hub_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (write_go) begin
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
            state <= ACCEPT;
          end else if (read_go) begin
            s_axil_arready <= 1'b1;
            state <= ACCEPT;
          end
        end

        ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          s_axil_arready <= 1'b0;
          if (misaligned || !mapped || static_error || is_id) begin
            s_axil_bvalid <= is_write;
            s_axil_rvalid <= !is_write;
            state <= RESPONSE;
          end else begin
            hub_req <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (core_in_reset || hub_ack) begin
            hub_req <= 1'b0;
            s_axil_bvalid <= is_write;
            s_axil_rvalid <= !is_write;
            state <= RESPONSE;
          end
        end

        RESPONSE: begin
          if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request capture
  // Both addresses are taken as they come, so no port path waits for the
  // admission decision. The one that was accepted moves on in ACCEPT.
  always_ff @(posedge cfg_clk) begin
    if (state == IDLE) begin
      write_address <= s_axil_awaddr;
      read_address <= s_axil_araddr;
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
      is_write <= write_go;
    end
    if (state == ACCEPT) begin
      address <= accepted_address[AXI_ADDR_W-1:2];
    end
  end

  // response data
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      response <= RESP_OKAY;
    end else if (state == ACCEPT) begin
      if (misaligned) begin
        response <= RESP_SLVERR;
      end else if (!mapped) begin
        response <= RESP_DECERR;
      end else if (static_error) begin
        response <= RESP_SLVERR;
      end else begin
        response <= RESP_OKAY;
      end
    end else if (state == REQUEST) begin
      if (core_in_reset || hub_error) begin
        response <= RESP_SLVERR;
      end else begin
        response <= RESP_OKAY;
      end
    end
  end

  // read data
  always_ff @(posedge cfg_clk) begin
    if (state == ACCEPT) begin
      s_axil_rdata <= ID_VALUE;
    end else if (state == REQUEST) begin
      s_axil_rdata <= hub_rdata;
    end
  end

  assign s_axil_bresp = response;
  assign s_axil_rresp = response;
  assign hub_write = is_write;
  assign hub_addr = address;
  assign hub_wdata = write_data;
  assign hub_wstrb = write_strobe;

endmodule

// Core-domain end of the request bus. It holds GROUP and LINK, reads the
// link, barrier and BIST status, and forwards table and STATUS accesses to
// one engine over its csr_ handshake. After a reset it waits for the request
// to fall, so that a request caught by the reset is never served late.

module smc_csr_hub
  import smc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          hub_req,
  input  logic                          hub_write,
  input  logic [REG_WORD_W-1:0]         hub_addr,
  input  logic [31:0]                   hub_wdata,
  input  logic [3:0]                    hub_wstrb,
  output logic                          hub_ack,
  output logic [31:0]                   hub_rdata,
  output logic                          hub_error,
  output logic                          hub_busy,
  output logic                          core_in_reset,

  output logic [ENGINES-1:0]            csr_req,
  output logic                          csr_write,
  output logic [CSR_ADDR_W-1:0]         csr_addr,
  output logic [31:0]                   csr_wdata,
  output logic [3:0]                    csr_wstrb,
  input  logic [ENGINES-1:0]            csr_ack,
  input  logic [ENGINES*32-1:0]         csr_rdata,

  output logic [GROUP_W-1:0]            group_id,
  output logic                          north_enable,
  output logic                          south_enable,
  output logic                          bit0_south,
  input  logic [3:0]                    link_status,
  input  logic [1:0]                    link_drop,
  output logic [1:0]                    link_drop_clear,
  input  logic [25:0]                   barrier_status,
  output logic                          bist_start,
  input  logic                          bist_running,
  input  logic                          bist_done,
  input  logic                          bist_fail,
  input  logic [ENGINES*BIST_MEMORIES-1:0] bist_failing,
  output logic                          table_busy
);

  typedef enum logic [1:0] {
    RESET_WAIT,
    IDLE,
    ENGINE,
    DONE
  } state_t;

  state_t state;
  logic [ENGINES-1:0] engine_ack;
  logic [31:0] engine_rdata [ENGINES];
  logic [1:0] engine_index;

  // engine side registers
  always_ff @(posedge clk) begin
    engine_ack <= csr_ack;
    for (int k = 0; k < ENGINES; k++) begin
      engine_rdata[k] <= csr_rdata[32*k +: 32];
    end
  end

  // request decode
  logic to_engine;
  logic to_table;
  logic [2:0] register_index;
  logic select_group;
  logic select_link;
  logic select_linkst;
  logic select_bar;
  logic select_bists;
  logic accept;
  logic table_refused;

  assign to_engine = hub_addr[REG_WORD_W-1];
  assign to_table = to_engine && hub_addr[10:9] != 2'b01;
  assign register_index = hub_addr[2:0];
  assign select_group = !to_engine && register_index == 3'd1;
  assign select_link = !to_engine && register_index == 3'd2;
  assign select_linkst = !to_engine && register_index == 3'd3;
  assign select_bar = !to_engine && register_index == 3'd4;
  assign select_bists = !to_engine && register_index == 3'd6;
  assign accept = state == IDLE && hub_req;
  assign table_refused = to_table && bist_running;

  // register read data
  logic [31:0] register_rdata;

  assign register_rdata = ({32{select_group}} & {30'd0, group_id})
                          | ({32{select_link}} & {29'd0, bit0_south, south_enable, north_enable})
                          | ({32{select_linkst}} & {22'd0, link_drop, 4'd0, link_status})
                          | ({32{select_bar}} & {barrier_status[25:10], 6'd0, barrier_status[9:0]})
                          | ({32{select_bists}} & {bist_failing, 13'd0, bist_fail, bist_done, bist_running});

  // handshake sequence
  state_t next_state;
  logic engine_waiting;

  // In ENGINE the request to the engine is up until its acknowledge comes,
  // and then the hub waits for the acknowledge to fall.
  assign engine_waiting = csr_req != '0;

  always_comb begin
    next_state = state;
    case (state)
      RESET_WAIT: begin
        if (!hub_req) begin
          next_state = IDLE;
        end
      end

      IDLE: begin
        if (hub_req && to_engine && !table_refused) begin
          next_state = ENGINE;
        end else if (hub_req) begin
          next_state = DONE;
        end
      end

      ENGINE: begin
        if (!engine_waiting && !engine_ack[engine_index]) begin
          next_state = DONE;
        end
      end

      DONE: begin
        if (!hub_req) begin
          next_state = IDLE;
        end
      end
    endcase
  end

  // The status bits cross to cfg_clk, so each is a register of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RESET_WAIT;
      hub_ack <= 1'b0;
      hub_busy <= 1'b1;
      core_in_reset <= 1'b1;
      table_busy <= 1'b0;
    end else begin
      state <= next_state;
      hub_ack <= next_state == DONE;
      hub_busy <= next_state != IDLE;
      core_in_reset <= next_state == RESET_WAIT;
      table_busy <= next_state == ENGINE;
    end
  end

  // engine requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_req <= '0;
    end else if (accept && next_state == ENGINE) begin
      csr_req[hub_addr[12:11]] <= 1'b1;
    end else if (engine_waiting && engine_ack[engine_index]) begin
      csr_req <= '0;
    end
  end

  // response and engine request fields
  always_ff @(posedge clk) begin
    if (accept) begin
      hub_error <= table_refused;
      hub_rdata <= register_rdata;
      engine_index <= hub_addr[12:11];
      csr_write <= hub_write;
      csr_addr <= hub_addr[CSR_ADDR_W-1:0];
      csr_wdata <= hub_wdata;
      csr_wstrb <= hub_wstrb;
    end else if (engine_waiting) begin
      hub_rdata <= engine_rdata[engine_index];
    end
  end

  // core-domain registers
  logic register_write;

  assign register_write = accept && hub_write && !to_engine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_id <= '0;
      north_enable <= 1'b0;
      south_enable <= 1'b0;
      bit0_south <= 1'b0;
    end else if (register_write) begin
      if (select_group) begin
        group_id <= hub_wdata[GROUP_W-1:0];
      end
      if (select_link) begin
        north_enable <= hub_wdata[0];
        south_enable <= hub_wdata[1];
        bit0_south <= hub_wdata[2];
      end
    end
  end

  assign link_drop_clear = {2{register_write && select_linkst}} & hub_wdata[9:8];
  assign bist_start = register_write && register_index == 3'd5 && hub_wdata[0];

endmodule

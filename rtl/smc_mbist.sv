// Memory BIST controller. A run applies March C- to memory 0 of all four
// engines at once, then memories 1, 2 and 3, through registered broadcast
// signals; the engines compare the read data and keep sticky fail bits. The
// memory enable is held low around every change of bist_en or bist_sel, and
// the fail bits are collected once the last compare has passed.

module smc_mbist
  import smc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  mbist_mode,
  input  logic                                  start_write,
  input  logic                                  table_busy,
  output logic                                  mbist_done,
  output logic                                  mbist_fail,

  output logic                                  bist_en,
  output logic [1:0]                            bist_sel,
  output logic                                  bist_men,
  output logic                                  bist_wen,
  output logic                                  bist_ren,
  output logic [BIST_ADDR_W-1:0]                bist_addr,
  output logic                                  bist_data,
  output logic                                  bist_clear,
  input  logic [ENGINES*BIST_MEMORIES-1:0]      engine_fail,

  output logic                                  running,
  output logic [ENGINES*BIST_MEMORIES-1:0]      failing
);

  typedef enum logic [1:0] {
    IDLE,
    GUARD,
    MARCH,
    FINISH
  } state_t;

  // Elements of March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
  // down(r1,w0) up(r0). Element e reads ~e[0] and writes e[0].
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t state;
  logic [1:0] memory;
  logic [2:0] element;
  logic [BIST_ADDR_W-1:0] address;
  logic second_op;
  logic mode_seen;
  logic mode_before;
  logic [ENGINES*BIST_MEMORIES-1:0] fail_seen;

  // start
  logic start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_seen <= 1'b0;
      mode_before <= 1'b0;
    end else begin
      mode_seen <= mbist_mode;
      mode_before <= mode_seen;
    end
  end

  assign start = (mode_seen && !mode_before) || start_write;

  // march step
  logic descending;
  logic has_read;
  logic has_write_after_read;
  logic reading;
  logic writing;
  logic last_address;
  logic [2:0] next_element;

  assign descending = element == 3'd3 || element == 3'd4;
  assign has_read = element != 3'd0;
  assign has_write_after_read = element != 3'd0 && element != LAST_ELEMENT;
  assign reading = has_read && !second_op;
  assign writing = !has_read || second_op;
  assign last_address = descending ? address == '0 : address == '1;
  assign next_element = element + 3'd1;

  // sequence
  logic [1:0] guard_count;
  logic [3:0] finish_count;

  // GUARD keeps the memory enable low around each change of bist_en or
  // bist_sel. Its first cycle follows a march and is skipped at the start;
  // the memory changes at its end, and two more cycles follow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      running <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      failing <= '0;
      memory <= 2'd0;
      element <= 3'd0;
      address <= '0;
      second_op <= 1'b0;
      guard_count <= 2'd0;
      finish_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (running && !table_busy) begin
            guard_count <= 2'd1;
            state <= GUARD;
          end else if (start) begin
            running <= 1'b1;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
            failing <= '0;
          end
        end

        GUARD: begin
          guard_count <= guard_count + 2'd1;
          if (guard_count == 2'd2) begin
            state <= MARCH;
          end else if (guard_count == 2'd0 && memory == 2'd3) begin
            finish_count <= 4'd0;
            state <= FINISH;
          end else if (guard_count == 2'd0) begin
            memory <= memory + 2'd1;
          end
        end

        MARCH: begin
          if (has_write_after_read && !second_op) begin
            second_op <= 1'b1;
          end else if (!last_address) begin
            second_op <= 1'b0;
            address <= descending ? address - 1'b1 : address + 1'b1;
          end else if (element != LAST_ELEMENT) begin
            second_op <= 1'b0;
            element <= next_element;
            address <= (next_element == 3'd3 || next_element == 3'd4) ? '1 : '0;
          end else begin
            element <= 3'd0;
            address <= '0;
            guard_count <= 2'd0;
            state <= GUARD;
          end
        end

        // The last read is compared two cycles after it reaches the engine,
        // behind the broadcast and the engine's own register, and the fail
        // bits come back through two more registers.
        FINISH: begin
          finish_count <= finish_count + 4'd1;
          if (finish_count == 4'd9) begin
            running <= 1'b0;
            mbist_done <= 1'b1;
            mbist_fail <= fail_seen != '0;
            failing <= fail_seen;
            memory <= 2'd0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Broadcast registers, one cycle behind the sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_sel <= 2'd0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
      fail_seen <= '0;
    end else begin
      bist_en <= state == GUARD || state == MARCH;
      bist_sel <= memory;
      bist_men <= state == MARCH;
      bist_wen <= state == MARCH && writing;
      bist_ren <= state == MARCH && reading;
      bist_addr <= address;
      bist_data <= reading ? !element[0] : element[0];
      bist_clear <= state == IDLE && !running && start;
      fail_seen <= engine_fail;
    end
  end

  enable_low_around_changes : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bist_men && (bist_en != $past(bist_en) || bist_sel != $past(bist_sel))));

endmodule

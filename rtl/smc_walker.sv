// Fan-out list walker (E2 to E4).
//
// Pointer words arrive from the pin registers two cycles after their read and
// either start the walker at once or wait in a three-word queue, so the next
// spike's pointer is always ready when the current list ends. The walker
// issues one fan-out read per entry and carries each entry's spike, word half
// and last flag alongside the read until the data reaches the pin register.
// Reads are issued only while the skid buffer can take every read in flight.

module smc_walker
  import smc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // pointer read from E1, data in the pin registers two cycles later
  input  logic                     pointer_read,
  input  logic [NEURON_W-1:0]      pointer_read_id,
  input  logic [31:0]              pointer_word [2],
  output logic                     pointer_room,

  // stalls: table access or BIST, skid buffer fill
  input  logic                     walk_allowed,
  input  logic [2:0]               skid_count,

  // fan-out read, E3
  output logic                     fanout_read,
  output logic                     fanout_bank,
  output logic [7:0]               fanout_addr,

  // the entry in the fan-out pin register, E5
  output logic                     arrival_valid,
  output logic                     arrival_bank,
  output logic                     arrival_half,
  output logic [NEURON_W-1:0]      arrival_neuron,
  output logic                     arrival_last,

  output logic                     empty
);

  // pointer read in flight
  logic                read_e2_valid;
  logic [NEURON_W-1:0] read_e2_id;
  logic                read_e3_valid;
  logic [NEURON_W-1:0] read_e3_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_e2_valid <= 1'b0;
      read_e3_valid <= 1'b0;
    end else begin
      read_e2_valid <= pointer_read;
      read_e3_valid <= read_e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_e2_id <= pointer_read_id;
    read_e3_id <= read_e2_id;
  end

  logic [ENTRY_INDEX_W-1:0] arrival_start;
  logic [PTR_COUNT_W-1:0]   arrival_count;

  assign arrival_start = pointer_word[read_e3_id[NEURON_W-1]][PTR_START_LSB +: ENTRY_INDEX_W];
  assign arrival_count = pointer_word[read_e3_id[NEURON_W-1]][PTR_COUNT_LSB +: PTR_COUNT_W];

  // pointer queue
  logic [ENTRY_INDEX_W-1:0] queue_start  [POINTER_QUEUE_DEPTH];
  logic [PTR_COUNT_W-1:0]   queue_count  [POINTER_QUEUE_DEPTH];
  logic [NEURON_W-1:0]      queue_neuron [POINTER_QUEUE_DEPTH];
  logic [1:0]               queue_used;
  logic [POINTER_QUEUE_DEPTH-1:0] queue_head;
  logic [POINTER_QUEUE_DEPTH-1:0] queue_tail;
  logic                     queue_ready;

  assign queue_ready = (queue_used != 2'd0);

  // a new read must find room even if nothing leaves the queue meanwhile
  assign pointer_room = ({1'b0, queue_used} + {2'b0, read_e2_valid} + {2'b0, read_e3_valid}) < 3'(POINTER_QUEUE_DEPTH);

  // next spike: the queue head, else the word arriving now
  logic                     next_valid;
  logic [ENTRY_INDEX_W-1:0] next_start;
  logic [PTR_COUNT_W-1:0]   next_count;
  logic [NEURON_W-1:0]      next_neuron;

  logic [ENTRY_INDEX_W-1:0] head_start;
  logic [PTR_COUNT_W-1:0]   head_count;
  logic [NEURON_W-1:0]      head_neuron;

  always_comb begin
    head_start = '0;
    head_count = '0;
    head_neuron = '0;
    for (int i = 0; i < POINTER_QUEUE_DEPTH; i++) begin
      head_start = head_start | (queue_start[i] & {ENTRY_INDEX_W{queue_head[i]}});
      head_count = head_count | (queue_count[i] & {PTR_COUNT_W{queue_head[i]}});
      head_neuron = head_neuron | (queue_neuron[i] & {NEURON_W{queue_head[i]}});
    end
  end

  assign next_valid = queue_ready | read_e3_valid;
  assign next_start = queue_ready ? head_start : arrival_start;
  assign next_count = queue_ready ? head_count : arrival_count;
  assign next_neuron = queue_ready ? head_neuron : read_e3_id;

  // walker
  logic                fanout_e4_valid;
  logic                fanout_e4_bank;
  logic                fanout_e4_half;
  logic [NEURON_W-1:0] fanout_e4_neuron;
  logic                fanout_e4_last;

  logic [ENTRY_INDEX_W-1:0] walk_index;
  logic [PTR_COUNT_W-1:0]   walk_left;
  logic [NEURON_W-1:0]      walk_neuron;
  logic                     walk_busy;
  logic                     walk_last;
  logic                     skid_room;
  logic                     walk_go;
  logic                     take;
  logic                     issue;
  logic [ENTRY_INDEX_W-1:0] issue_index;
  logic                     issue_last;
  logic [NEURON_W-1:0]      issue_neuron;

  // Count the reads in E3 and E4 as if the skid buffer never drained, so
  // whatever the merge buffer does, every read has a place.
  assign skid_room = (skid_count + {2'b0, fanout_e4_valid} + {2'b0, arrival_valid}) < 3'(SKID_DEPTH);
  assign walk_go = walk_allowed & skid_room;
  assign take = walk_go & ~walk_busy & next_valid;
  assign issue = (walk_go & walk_busy) | (take & (next_count != '0));
  assign issue_index = walk_busy ? walk_index : next_start;
  assign issue_last = walk_busy ? walk_last : (next_count == PTR_COUNT_W'(1));
  assign issue_neuron = walk_busy ? walk_neuron : next_neuron;

  // entries left after this cycle's read, with its busy and last flags kept
  // in registers of their own to keep the compares off the read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_left <= '0;
      walk_busy <= 1'b0;
      walk_last <= 1'b0;
    end else if (take) begin
      walk_left <= (next_count == '0) ? '0 : next_count - 1'b1;
      walk_busy <= (next_count > PTR_COUNT_W'(1));
      walk_last <= (next_count == PTR_COUNT_W'(2));
    end else if (issue) begin
      walk_left <= walk_left - 1'b1;
      walk_busy <= ~walk_last;
      walk_last <= (walk_left == PTR_COUNT_W'(2));
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      walk_index <= next_start + 1'b1;
      walk_neuron <= next_neuron;
    end else if (issue) begin
      walk_index <= walk_index + 1'b1;
    end
  end

  // queue update
  logic queue_pop;
  logic queue_push;

  assign queue_pop = take & queue_ready;
  assign queue_push = read_e3_valid & ~(take & ~queue_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_used <= 2'd0;
      queue_head <= POINTER_QUEUE_DEPTH'(1);
      queue_tail <= POINTER_QUEUE_DEPTH'(1);
    end else begin
      queue_used <= queue_used + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_pop) begin
        queue_head <= {queue_head[POINTER_QUEUE_DEPTH-2:0], queue_head[POINTER_QUEUE_DEPTH-1]};
      end
      if (queue_push) begin
        queue_tail <= {queue_tail[POINTER_QUEUE_DEPTH-2:0], queue_tail[POINTER_QUEUE_DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < POINTER_QUEUE_DEPTH; i++) begin
      if (queue_push & queue_tail[i]) begin
        queue_start[i] <= arrival_start;
        queue_count[i] <= arrival_count;
        queue_neuron[i] <= read_e3_id;
      end
    end
  end

  // fan-out read and its entry's tags
  assign fanout_read = issue;
  assign fanout_bank = issue_index[ENTRY_INDEX_W-1];
  assign fanout_addr = issue_index[8:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fanout_e4_valid <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      fanout_e4_valid <= issue;
      arrival_valid <= fanout_e4_valid;
    end
  end

  always_ff @(posedge clk) begin
    fanout_e4_bank <= issue_index[ENTRY_INDEX_W-1];
    fanout_e4_half <= issue_index[0];
    fanout_e4_neuron <= issue_neuron;
    fanout_e4_last <= issue_last;
    arrival_bank <= fanout_e4_bank;
    arrival_half <= fanout_e4_half;
    arrival_neuron <= fanout_e4_neuron;
    arrival_last <= fanout_e4_last;
  end

  assign empty = ~(read_e2_valid | read_e3_valid | queue_ready | walk_busy | fanout_e4_valid | arrival_valid);

endmodule

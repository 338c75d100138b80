// Expansion queue: received flits to axon events.
//
// Flits wait in the queue until the head register takes them. The next group
// of up to four axons is searched in the head register's remaining mask
// ahead of need, so core_axon_ready only chooses whether the lanes and the
// remaining mask move on. A flit's credit goes back when its last group is
// taken by the core.

module smc_expand
  import smc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  rx_valid,
  input  logic [FLIT_W-1:0]     rx_flit,
  output logic                  rx_credit,

  output logic [LANES-1:0]      core_axon_valid,
  output logic [LANES*AXON_W-1:0] core_axon_id,
  input  logic                  core_axon_ready
);

  // The head register holds one flit, so seven queue entries make up the
  // eight flits that the credits allow.
  localparam int QUEUE_DEPTH = ENGINE_CREDITS - 1;
  localparam int STORE_W = 1 + WINDOW_W + MASK_W;

  // queue
  logic [STORE_W-1:0] store [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] read_slot;
  logic [QUEUE_DEPTH-1:0] write_slot;
  logic [QUEUE_DEPTH-1:0] filled;
  logic                   queued;
  logic                   pop;

  assign queued = |(filled & read_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      read_slot <= QUEUE_DEPTH'(1);
      write_slot <= QUEUE_DEPTH'(1);
    end else begin
      filled <= (filled & ~(pop ? read_slot : '0)) | (rx_valid ? write_slot : '0);
      if (pop) begin
        read_slot <= {read_slot[QUEUE_DEPTH-2:0], read_slot[QUEUE_DEPTH-1]};
      end
      if (rx_valid) begin
        write_slot <= {write_slot[QUEUE_DEPTH-2:0], write_slot[QUEUE_DEPTH-1]};
      end
    end
  end

  // A flit's bit count is taken as it arrives and kept with it, so a refill
  // of the head register does not count the queue's output as well.
  logic [6:0] rx_bits;
  logic       rx_few;

  always_comb begin
    rx_bits = '0;
    for (int i = 0; i < MASK_W; i++) begin
      rx_bits = rx_bits + 7'(rx_flit[i]);
    end
  end

  assign rx_few = rx_bits <= 7'd4;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    smc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rx_valid & write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [STORE_W-1:0] flit;

    always_ff @(posedge entry_clk) begin
      flit <= {rx_few, rx_flit[FLIT_WINDOW_LSB +: WINDOW_W], rx_flit[MASK_W-1:0]};
    end

    assign store[i] = flit;
  end

  logic [STORE_W-1:0] queue_out;

  always_comb begin
    queue_out = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_out = queue_out | (store[i] & {STORE_W{read_slot[i]}});
    end
  end

  // head register: the bits of the head flit not yet on the lanes
  logic                head_valid;
  logic [WINDOW_W-1:0] head_window;
  logic [MASK_W-1:0]   head_mask;

  // Running count of set bits up to each position, saturated at four and kept
  // as a thermometer (bit k set: more than k). A prefix tree keeps the search
  // at six adder levels.
  function automatic logic [3:0] count_add(logic [3:0] low, logic [3:0] high);
    count_add[0] = low[0] | high[0];
    count_add[1] = low[1] | high[1] | (low[0] & high[0]);
    count_add[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
    count_add[3] = low[3] | high[3] | (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]);
  endfunction

  logic [3:0] upto [MASK_W];

  always_comb begin
    for (int i = 0; i < MASK_W; i++) begin
      upto[i] = {3'b0, head_mask[i]};
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < MASK_W; i++) begin
        if (((i >> level) & 1) == 1) begin
          upto[i] = count_add(upto[((i >> level) << level) - 1], upto[i]);
        end
      end
    end
  end

  // next lane group
  logic [LANES-1:0]    group_valid;
  logic [OFFSET_W-1:0] group_offset [LANES];
  logic [MASK_W-1:0]   rest;

  logic [3:0] below [MASK_W];

  assign below[0] = 4'b0;

  for (genvar i = 1; i < MASK_W; i++) begin : g_below
    assign below[i] = upto[i-1];
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_offset[lane] = '0;
    end
    for (int i = 0; i < MASK_W; i++) begin
      rest[i] = head_mask[i] & below[i][3];
      group_offset[0] = group_offset[0] | (OFFSET_W'(i) & {OFFSET_W{head_mask[i] & ~below[i][0]}});
      group_offset[1] = group_offset[1] | (OFFSET_W'(i) & {OFFSET_W{head_mask[i] & below[i][0] & ~below[i][1]}});
      group_offset[2] = group_offset[2] | (OFFSET_W'(i) & {OFFSET_W{head_mask[i] & below[i][1] & ~below[i][2]}});
      group_offset[3] = group_offset[3] | (OFFSET_W'(i) & {OFFSET_W{head_mask[i] & below[i][2] & ~below[i][3]}});
    end
  end

  assign group_valid = {LANES{head_valid}} & upto[MASK_W-1];

  // Whether the head flit ends with the group on offer is kept in a register
  // (head_few: four bits or fewer left), so the lane search does not also
  // decide the refill. Its next value comes with the flit that is loaded, or
  // from the current mask, whose rest has four bits or fewer when the mask
  // has eight or fewer.
  logic head_few;
  logic [6:0] head_bits;

  always_comb begin
    head_bits = '0;
    for (int i = 0; i < MASK_W; i++) begin
      head_bits = head_bits + 7'(head_mask[i]);
    end
  end

  // lanes
  logic lanes_free;
  logic lanes_last;
  logic refill;

  assign lanes_free = ~core_axon_valid[0] | core_axon_ready;
  assign refill = ~head_valid | (lanes_free & head_few);
  assign pop = refill & queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_axon_valid <= '0;
      lanes_last <= 1'b0;
      head_valid <= 1'b0;
      rx_credit <= 1'b0;
    end else begin
      if (lanes_free) begin
        core_axon_valid <= group_valid;
        lanes_last <= head_valid & head_few;
      end
      if (refill) begin
        head_valid <= queued;
      end
      rx_credit <= core_axon_valid[0] & core_axon_ready & lanes_last;
    end
  end

  always_ff @(posedge clk) begin
    if (lanes_free) begin
      for (int lane = 0; lane < LANES; lane++) begin
        core_axon_id[lane*AXON_W +: AXON_W] <= {head_window, group_offset[lane]};
      end
    end
    if (refill) begin
      {head_few, head_window, head_mask} <= queue_out;
    end else if (lanes_free) begin
      head_mask <= rest;
      head_few <= (head_bits <= 7'd8);
    end
  end

endmodule

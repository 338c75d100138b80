// Reference model of the Tororo-SMC tables, flits and routing, shared by the testbenches

package smc_model_pkg;

  // formats
  localparam int AXONS_PER_WINDOW = 64;
  localparam int LANES = 4;
  localparam int POINTER_WORDS = 512;
  localparam int FANOUT_ENTRIES = 1024;
  localparam int PORT_NORTH = 4;
  localparam int PORT_SOUTH = 5;
  localparam int LINK_CREDITS = 2;
  localparam int ENGINE_CREDITS = 8;

  typedef struct packed {
    logic [11:0] free;
    logic [9:0]  count;
    logic [9:0]  start;
  } pointer_t;

  typedef struct packed {
    logic [9:0] free;
    logic [5:0] length;
    logic [5:0] window;
    logic [5:0] offset;
    logic [3:0] dest;
  } entry_t;

  typedef struct packed {
    logic        parity;
    logic [7:0]  sequence_number;
    logic [8:0]  neuron;
    logic [3:0]  source;
    logic [5:0]  window;
    logic [3:0]  dest;
    logic [63:0] mask;
  } flit_t;

  // one transfer to a core: lanes 0 to count-1 hold axon IDs {window, offset}
  typedef struct {
    int          count;
    logic [11:0] axon [LANES];
  } lane_group_t;

  // Table words as the register port writes them
  function automatic logic [31:0] pointer_word(int start, int count, logic [11:0] free = '0);
    pointer_t word;
    word.start = start[9:0];
    word.count = count[9:0];
    word.free = free;
    return word;
  endfunction

  function automatic logic [31:0] entry_word(int dest, int window, int offset, int length,
                                             logic [9:0] free = '0);
    entry_t word;
    word.dest = dest[3:0];
    word.window = window[5:0];
    word.offset = offset[5:0];
    word.length = length[5:0];
    word.free = free;
    return word;
  endfunction

  // Mask of axons offset to offset+length, cut at bit 63; clip tells that
  // the range ran past the window.
  function automatic logic [63:0] entry_mask(logic [31:0] word, output bit clip);
    entry_t entry;
    int last;
    logic [63:0] mask;
    entry = word;
    last = int'(entry.offset) + int'(entry.length);
    clip = last > 63;
    if (last > 63)
      last = 63;
    mask = '0;
    for (int bit_index = int'(entry.offset); bit_index <= last; bit_index++)
      mask[bit_index] = 1'b1;
    return mask;
  endfunction

  // Crossbar output of a destination core: engine 0 to 3, PORT_NORTH or
  // PORT_SOUTH
  function automatic int route(logic [3:0] dest, logic [1:0] group, bit bit0_south);
    if (dest[3:2] == group)
      return int'(dest[1:0]);
    if (dest[2] != group[0])
      return bit0_south ? PORT_SOUTH : PORT_NORTH;
    return bit0_south ? PORT_NORTH : PORT_SOUTH;
  endfunction

  // The core transfers that one flit gives, four events at most, lowest
  // axon first
  function automatic void lane_groups(logic [63:0] mask, logic [5:0] window,
                                      ref lane_group_t groups[$]);
    lane_group_t group;
    groups.delete();
    group.count = 0;
    for (int bit_index = 0; bit_index < AXONS_PER_WINDOW; bit_index++) begin
      if (mask[bit_index]) begin
        group.axon[group.count] = {window, bit_index[5:0]};
        group.count++;
        if (group.count == LANES) begin
          groups.push_back(group);
          group.count = 0;
        end
      end
    end
    if (group.count != 0)
      groups.push_back(group);
  endfunction

  function automatic int popcount64(logic [63:0] mask);
    int total = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      total += int'(mask[bit_index]);
    return total;
  endfunction

  // One engine: its own copy of the tables and the header state that the
  // flits carry. spike() gives a spike's flits in the order the engine sends
  // them. It walks the list as the merge buffer does with an unblocked
  // output, so a spike with more open windows than merge_depth gives early
  // flits. A merge_depth of 0 stands for an unlimited buffer. Where the depth
  // is not known, use only lists whose flits are the same at every depth
  // from 4 to 12.
  class smc_engine_model;
    logic [31:0] pointer [POINTER_WORDS];
    logic [31:0] fanout [FANOUT_ENTRIES];
    logic [3:0]  source;
    logic [7:0]  sequence_number;
    logic        parity;
    int          merge_depth;
    bit          clip;

    function new(logic [3:0] source = '0, int merge_depth = 0);
      this.source = source;
      this.merge_depth = merge_depth;
      foreach (pointer[index])
        pointer[index] = '0;
      foreach (fanout[index])
        fanout[index] = '0;
      reset();
    endfunction

    // header state after rst_n; the tables survive it
    function void reset();
      sequence_number = '0;
      parity = 1'b0;
    endfunction

    function void step();
      parity = ~parity;
    endfunction

    // table writes with byte strobes, as over the register port
    function void write_pointer(int neuron, logic [31:0] data, logic [3:0] strobe = 4'hf);
      for (int byte_index = 0; byte_index < 4; byte_index++)
        if (strobe[byte_index])
          pointer[neuron][8*byte_index +: 8] = data[8*byte_index +: 8];
    endfunction

    function void write_entry(int index, logic [31:0] data, logic [3:0] strobe = 4'hf);
      for (int byte_index = 0; byte_index < 4; byte_index++)
        if (strobe[byte_index])
          fanout[index][8*byte_index +: 8] = data[8*byte_index +: 8];
    endfunction

    // Flits of one spike, without sequence number and parity (see stamp)
    function void spike_flits(int neuron, ref flit_t flits[$]);
      pointer_t word;
      flit_t open_flits[$];
      flit_t flit;
      logic [31:0] entry;
      logic [63:0] mask;
      bit entry_clip;
      int hit;

      flits.delete();
      word = pointer[neuron];
      for (int item = 0; item < int'(word.count); item++) begin
        entry = fanout[(int'(word.start) + item) % FANOUT_ENTRIES];
        mask = entry_mask(entry, entry_clip);
        if (entry_clip)
          clip = 1'b1;
        hit = -1;
        foreach (open_flits[slot])
          if (open_flits[slot].dest == entry[3:0] && open_flits[slot].window == entry[15:10])
            hit = slot;
        if (hit >= 0) begin
          open_flits[hit].mask |= mask;
        end else begin
          // full buffer: the oldest slot leaves before the spike ends
          if (merge_depth > 0 && open_flits.size() == merge_depth)
            flits.push_back(open_flits.pop_front());
          flit = '0;
          flit.dest = entry[3:0];
          flit.window = entry[15:10];
          flit.mask = mask;
          flit.source = source;
          flit.neuron = neuron[8:0];
          open_flits.push_back(flit);
        end
      end
      while (open_flits.size() != 0)
        flits.push_back(open_flits.pop_front());
    endfunction

    // Give each flit the next sequence number and the current parity.
    function void stamp(ref flit_t flits[$]);
      foreach (flits[index]) begin
        flits[index].sequence_number = sequence_number;
        flits[index].parity = parity;
        sequence_number++;
      end
    endfunction

    function void spike(int neuron, ref flit_t flits[$]);
      spike_flits(neuron, flits);
      stamp(flits);
    endfunction
  endclass

  // The barrier's step count, read in BAR bits 31:16. Its bit 0 is the
  // timestep parity of BAR bit 9. A core reset clears it.
  class smc_barrier_model;
    logic [15:0] steps;

    function new();
      reset();
    endfunction

    function void reset();
      steps = '0;
    endfunction

    function void step();
      steps++;
    endfunction
  endclass

endpackage

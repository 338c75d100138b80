// Bookkeeping classes of the engine testbench

package smc_engine_tb_pkg;

  import smc_model_pkg::*;

  localparam int MIN_DEPTH = 4;
  localparam int MAX_DEPTH = 12;
  localparam int ALL_DEPTHS = ((1 << (MAX_DEPTH + 1)) - 1) & ~((1 << MIN_DEPTH) - 1);

  // Header fields that the model predicts. Sequence and parity are checked
  // against the bench's own counters instead.
  function automatic bit same_flit(flit_t left, flit_t right);
    return left.mask == right.mask && left.dest == right.dest && left.window == right.window &&
           left.source == right.source && left.neuron == right.neuron;
  endfunction

  function automatic string flit_text(flit_t flit, bit header = 1'b1);
    string text = $sformatf("dest %0d window %0d neuron %0d source %0d mask %h", flit.dest,
                            flit.window, flit.neuron, flit.source, flit.mask);
    if (header)
      text = {text, $sformatf(" sequence %0d parity %0d", flit.sequence_number, flit.parity)};
    return text;
  endfunction

  // One possible outcome of a spike: its flits in sending order, and the
  // merge depths (bit d) or table versions that give it.
  class spike_outcome;
    flit_t flits[$];
    int unsigned depths;

    function bit same_as(spike_outcome other);
      if (flits.size() != other.flits.size())
        return 1'b0;
      foreach (flits[index])
        if (!same_flit(flits[index], other.flits[index]))
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

  // An accepted spike whose flits are still expected. It keeps every
  // outcome that agrees with the flits seen so far.
  class spike_record;
    int neuron;
    int accepted;
    int steps;
    bit clip;
    spike_outcome outcomes[$];
    flit_t seen[$];

    function bit complete();
      foreach (outcomes[index])
        if (outcomes[index].flits.size() == seen.size())
          return 1'b1;
      return 1'b0;
    endfunction

    function bit finished();
      foreach (outcomes[index])
        if (outcomes[index].flits.size() != seen.size())
          return 1'b0;
      return 1'b1;
    endfunction

    // depths of the outcomes that are complete now
    function int unsigned complete_depths();
      int unsigned depths = 0;
      foreach (outcomes[index])
        if (outcomes[index].flits.size() == seen.size())
          depths |= outcomes[index].depths;
      return depths;
    endfunction

    // Adds an outcome unless it is known already or disagrees with the
    // flits seen so far.
    function void offer(spike_outcome outcome);
      if (outcome.flits.size() < seen.size())
        return;
      foreach (seen[index])
        if (!same_flit(seen[index], outcome.flits[index]))
          return;
      foreach (outcomes[index])
        if (outcomes[index].same_as(outcome)) begin
          outcomes[index].depths |= outcome.depths;
          return;
        end
      outcomes.push_back(outcome);
    endfunction

    // Keeps the outcomes whose next flit is this one. Returns 0 when none is.
    function bit take(flit_t flit);
      spike_outcome kept[$];
      foreach (outcomes[index])
        if (outcomes[index].flits.size() > seen.size() &&
            same_flit(outcomes[index].flits[seen.size()], flit))
          kept.push_back(outcomes[index]);
      if (kept.size() == 0)
        return 1'b0;
      outcomes = kept;
      seen.push_back(flit);
      return 1'b1;
    endfunction

    // After a wrong mask, goes on as if the expected flit had come, so
    // that one fault is reported once.
    function bit take_other_mask(flit_t flit);
      spike_outcome kept[$];
      flit_t expected;
      foreach (outcomes[index])
        if (outcomes[index].flits.size() > seen.size()) begin
          expected = outcomes[index].flits[seen.size()];
          if (expected.dest == flit.dest && expected.window == flit.window &&
              expected.neuron == flit.neuron)
            kept.push_back(outcomes[index]);
        end
      if (kept.size() == 0)
        return 1'b0;
      outcomes = kept;
      seen.push_back(kept[0].flits[seen.size()]);
      return 1'b1;
    endfunction

    function string expected_text();
      if (outcomes.size() == 0 || outcomes[0].flits.size() <= seen.size())
        return "no further flit";
      return flit_text(outcomes[0].flits[seen.size()], 1'b0);
    endfunction
  endclass

endpackage

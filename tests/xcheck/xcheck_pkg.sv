// Unknown-value bookkeeping for the four-state reset runs

package xcheck_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  int unknown_cycles [string];
  int first_unknown [string];
  int known_cycles [string];
  int known_from [string];
  int high_cycles [string];

  // Called once a cycle for each control output. Only counted cycles can
  // fail; earlier ones only tell from which cycle on the output was known.
  // The value is zero-extended, so an X or Z stays in its own bit.
  function automatic void expect_known(string name, logic [63:0] value, int cycle, bit counted);
    if (!known_from.exists(name)) begin
      known_cycles[name] = 0;
      unknown_cycles[name] = 0;
      high_cycles[name] = 0;
      known_from[name] = cycle;
    end
    if (!$isunknown(value)) begin
      if (counted) begin
        known_cycles[name]++;
        high_cycles[name] += value != 0;
      end
      return;
    end
    known_from[name] = cycle + 1;
    if (!counted) begin
      return;
    end
    if (unknown_cycles[name] == 0) begin
      first_unknown[name] = cycle;
      $display("XCHECK %s is unknown (%b) in cycle %0d", name, value, cycle);
    end
    unknown_cycles[name]++;
  endfunction

  // One line per output; returns the number of outputs that were unknown in
  // any counted cycle.
  function automatic int report();
    int failing = 0;
    foreach (known_cycles[name]) begin
      if (unknown_cycles[name] != 0) begin
        failing++;
        $display("XCHECK %s: unknown in %0d of %0d checked cycles, first in cycle %0d, FAIL", name,
                 unknown_cycles[name], unknown_cycles[name] + known_cycles[name], first_unknown[name]);
      end else begin
        $display("XCHECK %s: known from cycle %0d, all %0d checked cycles known, not zero in %0d",
                 name, known_from[name], known_cycles[name], high_cycles[name]);
      end
    end
    return failing;
  endfunction

  // The stimulus must have moved the outputs that it aims at, given as
  // names apart by spaces
  function automatic int expect_activity(string names);
    int missing = 0;
    int start = 0;
    string name;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names[i] != " ") begin
        continue;
      end
      name = names.substr(start, i - 1);
      start = i + 1;
      if (name.len() == 0) begin
        continue;
      end
      if (!high_cycles.exists(name) || high_cycles[name] == 0) begin
        missing++;
        $display("XCHECK %s never rose, so the stimulus did not act, FAIL", name);
      end
    end
    return missing;
  endfunction

endpackage

BIST start across a core reset
==============================

Release 1.7's top is ``top_route_13`` with the metal-only patch of release
1.6 and one more repair (``doc/plan.rst``, Release 1.7): ``mbist_mode`` held
high through a core reset starts no BIST run. It replaces release 1.6's
patch, which stays in the history at commit ``36dc98d``. The runs were made
in the working build.

Defect
------

``smc_mbist`` finds a start as ``mode_seen && !mode_before``, where
``mode_seen`` samples the pin and ``mode_before`` holds ``mode_seen`` or a
run of the edge before. A core reset cleared both, so at the first edge
after the release ``mode_seen`` took the high pin while ``mode_before``
still held the cleared level, and a run started. It rewrote every table to
zero, so words written before the reset were lost and a table access
waiting in the reset ended with SLVERR. In a core reset ``mode_seen`` now
samples the pin and ``mode_before`` is set. No rise is then found in the
reset or at its release, and a level low at the last edge of the
synchronized reset and high at the next still starts a run, because
``mode_before`` takes that low ``mode_seen`` at the first live edge.

Letting both registers take the pin in reset gives the same outputs, since
``start`` is read only by logic that the reset holds, but in gates it puts
the pin on ``mode_before``'s data path, which moved the top's
``mbist_mode`` arcs (runs below). Setting ``mode_before`` keeps the pin on
its old path.

The top testbench's new test ``bist_reset`` raises ``mbist_mode`` and holds
it through a run, writes sixteen table words (two pointer and two fan-out
words in each engine, one in each bank) and reads them back, then holds
``rst_n`` low for six cycles with a read of one of them offered in the
reset. The read must end OKAY with the written word, no run may start for a
run's length and more, and every word must keep its value. It does the same
for a core reset in the middle of a run and for a rise sampled inside the
reset, and pins the release edge from both sides: a level first sampled
high at clk edge 2 after ``rst_n`` rises starts nothing, and one first
sampled at edge 3 starts exactly one run of 10,265 cycles. ``bist``'s check
of a core reset after a run now expects no run. On release 1.6's RTL (``make
eco-negative-bist``) every held-level case fails and the edge-3 case
passes::

    bist_reset: mbist_mode held high through a core reset: the table read offered in the reset ended with 00000000 and 10, expected a100c5a3 with OKAY
    bist_reset: mbist_mode held high through a core reset: a BIST run started after the reset, mbist_done high at cycle 21257, ...
    bist_reset: core reset in a run with mbist_mode held high: 16 of 16 table writes not OKAY, the first to 8014 with 10
    bist_reset: mbist_mode rise sampled inside a core reset: a BIST run started after the reset, ...
    bist_reset: mbist_mode high from the last edge of a core reset: a BIST run started after the reset, ...
    bist: mbist_mode held through a core reset: a BIST run started after the reset, ...

Given the repaired RTL in place of release 1.6's, the same rule fails with
``bist_reset passed on release 1.6's RTL``, as it should.

A reading of every register of the top and the engine that holds a copy
of a level from an earlier cycle found no other event detected against a
level that a reset clears. Short simulations outside the bench showed two
effects of core resets shorter than the four ``clk`` cycles that the
integration notes require: a request
admitted at the fourth edge of a one-edge reset is served after it, and a
reset of three edges or fewer can let the partner's last flits set the drop
bit. Both lie outside the specification and were left as they are.

Runs
----

Each run made the patch stage and the route with its checks (``make
eco-synth eco-registers eco-patch eco-route-final eco-route-checks
eco-timing-routed``) in five to six minutes, and then the views. The
routed figures are the ECO's own timing over the ends that the touched
nets reach, on release 1.3's extraction scaled to sign-off's corners.

==================== ============================================ ==================================================
run                  what was tried                               result
==================== ============================================ ==================================================
credit_error_eco_13  both registers take the pin in reset:        route clean, routed +0.643 / +0.110 ns; views
                     mode_before's data from a spare MUX2 of the  comparison FAIL: ``mbist_mode`` setup moved
                     pin, mode_seen's straight from the pin's     0.371 ns at slow, hold 0.096 ns
                     input buffer
credit_error_eco_14  mode_before set in reset through an inverter route clean, routed +0.643 / +0.110 ns; views
                     behind its AND2, and mode_seen's AND2 with   comparison FAIL: ``mbist_mode`` hold moved
                     the pin on both inputs                       0.075 ns at slow
credit_error_eco_15  as 14, with mode_seen's AND2 taking the      route clean, routed +0.643 / +0.110 ns; largest
                     flop's own tie-high                          view move 0.038 ns; signed off
==================== ============================================ ==================================================

In ``credit_error_eco_13`` the MUX2 took a spare at s07, 121 um from the
pin's drive-1 input buffer, so the pin's longest path to a register grew by
the wire and the MUX2. Its AND2 gone, ``mode_seen`` had a shorter shortest
path. ``credit_error_eco_14`` kept the pin off ``mode_before``'s path, but
an AND2 with both inputs on the pin is timed through its faster input as
well. In ``credit_error_eco_15`` the pin drives the same input of the same
cell as in release 1.3.

The patch
---------

``make eco-registers`` found exactly release 1.6's set and ``mode_seen``.
The patch takes 61 spares, as before, and touches 126 nets (release 1.6:
122): the NOR2 of ``mode_seen`` and ``running`` feeds ``mode_before``'s AND2
with the core reset, a spare inverter behind it drives the flop, and
``mode_seen``'s AND2 takes the tie-high net of the flop's RESET_B in place
of a net of the core reset's tree. The patched netlist equals the target
netlist (8,339 ends, by structure or SAT), and eqcheck proves it equal to the
patched RTL.

========================= ============ ============ ============
check                     release 1.3  patched      routed
========================= ============ ============ ============
setup, slow, worst end    +0.654 ns    +0.650 ns    +0.643 ns
hold, fast, worst end     +0.073 ns    +0.122 ns    +0.110 ns
========================= ============ ============ ============

The route::

    final check: 0 design rule violations, 0 on touched nets
    final check: 0 antenna violations
    final check: 0 opens or dead ends
    loads gained: PASS (39 nets keep their old wires and vias)
    rerouted nets: PASS (126 rerouted, 126 touched)

The views comparison with release 1.3's gives a largest move of 0.038 ns,
``mesh_s_rx_flit[23]``'s setup at slow. That pin's input buffer net lost
10.4 fF of coupling to ``net3397``, a net of the core reset's tree that now
has one load fewer and was routed anew. ``mbist_mode``'s arcs moved by
0.006 ns at most (setup, slow).

Checks of the layout
--------------------

Sign-off of the ECO top in the working build (``signoff run
signoff/tororo_smc_credit_error.toml --record``)::

    figures: ... cell_area_um2=2.732e+05 ... power_mw=129.14 period_ns=7.5 setup_slack_ns=0.62234 hold_slack_ns=0.060972 ...
    SIGNOFF PASS tororo_smc_credit_error: 32 passed; not applicable: faults, record

Setup is +0.622 ns against the goal of +0.567 ns and hold +0.061 ns against
+0.05 ns, as in release 1.6, and power is 129.14 mW. The bench's 12 runs,
``bist_reset`` now in the run with ``bist``, passed on the patched RTL and
on the synthesized and final netlists from four start states, and coverage was
99.72% of lines and 99.64% of branches. The mutant check caught 29 of 30
and 20 of 20 in control logic. The survivor is release 1.6's: it removes the
reset of ``read_sram`` in engine 1's BIST collar and is equivalent under the
specification's shortest reset of four ``clk`` cycles
(``runs/port_admission_eco.rst``).

``make flat-timing-eco``: flat setup +0.622 ns (func and mbist, slow) and
hold +0.061 ns (fast), PASS in every mode at both corners. ``make
clock-report-eco``: the top's registers 0.019 ns from the block's mean at
the slow corner and 0.008 ns at the fast one, ``cfg_clk`` 0.049 ns from
``clk``, PASS. ``make engine-model-check-eco``: PASS at every corner and
mode. ``make ir-report-eco``: PASS; at 1.25 times the power the engine's and
the top's worst drops add to 2.14 + 3.20 mV (0.45%) in func and 1.14 + 2.45
mV (0.30%) in mbist against 2%, and the worst density is 62.8% of the limit
(TopVia1). The mbist figures are below release 1.6's 0.35% because their
activity comes from the patched bench's ``bist`` run, which this release
changes.

The release run of a clean checkout, with the kit's extra DRC rules and
the stricter antenna deck, is ``release_1_7.rst``.

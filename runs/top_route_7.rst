Top with port windows of the whole block, and its whole sign-off
================================================================

This run keeps the placement of ``top_route_6`` (the engine's per-corner
views) and redoes the tree, its repair and the routing (``make top-final``,
six threads) with the outputs' window moved as well: ``-max`` grows by
0.5 ns and ``-min`` becomes +0.1 ns in the flow's layout constraints, next
to the inputs' -0.5 ns ``-min`` of ``top_route_5`` (``doc/timing.rst``, Port
budgets across the levels). The comments of ``flow/top/layout.sdc`` were
reworded after this run, with no change to a command.

Layout
------

.. code-block:: text

   [INFO RSZ-0032] Inserted 1367 hold buffers.      (after the tree)
   cts: setup WNS 0.300 TNS 0.000
   cts: hold WNS 0.055 TNS 0.000
   [INFO RSZ-0032] Inserted 909 hold buffers.       (after global route)
   grt: setup WNS 0.186 TNS 0.000
   grt: hold WNS 0.082 TNS 0.000
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

The whole run (``signoff run signoff/tororo_smc.toml -j 8 --record``, 17.5
minutes, at commit ``df2220d``) read the engine's finished report on the
same GDS and RTL, and passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 706 s
   PASS  drc          3 of 3 items passed, 881 s
           note: black boxes, not checked inside: smc_engine (passed in .../smc_engine/report.json)
   PASS  lvs          10 of 10 items passed, 1045 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tororo_smc: 31 passed; not applicable: frozen, faults, record

The figures went to ``runs/signoff.csv``.

=================================== ================ ================ ================
figure                              ``top_route_4``  ``top_route_6``  ``top_route_7``
=================================== ================ ================ ================
sign-off setup, hold                +0.298, +0.013   +0.024, +0.114   +0.085, +0.092
flat setup (slow), hold (fast)      +0.363, -0.011   -0.126, +0.045   +0.322, +0.045
flat hold, slow                     -0.047           +0.129           +0.129
static drop, sign-off (power)       0.10% (9.07 mW,  not run          0.31% (86.2 mW,
                                    no engines)                       engines included)
clock latency, skew (sign-off)      2.62, 0.247 ns   not run          2.54, 0.261 ns
top cell area                       260,394 um2      not run          276,438 um2
placed cells of the top             not recorded     not run          16,236
DRC markers                         12,288           not run          0
router violations                   0                0                0
mutants, all and control            93%, 90%         not run          100%, 100%
=================================== ================ ================ ================

The hold padding of the ports costs 16,000 um2 of cell area (6%) against
``top_route_4``. On this layout flat timing passed in every mode at both
corners, the engine model check passed, and the scan shift and the memory
BIST on the netlists passed. The IR and current-density report passed every
drop share but failed current density at the TopVia1 cuts of the jumpers
under the south VSS taps, which ``top_route_8`` fixes.

Final top: jumper cuts for the south taps, and its whole sign-off
=================================================================

The IR report on ``top_route_7`` (``runs/ir_report.rst``) passed every drop
share but failed current density in one place: the Metal5 jumper under the
south VSS tap at 964 um joined its engine strap through a single row of four
TopVia1 cuts, which carried 1.76 mA in the workload and 2.35 mA in BIST,
222% and 297% of the LEF's limit per square micron of cut at 1.25 times.
The lower end of the same jumper had four rows, at about 74%.

Fix
---

``flow/top/bars.tcl`` draws every strap end that drops to a jumper 7.0 um
long instead of 2.9 um, with an 8.7 um landing strip, and lets the jumper
overlap the outer bar by 6.0 um instead of 4.0 um. A first try with those
lengths alone (four cuts wide) still left the row nearest the tap at 80.3%
in BIST, because the current crowds into that row. An engine's stub of this
kind now widens from its pin's 4 um to 8 um once it is 1.7 um clear of the
engine. The first try of that widened it right at the engine's edge and the
router found 114 shorts on TopMetal1 against the abstract's blockage, so the
1.7 um clearance was added. The arrays became five rows of nine cuts at the
stub and six rows of nine in the outer bar. The bars moved 4.1 um towards
the die edges, and the taps' points in the sign-off configuration with them.
The top was rebuilt from the floorplan (``make top-final``, six threads),
with its hand-off views.

Results
-------

=================================== ================ ================
figure                              ``top_route_7``  ``top_route_8``
=================================== ================ ================
worst TopVia1, BIST at 1.25 times   297%             54.9%
worst TopVia1, workload at 1.25x    222%             see the IR record
top VSS drop in BIST (own report)   4.90 mV          2.24 mV
sign-off setup, hold                +0.085, +0.092   +0.165, +0.114
sign-off static drop (power)        0.31% (86.2 mW)  0.20% (123.3 mW)
clock latency, skew (sign-off)      2.54, 0.261 ns   2.50, 0.172 ns
top cell area                       276,438 um2      279,655 um2
placed cells of the top             16,236           16,356
hold buffers, tree and global route 1,367 + 909      1,532 + 931
router violations, DRC markers      0, 0             0, 0
=================================== ================ ================

The sign-off power of ``top_route_8`` counts each engine at 28.59 mW, the
engine's own burst window, where ``top_route_7`` took 19.33 mW from the
engine's latency run (``runs/engine_route_2.rst``).

Sign-off
--------

The whole run (``signoff run signoff/tororo_smc.toml -j 8 --record``, 20
minutes, at commit ``1108fa6``) read the engine's report of its run at the
same GDS and RTL:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 880 s
   PASS  drc          3 of 3 items passed, 1096 s
           note: black boxes, not checked inside: smc_engine (passed in .../smc_engine/report.json)
   PASS  lvs          10 of 10 items passed, 1216 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tororo_smc: 31 passed; not applicable: frozen, faults, record

The figures went to ``runs/signoff.csv``. The project's own checks on this
layout are recorded in ``runs/flat_timing.rst``,
``runs/engine_model_check.rst``, ``runs/ir_report.rst``,
``runs/scan_and_xcheck.rst`` and ``runs/bist_netlist.rst``.

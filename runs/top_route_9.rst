Top without the unloaded inverter
=================================

``top_route_8`` signed off, but one of its cells served no function. The
inverter ``_07256_`` of the control hub (``u_csr_hub.state[1]`` inverted)
drove three gates in the synthesized netlist and none in the final one. We
searched every stage's database of that run for a core cell whose outputs
drive nothing. The floorplan and the first placement stages had none, and
``3_3_place_gp`` had this one inverter, so the timing-driven global
placement had rewritten its three loads. Every later stage kept it. The
engine's final database has no such cell.

Fix
---

``flow/top/cts_repair.tcl`` runs ``eliminate_dead_logic`` after the repair
behind the tree and before legalising. In that run it removed one instance
and one net. A scan of the new final database found no core cell without a
load. ``make flat-timing`` now fails on any driver whose net has no load,
where it used to list and skip it. On ``top_route_8`` it failed in all six
sessions::

   Error: flat_timing.tcl, 77 1 drivers with no load, such as _07256_/Y
   flat timing FAIL in func slow,shift slow,mbist slow,func fast,shift fast,mbist fast

The top was rebuilt from synthesis with ``make synth-top top-final`` (six
threads, 2 minutes 21 seconds), and its hand-off views with ``make handoff``.
The LEF and the three Liberty views changed in their antenna areas and
table indices, and were committed again.

Results
-------

=================================== ================ ================
figure                              ``top_route_8``  ``top_route_9``
=================================== ================ ================
sign-off setup, hold                +0.165, +0.114   +0.179, +0.114
sign-off power, static drop         123.3 mW, 0.20%  123.3 mW, 0.20%
clock latency, skew (sign-off)      2.50, 0.172 ns   2.52, 0.158 ns
top cell area                       279,655 um2      279,468 um2
placed cells of the top             16,356           16,438
hold buffers, tree and global route 1,532 + 931      1,532 + 935
wire length                         1,765,760 um     1,773,380 um
router violations, DRC markers      0, 0             0, 0
flat timing, func slow setup        +0.428           +0.483
flat timing, fast hold              +0.045           +0.045
core cells without a load           1                0
=================================== ================ ================

The grid scripts did not change, so the grid is the one that
``runs/ir_report.rst`` checks.

Sign-off
--------

The whole run (``signoff run signoff/tororo_smc.toml --record -j 6``, 19
minutes, on the tree committed as ``9e39a15``, with the engine's
report of ``engine_route_2``) passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 768 s
   PASS  mutants      2 of 2 items passed, 1051 s
   PASS  drc          3 of 3 items passed, 1057 s
           note: black boxes, not checked inside: smc_engine (passed in .../smc_engine/report.json)
   SIGNOFF PASS tororo_smc: 31 passed; not applicable: frozen, faults, record

The figures went to ``runs/signoff.csv``. On the same layout ``make
flat-timing``, ``make engine-model-check``, ``make scan-top``, ``make
bist-netlist`` and ``make xcheck`` passed. The release run rebuilt this
layout from a clean checkout (``runs/release_1_0.rst``).

Release 1.0
===========

Release 1.0 is commit ``bb235dc``. It was cloned into an empty folder and
``make signoff`` was run there with an empty ``build/``. Both levels were
rebuilt from the RTL to GDS with their hand-off views. The whole sign-off
of the engine and then of the top passed, and so did every project check
on the final layouts. ``signoff run --release`` then passed on each level
in the same checkout. The tag ``v1.0`` marks the commit that records this
run. The commits after ``bb235dc`` change records, documents and the routed
picture only.

The make run
------------

The run started at 04:07 UTC and ended after 107 minutes with ``13 passed,
0 failed``:

================= ========= =====================================================
step              time (s)  what it ran
================= ========= =====================================================
engine_layout     162       synthesis, the engine's layout to GDS, its abstract
top_layout        123       synthesis and the top's layout to GDS
handoff           31        the hand-off views of both levels
engine_signoff    3,055     the engine's whole sign-off, eight threads
top_signoff       1,074     the top's whole sign-off, eight threads
engine_model      171       the engine's timing model against flat timing
scan_engine       5         scan shift through the engine's four chains
scan_top          13        scan shift through the top's eight chains
bist_netlist      67        memory BIST on the final netlists, 20 runs
xcheck            1         four-state reset check
flat_timing       27        flat timing of both levels, three modes, two corners
ir_report         1,698     IR drop and current density, both levels, func and mbist
design_figures    3         utilization, skew and latency figures
================= ========= =====================================================

The layouts are the ones signed off before. The final DEF and netlist of
each level are byte for byte those of ``engine_route_2`` and
``top_route_9`` in the working build (md5 of the top's netlist
``9a6b058ad13a``, of the engine's ``cefc919492bf``). The GDS files have the
same size and, compared record by record, differ only in the library's
and the structures' dates. The committed LEF and Liberty views equal the
ones that the run built, as sign-off's ``rebuilt`` check found at both
levels.

Sign-off figures
----------------

Sign-off's record check passed at both levels (21 of 21 figures within
its bounds of ``runs/signoff.csv``), and every figure below equals the
recorded one and the README's:

============================ ================= =================
figure                       engine            top
============================ ================= =================
verdict                      SIGNOFF PASS      SIGNOFF PASS
setup slack, every mode      +0.628 ns         +0.179 ns
hold slack, every mode       +0.038 ns         +0.114 ns
power, workload              28.59 mW          123.33 mW
static drop, workload        1.94 mV (0.16%)   2.46 mV (0.20%)
cell area                    269,727 um2       279,468 um2
placed cells                 13,834            16,438
clock latency, skew          1.51, 0.155 ns    2.52, 0.158 ns
lines, branches covered      100%, 100%        99.7%, 99.6%
mutants caught               100%              100%
DRC markers, router faults   0, 0              0, 0
============================ ================= =================

The lock check of these two runs found no locked copy of the limits beside
the checkout and was not applicable. The release runs below had it and
passed it.

Project checks
--------------

All passed, with the figures of the records and the README:

* flat timing: func at the slow corner setup +0.483 ns, hold +0.129 ns, at
  the fast corner hold +0.045 ns, every mode passing; mean clock arrival
  2.270 ns (``clk``) and 2.517 ns (``cfg_clk``) at the slow corner
  (``runs/flat_timing.rst``).
* engine model check: every class and mode passed, largest error 0.038 ns
  against a margin of 0.088 ns (``runs/engine_model_check.rst``).
* scan: the engine's chains hold 629 to 630 flops and the top's 1,552 to
  1,555, each shifted intact in as many cycles as it is long, and both
  broken copies failed (``runs/scan_and_xcheck.rst``).
* memory BIST: 16 of 16 memories pass from the port (10,266 cycles) and
  from the register (10,270 cycles), each planted stuck bit is named in
  ``BISTS``, and both wrong expectations failed
  (``runs/bist_netlist.rst``).
* IR report: the same figures as ``runs/ir_report.rst`` to the last digit.
  The levels add to 5.49 mV (0.46%) in the workload and 4.08 mV (0.34%) in
  BIST at 1.25 times, worst density 60.3% (TopVia1, top, workload), on the
  grids with SPECIALNETS digests ``de0b103d...`` (engine) and
  ``3f98162f...`` (top).

Release runs
------------

``signoff run signoff/smc_engine.toml --release -j 6`` took 11 minutes and
``signoff run signoff/tororo_smc.toml --release -j 8`` 18 minutes, each into
a folder of its own. The top's run read the engine's report of the make
run. Both wrote ``release: true``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS smc_engine: 31 passed; not applicable: frozen, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tororo_smc: 32 passed; not applicable: frozen, faults

Nothing is pending in ``signoff/pending``, and no ``tool:`` row was needed.

What the checks left out
------------------------

Sign-off's notes name what it did not judge. No metal fill was added, and
the density rules were not run at either level. The kit's extra DRC rules
ran on the engine in the make run, but not on the top or in the engine's
release run, which skips them above 10,000 cells. Equivalence was proved
with ``scan_en`` at 0 and without the scan outputs, and 8 of the engine's
8,617 compare points (bit 70 of the expansion queue's entries) rest on
20,000 random cycles rather than a proof. Power leaves out glitches,
because the activity comes from a run without cell delays. The extraction
rules are typical only, and the slow and fast parasitics scale their
capacitance by 1.12 and 0.88.

What stays open
---------------

Nothing stands in ``signoff/pending``. The project's own limits of
coverage are these. The engine's timing model was compared with flat timing
at the slow and fast corners, not at the typical one. The memory BIST on
the netlists runs without cell delays and plants stuck read-data bits
only. The BIST power for the IR report comes from the testbench's RTL run.

Release 1.1
===========

Release 1.1 gives the block one clock reference (``doc/timing.rst``, Port
budgets across the levels). Its layouts are ``engine_route_2``, unchanged
since release 1.0, and ``top_route_10``. Commit ``341b19d`` was cloned into
an empty folder, with the locked limits beside it, and ``make signoff`` was
run there with an empty ``build/``. Both levels were rebuilt from the RTL to
GDS with their hand-off views, the whole sign-off of the engine and then of
the top passed, and so did every project check on the final layouts.
``signoff run --release`` then passed on each level in the same checkout.
The commits after ``341b19d`` change records and documents only, and the
tag ``v1.1`` marks the commit that records this run.

An earlier clean run, of commit ``f9940b2``, rebuilt the same layouts and
passed the engine's whole sign-off, but the top's ended ``SIGNOFF FAIL`` on
its ``record`` check alone: ``runs/signoff.csv`` at that commit still held
the figures of ``top_route_9``. The figures of ``top_route_10`` were
recorded in the next commits, and the run was not taken further.

The make run
------------

The run started at 10:23 UTC on 21 December and ended after 112
minutes with ``14 passed, 0 failed``:

================= ========= =====================================================
step              time (s)  what it ran
================= ========= =====================================================
engine_layout     158       synthesis, the engine's layout to GDS, its abstract
top_layout        137       synthesis and the top's layout to GDS
handoff           40        the hand-off views of both levels
engine_signoff    3,170     the engine's whole sign-off, eight threads
top_signoff       1,207     the top's whole sign-off, eight threads
engine_model      265       the engine's timing model against flat timing,
                            three modes, three corners
scan_engine       4         scan shift through the engine's four chains
scan_top          13        scan shift through the top's eight chains
bist_netlist      78        memory BIST on the final netlists, 20 runs
xcheck            0         four-state reset check
flat_timing       28        flat timing of both levels, three modes, two corners
clock_report      11        clock arrivals and the aims of one clock reference
ir_report         1,648     IR drop and current density, both levels, func and mbist
design_figures    3         utilization, skew and latency figures
================= ========= =====================================================

The engine's release run (below) shared the machine with the top's
sign-off, and the top's release run with the IR report and the start of
the rebuild of release 1.0, so those steps took longer than alone.

The final netlist of each level is byte for byte that of ``engine_route_2``
and ``top_route_10`` in the working build (md5 of the top's netlist
``4b40b7e0a43e``, of the engine's ``cefc919492bf``). The committed LEF and
Liberty views equal the ones that the run built, as sign-off's ``rebuilt``
check found at both levels.

Sign-off figures
----------------

Both runs compared the locked limits, the testbench and the reference
model (``lock``, 3 of 3 items), and the record check passed at both levels
(21 of 21 figures within their bounds of ``runs/signoff.csv``). Every
figure below equals the recorded one and the README's:

============================ ================= =================
figure                       engine            top
============================ ================= =================
verdict                      SIGNOFF PASS      SIGNOFF PASS
setup slack, every mode      +0.628 ns         +0.644 ns
hold slack, every mode       +0.038 ns         +0.089 ns
power, workload              28.59 mW          123.19 mW
cell area                    269,727 um2       250,538 um2
placed cells                 13,834            14,229
lines, branches covered      100%, 100%        99.7%, 99.6%
mutants caught               100%              100%
DRC markers, router faults   0, 0              0, 0
============================ ================= =================

.. code-block:: text

   figures: ... synth_cells=8776 ... cell_area_um2=2.5054e+05 wire_length_um=1.7449e+06 power_mw=123.19 period_ns=7.5 setup_slack_ns=0.64383 hold_slack_ns=0.089321 ...
   SIGNOFF PASS tororo_smc: 32 passed; not applicable: frozen, faults

Project checks
--------------

All passed, with the figures of the records and the README:

* flat timing: func at the slow corner setup +0.634 ns, hold +0.129 ns, at
  the fast corner hold +0.045 ns, every mode passing; mean clock arrival
  2.244 ns (``clk``) and 2.276 ns (``cfg_clk``) at the slow corner, 0.938
  and 0.945 ns at the fast one (``runs/flat_timing.rst``).
* clock report: every aim of one clock reference met (below), 320 hold
  buffers in the top (``runs/top_route_10.rst``).
* engine model check: every class, mode and corner passed, largest error
  0.039 ns against a margin of 0.078 ns at the fast corner and 0.038 ns
  against 0.160 ns at the typical one (``runs/engine_model_check.rst``).
* scan: the engine's chains hold 629 to 630 flops and the top's 1,552 to
  1,555, each shifted intact, and every broken copy failed
  (``runs/scan_and_xcheck.rst``).
* memory BIST: 16 of 16 memories pass from the port and from the
  register, each planted stuck bit is named in ``BISTS``, and both wrong
  expectations failed (``runs/bist_netlist.rst``).
* four-state check: no control output unknown after reset, and the broken
  copy failed.
* IR report: the same figures as ``runs/ir_report.rst`` to the last digit.
  The levels add to 5.49 mV (0.46%) in the workload and 4.08 mV (0.34%) in
  BIST at 1.25 times, worst density 60.2% (TopVia1, top, workload), on the
  grids with SPECIALNETS digests ``de0b103d...`` (engine) and
  ``f3340c36...`` (top).

Release runs
------------

``signoff run signoff/smc_engine.toml --release -j 6`` took 12 minutes and
``signoff run signoff/tororo_smc.toml --release -j 8`` 19 minutes, each into
a folder of its own. The top's run read the engine's release report. Both
wrote ``release: true``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS smc_engine: 31 passed; not applicable: frozen, levels, faults

   PASS  lock         3 of 3 items passed, 1 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tororo_smc: 32 passed; not applicable: frozen, faults

Nothing is pending in ``signoff/pending``, and no ``tool:`` row was needed.

Release 1.0 from its commit
---------------------------

While the release runs went on, commit ``bb235dc`` (release 1.0) was
cloned into another empty folder beside the same locked limits, and
``make signoff`` was run there too. It ended ``13 passed, 0 failed`` after
108 minutes, with SIGNOFF PASS at both levels, the lock compared (3 of 3
items) and the record check passing. Its final netlists are byte for byte
those of ``runs/release_1_0.rst`` (md5 of the top's ``9a6b058ad13a``, of the
engine's ``cefc919492bf``), and its top figures are 1.0's: setup +0.179 ns,
hold +0.114 ns, cell area 2.7947e+05 um2 (279,468 um2 in the
record), power 123.33 mW, and every project check passed. Release 1.0
therefore still builds from its commit. No ``--release`` run was made on it
this time.

Release 1.0 against 1.1
-----------------------

=============================================== ====================== ====================== =========================
figure                                          release 1.0            release 1.1            aim of 1.1
                                                (``top_route_9``)      (``top_route_10``)
=============================================== ====================== ====================== =========================
top's registers against the block's mean,       0.255 slow, 0.080 fast 0.040 slow, 0.018 fast at most 0.10 slow,
``clk`` (ns)                                                                                  0.07 fast
top's registers against the engines',           0.311 slow, 0.098 fast 0.049 slow, 0.022 fast none of its own
``clk`` (ns)
top's registers against the block's mean,       0.000 slow, 0.000 fast 0.000 slow, 0.000 fast at most 0.10 slow,
``cfg_clk`` (ns)                                                                              0.07 fast
``cfg_clk``'s block mean against ``clk``'s (ns) 0.247 slow, 0.070 fast 0.032 slow, 0.007 fast at most 0.10
block latency, ``clk`` (ns)                     2.270 slow, 0.947 fast 2.244 slow, 0.938 fast within 0.10 of 1.0's
block latency, ``cfg_clk`` (ns)                 2.517 slow, 1.017 fast 2.276 slow, 0.945 fast an interface change,
                                                                                              stated
hold buffers of the top                         2,467                  320                    1,000 or fewer
top setup slack, sign-off (ns)                  +0.179                 +0.644                 no lower
setup slack, flat (ns)                          +0.483                 +0.634                 no lower
hold slack, flat (ns)                           +0.045                 +0.045                 no lower
top cell area (um2)                             279,468                250,538                lower
block power, workload (mW)                      123.33                 123.19                 lower
=============================================== ====================== ====================== =========================

The 1.0 figures are those of ``runs/clock_baseline.rst`` and
``runs/release_1_0.rst``, the 1.1 figures those of the make run's clock
report and flat timing. The 0.31 and 0.10 ns by which release 1.0 clocked
the top late are measured against the engines' registers; against the
block's mean, which includes the top's own 2,420, they were 0.255 and
0.080 ns. Every ``cfg_clk`` register is in the top (the register port's),
so the top's ``cfg_clk`` mean equals the block's in both releases. The block's ``cfg_clk`` latency fell by 0.241 ns at the slow
corner, which ``doc/integration.rst`` states as a change of the register
port's interface.

Checks outside the make run
---------------------------

The kit's extra DRC rules ran once on the final top (``make
top-extra-drc``, engines as black boxes) and passed after the east supply
risers were striped (``runs/top_route_10.rst``). They are not part of
``make signoff`` or of the top's release run, which skips them above
10,000 cells.

Sign-off's antenna check cannot see the engine's pins. The top's GDS of
this run (md5 ``2fab08636f26``) was therefore read once more by a copy of
the kit's antenna deck in which a diode counts for nothing, written at run
time with ``sed`` from the kit's deck as ``signoff help closing`` gives
it, and run by ``klayout -b`` over the whole GDS, engines included. It
found no marker under any of its 31 rules in 19 minutes. This is a single
run and not a project check.

What the checks left out
------------------------

Sign-off's notes name what it did not judge. No metal fill was added, and
the density rules were not run at either level. Equivalence was proved
with ``scan_en`` at 0. Power leaves out glitches, because the activity
comes from a run without cell delays. The extraction rules are typical
only, and the slow and fast parasitics scale their capacitance by 1.12 and
0.88.

What stays open
---------------

Nothing stands in ``signoff/pending``. Fifteen groups of the engines'
crossbar inputs arrive after the engine's own 2.0 ns input budget (up to
4.59 ns, ``csr_addr``), and the engines' ``tx_valid`` takes 3.34 ns outside
against its 3.0 ns budget, so the engine's sign-off does not stand for
those pins in the block. The flat paths through them pass
(``runs/top_route_10.rst``). The memory BIST on the netlists runs without
cell delays and plants stuck read-data bits only, and the BIST power for
the IR report comes from the testbench's RTL run.

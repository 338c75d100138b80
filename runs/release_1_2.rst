Release 1.2
===========

Release 1.2 adds the step count, ``BAR`` bits 31:16, as a functional ECO on
the routed top of release 1.1 (``doc/plan.rst``, Release 1.2). Its layouts
are ``engine_route_2`` and ``top_route_10``, both unchanged since release
1.1, and the ECO's top ``top_step_count_2``, which is the one handed off.
Commit ``a67e87b`` was cloned into an empty folder, with the locked limits
beside it, and ``make signoff`` was run there with an empty ``build/``. It
rebuilt the engine and release 1.1's top from the RTL to GDS, then the ECO
on that top, wrote the views of all three layouts, ran the whole sign-off
of the engine, of release 1.1's top and of the ECO's top, and every project
check on both tops. ``signoff run --release`` then passed on the engine and
on the ECO's configuration in the same checkout.

The commits after ``a67e87b`` change records and documents, except
``8d0e26c``, which folds the library and netlist loading of the two ECO
Python scripts into one function each. After that change ``make
eco-layout`` in the working build gave the same register list, cone, DEF
and netlist, byte for byte. The tag ``v1.2`` marks the commit that records
this run.

An earlier clean run, of commit ``be7a909``, stopped at ``eco_layout``:
the synthesis rule of the ECO named the patched copy's marker by its
absolute path and the rule that applies the patches by a relative one, so
make found no rule for it, and the ECO's later steps failed for want of its
layout. ``a67e87b`` makes the copy's folder absolute, and that run was
stopped while the engine's sign-off went on.

The make run
------------

The run started at 17:33 UTC on 21 December and ended after 99 minutes
with ``25 passed, 0 failed``. Steps that do not depend on each other ran
side by side, so the times below overlap:

==================== ========= =====================================================
step                 time (s)  what it ran
==================== ========= =====================================================
engine_layout        153       synthesis, the engine's layout to GDS, its abstract
                               and hand-off views
engine_signoff       2,996     the engine's whole sign-off, beside the steps below
top_layout           163       synthesis and release 1.1's top to GDS
handoff              17        the hand-off views of release 1.1's top
scan_engine          3         scan shift through the engine's four chains
scan_top             15        scan shift through the top's eight chains
bist_netlist         94        memory BIST on the final netlists
xcheck               1         four-state reset check
eco_layout           85        patched copy, its synthesis, the register
                               comparison, the ECO's steps and final stage
eco_handoff          21        the hand-off views of the ECO's top
scan_eco             19        scan shift through the ECO top's eight chains
bist_eco             72        memory BIST on the ECO's netlists
xcheck_eco           1         four-state reset check of the patched RTL
top_signoff          1,107     release 1.1's top, whole sign-off, alone
eco_signoff          1,085     the ECO's whole sign-off, beside release 1.1's
                               checks below
engine_model         318       the engine's model against flat timing
flat_timing          26        flat timing on release 1.1's top
clock_report         10        one clock reference, release 1.1's top
ir_report            524       IR drop and current density, release 1.1's top
design_figures       3         figures, release 1.1's top
ir_report_eco        591       IR drop and current density, the ECO's top
engine_model_eco     304       the engine's model on the ECO's top
flat_timing_eco      32        flat timing on the ECO's top
clock_report_eco     9         one clock reference, the ECO's top
design_figures_eco   3         figures, the ECO's top
==================== ========= =====================================================

The final netlists are byte for byte those of the working build: the
engine's ``cefc919492bf``, release 1.1's top ``4b40b7e0a43e`` (as at
release 1.1), the ECO's top ``69f3c0a11ea3`` and its DEF ``fcf147de7ad5``.
The release's synthesized top keeps its content (``c25eb74b7806``), and the
patched copy's is ``5c4a6e500072``. Each configuration's ``rebuilt`` check
found its committed LEF and Liberty equal to the ones the run built.

Sign-off figures
----------------

All three whole runs passed ``lock`` (3 of 3 items) and ``record``, and
their figures equal those of ``runs/signoff.csv`` and the README's:

============================ ================= ================= =====================
figure                       engine            top, release 1.1  top, release 1.2 (ECO)
============================ ================= ================= =====================
verdict                      SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
setup slack, every mode      +0.628 ns         +0.644 ns         +0.617 ns
hold slack, every mode       +0.038 ns         +0.089 ns         +0.102 ns
power, workload              28.59 mW          123.19 mW         123.32 mW
cell area                    269,727 um2       250,538 um2       252,267 um2
placed cells                 13,834            14,229            14,328
synthesized cells            10,040            8,776             8,894
lines, branches covered      100%, 100%        99.7%, 99.6%      99.7%, 99.6%
mutants caught               100%              100%              100%
DRC markers, router faults   0, 0              0, 0              0, 0
cells added, removed, moved  none              none              200, 101, 0
============================ ================= ================= =====================

Release 1.1 against 1.2
-----------------------

The handed-off top moved from ``top_route_10`` to ``top_step_count_2``. The
figures of the project's checks come from this run's ``flat_timing``,
``clock_report``, ``scan_top``, ``ir_report`` and their ``_eco`` twins:

================================================== ================ ================ ===========
figure                                             1.1              1.2              goal of 1.2
================================================== ================ ================ ===========
sign-off setup slack                               +0.644 ns        +0.617 ns        +0.594 ns
sign-off hold slack                                +0.089 ns        +0.102 ns        +0.05 ns
flat setup slack, every mode, both corners         +0.634 ns        +0.612 ns        +0.584 ns
flat hold slack, every mode, both corners          +0.045 ns        +0.045 ns        +0.045 ns
top against block mean, ``clk``, slow and fast     0.040, 0.018 ns  0.047, 0.022 ns  0.10, 0.07
``cfg_clk`` block mean against ``clk``'s           0.032, 0.007 ns  0.035, 0.008 ns  0.10
block latency ``clk``, slow and fast               2.244, 0.938 ns  2.245, 0.939 ns  none
block latency ``cfg_clk``, slow and fast           2.276, 0.945 ns  2.280, 0.947 ns  none
scan chains of the top                             1,552 to 1,555   1,552 to 1,569   within 10%
static drop, both levels, 1.25 times, workload     5.49 mV (0.46%)  5.49 mV (0.46%)  2%
static drop, both levels, 1.25 times, BIST         4.08 mV (0.34%)  4.08 mV (0.34%)  2%
worst current density, 1.25 times                  60.2% (TopVia1)  60.2% (TopVia1)  70%
top's cells added, removed, moved                  none             200, 101, 0      236, cone, 0
top's cell area                                    250,538 um2      252,267 um2      none
block power, workload                              123.19 mW        123.32 mW        none
testbench run time (``rtl_simulation_s``)          2.8 s            7.5 s            40 s
================================================== ================ ================ ===========

The release checks
------------------

In the same checkout, ``signoff run signoff/smc_engine.toml --release -j 6``
ran beside release 1.1's top sign-off and passed in 700 s, and
``signoff run signoff/tororo_smc_step_count.toml --release -j 8`` ran beside
the ECO's IR report and passed in 1,028 s::

   SIGNOFF PASS smc_engine: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tororo_smc_step_count: 33 passed; not applicable: faults

The ECO's ``frozen`` check compares the layout with ``top_route_10``'s
final DEF and passed with the 101 removed cells under ``except`` and no
release cell moved; its ``goals`` check held the four bounds of the ECO
(cells moved, cells added, setup and hold slack).

CI ran on commit ``6ad240e`` from a fresh clone, with an empty ``HOME``
and a bare ``PATH``: ``.ci/run`` ended ``12 passed, 0 failed`` in 934 s,
the ECO's function checks on the patched copy among them.

Two probes then ran on the ECO's final GDS in the working build, which
equals the release run's layout, by hand and outside ``make signoff``.
The kit's extra DRC rules, from a copy of the ECO's configuration with
``extra_rules = true`` as ``make top-extra-drc`` makes for release 1.1's
top, passed (``drc 3 of 3 items passed, 1284 s``; density not checked).
The stricter antenna deck, which does not count diodes joined only by a
higher metal, gave 0 markers in 963 s. Neither is a project check.

What was not run: ``signoff run --release`` on release 1.1's configuration
(its whole sign-off passed in the make run).

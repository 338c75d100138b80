Project checks on the step count ECO
====================================

The project's own checks were run on the step count ECO's layout
``top_step_count_2`` (``build/eco/step_count/final``, netlist md5
``69f3c0a11ea3``, DEF md5 ``fcf147de7ad5``), with the engine of release 1.1
(``engine_route_2``). Each check has a target of its own that names the
ECO's files and writes its results apart from release 1.1's. The targets
of release 1.1 keep their defaults and run the same commands as before.

====================== =============================== =========================================
check                  target                          results
====================== =============================== =========================================
flat timing            ``make flat-timing-eco``        ``build/reports_step_count/flat``
clock report           ``make clock-report-eco``       ``build/reports_step_count/clock``
engine model check     ``make engine-model-check-eco`` ``build/reports_step_count/engine_model``
IR drop and density    ``make ir-report-eco``          ``build/reports_step_count/ir``
design figures         ``make design-figures-eco``     ``build/reports_step_count/figures``
scan shift             ``make scan-top-eco``           ``build/h_sim_step_count/scan``
memory BIST            ``make bist-netlist-eco``       ``build/h_sim_step_count/bist``
four-state reset check ``make xcheck-eco``             ``build/h_sim_step_count/xcheck``
hand-off views         ``make handoff-eco``            ``build/handoff/top_step_count``
====================== =============================== =========================================

Flat timing, the clock report, the engine model check and the workload's
IR figures read the ECO's own sign-off (its extraction, export and
instance powers), so the whole sign-off of the ECO was run once first,
into ``build/signoff/tororo_smc_step_count`` with eight threads. It took
1,152 s and passed every check except ``record``, because
``runs/signoff.csv`` has no row for the ECO yet::

   PASS  frozen       6 of 6 items passed, 266 s
   PASS  rebuilt      4 of 4 items passed
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... synth_cells=8894 ... cell_area_um2=2.5227e+05 ... power_mw=123.32 period_ns=7.5 setup_slack_ns=0.61701 hold_slack_ns=0.10154 ...
   SIGNOFF FAIL tororo_smc_step_count (not signed off): 32 passed; failed: record; not applicable: faults

Results
-------

Every check passed. The ECO's figures beside release 1.1's (``top_route_10``,
from the release run):

================================================ ======================= ====================== ======================
figure                                           bound                   release 1.1            ECO
================================================ ======================= ====================== ======================
flat setup slack, every mode, both corners       +0.584 ns               +0.634 ns              +0.612 ns
flat hold slack, every mode, both corners        +0.045 ns               +0.045 ns              +0.045 ns
block mean of ``clk``, slow and fast (ns)        within 0.10 of 1.0's    2.244, 0.938           2.245, 0.939
top's registers against the block, ``clk``       0.10 slow, 0.07 fast    0.040, 0.018           0.047, 0.022
``cfg_clk``'s block mean against ``clk``'s       0.10                    0.032, 0.007           0.035, 0.008
engine clock tree delay against the layout's     0.02                    0.001                  0.001
hold buffers of the top                          none                    320                    321
engine model, fast: largest error against margin inside the margin       0.039 against 0.078    0.038 against 0.085
scan chains                                      within 10%              1,552 to 1,555         1,552 to 1,569 (1.10%)
memory BIST, memories passing                    16 of 16                16 of 16               16 of 16
four-state check                                 no control out unknown  pass                   pass
static drop, both levels, 1.25 times, workload   24 mV (2%)              5.49 mV (0.46%)        5.49 mV (0.46%)
static drop, both levels, 1.25 times, BIST       24 mV (2%)              4.08 mV (0.34%)        4.08 mV (0.34%)
worst current density, 1.25 times                70% of the LEF's limit  60.2% (TopVia1)        60.2% (TopVia1)
top's cell area, utilization                     none                    250,538 um2, 78.11%    252,267 um2, 78.14%
================================================ ======================= ====================== ======================

The worst flat setup path is release 1.1's, from the core reset
synchronizer through engine 1 to ``core1_spike_ready``, which the ECO does
not touch. It arrives 0.023 ns later, 0.008 ns of that at the launching
clock, and keeps 0.028 ns above the bound::

   func   slow  setup WNS    0.612 TNS     0.000  hold WNS    0.129 TNS     0.000
   func   fast  setup WNS    2.513 TNS     0.000  hold WNS    0.045 TNS     0.000
   flat timing PASS

Hold at the fast corner is release 1.1's +0.045 ns to the picosecond, which
is how the target judges its bounds. The clock report counts 2,435 top
registers on ``clk``, the release's 2,420 and the 15 new count bits. The 15
new flops are on chain 6, whose own segment grew from 294 to 309 flops::

   chain scan_in[6] -> scan_out[6]: 1569 flops on 15 clock roots, 14 lockup latches, true (... + own 309)
   lengths 1552 to 1569, the longest 1.10% over the shortest

The top's grid is that of release 1.1 (SPECIALNETS digest ``f3340c36...``),
and sign-off's workload power rose from 123.19 to 123.32 mW. The drops and
densities move in the last digit at most. At the worst tap, VSS 3 on the
south edge, the workload current went from 23.283 to 23.319 mA and the
worst drop that it feeds from 2.45 to 2.46 mV.

The hand-off views of the ECO are committed in ``views/top_step_count``
(``make handoff-views-eco``). Their LEF differs from release 1.1's in 61
lines, all of them antenna areas of pins.

Runs on release 1.1's layout
----------------------------

Before the ECO's layout existed, each target was run on release 1.1's
layout by naming its files (``REPORTS_ECO_FINAL``, ``NETLIST_ECO_TOP``,
``HANDOFF_ECO_FINAL`` and the like). Every check passed. The IR report
gave release 1.1's figures to the last digit, with the BIST activity taken
from the patched copy, and ``handoff-eco`` wrote views equal to
``views/top`` except for their first line. Flat timing gave +0.742 ns of
setup there, because the router's own extraction stood in for the
sign-off's, whose files were older than the netlist in that build.

The IR report's four runs, side by side (``make -j 4 -O ir-report-eco``),
took 580 s against 1,731 s one after the other, with the same figures.

Failing on a bad input
----------------------

Each new or changed check was seen to fail once:

* Flat timing with bounds of +0.8 ns setup and +0.05 ns hold
  (``FLAT_SETUP_MIN_NS``, ``FLAT_HOLD_MIN_NS``) on release 1.1's layout
  ended with exit 2::

     flat func slow: FAIL, setup 0.742 below 0.800 ns
     flat func fast: FAIL, hold 0.045 below 0.050 ns
     flat timing FAIL in func slow,mbist slow,func fast,mbist fast

* The clock report with the engines' clock tree delay given as 0.5 ns
  (``CLOCK_ENGINE_DELAY``) missed that aim at the slow corner
  (``0.985  0.02 MISSED``, ``clock report FAIL in slow``).
* ``scan-top-eco``, ``bist-netlist-eco`` and ``xcheck-eco`` run their
  negative cases every time, and each failed as expected on the ECO: the
  cut, shortened and unlatched chains, the resets pulsed in shift, the two
  wrong BIST expectations, and the patched RTL without the reset of
  ``s_axil_bvalid`` or of ``tx_valid``. The tracer held to a 1% balance
  stopped on the ECO's netlist with ``ERROR: chain lengths 1552 to 1569
  differ by 1.10%, more than 1%``.
* ``ir-report-eco`` with the top's sign-off powers taken eight times
  ended ``ir report FAIL in top func``, with Via1 of VSS at 169% of its
  limit.
* ``handoff-eco`` on a GDS whose engine cell was emptied stopped at the
  GDS check with ``4 engines, 0 shapes in the engine itself, 0 cells below
  it``.
* ``engine-model-check-eco`` on a missing sign-off export and
  ``design-figures-eco`` on a missing database stopped with exit 2.
* ``flow/checks.sh signoff`` was run with ``make`` and ``signoff``
  replaced by short scripts, one of which failed ``make scan-top-eco``. The
  failure in the background was counted (``FAIL scan_eco``, ``24 passed,
  1 failed``, exit 1), and the scripts' log showed the engine's sign-off
  ending before the top's started, and the ECO's starting after the top's
  ended.

make signoff
------------

``make signoff`` now also rebuilds the ECO on the rebuilt top, writes its
views, runs its whole sign-off and every check above on it, 25 steps in
all. Steps that do not depend on each other run side by side:

===== ================================================================ =====================================================
phase steps                                                            beside it
===== ================================================================ =====================================================
1     engine layout                                                    none
2     engine sign-off                                                  top layout, hand-off views, ECO layout and views,
                                                                       scan, BIST and four-state checks of both tops
3     top sign-off                                                     none
4     ECO sign-off                                                     release 1.1's engine model, flat timing, clock,
                                                                       IR and figures
5     ECO's IR report                                                  the ECO's engine model, flat timing, clock and
                                                                       figures
===== ================================================================ =====================================================

From the step times of the release run and of the runs above, phase 1
takes 158 s, phase 2 the engine's sign-off of 3,170 s, phase 3 1,207 s,
phase 4 the ECO's sign-off of 1,152 s and phase 5 the ECO's IR report of
538 s. We expect
the whole run to take about 105 minutes, and up to 115 where the steps
side by side slow each other. Release 1.1's own IR report took 1,648 s
one run after the other, and side by side it ends within the ECO's
sign-off. Sampled every 15 s, the machine's memory in use peaked at 7.8 GB
during the ECO's sign-off, and one IR run takes under 1 GB.

CI
--

CI also runs ``make eco-sources`` and the ECO's function checks
(``lock,design,bench,coverage,mutants``). A fresh clone with the locked
limits beside it, run as ``.ci/run`` with an empty ``HOME`` and a bare
``PATH``, passed with ``12 passed, 0 failed`` in 1,026 s. The ECO's
function checks took 285 s of that.

What was not run
----------------

A whole ``make signoff`` from a clean checkout with the ECO's steps was
not run. The schedule was exercised only with short scripts in place of
the tools, and the expected time is the sum above. The ECO's sign-off has
no ``record`` row in ``runs/signoff.csv``, so it does not yet end SIGNOFF
PASS.

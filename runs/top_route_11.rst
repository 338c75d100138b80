top_route_11
============

``top_route_11`` is the top of release 1.3, laid out anew from the RTL
with the step count, on the engine ``engine_route_3``, with the engine pin
budgets in its layout constraints, the pin list, the spare cells, the
engines' own reset branch, and the clock trim, scan and repair of release
1.1 (``doc/plan.rst``, Release 1.3). Twelve trial runs in the working build and in the release run
led to it, each to GDS in four to eight minutes at six threads. The trials
are judged by the clock report and flat timing on the flow's own
extraction and, from trial 9, by sign-off's ``--only
slack,electrical,clocks``.

Trials
------

===== ============================================ =========================================
trial change                                       result and cause
===== ============================================ =========================================
1     engine pin bounds in the layout constraints, the tree builder clocked the four engines
      from the floorplan on                        0.385 to 0.701 ns (release 1.2: 0.741 to
                                                   0.753 ns); clock report: 128 pins missed
2     bounds taken off while the tree is built     engines at 0.574 to 0.610 ns; 134 misses:
      (``flow/top/pre_cts.tcl``)                   core inputs' floor read from a fast arrival
                                                   that a two-corner session mixes with slow
                                                   delays, scan pins from the south edge, unread
                                                   header bits listed as untimed
3     floor from the block's fast latency, scan    31 core inputs 0.014 to 0.086 ns short: hold
      rows 5.5 ns (12/21 ns in shift), unread      buffers ahead of the core inputs
      inputs allowed untimed
4     floor opened by the inputs' hold lead        clock report passed in all modes and corners;
                                                   the top's placement check found 516
                                                   unconstrained ends behind output bounds set
                                                   from the engine pin, which cut the clocked
                                                   paths
5     output bounds through the pin                placement check passed; core outputs 0.056 to
                                                   0.068 ns inside 3.4 ns, so the core rows rose
                                                   to 3.5 ns (DR-55)
6     pin list and spare cells                     the clock trim found no trunk: spare flops
                                                   hung on the engines' leaves
7     leaves of the top's own tree only            flat setup +0.491 ns, crossbar output
                                                   registers, because the repair stops at zero
8     repair aims at 0.65 ns of setup, bounds      flat +0.896 / +0.048 ns; spare flops on leaves
      raised by it                                 above the clock gates, 0.7 ns early
9     leaves of registers alone                    sign-off: setup +0.540 ns, ``rst_n`` into the
                                                   core reset's first stage across 1.25 mm with
                                                   two repeaters; clock slew 192 ps at 21 spare
                                                   flops
10    first stages beside their ports, a buffer    sign-off +0.692 / +0.077 ns, clocks passed;
      for each far spare flop                      clock report: top 0.141 ns after the block
                                                   (trim estimate 0.084 ns), flat hold +0.036 ns
11    the trim aims at -0.04 ns and takes up to    sign-off +0.747 / +0.047 ns: hold of the scan
      eight steps; engine of trial 10              shift into a spare flop on a branch of its
                                                   own; flat +0.923 / +0.047 ns, clock report
                                                   passed
12    hold margin 0.07 ns                          sign-off +0.715 / +0.068 ns; in the release
                                                   run sign-off's ``crossings`` found the core
                                                   reset's first stage feeding a lockup latch,
                                                   and its extraction gave the engines 1.587 ns
                                                   of clock tree delay, the top 0.060 ns late
                                                   and ``core_step`` 0.094 ns inside its budget
13    no clock-net group of the stitch ends on a   ``top_route_11``
      first stage; constants from sign-off's
      extraction (1.59 ns, trim aim -0.16 ns,
      hand-off 2.24 / 0.94 ns); reserve 0.25 ns
===== ============================================ =========================================

Trials 1 and 2 show that the bounds must stand aside while the clock tree
is built. With the view's check at each engine input taken off and the
pins made path ends, the tree builder no longer balanced the engines
against each other, and the top came out 0.21 ns after them.

The clock trim measures the top against the engines with placement
parasitics. The flow's own extraction put the top's registers 0.02 to
0.07 ns later than the trim had left them (trials 8 to 10), and sign-off's
extraction of trial 12 another 0.1 ns, with the engines' clock tree delay
at 1.587 ns where the flow's extraction had given 1.51 ns. The figures of
``flow/top/config.mk`` are therefore read from sign-off's extraction, which
the clock report uses once sign-off has run: ``TOP_ENGINE_CLOCK_NS`` 1.59 ns,
``TOP_ENGINE_CLOCK_FAST_NS`` 0.65 ns, the hand-off latency 2.24 and
0.94 ns, and ``TOP_CLOCK_TRIM_AIM_NS`` -0.16 ns. The clock report run on the
flow's own extraction alone fails these aims, and the release's reports
run after sign-off.

Final
-----

The release run built ``top_route_11`` in a clean checkout, equal to the
working build byte for byte (netlist ``63260dd307a5``, DEF
``a87a4b5deb02``), and ``signoff run --release`` passed on it
(``runs/release_1_3.rst``):

.. code-block:: text

   figures: ... cell_area_um2=2.7264e+05 ... power_mw=129.05 ... setup_slack_ns=0.81685 hold_slack_ns=0.075767
   SIGNOFF PASS tororo_smc: 32 passed; not applicable: frozen, faults

The clock report on sign-off's extraction meets every aim: the top's
registers 0.035 ns before the block's mean at the slow corner and 0.019 ns
at the fast one, ``cfg_clk`` 0.062 and 0.022 ns from ``clk``, the block
latency 2.247 and 0.946 ns against the 2.24 and 0.94 ns handed off, and the
engines' clock tree delay within 0.003 ns of 1.59 ns. Every engine pin but
44 lies 0.10 ns or more inside its budget in all three modes, and no input
arrives before the mean at the fast corner. The 44 are 43 core inputs,
0.021 to 0.080 ns inside 3.5 ns, and ``u_engine0/scan_in[2]``, 0.088 ns
inside 5.5 ns: the layout's floor for engine inputs, set from the hand-off
latency at the fast corner, put hold buffers ahead of the core inputs (231
hold buffers on input ports). That stays open (``signoff/pending``). The
engines' ``rst_n`` pins take 1.10 ns on their own branch against 2.0 ns.

================================= =============== ===============
figure                            top_route_10    top_route_11
================================= =============== ===============
setup slack, sign-off (ns)        +0.644          +0.817
hold slack, sign-off (ns)         +0.089          +0.076
flat setup / hold (ns)            +0.634 / +0.045 +0.777 / +0.038
cell area (um2)                   250,538         272,641
placed cells                      14,229          15,331
hold buffers                      320             298
block power, workload (mW)        123.19          129.05
scan chains (flops)               1,552 to 1,555  1,616 to 1,617
DRC after detailed routing        0               0
================================= =============== ===============

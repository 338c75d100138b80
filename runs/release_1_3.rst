Release 1.3
===========

Release 1.3 is the next base of both levels, laid out anew from the RTL
with the step count in it, spare cells and one budget for every engine
pin, on release 1.2's footprint (``doc/plan.rst``, Release 1.3). Its
release was run twice, each time in a clean checkout with the locked
limits beside it. The first run, of commit ``18c2a44`` with the engine
``engine_route_3`` and the top ``top_route_11``, signed both levels off
but left flat hold and 44 engine pins short of their targets, and is kept
below as it ran. Both levels then took a timing ECO in their fill stage
(``runs/timing_eco.rst``), and the second run, of commit ``bc9e397`` with
``engine_route_3`` and ``top_route_13`` each with its ECO, is the release.

The second release run
----------------------

Commit ``bc9e397`` was cloned into an empty folder beside the locked
limits, and ``make signoff`` ran there with an empty ``build/``. It ended
after 60 minutes with ``16 passed, 0 failed``:

==================== ========= ========================================================
step                 time (s)  result
==================== ========= ========================================================
engine_layout        131       passed; final netlist ``6ae401124a6b``, DEF
                               ``8005f6867717``, equal to the working build's
engine_layout_checks 4         passed
top_layout           503       passed; netlist ``02d421a2dfb9`` and DEF
                               ``556a807877c4``, equal to the working build's
top_layout_checks    7         passed: pins, placement check, spare and moved-pin
                               negative cases, floorplan check with chains of 1,616
                               and 1,617
handoff              15        passed
scan_engine          4         passed
scan_top             12        passed: every chain shifted intact
bist_netlist         58        passed: 16 of 16 memories
xcheck               1         passed
engine_signoff       2096      SIGNOFF PASS
top_signoff          812       SIGNOFF PASS
engine_model         234       passed; largest error 0.047 ns
flat_timing          26        passed; setup +0.656 ns, hold +0.064 ns
clock_report         22        passed; every engine pin 0.110 ns or more inside its
                               budget, no input before the mean at the fast corner
design_figures       3         passed
ir_report            557       passed; levels added 0.45% and 0.35% at 1.25 times,
                               62.8% of the density limit at worst
==================== ========= ========================================================

``signoff run --release`` then passed in the same checkout on both levels,
each into a folder of its own, the top's ``levels`` check reading the
make run's passing engine run:

.. code-block:: text

   signoff 1.6d: smc_engine, --release (492 s)
   PASS  record       21 of 21 items passed, 0 s
   figures: ... cell_area_um2=2.8675e+05 ... power_mw=29.656 ... setup_slack_ns=0.71365 hold_slack_ns=0.084784
   SIGNOFF PASS smc_engine: 31 passed; not applicable: frozen, levels, faults

   signoff 1.6d: tororo_smc, --release (914 s)
   PASS  record       21 of 21 items passed, 0 s
   figures: ... cell_area_um2=2.732e+05 ... power_mw=129.13 ... setup_slack_ns=0.65637 hold_slack_ns=0.063827
   SIGNOFF PASS tororo_smc: 32 passed; not applicable: frozen, faults

``--release`` and ``--record`` cannot be given together, so the figures
of ``runs/signoff.csv`` were written afterwards by ``--record`` runs of
the checks that make them (bench, size, placement, routing, power, slack,
exceptions, and levels at the top) in the working build, whose layouts are
the release's byte for byte.

The first release run
---------------------

The make run
~~~~~~~~~~~~

Commit ``18c2a44`` was cloned into an empty folder and ``make signoff`` was
run there with an empty ``build/``. It ended after 75 minutes with ``12
passed, 4 failed``:

==================== ========= ========================================================
step                 time (s)  result
==================== ========= ========================================================
engine_layout        141       passed; final netlist ``3cfec4e7b318``, equal to the
                               working build's
engine_layout_checks 4         passed: pins of the layout and of the abstract, the
                               spare check's negative case
top_layout           389       passed; netlist and DEF equal to the working build's
top_layout_checks    8         passed: pins, placement check, spare and moved-pin
                               negative cases, floorplan check with chains of 655
handoff              18        passed
scan_engine          3         passed
scan_top             11        passed
bist_netlist         47        passed
xcheck               0         passed
engine_signoff       2,603     30 passed; ``record`` failed: ``runs/signoff.csv``
                               held release 1.2's cell area, power and wire length
top_signoff          1,098     29 passed; ``record`` failed as the engine's did,
                               ``levels`` because the engine's run had failed, and
                               ``crossings``: the core reset's first stage fed a
                               lockup latch beside its second stage
engine_model         305       passed
flat_timing          34        failed: hold +0.038 ns at the fast corner against
                               +0.04 ns, inside the engines
clock_report         33        failed: the engines' clock tree delay read 0.077 ns
                               over the layout's figure, and ``u_engine3/core_step``
                               0.094 ns inside its budget
design_figures       2         passed
ir_report            686       passed
==================== ========= ========================================================

The two faults of the top and their fixes:

* The reset synchronizers' first stages move beside their port buffers
  after global placement (``flow/top/reset_sync.tcl``). The stitch then put
  the core reset's first stage last in its group of one clock net, where a
  lockup latch follows, and sign-off's ``crossings`` fails a first stage
  that feeds anything but its second stage. Commit ``34134f8`` moves such a
  flop away from the end of its group.
* The top's clock constants had been read with the flow's own extraction.
  Sign-off's extraction gives the engines a clock tree delay of 1.587 ns
  against 1.51 ns and puts the top's registers 0.18 ns later against them
  than the trim's placement estimate. Commits ``916c793`` and ``2e3e564``
  take the engines' delay (1.59 ns), the hand-off latency (2.24 and 0.94 ns)
  and an aim 0.16 ns early for the trim from that run, and raise the
  engine pin reserve of the layout constraints to 0.25 ns.

The flat hold miss lies inside each engine, on the scan shift between two
spare clusters, and stays open (``signoff/pending``, below).

The second part
~~~~~~~~~~~~~~~

In the same checkout, after ``git pull``:

In the same checkout, after ``git pull`` to the commits named below (which
change the top's scripts, the top's views, the record of figures and
documents, not the engine), the top's steps of ``make signoff`` were run
again by the same make targets, and the engine's and top's sign-off with
``--release``:

===================================== ========= ===========================================
step                                  time (s)  result
===================================== ========= ===========================================
engine, ``signoff --record`` on the   344       the engine's figures written to
checks that make the figures                    ``runs/signoff.csv`` (commit ``f137846``)
engine, ``signoff run --release``     ~1,140    SIGNOFF PASS, 31 passed, release bars met
top layout at ``2e3e564``             294       passed; netlist ``63260dd307a5`` and DEF
                                                ``a87a4b5deb02``, equal to the working build's
top layout checks, hand-off, scan     86        passed
shift, memory BIST, four-state check
top, ``signoff --record`` with the    ~360      the top's figures written (commit
engine's passing run (``levels``)               ``92896aa``)
top, ``signoff run --release``        ~980      SIGNOFF PASS, 32 passed, release bars met
engine model check                    262       passed
flat timing                           27        failed: hold +0.038 ns at the fast corner
                                                against +0.04 ns, inside the engines
clock report                          30        failed: 43 core inputs and one ``scan_in``
                                                of the engines less than 0.10 ns inside
                                                their budgets; every aim met
design figures                        2         passed
IR and current density                577       passed
===================================== ========= ===========================================

The engine's ``--release`` run was copied to ``build/signoff/smc_engine``,
where the top's ``levels`` check reads it, after the make run's own engine
run (failed on ``record`` alone) was set aside. The top's ``--release`` run
is the top's whole sign-off of this release; no separate run without
``--release`` was made after the fix.

Sign-off figures
~~~~~~~~~~~~~~~~

.. code-block:: text

   signoff 1.6d: smc_engine, --release
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=29.656 ... setup_slack_ns=0.71365 hold_slack_ns=0.037909
   SIGNOFF PASS smc_engine: 31 passed; not applicable: frozen, levels, faults

   signoff 1.6d: tororo_smc, --release
   PASS  power        3 of 3 items passed, 282 s
           note: each smc_engine counts with the 29.66 mW of its own run
   PASS  record       21 of 21 items passed, 0 s
   figures: ... cell_area_um2=2.7264e+05 ... power_mw=129.05 ... setup_slack_ns=0.81685 hold_slack_ns=0.075767
   SIGNOFF PASS tororo_smc: 32 passed; not applicable: frozen, faults

The engine's ``rtl`` check notes that 8 of 8,617 compare points (flit bit
70 of the expansion queue's entries) rest on 20,000 random cycles, not a
full proof, as in earlier releases.

Release 1.2 against 1.3
-----------------------

================================== ====================== ============================ ======================
figure                             release 1.2            release 1.3                  target
================================== ====================== ============================ ======================
engine sign-off setup / hold (ns)  +0.628 / +0.038        +0.714 / +0.085              +0.578 / +0.03
top sign-off setup / hold (ns)     +0.617 / +0.102        +0.656 / +0.064              +0.567 / +0.05
flat setup / hold (ns)             +0.612 / +0.045        +0.656 / +0.064              +0.562 / +0.04
engine pins against their budgets  15 input groups and    every pin 0.110 ns or more   0.10 ns inside
                                   tx_valid miss          inside
one clock reference slow / fast;   0.047 / 0.022; 0.035   0.020 / 0.008; 0.050         0.10 / 0.07; 0.10
cfg_clk vs clk (ns)
block latency clk slow / fast (ns) 2.245 / 0.939          2.243 / 0.929                hand-off figure
spare cells                        none                   engine 714, top 684          every logic cell
                                                                                       within 100 um
pins, order, outline               as released            equal to release 1.2's lists equal
top scan chains                    1,552 to 1,569         1,616 to 1,617               within 10%
IR at 1.25x, levels added; density 0.46% / 0.34%; 60.2%   0.45% / 0.35%; 62.8%         2%; 70%
block power, workload (mW)         123.32                 129.13                       129.5
coverage, mutants                  99.7 / 99.6%, 100%     99.7 / 99.6%, 100%           90%, the bars
================================== ====================== ============================ ======================

Release 1.3's figures are those of the second release run. Release 1.2's
are those of ``top_step_count_2`` on ``engine_route_2``
(``runs/release_1_2.rst``).

What stays open
---------------

``signoff/pending`` is empty. The first release run left two of the
project's own checks short, flat hold (+0.038 ns against +0.04 ns) and 44
engine pins under the clock report's 0.10 ns; the second meets both
(``runs/timing_eco.rst``). The kit's extra DRC rules (``make
top-extra-drc``) and the stricter antenna deck were not run on release
1.3. The commits after ``bc9e397`` change documents and records only.

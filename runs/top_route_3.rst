Top with the wider west margin, on the second routed engine
===========================================================

This run carries the fixes of run ``top_route_2`` and a change of the grid,
on the abstract of the second routed engine (pointer banks six sites apart,
1,164.96 x 880.74 um, clock tree delay 1.47 to 1.76 ns at the slow corner).
It was made with ``make top-refloorplan top-final`` at six threads.

Changes
-------

* The scan stitch no longer ends a chain on a reset synchronizer's first
  stage. Chain 7 now ends on ``u_cfg_reset.second_stage``, which may feed
  other logic, and the crossing check passes.
* The west margin is 40.32 um instead of 20.16, and a second east riser
  pair runs south of the channel to 4 um from the east edge, with the
  channel bars run on to meet it. The reasons and the hand figures are in
  the top floorplan document (IR drop). The east engines moved with the west
  ones to the next strap position, 136.92 um from the east edge, so the
  spine keeps 384.84 um.

The grid change came from the placed IR estimate (``make top-ir``) at the
engine power that the bench's sustained run gives (19.53 mW, from the IR
report run). With the 20.16 um margin the west engines were the worst:

.. code-block:: text

   VDD  u_engine0 13.1 mV  u_engine2 12.6 mV  u_engine1 10.5 mV  u_engine3 10.0 mV
   VSS  u_engine2 14.9 mV  u_engine0 14.4 mV  u_engine3 11.4 mV  u_engine1 10.8 mV

The west risers were 6.26 um wide against 22.72 um in the east. Three west
margins were placed and estimated on the first routed engine, 40.32 um
(10.8 and 12.0 mV), 44.16 um (10.7 and 11.9 mV) and 48.00 um (10.5 and
15.2 mV, the north-east riser too narrow), and 40.32 um was kept.

Results
-------

================================ ===================== ======================
figure                           ``top_route_2``       ``top_route_3``
================================ ===================== ======================
worst IR estimate, 19.53 mW      13.1 / 14.9 mV (on    10.7 / 12.0 mV
per engine, VDD / VSS            its grid, first
                                 routed engine)
worst IR estimate, 32 mW         not run               17.2 / 19.1 mV
clock buffers                    596                   534
WNS, hold at the tree            +0.667, +0.052 ns     +0.536, +0.050 ns
WNS, hold at global route        +0.431, +0.077 ns     +0.483, +0.072 ns
detailed route violations        0                     0
top cell area                    257,655 um2           260,400 um2
sign-off setup, hold             +0.308, +0.027 ns     +0.298, +0.013 ns
sign-off clock latency, skew     2.26, 0.219 ns        2.62, 0.247 ns
================================ ===================== ======================

The floorplan check passes (``make top-check``): 2,355 top flops in
segments of 295 and 294, spine 384.84 um, channel 37.80 um. Global routing
reports 4,346 gcell edges over the adjusted capacity by 5,355 tracks, all
with free tracks, against 1,679 and 1,941 in ``top_route_2``. The two are not
alike: in ``top_route_2`` the router had moved to routing its upper layers
off the track grid, which raises their capacity (Metal4 302,112 against
252,168 here), and this run did not need that. No edge is short of
physical tracks, and detailed routing was clean in 26 s.

The worst setup path is again the crossbar's arbiter
(``g_input[1].u_input.count[0]`` to ``g_output[3].u_output.out_flit[9]``,
+0.298 ns). The worst hold is +0.013 ns, in shift at the fast corner.

Sign-off timing (``--only
slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics``)
passed all eight checks, and the layout checks (``--only
size,structure,placement,crossings,grid,antenna,macros,routing``) passed
structure with 65 listed latches, crossings, placement, grid, antenna and
macros.

Sign-off's antenna check cannot see the engine's pins, so the final GDS was
also run through a stricter copy of the kit's antenna deck, which does not
count a driver that only a higher metal joins. It found no marker in 17
minutes, with the 1,957 diodes beside the engines' pins and loads in place.
No run without the diodes was made.

Whole sign-off run
------------------

``signoff run signoff/tororo_smc.toml`` ran once on this database after the
engine's whole run had finished, with the kit's main DRC rules only and
twice the tools' time (64 minutes). It ended ``SIGNOFF FAIL``: 26 checks
passed, five failed.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      0 of 24 items passed
   FAIL  drc          3 of 5 items passed
   ERROR lvs          10 of 11 items passed
   FAIL  levels       0 of 1 items passed
   ERROR record       0 of 1 items passed
   figures: setup_slack_ns=0.29841 hold_slack_ns=0.013367 power_mw=86.377

Sign-off's IR check counts each engine with the 19.33 mW of its own run and
the top's cells with the workload's activity (86.4 mW in all), fed at the
ten taps: 1.13 mV on VDD and 3.68 mV on VSS (0.31%), against the 12 mV
share. Our placed estimate of the same grid gives 10.7 and 12.0 mV at
nearly the same engine power. The two differ in the top's own power (0.25
toggles per cycle against the workload) and in how the taps are modelled
(20 um points against 24 um squares), and which of these makes the
difference was not found. The verdict is sign-off's.

The misses, each with its row in ``signoff/pending``:

* gatesim: every run from a random start stops at 4 ns on the engine's
  assertion ``ingest_no_overflow`` (``rtl/smc_ingest.sv``), because the
  top's reset synchronizer starts at random and the engine can see its reset
  released before any reset has acted. This belongs to the RTL.
* drc: 12,288 ``metal1_pin_Offgrid`` markers, every one inside the kit's
  SRAM cells in the engines, which the engine's own run takes as the kit's
  black boxes, and 16 ``topmetal1_pin_Offgrid`` markers on the south taps,
  which stood 1 nm off the grid at a third of the die width.
  ``bars.tcl`` now snaps the taps to the grid; a floorplan with the fix puts
  them at 964.000 and 1,928.000 um, but no routed database has it yet.
* lvs and levels: the engine's sign-off folder was emptied by the engine's
  own later runs while the top's run looked for it, and before that its
  report said FAIL on its record check alone.
* record: ``runs/signoff.csv`` has no row for the top yet.

Top placement on the depth-12 engine
====================================

This run placed the top on the abstract of run ``engine_place_2`` (engine at
merge depth 12, 1,164.96 x 880.74 um) with the top's own synthesis and
constraints of commit ``dc3483c``: ``make synth-top``, ``make
top-refloorplan``, then ``make top-check top-report top-picture``, at four
threads. Figures are at the slow corner with ideal clocks, the engines timed
by their slow view.

Floorplan
---------

The larger engine grew the die to 2,892.00 x 1,927.80 um. The first
floorplan on this abstract failed the floorplan check:

.. code-block:: text

   floorplan: MISS engine strap grids are offset: 35040 35400 on a 37.8 um lattice

The east engines had been snapped to the 0.48 um site grid after they were
moved onto the west engines' strap lattice, which left their TopMetal1
straps 0.36 um off it. The engine's edge pins are on horizontal layers, so
the east engines need only the manufacturing grid, and
``flow/top/floorplan.tcl`` now snaps them to that:

.. code-block:: text

   [INFO FLW-0902] east engines at x 1569.96 um, 157.08 um in from the east edge, strap misalignment 0.000 um
   floorplan: die 2892.00 x 1927.80 um
   floorplan: channel 37.80 um, spine 384.84 um
   floorplan: chains 295 295 295 294 294 294 294 294
   floorplan: top passes

The east setback is 157 um rather than the plan's 135 um, because the
engines move by whole strap pitches.

Timing and congestion
---------------------

============================= ============== =================
figure                        at placement   after global route
============================= ============== =================
slow setup WNS                +0.158 ns      -0.315 ns
slow setup TNS                0              -2.407 ns
============================= ============== =================

The engines' ``core_axon_ready`` pins, which failed in ``top_place_3``, now
pass: the engine's new view asks less of them. After global routing the
worst paths run inside the crossbar, from an input buffer's count through
the output arbiter to the 96-bit output register:

.. code-block:: text

   Startpoint: u_xbar.g_input[5].u_input.count[0]$_DFF_P_
   Endpoint: u_xbar.g_output[3].u_output.out_flit[78]$_DFF_P_
                                    -0.315   slack (VIOLATED)

The grant of each arbiter selects 96 bits through weak placement buffers;
the timing repair after the clock tree sizes them, and the arbiter's request
can be registered if that is not enough. Global routing left 2,667 gcell
edges over the adjusted capacity by 3,180 tracks, all with free physical
tracks. The worst path is within the 5% of the period that this stage
allows (-0.375 ns).

Not checked in this run: the clock tree, hold, routing, sign-off and the IR
drop of the top's grid, which ``top_place_3`` estimated at 22.5 mV on VDD
against the top's 12 mV share.

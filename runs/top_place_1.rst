Top placement on the engine's abstract
======================================

The top was placed on the engine's placed abstract (1,119.84 x 846.72 um,
with its slow and fast timing views) from ``make engine-abstract``. The
netlist is the top's RTL at commit ba4b752, synthesized at the slow corner
with ``smc_engine`` as a black box: 8,927 cells and 2,328 flops. The
project's constraints did not exist yet, so the run used a scratch file with
the specification's clocks (``clk`` 7.5 ns, ``cfg_clk`` divided by two at the
divider's clock gate), 0.225 ns setup uncertainty, the port budgets (core
3.0, mesh 3.4, barrier 4.1, AXI4-Lite 7.5 of 15 on ``cfg_clk``, others
3.75 ns), 5% derates, and false paths from ``rst_n``, ``cfg_rst_n``,
``test_mode`` and ``scan_en``. Figures are at placement, with ideal clocks,
at the slow corner. ``make top-place``, ``make top-report`` and
``make top-check`` ran at four threads, and took about a minute together.

Floorplan
---------

The die came out at 2,789.76 x 1,859.76 um. The east engines moved from the
nominal 135 um setback to 137.76 um to keep the strap lattice, and the
spine is 392.16 um between the engines:

.. code-block:: text

   [INFO FLW-0902] east engines at x 1532.16 um, 137.76 um in from the east edge, strap misalignment 0.000 um
   [INFO FLW-0906] spine 391.20 um wide, 448 rows
   [INFO FLW-0910] 276 rows in four port buffer islands
   [INFO FLW-0922] 276 strap ends joined to the bars, 135 of them by Metal5 jumpers

Both supply nets pass ``check_power_grid``. The placed top has 11,387 cells
with 226,228 um2 of cell area, 33% of its rows.

Timing
------

The worst paths end inside the engines, at ``core_axon_ready``:

.. code-block:: text

   u_engine3/core_axon_ready (smc_engine)    2.892    3.184   -0.292 (VIOLATED)
   u_engine1/core_axon_ready (smc_engine)    2.891    3.183   -0.292 (VIOLATED)
   u_engine0/core_axon_ready (smc_engine)    2.893    3.140   -0.247 (VIOLATED)

The engine's slow view asks for 4.375 ns of setup at this pin, and the
specification's 3.0 ns input budget, the uncertainty and the derates leave
4.2 ns. The top adds 0.14 to 0.18 ns (the port buffer in its island and its
wire). The top's own paths meet timing with 0.951 ns to spare, on the
crossbar's output registers. The paths from the engines' ``tx_`` outputs to
the crossbar have more than 4 ns, and those into the engines' crossbar
inputs more than 2.7 ns.

The placement density was tried at three values on the same floorplan:

=========== ======== ======== ================= ================= =============
density     WNS      TNS      global-route WNS  tracks over       wire (um)
=========== ======== ======== ================= ================= =============
0.35        -0.289   -1.069   -0.534            3,246             1,948,381
0.45        -0.292   -1.078   -0.261            2,115             1,676,020
0.55        -0.292   -1.079   -0.261            2,605             1,708,672
=========== ======== ======== ================= ================= =============

0.45 was kept. The wire length is the placer's estimate. The 0.45 run was
repeated after the other two and gave the same figures.

Congestion
----------

.. code-block:: text

   [INFO GRT-9010] 1722 gcell edges exceed the adjusted capacity by 2115 tracks; all have free tracks.

No gcell edge is over its physical tracks, so the run table gives 0, with
the tracks over the adjusted capacity in brackets. Of the tracks over the adjusted
capacity, 1,816 are vertical ones in the north spine, from the channel up to
about 300 um above it, and 259 in the south spine. 964 nets cross the
channel line and 448 the middle of the north spine. The crossbar settles
around the channel, where its six ports meet.

Checks
------

``make top-check`` passed:

.. code-block:: text

   floorplan: die 2789.76 x 1859.76 um
   floorplan: channel 37.80 um, spine 392.16 um
   floorplan: top segments 291 291 290 290 290 290 290 290, 2322 of 2322 scan flops
   floorplan: chains 1363 1363 1362 1362 1362 1362 1362 1362
   floorplan: top passes

The same check on a copy of an earlier placement in which engine 1 was
turned to R0 and engine 3 moved 4.8 um west failed with seven misses, among
them:

.. code-block:: text

   floorplan: MISS u_engine1 is R0, not MY
   floorplan: MISS north and south engines do not share their x
   floorplan: MISS engine strap grids are offset: 13080 36720 8280 on a 37.8 um lattice
   floorplan: MISS u_engine1 lies in the keep-out

Not checked
-----------

Timing rests on the engine's abstract and on scratch constraints, so the
figures are estimates. Hold, the clock tree and the fast corner were not
looked at. The top's IR drop was estimated by hand in the top floorplan
document and not run, and that estimate misses the top's share in the
channel.

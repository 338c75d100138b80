Spare cells in both levels
==========================

Runs ``engine_spares_1`` and ``top_spares_1`` lay out both levels with the
spare cells of release 1.3 (engine floorplan and top floorplan documents,
Spare cells). They took the netlists of the RTL freeze at ``763146d``
(engine 10,044 cells, top 8,898) and the layout scripts of ``db5a976``.
``make engine-final engine-abstract`` ran with ``ENGINE_PLACE_THREADS=4``
and ``make top-final`` with ``TOP_THREADS=4``, in 2 and 3 minutes. For the
before column below, ``763146d`` itself was laid out from the same netlists
in the same way.

Spares
------

.. code-block:: text

   spares: 51 clusters with flops, 0 with gates only, 714 cells, 12215 um2
   spares: 13999 logic cells, the farthest 89.8 um from a cluster (_12227_)
   spares: 42 clusters with flops, 8 with gates only, 684 cells, 10959 um2
   spares: 12676 logic cells, the farthest 88.7 um from a cluster (_08102_)

=============================== ==================== ====================
figure                          engine               top
=============================== ==================== ====================
clusters                        51                   42 with flops, 8
                                                     gates only
spare cells                     714                  684
spare flops                     102                  84
spare area                      12,215 um2           10,959 um2
against the logic cells         5.1% of 13,999       5.4% of 12,676
against their area              4.5% of 271,109 um2  4.5% of 245,167 um2
farthest logic cell             89.8 um              88.7 um
=============================== ==================== ====================

The plan expected 3% to 5% of the cells and about 3% of the area. The
engine is higher, because the tiles beside the fan-out banks and above the
pointer row hold rows but hardly any cells, and still get their clusters.
The farthest cells sit near a tile's corner, at about half the tile's
diagonal (89.8 um in the engine, 89.3 um in the spine).

Before and after
----------------

======================================== =============== ===============
figure                                   before          after
======================================== =============== ===============
engine logic cell area (um2)             269,564         271,109
engine utilization, placed, no spares    0.5325          0.5327
engine chains (flops)                    629 to 630      655
engine setup WNS, final, slow (ns)       +0.545          +0.518
engine hold WNS, final, worse corner     +0.029          +0.077
engine clock latency (ns)                1.40 to 1.50    1.70 to 1.83
engine clock buffers                     949             920
engine DRC after detailed routing        0               0
top logic cells                          12,433          12,676
top segments (flops)                     296 to 297      306 to 307
top chains (flops)                       1,554 to 1,557  1,616 to 1,617
top lockup latches                       58              54
top setup WNS at global route (ns)       +0.244          +0.225
top hold WNS at global route (ns)        +0.050          +0.062
top registers after the engines' mean    +0.006          +0.019
top DRC after detailed routing           0               0
======================================== =============== ===============

At placement the engine's worst slack fell from +0.085 to -0.340 ns, on
``scan_en`` into the pin channel's registers. The enable now also reaches
102 spare flops, some of them in corners that held no register before. The
repair behind the tree closes it as before.

The engine's clock tree
-----------------------

The tree builder gave the engine a latency 0.3 ns longer. That does not
come from the spare flops' own places: a trial with clusters of gates
alone (no spare flop, 2,549 sinks as before) gave 1.79 to 1.91 ns, with
665 clock buffers against 949. The tree builder reacts that strongly to a
changed placement. The clock report (``make clock-report``) on both runs:

=================================================== ====== ===== ===========
aim at the slow corner (bound, ns)                  before after after, 1.79
=================================================== ====== ===== ===========
top against block, clk (0.10)                       0.106  0.210 0.027
cfg_clk block mean against clk (0.10)               0.092  0.258 0.018
clk block mean against release 1.0 (0.10)           0.151  0.061 0.124
engine clock tree delay against the layout's (0.02) 0.069  0.295 0.005
=================================================== ====== ===== ===========

Both runs miss, since ``TOP_ENGINE_CLOCK_NS`` (1.49) was read from an
earlier engine and every new engine layout changes it. The last column is
the top laid out again with ``TOP_ENGINE_CLOCK_NS = 1.79``, the engine's
delay in this run. Every aim is then met but the block's latency against
release 1.0, at 2.394 against 2.270 ns, and the fast corner meets all of
its aims. The setting stays at 1.49 here. It has to be read again from the
release's own engine layout, whose pins also change.

Checks
------

.. code-block:: text

   floorplan: utilization 0.5327 (cells 255605 um2, macros 285338 um2, core 1163.04 x 873.18 um), spares 12215 um2 more
   floorplan: chains 655 655 655 655, 2620 of 2620 scan flops
   floorplan: chains 1617 1617 1617 1617 1617 1617 1616 1616
   SCAN chain 0: length 1617, 1681 bits returned after 1617 cycles, PASS

============================================ ================================
check                                        result
============================================ ================================
engine floorplan check                       pass
top floorplan check, engine chains of 655    pass
spare check, placed and final, both levels   pass
spare check in ``make engine-ci``            pass, 92.0 um at global placement
spare check on the broken copies             fails as it must
``make scan-engine``, ``make scan-top``      pass, negative cases fail
``make equivalence-engine``                  equivalent
``make engine-ci``, then the scan proof      pass, equivalent
sign-off placement, structure, routing       pass on both levels
sign-off equiv, electrical, clocks           pass on the engine
sign-off rebuilt, engine                     inventory equal, LEF and
                                             Liberty differ
============================================ ================================

The scan proof is ``make equivalence-engine-scan`` on the database of
``make engine-ci``, as CI runs it. The broken copies come from ``make
engine-spares-negative`` and ``make top-spares-negative``.

The negative case removed the cluster nearest the middle of the core and
damaged the next one (``tests/cases/spares_faults.tcl``):

.. code-block:: text

   faults: cluster e25 removed, cluster e34 damaged
   spares: MISS spare_e34_inv_1 drives spare_e34_fault
   spares: MISS spare_e34_nand2_1 is not dont_touch
   spares: MISS spare_e34_flop_1 is dont_touch, which stops the tree builder
   spares: MISS cluster e34 has 0 of sg13g2_xor2_1, not 1
   spares: MISS _12409_ at 569.5 432.8 um is 112.3 um from the nearest cluster
   spares: MISS 19 more logic cells out of reach
   spares: FAIL, 15 misses

On the top it removed ``s23`` by the channel, which left 122 cells out of
reach, the farthest 149.9 um from a cluster. Electrical passed with one tie
cell driving the 26 inputs of its cluster, because a tie net is constant
and the timer judges no fanout there.

The ``rebuilt`` check compares release 1.2's committed LEF and Liberty of
the engine with views written from this layout (``make handoff-engine``),
so those items fail until the release writes its views. The top's
``rebuilt`` was not run, since it needs ``make handoff-top``. The whole
sign-off of either level, flat timing, the IR report, the memory BIST on
the netlists and the kit's decks were not run.

The spare flops and the clock tree, later
-----------------------------------------

In the release's own engine layout, with the pin list and the budget
table as well, the same flops took the engine's clock tree delay to 2.13 to
2.27 ns (trial 3 of ``runs/engine_route_3.rst``). Taken off the clock while
the tree is built, on the same placement, they left the tree at 1.45 to
1.57 ns, so in that layout the flops' far places set the tree's depth.
``flow/common/spare_clock.tcl`` therefore detaches them before the tree
and then hangs both flops of a cluster on one ungated leaf near them that
clocks registers alone and has room, away from the SRAMs, the engines and
the clock gates. A cluster more than 60 um from such a leaf gets two
buffers of its own, one beside the leaf and one beside the flops, which
the clock slew limit of 150 ps needed (``runs/engine_route_3.rst`` and
``runs/top_route_11.rst`` give the trials). ``TOP_ENGINE_CLOCK_NS`` was
then read from the release's engine, 1.51 ns.

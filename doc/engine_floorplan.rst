Engine floorplan and power grid
===============================

The engine partition ``smc_engine`` is a 4:3 rectangle with its four SRAMs
along the north and south edges and the logic in the band between them.
Spikes enter on the outer (west) edge and flits leave on the inner (east)
edge, so the ingest side of the pipeline sits west and the merge buffer and
``tx_`` register sit east. The same abstract is placed R0 in the west half of
the top and mirrored (MY) in the east half.

The scripts are in ``flow/engine`` (outline, SRAM placement, pins, grid,
supply pins, scan hooks) and ``flow/common`` (scan swap and stitch, the
pin list and pin step, the placement checks, DEF and picture). ``flow/check_floorplan.tcl`` holds the
placed design to the targets below.

.. image:: images/smc_engine_routed.png
   :alt: Routed engine: fan-out banks along the north and south edges, the
         pointer banks below the north one, TopMetal1 straps north to south

The picture shows the routed engine of run ``engine_route_2`` (``make
doc-pictures``), R0 as it stands in the west half of the top: fan-out bank 0
along the north edge with the two pointer banks below it, fan-out bank 1
along the south edge, the core pins on the west edge and the crossbar pins
on the east edge.

Outline
-------

The core is sized from the synthesized netlist at 53% utilization, where
utilization is the standard-cell area after scan replacement plus the SRAM
area, over the core area. Two corrections are made to the netlist's own cell
area before dividing:

- every flip-flop is counted at the area of its scan twin
  (``sg13g2_dfrbpq_1`` 49.0 um2 becomes ``sg13g2_sdfrbpq_1`` 63.5 um2);
- every pin tied to a constant is counted with a tie cell of its own,
  because the floorplan step gives each tied pin one. Flops without a reset
  have ``RESET_B`` tied high, so this is about one tie cell per flop.

``flow/engine/outline.tcl`` prints the derivation. For the netlist at
``MERGE_DEPTH`` 12 (10,084 cells, 2,511 flops, synthesized at the slow
corner) it gave, in run ``engine_place_2``:

======================================= ============
item                                    area (um2)
======================================= ============
cells as synthesized (10,084)           195,932
scan replacement of 2,511 flops         36,448
tie cells (2,711 tied pins)             19,661
SRAMs (2 x 416.64 x 118.78, 2 x 784.48  285,338
x 118.78)
used area                               537,378
core at 53%                             1,013,921
======================================= ============

At 4:3 this is 1,162.7 x 872.0 um, which is rounded up to whole sites
(0.48 um) and rows (3.78 um): a core of 1,163.04 x 873.18 um at 52.92%. The
die adds 0.96 um at the sides and one row (3.78 um) at the top and bottom,
so the via stacks of the outermost rails stay inside it: 1,164.96 x
880.74 um. Until the RTL is frozen, ``make engine-outline`` recomputes the
outline from each new netlist. At freeze the two areas are written into
``flow/engine/config.mk``.

SRAM placement
--------------

The SRAMs have all their pins on one long edge (the bottom edge in R0) and
block Metal1 to Metal4. A pointer bank and a fan-out bank side by side need
416.64 + 784.48 = 1,201.12 um. ``flow/engine/geometry.tcl`` chooses between
two arrangements from the core width:

- strips (core at least 1,201.12 um wide): pointer bank 0 and fan-out bank
  0 along the north edge in R0, pointer bank 1 and fan-out bank 1 along the
  south edge in MX, pointer banks at the west end and fan-out banks at the
  east end, all pins facing the band;
- stacked (narrower core): fan-out bank 0 alone along the north edge at the
  east end (R0), both pointer banks 2.88 um apart in a second row flush
  with the west edge behind a 45.36 um pin channel (R0), fan-out bank 1
  alone along the south edge at the east end (MX).

With the count above the core is 1,163.04 um wide, 38 um short of the
strip, so the stacked arrangement is used. The netlist needs about 25 um2
per cell once scan flops and tie cells are counted, so the strips would fit
from about 11,500 cells with the same mix. Run ``engine_place_2`` placed the
macros as follows (lower-left corners in engine coordinates):

=============================== =========== ==================
macro                           orientation position (um)
=============================== =========== ==================
fan-out bank 0                  R0          379.20, 758.10
pointer bank 0                  R0          0.96, 593.88
pointer bank 1                  R0          417.60, 593.88
fan-out bank 1                  MX          379.20, 3.78
=============================== =========== ==================

The logic band between fan-out bank 1 and the pointer row runs from
y = 122.56 to 593.88 um. Since run ``engine_route_2`` pointer bank 1 starts
at x = 420.48 um. Abutted, the two pointer banks broke rules M1.b and NW.b1
of the kit's DRC along their shared edge (``engine_route_1``), and the
2.88 um gap is covered by their halos.

The macros are found by master name and sorted by instance name, so bank 0
is the one under ``g_pointer_bank[0]`` or ``g_fanout_bank[0]``. Positions
are computed from the core outline and snapped down to the site grid in x
(0.48 um) and the track grid in y (0.42 um). That leaves each macro less
than one site from the core edge it is meant to touch, so no row narrower
than 14 um is left beside it. The macros are FIRM, so the macro placer that
the flow runs afterwards skips them.

Each macro has a hard placement halo of 2.88 um on its sides and 3.78 um
(one row) on its pin edge, which keeps the pin access clear. In the strip
arrangement the pockets between the two macros of a strip are closed to
cells.

The pin channel of the stacked arrangement carries the fan-out bank's nets
east to the band and holds its 64 read-data registers. The bank has 344
pins, but the BIST data and mask pins are broadcasts, so about 130 distinct
nets leave it. 45.36 um (12 rows) gives 108 Metal3 tracks, which the global
router uses at half capacity, plus Metal5 between the straps. The 64
registers take about 4,100 um2 of the channel's 35,600 um2.

Pins
----

The engine keeps the pins and outline of release 1.2, so that the top and
the chip see the same footprint. ``flow/engine/pins.tcl`` places every
signal pin from the pin list ``flow/engine/pin_list.tsv``, which holds each
pin's name, direction, layer and rectangle and the macro's outline. The list
was taken once from release 1.2's engine LEF by ``flow/common/pin_list.py``
(``make engine-pin-list``), and its first lines name the view, the release
and the commit. The pins are fixed, so the flow's own pin placer leaves them
alone. The step stops the floorplan when the die differs from the listed
outline of 1164.96 x 880.74 um, when a port of the netlist is not listed or
a listed pin is no port, or when a pin reads back with another shape.

Release 1.2 placed the pins by a rule that the list still shows: on the
0.42 um track grid, alternating Metal3 and Metal5, within the band between
the SRAMs and 10 um clear of its ends, with a Metal5 slot within 1 um of a
Metal5 power strap moved to Metal3.

============ ======================================================================
edge         ports, south to north
============ ======================================================================
west (outer) ``core_axon_valid``, ``core_axon_id``, ``core_axon_ready``,
             ``core_step``, ``core_done``, ``core_spike_ready``,
             ``core_spike_valid``, ``core_spike_id``
east (inner) ``bist_*``, ``csr_*``, ``rx_*``, ``src_core``, ``rst_n``, ``clk``,
             ``test_mode``, ``scan_en``, ``tx_*``, ``bar_*``, ``scan_in``,
             ``scan_out``
============ ======================================================================

``clk`` sits in the middle of the east edge, next to the crossbar side.
There are 66 pins on the west edge and 317 on the east edge. The list also
holds the 58 TopMetal1 supply pins of the grid (below). The grid makes them,
and the list only serves to check them.

Pin check
~~~~~~~~~

``flow/common/pin_list.py check`` compares a DEF, placed or final, or an
abstract LEF with the list: every pin's name, direction, layer and
rectangle, the order of the pins along each edge, and the die outline. It
prints each pin that differs and fails on any difference, and also when a
file is missing or a line cannot be read.

============================= ==================================================
target                        compares the list with
============================= ==================================================
``make engine-pins-placed``   the placed DEF (also run by ``make engine-place``)
``make engine-pins-final``    the final DEF in ``build/engine/final``
``make engine-pins-abstract`` the LEF that the top reads
``make engine-ci``            the first global placement, in CI
============================= ==================================================

``make pins-moved`` shows that the check fails. It runs the check on the
placed DEF and on a copy of it in which ``core_spike_valid`` is moved by
one track (0.42 um), and passes only if the check fails on the copy and
names that pin (``tests/cases/pin_moved.sh``).

Power grid
----------

Structure
~~~~~~~~~

================= ========== =========== ========= ===================================
layer             direction  width (um)  pitch     role
================= ========== =========== ========= ===================================
Metal1            horizontal 0.44        row       cell rails
Metal5            horizontal 2.0         75.6      band straps, VDD and VSS 37.8 apart
Metal5            horizontal 2.0         25.2      straps across each SRAM's Metal4
                                                   pins (VDD!, VDDARRAY!, VSS!)
TopMetal1         vertical   4.0         75.6      straps over the whole engine
================= ========== =========== ========= ===================================

The rails reach TopMetal1 through via stacks at each crossing. The Metal5
band straps run halfway between two rails. A Metal5 strap over a rail, or
one wider than 2.2 um between two rails, blocks those stacks, and the grid
builder then cannot connect the rails under it. The SRAM straps join the
Metal4 supply pins to TopMetal1. ``VDDARRAY!`` goes to ``VDD``.

The 1,163.04 um core holds 15 VDD and 14 VSS TopMetal1 straps, which give
30 VDD and 28 VSS supply pins in run ``engine_place_2``. The first VDD
strap is placed so that both sets map onto themselves when the engine is
mirrored, so the east engines present the same strap positions to the top
as the west ones.
Every TopMetal1 strap runs from the south die edge to the north die edge.
The supply pins are 6 um long TopMetal1 shapes at both ends of each strap,
and the grid builder's own pins are removed, so the engine is fed exactly
where the top's bus bars land.

Sizing
~~~~~~

The engine takes 0.6% of 1.2 V, 7.2 mV per rail at the workload's power.
The grid was sized for 32 mW in run ``engine_place_1``. ``report_power`` on
that placed engine, with every input toggling at 0.25 per cycle and the
SRAMs read every cycle, gave 16.4 mW at the slow corner and 26.1 mW at the
fast corner, of which the SRAMs took 5.1 and 9.5 mW, and 25% was added for
the clock tree and timing repair.

The engine at depth 12 draws more. We ran ``report_power`` again on the
placed engine of run ``engine_place_2``, with 0.25 toggles per cycle at the
inputs and the SRAMs' activity propagated from their control pins:

=========================================== ========== ========== =========
inputs                                      slow (mW)  fast (mW)  SRAMs,
                                                                  fast (mW)
=========================================== ========== ========== =========
data inputs toggling, ``rst_n``,            22.0       35.1       11.6
``test_mode``, ``scan_en`` and ``scan_in``
held
every input toggling                        30.6       51.0       16.4
=========================================== ========== ========== =========

With the same 25% the first row asks for 44 mW. The figures below and the
top's IR estimate still use 32 mW. Every drop and current scales with power,
so at 44 mW they are about 1.4 times larger. All of these are estimates from
assumed activity, and the IR and current-density report on the workload's
own activity will replace them.

At 32 mW, 27 mA at 1.2 V spread over the 1.016 mm2 core gives 2.6e-8
A/um2. The drops add up as follows:

- TopMetal1 strap, fed from both ends: each carries a 75.6 um wide column,
  2.0e-6 A/um over 881 um, at 0.021 / 4.0 = 0.0053 ohm/um. The drop at mid
  length is 2.0e-6 x 0.0053 x 881^2 / 8 = 1.0 mV.
- Metal1 rail between two straps of its net, fed from both sides: 1.0e-7
  A/um at 0.135 / 0.44 = 0.31 ohm/um over 75.6 um gives 0.02 mV.
- Via stack from Metal1 to TopMetal1: 7.5 uA through about 11 ohm gives
  0.08 mV.

That is about 1.1 mV, 15% of the engine's share, or 1.5 mV at 44 mW. The
fan-out banks sit next to the feeding edges and the pointer row about
170 um from the north one, so the SRAMs add little. Current density is
judged at 1.25 times the power, against 70% of the technology LEF's DC
limits:

=================== ================= ============== =========
element             current           70% of limit   share
=================== ================= ============== =========
TopMetal1 strap end 1.1 mA            42 mA (4 um)   3%
Metal1 rail at via  5 uA              0.31 mA        2%
Via1 cut            1.2 uA            0.28 mA        under 1%
SRAM Metal5 strap   about 0.1 mA      2.8 mA (2 um)  4%
=================== ================= ============== =========

At 44 mW no share exceeds 6%. TopMetal1 carries no signals in the engine,
so its width costs nothing, and the Metal5 straps take about 5% of Metal5
in the band. The margins are large on purpose, because the top's own 1.0%
share includes the bars that feed these strap ends.

Scan
----

Flops are swapped for their scan twins by database edit after the SRAMs are
placed and before the grid is built (``flow/common/scan_swap.tcl``), because
the stock scan replacement crashes on IHP once the grid exists. After a
first global placement, ``flow/common/scan_stitch.tcl`` orders the flops by
clock net (the free clock and each clock gate's output), then in a snake
over the placement, and cuts the order into four chains of equal length.
Where a chain passes from one clock net to another, an ``sg13g2_dllrq_1``
lockup latch with ``RESET_B`` tied high is clocked by the launching flop's
clock. A chain never ends on a flop that samples an input port directly and
feeds one flop, which is how the first stage of a synchronizer looks.
``scan_en`` is left to timing repair, which builds its buffer tree. In run
``engine_place_2`` the 2,511 flops form chains of 628, 628, 628 and 627
flops, with 23 lockup latches over 24 clock nets.

Spare cells
-----------

The engine carries spare cells in its base layers, so that a later change
of the logic can be made in the metal layers alone. They are made right
after the first global placement and before the stitch, by
``flow/common/spares.tcl`` from ``flow/engine/scan_stitch.tcl``, and are
fixed where they land. Their settings are in ``flow/engine/config.mk``.

Each cluster holds the cells below. The logic gates are of drive 1, and the
buffer of drive 4 can drive a long wire of a later change.

============================ ===== ============
cell                         count width (um)
============================ ===== ============
``sg13g2_inv_1``             2     1.44
``sg13g2_nand2_1``           2     1.92
``sg13g2_nor2_1``            2     1.92
``sg13g2_a21oi_1``           1     2.40
``sg13g2_o21ai_1``           1     2.40
``sg13g2_mux2_1``            1     4.80
``sg13g2_xor2_1``            1     3.84
``sg13g2_buf_4``             1     3.84
``sg13g2_tiehi``             1     1.92
``sg13g2_sdfrbpq_1``         2     16.80
============================ ===== ============

The gates and the tie cell fill 29.76 um of one row and the two flops
33.60 um of the row above, so a cluster takes 240 um2. Every gate input is
on the cluster's own tie net (``spare_e07_high`` for cluster ``e07``) and
every gate output is left open. The gates, the tie cell and the tie net are
``dont_touch``, so that repair neither resizes nor removes them.

The flops are the chains' own scan flop. ``D`` and ``RESET_B`` are on the
tie net, like the tied ``RESET_B`` of every register in this design, whose
resets are synchronous. Their clock pin goes on the net of the ``clk`` port
when they are made, and the stitch takes them into the chains like every
other flop, so a later change gets a clocked register that scan already
tests. They are not ``dont_touch``, because the tree builder stops on a
``dont_touch`` flop. While the tree is built they are taken off the clock
(``flow/common/spare_clock.tcl``), because as sinks of the tree builder
the flops in the far tiles set the depth of the whole tree: the engine's
clock tree delay rose from 1.45 to 2.24 ns with them. Once the tree
stands, each flop is hung on the nearest ungated leaf that drives fewer
than eight pins and no SRAM, 283.5 um away at most. Every spare is named after its cluster, as in
``spare_e07_nand2_1``, ``spare_e07_tie`` and ``spare_e07_flop_2``.

The script joins the rows into areas (rows within a row height of each
other whose extents overlap) and cuts each area's bounding box into equal
tiles of at most 140 um (``SPARE_PITCH``) a side. The engine's rows form a
single area, the core, which gives 9 by 7 tiles of 129.23 x 124.74 um. Each
tile's cluster goes to the free spot nearest the middle of the tile's free
sites. A site is free unless an SRAM, a halo (placement blockage) or a
fixed cell covers it. The floorplan keeps nothing else out of the rows,
since cells may sit under the Metal5 and TopMetal1 straps and their via
stacks. Half a tile's diagonal is 89.8 um, so every cell of a tile whose
cluster sits in its middle is within the 100 um reach (``SPARE_REACH``). 51
of the 63 tiles have free sites, and the other 12 lie under the SRAMs. The
tiles beside the fan-out banks hold few cells today, but their rows are
where a change may put new ones, so they keep their clusters.

In run ``engine_spares_1`` (``runs/spares.rst``) the engine has:

============================================ ==========================
item                                         figure
============================================ ==========================
clusters                                     51
spare cells                                  714 (102 flops)
spare area                                   12,215 um2
against the logic cells (13,999)             5.1%
against their area (271,109 um2)             4.5%
farthest logic cell from a cluster           89.8 um
chains                                       4 of 655 flops
============================================ ==========================

The floorplan check gives the spares' area apart from the utilization,
because the outline was sized from the netlist, which has no spares. With
them the placed engine's cells and SRAMs fill 54.5% of the core.

The tree builder reacts strongly to the changed placement. The engine's
clock latency went from 1.40 to 1.50 ns without spares to 1.70 to 1.83 ns
with them, and a trial with gates alone in the clusters gave 1.79 to
1.91 ns. ``TOP_ENGINE_CLOCK_NS`` in ``flow/top/config.mk`` must therefore be
read again from each new engine layout (``runs/spares.rst``).

``flow/common/check_spares.tcl`` holds a layout to these rules (``make
engine-spares`` on the placed engine, ``ENGINE_SPARES_LAYOUT`` for any
other). It fails if a logic cell (a plain core cell that is not a spare, so
no fill or antenna cell) lies more than 100 um from the middle of the
nearest cluster, if a cluster does not hold exactly the cells above, or if
a spare is not fixed. It also fails if a spare gate lacks ``dont_touch``,
has an output connected or an input off the tie net, and if a spare flop
is ``dont_touch``, not clocked from ``clk`` through buffers alone, or off
the chain. ``make engine-final`` runs it on the final engine, where it
also writes the inventory (name, cell, position, orientation and cluster
of each spare) and draws the picture below. ``make spare-views`` copies
both to ``views/engine/smc_engine_spares.tsv`` and
``doc/images/smc_engine_spares.png``, and sign-off's ``rebuilt`` check
compares the committed inventory with the built one.

.. image:: images/smc_engine_spares.png
   :alt: Final engine with the 51 spare clusters highlighted on their grid

Placement
---------

Global placement runs at a target density of 0.55 and is routability driven.
It is not timing driven. A timing-driven run (``engine_place_td`` in
``runs/README.rst``) completed, but the repair inside the placer rewired the
flops' outputs so that the floorplan check could no longer trace three of the
four chains, and we keep the plain placement until that is understood.
Timing repair and detailed placement follow. The flow runs at two corners, slow and fast, with the
SRAMs' slow Liberty at the slow corner and their fast view, which is
characterized at -55 C against the cells' -40 C, at the fast corner.

Clock tree and routing
----------------------

The layout is timed with the functional constraints, except that
``scan_en`` and ``test_mode`` are left free (``flow/engine/layout.sdc``).
The scan inputs of the flops are then timed at the core clock, so the chains
get hold repair together with the functional paths, and the 40 ns shift mode
keeps its margin at sign-off.

Liberty limits every net to a fanout of 8, the clock included, so the leaf
clusters of the tree hold at most eight sinks and buffers stand at most
160 um apart. The skew of the tree is bounded at 0.15 ns, 2% of the period,
because the registers on port paths must stay close to the mean clock
arrival that the port budgets count from. On run ``engine_route_2`` the tree
had 949 buffers and inverters over 2,549 sinks, 16 to 19 levels and a
latency of 1.40 to 1.50 ns. On ``engine_route_3`` it has a latency of 1.45
to 1.57 ns, built without the spare flops, which are hung on it afterwards
(Spare cells).

The repair behind the tree aims at 0.7 ns of setup slack
(``SETUP_SLACK_MARGIN``), not zero. A repair that stopped at zero left the
receive paths from ``rx_flit`` into the expansion queue at +0.37 ns, under
the engine's sign-off goal of +0.578 ns (``runs/engine_route_3.rst``). Hold
is repaired with 0.15 ns in hand, for the SRAMs' data pins at the fast
corner.

The port budgets refer to the mean clock arrival, which only exists once the
tree is built. The flow's own repair after the tree is therefore skipped,
and ``flow/engine/cts_repair.tcl`` reads the constraints again before it
repairs setup and hold. Hold is repaired to 0.1 ns, because the SRAM inputs
need about 0.9 ns of hold at the slow corner and the margin shrinks once the
wires are extracted. Global routing repeats the repair on the routed
estimate and adds diodes where a net breaks the antenna rule, and detailed
routing fixes what is left.

Signals route on Metal2 to Metal5, with the global-route capacity of Metal2
at 35% and of Metal3 at 50% because every cell and SRAM pin lands there.
Fill cells close the rows after routing. They are plain fill cells, because
the kit's decap cells break rule M1.b. No metal density fill is added.

Timing ECO
----------

The fill stage ends with a timing ECO on the routed database
(``flow/engine/timing_eco.tcl``, ``POST_DENSITY_FILL_TCL``). It extracts
the routed engine as the final report does and lists every end under
``ECO_HOLD_MARGIN`` (0.12 ns) of hold at the fast corner. Those whose
capturing flop is a spare flop on a clock branch of its own each get one
``sg13g2_buf_1`` ahead of the pin: every cell of the routed layout keeps
its place, size and ``dont_touch``, the new cells are legalized on free
sites, and only the nets that they touch are routed again, with antenna
repair, before the fill cells go back. Where no such end is under the
margin the stage changes nothing and ``6_1_fill.odb`` is the routed
database.

The spare flops are hung on the tree after it is built, the far ones
behind two buffers of their own on long wires, and there the flow's
extraction and sign-off's part. The scan shift from ``spare_e45_flop_1``
into ``spare_e39_flop_1`` of ``engine_route_3`` kept +0.088 ns of hold in
the flow's extraction and +0.038 ns in sign-off's, under the block's flat
hold goal of +0.04 ns, while the two agree within a few ps on the logic's
ends (the SRAM address inputs: 0.081 against 0.085 ns). The margin is the
goal, that 0.05 ns difference and a reserve of 0.03 ns. A first version
let the hold repair pad every end under the margin: it put 8 buffers on
the register address fanout and the SRAM controls, and one of them, a
drive 1 buffer on a 59 fF net, took sign-off's setup from +0.714 to
+0.570 ns, under the engine's goal of +0.578 ns (``runs/timing_eco.rst``).
The stage writes ``6_1_eco.rpt`` beside the flow's reports: every end
under the margin, the cells added, and the slack before and after.

``make engine-final`` leaves the routed engine in ``build/engine/final``
(DEF, GDS, netlist, constraints and parasitics), and ``make engine-abstract``
writes the LEF and the slow, typical and fast timing views for the top from
that database once it exists.

Checks
------

``make engine-ci`` runs the flow through the first global placement at four
threads and then four checks. The placement check fails on an unconstrained
endpoint that is not reached only from ``scan_en`` or ``test_mode``, on an
object query in the constraints that matches nothing, on a macro that is not
fixed, inside the core, on the manufacturing and site grids, in R0 or MX and
clear of the others, and on a supply pin that is not on ``VDD`` or ``VSS`` or
a part of the grid that is cut off. The floorplan check holds utilization
(0.52 to 0.545 after port buffering, without the spares), the 4:3
outline, cells outside the keep-outs, pin edges, layers and band, macro orientation, routing layers and
the four chains (traced from ``scan_in`` to ``scan_out``, lengths within one
flop, a lockup latch at every change of clock net). In run
``engine_place_2`` both checks passed, with a utilization of 0.5292. The
spare check above is the third, and the pin check (Pins) then compares the
DEF of that placement with the pin list.

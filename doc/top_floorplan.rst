Top floorplan, pins and power grid
==================================

The top ``tororo_smc`` places the hardened engine four times, one in each
corner, and puts its own logic in a vertical spine between the west and east
engines. Engine 0 sits in the northwest, 1 in the northeast, 2 in the
southwest and 3 in the southeast. A 37.8 um channel separates the north and
south engines, and a margin along the north and south edges carries the
supply bars. The northeast corner holds the chip's process monitor, a 100 um
square that only TopMetal2 crosses.

The scripts are in ``flow/top``: ``die_size.tcl`` (outline), ``floorplan.tcl``
(engines, rows, keep-out), ``pins.tcl``, ``pdn.tcl`` and ``bars.tcl`` (grid),
``scan_stitch.tcl``, ``report_place.tcl``, ``ir_estimate.tcl``,
``check_floorplan_top.tcl``, ``picture.tcl``, and for the clock tree and
routing ``layout.sdc``, ``cts_repair.tcl``, ``antenna_cells.tcl``,
``grt_report.tcl`` and ``stage_report.tcl``. ``tools/`` says how they are
run.

Outline
-------

The die is derived from the engine's abstract, so it follows the engine
whenever the engine's outline changes. The height is two engines, the
channel and two margins. The width is 1.5 times the height. The spine is
what is left between the engines once the west margin and the east setback
are taken off.

=============================== ============ =====================================
item                            size (um)    reason
=============================== ============ =====================================
engine (abstract)               1,164.96 x   engine floorplan document
                                880.74
channel                         37.80        10 rows, the largest row multiple
                                             under the specification's 40 um
north and south margins         64.26        17 row heights: two 24 um bars,
                                             an 8.7 um landing strip, a 3 um
                                             gap and 4.56 um to the edge
height                          1,927.80     2 x 880.74 + 37.80 + 2 x 64.26
width                           2,892.00     1.5 x height, rounded up to a site
west margin                     40.32        core pins, their port buffers and
                                             the west risers of the grid (IR
                                             drop, below)
east setback                    136.92       keep-out (100) plus at least 20 um
                                             for the core1 and core3 pins, on
                                             the strap lattice (below)
spine, engine to engine         384.84       width less the rest
=============================== ============ =====================================

The die is 2,892.00 x 1,927.80 um (5.58 mm2) in run ``top_place_4``, on the
engine of run ``engine_place_2``, and on the routed engine of run
``top_route_3``. The first estimate of 3,010 x 2,007 um
assumed engines of about 1,230 x 920 um, and the smaller engine shrinks the
top with it.

Engines
-------

============ ================ =========== ====================================
instance     origin (um)      orientation corner
============ ================ =========== ====================================
u_engine0    40.32, 982.80    R0          northwest
u_engine1    1,590.12, 982.80 MY          northeast
u_engine2    40.32, 64.26     R0          southwest
u_engine3    1,590.12, 64.26  MY          southeast
============ ================ =========== ====================================

The engines are found by name and held FIRM. R0 puts an engine's core pins on
its west edge and its crossbar pins on its east edge, so the mirrored east
engines face their core pins to the east die edge and all four face their
crossbar pins to the spine.

The engine's TopMetal1 straps lie on a 37.8 um lattice (VDD and VSS in turn).
``floorplan.tcl`` reads the lattice from the abstract's supply pins and moves
the east engines by whole lattice steps from the nominal 135 um setback, so
that the mirrored straps fall on the west engines' lattice. With the
40.32 um west margin the nearest lattice position is 136.92 um from the east
edge, which leaves 36.92 um between engine 1 and the keep-out. (With the
earlier 20.16 um margin the nearest one, 119.28 um, left less than 20 um,
and the engines stood at 157.08 um.)
The result is snapped to the manufacturing grid (0.005 um) and not to the
site grid. The engine's edge pins are on horizontal layers, whose tracks do
not depend on x, and a snap to the 0.48 um sites would pull the straps off
the lattice (by 0.36 um on this abstract). ``floorplan.tcl`` reports no
misalignment in run ``top_place_4``. All four engines present their strap
ends on one lattice, and the spine straps use it too.

Keep-out
--------

A hard placement blockage and routing obstructions on Metal1 to TopMetal1
cover the 100 x 100 um square at the northeast corner (x from 2,792.00 um,
y from 1,827.80 um). The north bars stop 4 um short of it. The nearest
engine corner is 57.08 um from its west side.

Rows
----

Rows exist only where the top's cells may go:

- the spine, between the engines, in two blocks (south and north of the
  channel), 466 rows of 383.88 um;
- four port buffer islands, one beside each engine's core pins.

There are no rows in the margins or the channel, where the bars run. A core
port connects an engine pin to the die edge, and the flow puts a buffer on
every port. Without the islands those buffers landed in the spine, and the
core nets ran from the west edge round the engines to the spine and back.
The islands span the engine's core pins and 20 um more each way. The west
ones fill the 40.32 um margin (77 sites), the east ones are 40 um wide. They
hold 276 rows.

Pins
----

The top keeps the pins and die of the top that release 1.2 handed off (the
step count ECO's, whose pins are release 1.1's), so that the chip sees the
same footprint. ``flow/top/pins.tcl`` places every signal pin from the pin
list ``flow/top/pin_list.tsv``, fixed, just before the flow's own pin
placement, which then finds no pin left to place. The list holds each pin's
name, direction, layer and rectangle and the outline, 2892 x 1927.8 um. It
was taken once from release 1.2's LEF by ``flow/common/pin_list.py`` (``make
top-pin-list``), and its first lines name the view, the release and the
commit. The step stops the flow when the die that ``die_size.tcl`` derives
from the engine's outline differs from the listed one, when a port is not
listed or a listed pin is no port, or when a pin reads back with another
shape. The ten supply taps are made by the grid (below) and are in the list
only to be checked.

Release 1.2's pins were placed by the pin placer within regions set by query
of the port names, and the placer chose each slot from where the cells sat.
On the netlist of release 1.3 that step moved 518 of the 801 pins, so the
list took the place of the regions. The groups stand where the regions put
them:

====== ================================== ====================================
edge   ports                              place
====== ================================== ====================================
west   ``core0_*``                        beside engine 0's core pins, north
                                          half
west   ``core2_*``                        beside engine 2's core pins, south
                                          half
east   ``core1_*``                        beside engine 1's core pins, north
                                          half, below the keep-out
east   ``core3_*``                        beside engine 3's core pins, south
                                          half
north  ``mesh_n_*``                       the spine's width
south  ``s_axil_*``                       west third of the spine
south  ``mesh_s_*``                       middle third of the spine
south  ``bar_*``, ``clk``, ``rst_n``,     east third of the spine
       ``cfg_rst_n``, ``cfg_phase``,
       ``test_mode``, ``scan_*``,
       ``mbist_*``
====== ================================== ====================================

East and west pins are on Metal3, north and south pins on Metal2 and Metal4.
The flow's pin layers (``IO_PLACER_H``, ``IO_PLACER_V``) stay set for its own
pin placement step.

The pin check that the engine floorplan document describes under Pins
compares the top's DEF with its list in the same way: ``make
top-pins-placed`` on the placed DEF and ``make top-pins-final`` on the final
one. ``make pins-moved``
also runs it on a copy of the top's placed DEF in which
``mesh_n_rx_flit[5]`` is moved 4.8 um east, past two of its neighbours,
which it must fail with that pin and the order along the north edge.

Power grid
----------

Structure
~~~~~~~~~

Supply comes from the chip's TopMetal2 at five taps per rail. The engines
use TopMetal1 for their own straps and have a TopMetal1 supply pin at both
ends of each strap. TopMetal1 runs north-south, and no top shape may cross
an engine, so current spreads east-west in TopMetal1 bars of the top's own.

=================== ========== ============ ==================================
shape               layer      width (um)   where
=================== ========== ============ ==================================
north bars          TopMetal1  24 + 24      north margin, VDD inner, VSS
                                            outer, 3 um apart
south bars          TopMetal1  24 + 24      south margin, VDD inner, VSS
                                            outer
channel bars        TopMetal1  13.1 + 13.1  channel, VDD south, VSS north,
                                            2.4 um apart, from riser to riser
spine straps        TopMetal1  12           37.8 um lattice, 5 VDD and 5 VSS,
                                            north and south of the channel
spine ties          Metal5     1.6          across the spine every 15.12 um,
                                            VDD and VSS in turn, between rails
cell rails          Metal1     0.44         spine and island rows
edge risers         TopMetal1  16.34 west,  a VDD and a VSS riser in the west
                               12.64 east,  margin and in the east strip, from
                               2 x 24.00    the south bars to the north bars,
                               south-east   and a second pair south of the
                                            channel to 4 um from the east edge
jumpers             Metal5     strap width  under the inner bar, one per
                                            strap end of the outer bar's rail
channel backing     Metal2 to  13.1         a copy of each channel bar beside
                    Metal5                  the spine, Metal5 cut 1 um clear
                                            of the other rail's jumpers
=================== ========== ============ ==================================

The west risers share the 40.32 um west margin. The east risers fill the
strip between the east engines and a line 8 um short of the keep-out, which
the 136.92 um setback makes 27.28 um wide. South of the channel the
keep-out is far away, so a second pair fills the rest of the strip, and the
channel bars run to 4 um from the east edge to meet it. Each riser of that
pair would be 50 um wide, and the kit's extra DRC rules want a slit in any
Metal5 or TopMetal1 wider than 30 um, so each is drawn as two stripes of
24 um with a 2 um slit, and so is its Metal5 jumper.

Every strap end, of an engine, of the spine or of a riser, meets an 8.7 um
landing strip before the first bar. An end of the inner bar's rail runs on
in TopMetal1 into that bar. An end of the other rail stops 7.0 um out, drops
through five rows of nine TopVia1 cuts to a Metal5 jumper and passes under
the inner bar into the outer one, where it overlaps by 6.0 um and six rows
of nine cuts take it up again. An engine's stub of that kind widens from its pin's
4 um to 8 um once it is 1.7 um clear of the engine, where the abstract's
TopMetal1 blockage ends, and its jumper is 8 um wide. In the channel the
inner bar is the one nearer to the strap's engine. The jumper starts 1.2 um
out from the boundary, so a cell rail that lies on the boundary keeps the
spacing that wide Metal5 needs, and its via stack is built.

The landing strip was 4.6 um, with one row of four cuts at the jumper's
upper end and four rows at its lower end, until run ``top_route_8``. The
jumper under the south VSS tap at 964 um then carried 2.35 mA in BIST,
which at 1.25 times took its single row to 297% of the LEF's TopVia1 limit
per square micron of cut. With five and six rows of nine on the wider stubs
the worst TopVia1 is 54.9% (``runs/ir_report.rst``). The bars moved 4.1 um towards the die
edges with the wider strip, and the channel bars narrowed from 13.1 to 9.0
um.

Shapes of one net that overlap are joined by the grid builder, which is run
a second time on the existing wires after ``bars.tcl`` has drawn them. The
rails reach TopMetal1 through stacks at every crossing. The stub of an
engine strap abuts the engine's pin at the edge and never enters the
outline, which the abstract blocks on every layer.

Taps
~~~~

The taps are 30 um long pads of the bars and are the top's supply pins
(``VDD`` and ``VSS``, on TopMetal1). They are also the power sources of the
IR analysis.

====== ========================= ===========================
rail   north edge, x (um)        south edge, x (um)
====== ========================= ===========================
VDD    723.00, 1,446.00,         964.00, 1,928.00
       2,169.00 (inner bar)      (inner bar)
VSS    the same x (outer bar)    the same x (outer bar)
====== ========================= ===========================

The middle north tap falls inside the spine, and the south taps lie 221 and
358 um from its sides.

Power estimate
~~~~~~~~~~~~~~

The engine floorplan document sizes the engine for 32 mW in the burst
workload, a figure from run ``engine_place_1``. For the top's own cells we
ran ``report_power`` on the placed top of run ``top_place_4`` at the typical
corner, with every input toggling at 0.25 per cycle, which gave 11.6 mW.
With 25% more for the clock tree and timing repair that is 14.5 mW. The
block is sized for 4 x 32 + 14.5 = 142.5 mW, 119 mA per rail at 1.2 V, and
current density is judged at 1.25 times that (178 mW).

The engine at depth 12 draws more than the engine that the 32 mW came from.
The engine floorplan document estimates 44 mW on the placed engine of run
``engine_place_2``, which would make the block 190.5 mW. Both are estimates
from assumed activity, and the IR run on the workload's own activity
replaces them.

At 32 mW each engine draws half its 26.7 mA at its north strap ends and
half at its south ones, 11.4 uA per um of its 1,164.96 um edge. The top's
12.1 mA are spread over the spine.

IR drop
~~~~~~~

The final figures are much lower than the estimates of this section. The
estimate script solves with the layer resistances that the flow database
holds, which are the extraction's (Metal1 ten times the LEF's 0.135 ohm per
square), and with a solver that keeps rail nodes only at the via stacks.
Sign-off's IR check and the project's report, which both solve with the
LEF's resistances in OpenROAD's solver, give the final top (``top_route_10``)
a worst drop of 0.20% in the workload and 0.19% in BIST, against its
1.0% share (``runs/ir_report.rst`` gives the cause in steps). The estimates
below are kept because they chose the grid's structure.

The top's share is 1.0% of 1.2 V, 12 mV per rail, from the taps to every
engine strap end and to its own cells. ``flow/top/ir_estimate.tcl`` solves
the placed grid with the ten taps as sources, each engine drawing its power
at its TopMetal1 strap ends and the top's cells their own power at 0.25
toggles per cycle. This is how sign-off counts a hardened block. We ran it
on the placed top of run ``top_place_4`` with 32 mW per engine (``make
top-ir``, 140 mW in all), and once more with 44 mW per engine (``make top-ir
ENGINE_MW=44``, 188 mW).

========================================= ============= =============
figure (run ``top_place_4``)              VDD (mV)      VSS (mV)
========================================= ============= =============
worst engine, 32 mW per engine            22.9 (1.91%)  25.8 (2.15%)
worst spine cell, 32 mW per engine        9.2           13.2
worst island cell, 32 mW per engine       14.0          18.2
worst engine, 44 mW per engine            31.3 (2.61%)  35.1 (2.93%)
========================================= ============= =============

The worst engines are engine 0 on VDD and engine 2 on VSS. The worst island
cells lie in engine 0's island, about 250 um above the channel, where the
west risers bring in the drop of the channel bars' far ends. Without the
edge risers (grid of run ``top_place_1``, recorded in
``runs/top_place_2.rst``) the engines saw 42.1 and 46.6 mV. The hand figures
below show where the drop comes from, for the present outline at 32 mW per
engine. TopMetal1 has 0.021 ohm per square, so a 24 um bar has 0.88 mohm
per um and a 13.1 um bar 1.6 mohm per um. A bar that feeds a uniform load
from one end drops r x i x L^2 / 2.

=============================================== ============
path, without risers                            drop (mV)
=============================================== ============
north bar, tap at 723.00 to engine 0's west end 2.5
(703 um)
south bar, tap at 964.00 to engine 2's west end 4.5
(944 um)
south bar, taps to the spine (221 and 358 um,   3 to 5
about 16 mA each)
spine straps, bar to channel (881 um, 60 um of  about 8
VDD or of VSS, 26.7 mA)
channel bar, spine to the far end of either     26 to 27
half (1,181 and 1,214 um, 22.9 uA/um)
=============================================== ============

The margins meet the share with room to spare. The channel does not. Its
bars can be at most 13.1 um wide in a 37.8 um channel, and without the
risers they are fed only at the spine, about 1,200 um from their far ends,
through 881 um of spine strap. The risers feed the far ends from the
margins, which roughly halves the drop, but 23 to 26 mV is still about twice
the share. Wider spine straps (20 um) took off only 2 to 3 mV more in run
``top_place_2`` and blocked the spine's routing (2,723 gcell edges short of
tracks), so they were not kept.

The engines' own TopMetal1 straps join their north and south pins (15 VDD
straps of 4 um over 881 um, about 0.31 ohm in parallel), so in silicon part
of the channel-side current comes through the engine from the outer bars.
The analysis above, like sign-off, draws each engine's power at its pins and
does not see that path. Whether the two levels together stay within 2% needs
a flat analysis with the engine's grid, which has not been run. Within the
present rules (a channel of at most 40 um, TopMetal2 left to the chip, five
taps per rail at the edges) the top's 1.0% is not reached at this power.
This is the main open point of the grid.

Beside the spine the channel carries no signals, because every engine pin
that the top wires faces the spine or the die edge. There each channel bar
has a copy on Metal2, Metal3, Metal4 and Metal5, joined by via arrays. Each
lower layer has 0.103 ohm per square against TopMetal1's 0.021, so a full
copy adds 0.20 of the bar's conductance. Metal5 loses about a tenth of its
length to the gaps round the other rail's jumpers. The 13.1 um bar then has
0.89 mohm per um instead of 1.60. Fed from both ends, a uniform load sags by
r x i x L^2 / 8, which for the 1,180 um half-bar at 22.9 uA/um falls from
6.4 to 3.6 mV. ``make top-ir`` at 32 mW per engine gave 20.5 and 23.3 mV
with the copies, against 22.9 and 25.8 mV without them (run
``top_place_4``), on a placement of the same netlist and engine abstract.

The measured gain (2.4 and 2.5 mV) is close to the hand figure. The rest of
the drop lies in the feeds of the channel, which the copies do not touch.
The channel's two ends are fed through 881 um of TopMetal1 upright from the
margins' bars: 60 um of each rail in the spine straps of each half, and the
edge risers. A 6.26 um west riser has 3.0 ohm over that length, so the west
ends of the channel, under engines 0 and 2, were fed mostly from the spine,
1,165 um away, and the west engines were the worst ones (22.9 mV against
18.0 mV in the east, run ``top_place_4``).

The west margin is therefore 40.32 um, which makes the west risers 16.34 um
wide (1.1 ohm over 881 um). The spine keeps its width, because the east
engines move with the west ones to the next position on the strap lattice,
136.92 um from the east edge. That narrows the east risers north of the
channel to 12.64 um, since they must stay 8 um short of the keep-out. South
of the channel nothing stops them, so a second east pair of 50 um fills the
strip to 4 um from the edge, and the channel bars run on to meet it. A
wider west margin moves the east engines further east and narrows the
north-east riser. At 19.53 mW per engine (below), on the abstract of the
first routed engine, a 44.16 um margin gave 10.7 and 11.9 mV against 10.8
and 12.0 mV at 40.32 um, no real change, and a 48.00 um margin 10.5 and
15.2 mV. We
kept 40.32 um, which leaves the north-east riser 12.64 um wide and the east
engines nearest the plan's 135 um. The channel cannot grow past 40 um, and
wider spine straps would take the spine's tracks.

The figures below are from ``make top-ir`` on the placed top of run
``top_route_3``, at the 32 mW design figure and at 19.53 mW, the power of
the engine in the bench's sustained run that the IR report run measured
(``runs/ir_report.rst``). The top's own cells take 0.25 toggles per cycle
at every input in both.

========================================= ============= =============
worst engine                              VDD (mV)      VSS (mV)
========================================= ============= =============
bars alone, 20.16 um margin, 32 mW        22.9          25.8
(``top_place_4``)
with the copies, 20.16 um margin, 32 mW   20.5          23.3
copies, 40.32 um margin and the second    17.2          19.1
east pair, 32 mW
the same, 19.53 mW                        10.7 (0.89%)  12.0 (1.00%)
========================================= ============= =============

At the measured workload power the top meets its 12 mV share on VDD and
sits at it on VSS, where engine 2 is the worst. At the 32 mW design figure it
still misses by 5 and 7 mV. Both rows are estimates: the top's cells run on
an assumed activity, and sign-off counts each engine with the power of its
own run.

Current density
~~~~~~~~~~~~~~~

At 1.25 times the currents of the 32 mW run of ``top_place_4``, against 70%
of the technology LEF's DC limits (TopMetal1 15 mA/um, Metal5 2 mA/um,
TopVia1 1.4 mA per cut). Every current comes from the IR estimate's current
file. The analysis splits each via array into parallel resistors, so the
current of an array is that of the wire it joins. Where a strap end drops
onto its jumper the array has a single row of cuts, and that row carries the
whole strap current.

================================== ============ ============== ========
element                            current      70% of limit   share
================================== ============ ============== ========
TopMetal1 channel bar at the spine 23.2 mA      138 mA         17%
(13.1 um)
Metal5 jumper of a spine strap     6.6 mA       16.8 mA        39%
(12 um)
Metal5 jumper of an east riser     8.9 mA       31.8 mA        28%
(22.72 um)
Metal5 jumper of a west riser      5.7 mA       8.8 mA         65%
(6.26 um)
TopVia1 row at a west riser end    5.7 mA       5.9 mA (6      97%
                                                cuts)
TopVia1 row at a spine strap end   6.6 mA       12.7 mA (13    52%
                                                cuts)
engine strap stub (4 um)           1.2 mA       42 mA          3%
TopVia1 row at an engine stub      1.2 mA       3.9 mA (4      30%
                                                cuts)
================================== ============ ============== ========

The single row of six cuts where a west riser drops onto its jumper is at
the limit. At 44 mW per engine it carries 7.8 mA, a third over it, and the
Metal5 jumper under it reaches 89%. The west risers are only 6.26 um wide
because the west margin is 20.16 um, so a second row of cuts, a longer via
strip or a wider margin would be needed there.

The 40.32 um margin of run ``top_route_3`` makes the west risers 16.34 um
wide, and the single row where one drops onto its jumper has 18 cuts, which
allow 17.6 mA at 70%. In the 32 mW estimate of that placement a west riser
carries at most 6.24 mA (VSS), 7.8 mA at 1.25 times, so 44% of the limit.

These figures take a cut's limit per cut. The LEF states a cut layer's
limit per square micron of cut (1.4 mA/um2 for TopVia1, 0.25 mA for one
0.42 um cut), and the project's report judges it so. On the routed top of
``top_route_7`` the engine stub's single row under the south VSS tap at
964 um then carried 297% of the limit in BIST at 1.25 times. The landing
strip, the stubs and the jumpers were enlarged for five and six rows of
nine cuts (Structure, above). The worst TopVia1 of the final top,
``top_route_10``, is at 60.2% in the workload and 55.0% in BIST.

Scan
----

Top chain 2k+m runs from ``scan_in[2k+m]`` through engine k's chains 2m and
2m+1, which the RTL wires, and then through a segment of top flops to
``scan_out[2k+m]``. The top's flops are swapped for scan flops after the
floorplan (``flow/common/scan_swap.tcl``). After global placement,
``scan_stitch.tcl`` sorts them from north to south and cuts them into eight
equal slabs. The four northern slabs go to engines 0 and 1 and the southern
ones to engines 2 and 3, so each segment starts near its engine's scan pins.
Within a slab the flops of one clock net stay together, in a snake of 20 um
bands. A lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high, clocked by
the engine's clock) sits where each chain leaves its engine, and another
wherever a segment passes from one clock net to another. What the engine
chain drove in the netlist (the scan output port, or its buffer) moves to
the last flop of the segment. The new latches and their ties are joined to
the supply nets at the end of the stitch.

In run ``top_place_4`` the 2,355 top flops form segments of 295 and 294
flops with 58 lockup latches. With the chains of run ``engine_place_2`` (628
and 627 flops) every top chain holds 1,549 to 1,551 flops. That run's
floorplan check counted the top segments alone, without the engine chain
length.

Spare cells
-----------

The top carries spare cells in its base layers for later metal-only
changes, made by the same script as the engine's (engine floorplan
document, Spare cells) at the start of ``scan_stitch.tcl``, right after
global placement and before the stitch. Each cluster holds the engine's
set of gates, a tie cell and two scan flops, and its settings are in
``flow/top/config.mk``. The rows form six areas, and each is cut into tiles
of at most 140 um:

====================== ====================== ======== ==================
area                   size (um)              tiles    clusters
====================== ====================== ======== ==================
spine, south block     380.16 x 880.74        3 x 7    21 (``s00`` on)
spine, north block     380.16 x 880.74        3 x 7    21
west port islands      35.04 x 260.82 each    1 x 2    2 each (``p00`` on),
                                                       gates only
east port islands      38.40 x 260.82 each    1 x 2    2 each, gates only
====================== ====================== ======== ==================

Only the spine gets flops. The port islands are 40 um strips at the die
edges, more than 1,100 um from the spine, with no rows in the channel or
the margins between. A flop there would hang on about 0.25 ns of
unbuffered clock wire with a slew near 0.5 ns. It would become the tree
builder's balance point, which is how the top came out 0.31 ns late in
release 1.0, and change the trunk that the clock trim works on, and its
chain would run out to the edge and back. A change at a port needs a buffer
or an inverter, so gates serve there. The script gives flops to the areas
that lie between the engines and names the others' clusters with ``p``,
and the check expects no flop in those.

The spine's flops leave the clock while the tree is built, as the
engine's do, and are then hung on the nearest ungated leaf of the top's
own tree, never on the engines' branch (``flow/common/spare_clock.tcl``),
before the clock trim measures the top's registers.

The keep-out has no rows and is a hard blockage, so no cluster can land in
it, and the floorplan check finds no instance there. In run
``top_spares_1`` (``runs/spares.rst``) the top has:

============================================ ==========================
item                                         figure
============================================ ==========================
clusters                                     42 in the spine, 8 in the
                                             islands
spare cells                                  684 (84 flops)
spare area                                   10,959 um2
against the logic cells (12,676)             5.4%
against their area (245,167 um2)             4.5%
farthest logic cell from a cluster           88.7 um
top segments                                 306 and 307 flops
chains, with the engines' 655-flop chains    1,616 and 1,617 flops
============================================ ==========================

``make top-spares`` checks the placed top as ``make engine-spares`` checks
the engine, and ``make top-final`` writes the inventory and the picture
below, which ``make spare-views`` copies to
``views/top/tororo_smc_spares.tsv`` and ``doc/images/tororo_smc_spares.png``.

.. image:: images/tororo_smc_spares.png
   :alt: Final top with the 42 spine clusters and the 8 island clusters
         highlighted

Placement
---------

Global placement is timing driven and routability driven at a target density
of 0.45, which gave less congestion than 0.35 or 0.55 in run
``top_place_1``. From release 1.3 it sees the engine pin budgets of the
layout constraints (``doc/timing.rst``, The engines' pins). After it,
``flow/top/reset_sync.tcl`` moves each reset synchronizer's first stage
beside its port's input buffer, because the placer had pulled the core
reset's synchronizer to the middle of the die, where its second stage
drives the reset tree, and left 1.25 mm of wire between ``rst_n`` and the
first stage. The wire now runs between the two stages, which have a whole
period. The global-route capacity is reduced by 0.3 on Metal2 and
Metal3 and by 0.15 on Metal4 to TopMetal1. The results of each run are in
``runs/README.rst``. Placed from the top's own synthesis on the depth-12
engine (run ``top_place_4``), the worst slow-corner slack is +0.158 ns. After global routing it is -0.315 ns,
inside the crossbar, from an input buffer's count through the output
arbiter to the 96-bit output register, and 2,667 gcell edges exceed the
adjusted capacity by 3,180 tracks, all with free tracks.

In run ``top_place_1`` 964 nets cross the channel line and 448 cross the
middle of the north spine. The crossbar settles around the channel, where
the links from all six ports meet. Vertical routing in the spine is the tight
resource. Across the present 384.84 um, Metal2 and Metal4 give about 800
tracks each, and TopMetal1 has 169, of which every spine strap takes about 7.

Clock tree and routing
----------------------

The clock tree is built on the placed top with leaves of at most 8 sinks,
because Liberty's fanout limit of 8 binds clock nets too. The tree builder
balances the engines' clock pins against the top's registers with the clock
tree delay that the engine's timing views give for their ``clk`` pin, and
takes the latest register of the view with a margin of its own. The
engines are the farthest sinks from the ``clk`` port, and their branch
leaves the root after three cells, at about 0.75 ns. The top's registers
all hang below one trunk that carries small buffers to delay them to the
builder's balance point, 0.26 ns after the engines' registers at the slow
corner. With a buffer distance of 160 um the engines' branch took 2.0 ns
and the top's registers 3.6 ns (run ``top_route_2``), which the resets'
7.5 ns bound could not carry, so the builder keeps its own spacing.

The clock step then runs in this order. ``clock_trim.tcl`` takes the top's
trunk back to the engines' mean arrival (``doc/timing.rst``, Port budgets
across the levels). It times each removal and each other drive strength of
the trunk's one-load buffers and keeps the best, step by step. In
``top_route_10`` it took out the ``sg13g2_buf_1`` and gave the
``sg13g2_buf_2`` after it the drive of an ``sg13g2_buf_4``, which moved the
top from 0.26 to 0.01 ns after the engines with estimated wires.
``cts_repair.tcl`` then reads the constraints again, because the port
budgets count from the mean clock arrival, which exists only now. It reads
``layout.sdc``, the functional constraints with ``scan_en`` free, so that
the scan inputs of the flops and lockup latches are timed and get hold
repair for the shift mode, and with a 0.04 ns hold lead on the inputs.
``test_mode`` stays at 0, because freeing it would time the reset ports
through the bypass multiplexers into every reset pin. Setup and hold are
then repaired with a hold margin of 0.05 ns. The repair pads only the ends
that miss that margin, here and again after global routing, because by
default it kept slack in hand at ends that already met it and put 841
buffers on the engines' output paths that sign-off did not need.

The engine's abstract has no antenna values, so the antenna check sees no
gate at an engine input and no driver at an engine output. Before global
routing ``antenna_cells.tcl`` puts an ``sg13g2_antennanp`` just outside
the engine beside every engine input pin, and one beside every top gate
that an engine drives, 1,957 in all, and legalizes them. The router's own
antenna repair then treats the rest of each net.

Global routing uses Metal2 to TopMetal1 with the capacity adjustments of the
placement. No gcell edge is short of physical tracks. The tightest places
are in the spine above the channel, where the crossbar's links meet, and at
the spine edge of engine 1, at 113 to 121% of what detailed routing can fill
over 0.5 to 0.8% of the die. Detailed routing ends with no violation after
about six passes, in 15 to 26 s at six threads.
Fill uses ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only, because the decap
cells break rule M1.b. The final stage writes the DEF, the netlist and a GDS
into which the engine's routed GDS is merged.

The fill stage ends with a timing ECO on the routed database
(``flow/top/timing_eco.tcl``, ``POST_DENSITY_FILL_TCL``). The layout
constraints bound every engine pin but the scan pins, whose functional
budget of 5.5 ns the repair therefore never sees. On ``top_route_11`` the
chain from the ``scan_in[1]`` port reached ``u_engine0/scan_in[2]``
0.088 ns inside that budget at sign-off, behind an ``sg13g2_buf_4`` on
about 2 mm of wire and an ``sg13g2_buf_2``, under the clock report's
0.10 ns; the flow's own extraction put the same pin 0.42 ns inside, since it
gives long wires less delay than sign-off's. The ECO reads the functional
constraints again, times every engine input from the block's handed-off
latency as the clock report does (moved by the difference between the
layout's reference register and that latency, under the same 5% derates),
and on the path of each pin less than ``ECO_CHAIN_MARGIN`` (0.5 ns) inside
its budget gives every buffer whose output slews more than
``ECO_CHAIN_SLEW`` (0.3 ns) at the slow corner the next stronger drive, in
place.

The same stage treats the port islands. The layout's floor for engine
inputs at the fast corner keeps each core-side input no earlier than the
block's mean, which needs about 0.05 ns from the port at that corner, and
the hold repair meets it with an ``sg13g2_buf_1`` in the island, either
between the port buffer and the pin, where it drives the pin's wire inside
the engine (about 30 fF), or ahead of the port buffer, which it then drives.
On ``top_route_11`` that cost up to 0.21 ns at the slow corner and left 43
core-side inputs 0.021 to 0.080 ns inside their 3.5 ns budget. Resizing the
island's two buffers on sign-off's extraction of that layout showed that
drive 16 on the cell that drives the pin and drive 8 on the buffer before it
bring the worst pin to 0.114 ns inside and keep every input 0.042 ns or
more after the mean at the fast corner; drive 8 on both gave 0.103 ns. So a
pin less than ``ECO_PIN_MARGIN`` (0.15 ns) inside gets those two drives,
where its cells are weaker.

The ECO times the layout at sign-off's corners: sign-off takes the kit's
nominal extraction rules with every capacitance times 1.12 at the slow
corner and 0.88 at the fast one, and the ECO scales the flow's extraction
by the same factors (``flow/common/scale_spef.py``) and reads each copy for
its corner. The flow's own repair keeps 0.65 ns on the nominal extraction,
which on ``top_route_13`` read the worst crossbar path at +0.770 ns and
the ``rst_n`` port buffer's path at +0.657 ns; sign-off gave +0.434 and
+0.544 ns, under the top's goal of +0.567 ns, and the scaled copy gave
+0.415 ns for the first. Last, the ECO repairs setup on those corners to
``ECO_SETUP_MARGIN`` (0.62 ns, the goal and a reserve), by sizing cells and
adding buffers only: it moves, copies and removes no cell and rebuilds no
logic. The chains into engine pins are walked through inverters as well as
buffers.

The configuration clock's tree hangs below the divider's clock gate and
is balanced by the tree builder on its own. On ``top_route_13`` its
registers came 0.107 ns before the block's mean of ``clk`` at sign-off,
against the plan's 0.10 ns (``top_route_11``: 0.062 ns). The ECO compares
their mean with the engines' (each engine's ``clk`` pin and
``TOP_ENGINE_CLOCK_NS``) on sign-off's corners, and where they come more
than ``ECO_CFG_CLK_GAP`` (0.09 ns) early it puts a clock buffer on the
gate's output, of drive 8, 4 or 2, the first that brings the gap inside,
with a second in line if none does.

The resized cells are legalized with every other cell locked, their nets
are routed again with antenna repair, and the fill cells go back. The stage
writes ``6_1_eco.rpt``: every pin under the margin before and after, and
each cell that it changed.

Two settings of the router are kept in the database from the floorplan on:
its buffering against crosstalk from neighbouring nets is off, because no
limit of ours asks for it and it floods a top with buffers, and every port
keeps a buffer of its own, which sign-off's port check needs. Both are in
``tools/``.

Checks
------

``place_checks.tcl`` runs the common placement checks on the first global
placement: no unconstrained endpoint but those reached only from
``scan_en`` and ``test_mode``, every object query of the constraints
matched, the engines R0 or MY and legal, and both supplies connected.
``check_floorplan_top.tcl`` holds the placed top to these targets and exits
1 on any miss: the 3:2 outline, the engines' corners and orientations and
fixed status, one x for north and south engines, a channel of at most 40 um,
one strap lattice for all four engines, the keep-out (no instance or supply
shape inside, blocked on Metal1 to TopMetal1), routing layers Metal2 to
TopMetal1, no TopMetal2 shape and no supply shape over an engine, every
port's edge and half, the ten taps, and the eight chains traced backwards
from ``scan_out`` through their segment, lockup latch and both engine chains
to ``scan_in``, with lengths within 10%. It passed in run ``top_place_4``.

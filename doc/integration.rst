Integration notes
=================

Tororo-SMC is delivered as one hardened block, ``tororo_smc``, of 2,892.00 x
1,927.80 um. It holds four copies of the hardened engine ``smc_engine`` and
the top's own logic, and it is placed once per 2x2 group of neuron cores.
This page gives what chip integration needs to place, supply, clock and test
the block. Release 1.3 is a new base of both levels, the engine
``engine_route_3`` and the top ``top_route_13``, each with a timing ECO of
its fill stage, laid out anew from the RTL with release 1.2's step count
in it, and with the same outline, pins and pin order as release 1.2
(``doc/plan.rst``, Release 1.3; ``runs/timing_eco.rst``). Port functions
and register behaviour are in ``doc/interface.rst``, the floorplan in
``doc/top_floorplan.rst``.

Outline and keep-out
--------------------

The block routes on Metal1 to TopMetal1 and leaves TopMetal2 to the chip.
A 100 um square in the northeast corner (x 2,792.00 to 2,892.00 um, y
1,827.80 to 1,927.80 um) holds no cell, pin or wire of the block on any
layer, so the chip's process monitor can go there. Only the chip's
TopMetal2 may cross it. The block's floorplan check (``make top-check``)
holds the square free on the placed database.

Pins
----

Signal pins lie on the die edge on Metal2 to Metal4, with the pin's centre
0.36 um inside the edge. Positions below are the range of pin centres along
the edge, in um from the die's lower left corner. They are release 1.2's,
which the pin step of both levels places from committed pin lists and
``make top-pins-final`` and ``engine-pins-final`` check pin by pin
(``doc/top_floorplan.rst``, Pins).

===== ============================================= ================ =========================
edge  ports                                         layers           position along the edge
===== ============================================= ================ =========================
west  ``core0_*`` (engine 0, north)                 Metal3           y 1,231.86 to 1,450.26
west  ``core2_*`` (engine 2, south)                 Metal3           y 312.90 to 531.30
east  ``core1_*`` (engine 1, north)                 Metal3           y 1,231.86 to 1,450.26
east  ``core3_*`` (engine 3, south)                 Metal3           y 312.90 to 531.30
north ``mesh_n_*``                                  Metal2, Metal4   x 1,279.20 to 1,498.08
south ``mesh_s_*``                                  Metal2, Metal4   x 1,333.92 to 1,461.60
south ``s_axil_*``                                  Metal2, Metal4   x 1,276.32 to 1,332.96
south ``bar_step``, ``bar_done``                    Metal4, Metal2   x 1,462.56
south ``cfg_phase``, ``cfg_rst_n``, ``mbist_*``     Metal2, Metal4   x 1,463.52 to 1,465.44
south ``scan_in``, ``scan_out``                     Metal2, Metal4   x 1,465.44 to 1,589.28
south ``clk``                                       Metal2           x 1,485.60
south ``rst_n``                                     Metal2           x 1,491.36
south ``test_mode``, ``scan_en``                    Metal2, Metal4   x 1,484.64
===== ============================================= ================ =========================

Each core's ports lie opposite its engine, so a core sits beside the engine
that serves it. The exact shape of every pin is in the LEF abstract
(``make handoff``).

Supply
------

The block's grid ends on TopMetal1 bars along the north and south edges.
The chip's TopMetal2 grid lands on ten taps, five per rail: the quarter
points of the north bars and the thirds of the south bars. Each tap is a
30 um wide TopMetal1 pin across its 24 um bar, and TopVia2 arrays on the
whole pad join it to the chip's TopMetal2.

====== ========= ============= ======================================
rail   x (um)    y (um)        bar
====== ========= ============= ======================================
VDD    723.00    1,884.24      north, inner
VDD    1,446.00  1,884.24      north, inner
VDD    2,169.00  1,884.24      north, inner
VDD    964.00    43.56         south, inner
VDD    1,928.00  43.56         south, inner
VSS    723.00    1,911.24      north, outer
VSS    1,446.00  1,911.24      north, outer
VSS    2,169.00  1,911.24      north, outer
VSS    964.00    16.56         south, outer
VSS    1,928.00  16.56         south, outer
====== ========= ============= ======================================

The centres are those of the tap pins. The taps are the block's only supply
pins, and the grid and its drop figures assume that the chip feeds the
block there and nowhere else.

The specification allows 2% static drop per rail at 1.25 times the peak
power, which is 1.6% at the power itself. The block splits that between its
levels: the engine may drop 0.6% from its own supply pins, and the top 1.0%
from the taps to the engines' pins. The two add. At 1.25 times the block
uses 0.46% (5.49 mV, VSS) in the burst workload at 123 mW and 0.34% in
memory BIST at 111 mW, measured from ideal supplies at the taps
(``runs/ir_report.rst``). That leaves 1.54% of the 2%, about 18 mV per rail,
to the chip's grid from its supply to the taps. Each tap carries at most
23.2 mA at the block's power.

Clocks
------

``clk`` is the only clock pin. It carries the 7.5 ns core clock in operation
and the 40 ns shift clock in scan test. The configuration clock ``cfg_clk``
is made inside the block by a clock gate that passes every second ``clk``
pulse, so it is synchronous to ``clk`` and needs no pin. The AXI4-Lite port
runs on ``cfg_clk``, and its phase is given at the boundary by ``cfg_phase``:
the master clocks the port on the ``clk`` edges that end a cycle in which
``cfg_phase`` is high (``doc/interface.rst``, Clocks, resets and phase).

The port budgets count from the mean clock arrival over every register of
the block, the engines' included. The chip balances its own clock to that
latency:

======= ============ ============ =========================================
clock   slow corner  fast corner  source
======= ============ ============ =========================================
clk     2.243 ns     0.929 ns     flat timing, run ``top_route_13``
cfg_clk 2.193 ns     0.929 ns     flat timing, run ``top_route_13``
======= ============ ============ =========================================

Release 1.3 moved ``clk`` by 2 and 10 ps from release 1.2's
``top_step_count_2`` (2.245 and 0.939 ns), and ``cfg_clk`` 0.087 ns
earlier at the slow corner and 0.018 ns at the fast one (from 2.280 and
0.947 ns), which a register port master timed against release 1.2's
figures sees as outputs that change up to 0.087 ns earlier. The first
layout of release 1.3, ``top_route_11``, gave 2.247 and 0.946 ns for
``clk`` and 2.185 and 0.924 ns for ``cfg_clk``; the top of the release is
``top_route_13`` with its timing ECO (``runs/timing_eco.rst``). Both clocks
share one reference within 0.07 ns. Since release 1.1 the top's own
registers are clocked with the engines'. ``cfg_clk`` clocks only the top's
register port, so it moves with the top's clock trim.

Resets
------

``rst_n`` resets the core clock domain and ``cfg_rst_n`` the configuration
domain. Both are active low and asynchronous at the pins, and each enters a
two-stage synchronizer on ``clk``, so it is asserted and released inside
the block on a clock edge. The register port retimes the configuration
reset on ``cfg_clk``. Either may be asserted alone, and the two may be
released in either order. While both are asserted ``cfg_clk`` follows
``clk``, and it divides again once they are released, so ``clk`` must run
throughout a reset. Each reset pin must stay low for at least four ``clk``
cycles (two ``cfg_clk`` periods).

The core domain serves an access in its first cycle after its second
synchronizer stage releases, that is from the third ``clk`` edge after
``rst_n`` rises. The spike ports raise ready in the second cycle after the
release, so a spike is taken from the fourth ``clk`` edge after ``rst_n``
rises. The register port raises ARREADY and AWREADY at the third
``cfg_clk`` edge after its synchronizer on ``clk`` releases, at the second
``clk`` edge after ``cfg_rst_n`` rises, so the first handshake is at the
edge after that, 15 ns later. After a core reset alone it raises them for
a core-domain address at the first ``cfg_clk`` edge from the fourth ``clk``
edge after ``rst_n`` rises, so a request that waited through the reset is
taken at the sixth or seventh. Its outputs are low from the third
``cfg_clk`` edge after ``cfg_rst_n`` falls. The outcome of each reset alone is in
``doc/interface.rst``, Resets. In scan shift both resets must stay high.

Port budgets
------------

Every input and output has the specification's external delay from the
mean clock arrival above, with 0 ns as its minimum:

===================== ========== ========== =================================================
ports                 clock      budget     register behind the port
===================== ========== ========== =================================================
``core*``             clk        3.0 ns     the engine's core-side registers, behind a port
                                            buffer in the top
``mesh_*``            clk        3.4 ns     the link's input buffer and credit registers in
                                            the top
``bar_step``,         clk        4.1 ns     the barrier unit's registers
``bar_done``
``s_axil_*``          cfg_clk    7.5 ns     the register port's registers on ``cfg_clk``
``cfg_phase``,        clk        3.75 ns    the divider's phase register, the BIST
``mbist_*``                                 controller's registers
``rst_n``,            clk        7.5 ns     the synchronizers' first stages (a bound,
``cfg_rst_n``                    bound      not a budget); held high in shift
every port in shift   scan_clk   10 ns      the chains' first and last flops
===================== ========== ========== =================================================

Scan and memory BIST
--------------------

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``,
shifted on ``clk`` with ``test_mode`` and ``scan_en`` high and both resets
high. Chain 2k+m runs through engine k's chains 2m and 2m+1 and then a
segment of the top. In ``top_route_13`` the chains hold 1,616 and 1,617
flops, spare flops included, so a full load takes 1,617 shift cycles
(release 1.2: 1,552 to 1,569).

The memory BIST starts on a rising edge of ``mbist_mode`` or a write of 1
to ``BISTC``. It tests the 16 SRAMs, one memory of each engine at a time,
and raises ``mbist_done`` at the end, with ``mbist_fail`` high if any memory
failed. ``BISTS`` then names the failing memories (``doc/interface.rst``,
Registers).

Spare cells
-----------

Both levels carry spare cells in their base layers for later changes in
the metal layers alone: clusters of two inverters, two NAND2, two NOR2, an
AOI21, an OAI21, a MUX2, an XOR2, a buffer of drive 4 and two scan flops,
one cluster in each tile of at most 140 um over the rows, so that every
placed logic cell lies within 100 um of one. The top's port islands have
gates only. Every spare is named ``spare_CLUSTER_KIND_N`` (``spare_e07_nand2_1``
in the engine, ``spare_s12_flop_2`` in the top's spine, ``spare_p01_inv_1``
on a port island). The gates' inputs are on their cluster's tie-high net
and their outputs are open. The spare flops are in the scan chains, with
``D`` and ``RESET_B`` on the tie net, and clocked from an ungated leaf of
their level's tree. A change takes a gate off the tie net, routes its
output, and leaves the base layers as they are.

The inventories give every spare's name, cell, place and cluster:
``views/engine/smc_engine_spares.tsv``, in the engine's own coordinates
(the east engines are its mirror image), and
``views/top/tororo_smc_spares.tsv``.
They are written by the flow from the final layouts, and each level's
sign-off compares the committed one with the one just built.

The metal-only change of release 1.7 uses 61 of the top's spares, in the
spine clusters near the hub, the register port, the two link controllers,
the BIST controller and the reset synchronizers, and takes three tie cells'
nets with them, so its inventory marks 64 used and 620 free. It also gives
one more load to the tie-high of a BIST controller register's RESET_B, which
is not a spare. ``views/top_credit_error/tororo_smc_spares.tsv`` marks each spare
free or used after that change, and
``views/top_credit_error/tororo_smc_spares_free.tsv`` counts the free ones
of each type per cluster (``runs/bist_reset_eco.rst``). 79 free spare
outputs of release 1.3 are shut in by its Metal2 and cannot be reached
without moving other wiring. ``make eco-route-spare-access`` lists them,
and the next change should leave them out as this one did. The engine's
spares are all free.

Release 1.7 views
~~~~~~~~~~~~~~~~~

Release 1.7's top is release 1.3's with new metal on Metal1 to Metal5 only.
Its abstract and timing models are in ``views/top_credit_error`` and are
written by ``make handoff-top-credit-error``. Outline, pins, pin order,
supply taps and every base layer are release 1.3's. ``LINKST`` bits 10 and
11 are new (``doc/interface.rst``, Registers).

``make views-compare-credit-error`` compares these views with release
1.3's, pin by pin and arc by arc, at each corner. Every pin and arc is in
both, and the LEF's size, pins and pin shapes are equal. About 800 tables a
corner, all of them output arcs, are written on other load points, and
they are read at each other's points by linear
interpolation. The largest moves
are:

========================== ============ ============ ============
table kind                 slow         typ          fast
========================== ============ ============ ============
clock to output            0.016 ns     0.010 ns     0.006 ns
output transition          0.001 ns     0.001 ns     0.001 ns
input setup and hold       0.038 ns     0.022 ns     0.012 ns
========================== ============ ============ ============

The clock-to-output figure is ``core3_axon_valid``, and the input figure
``mesh_s_rx_flit[23]``, whose input buffer net loses 10 fF of coupling to a
net of the core reset's tree that the change routes anew. No table moved by more
than the comparison's bound of 0.05 ns. Chip integration should time the
top with these views, not release 1.3's.

Views
-----

``make handoff`` builds the views of both levels from their final layouts
into ``build/handoff/engine`` and ``build/handoff/top``:

================================ ==============================================
view                             files
================================ ==============================================
routed layout                    ``smc_engine.gds``, ``tororo_smc.gds`` (the
                                 top holds the four engines and their SRAMs)
abstract                         ``smc_engine.lef``, ``tororo_smc.lef``
timing models                    ``NAME_slow.lib``, ``NAME_typ.lib``,
                                 ``NAME_fast.lib``, each from a session with
                                 one corner
netlist                          ``NAME.v``
parasitics                       ``spef/NAME_slow.spef`` and so on, per corner
constraints                      ``sdc/NAME.func.sdc``, ``NAME.shift.sdc``,
                                 ``NAME.mbist.sdc``
================================ ==============================================

The LEF and Liberty views are also kept in ``views/engine`` and
``views/top``, with the spare inventories, and each level's sign-off holds
them equal to the ones that make builds. Their pins equal release 1.2's
by the pin check.

Engine clock tree and routing, first run
========================================

This run took the engine netlist synthesized after commit ``175d08b`` (the
expansion queue counts a flit's bits on arrival) from the floorplan to the
routed GDS. ``make engine-grt`` ran first, and its timing and congestion were
read before ``make engine-final`` started detailed routing. Both ran at six
threads. The sign-off command then judged the routed engine, first with the
timing checks alone and then whole.

Layout constraints
------------------

The layout now runs on ``flow/engine/layout.sdc``, which reads the
functional constraints and frees ``scan_en`` and ``test_mode``. With both
held at 0, as the functional file does, the flow never sees the shift paths
from one flop's output into the next flop's scan input, and no hold repair
reaches them. Freed, they are timed at 7.5 ns next to the functional paths.
Sign-off later read 0.065 ns of hold in ``shift`` at the fast corner, so the
chains are covered. The CI placement check still passed on the new file:

.. code-block:: text

   check: 0 unconstrained endpoints, 0 of them reached only from scan_en test_mode
   check: PASS
   floorplan: chains 630 630 629 629, 2518 of 2518 scan flops

Placement
---------

The ``head_few`` path of the expansion queue, -0.203 ns in
``engine_place_2``, is gone with the new RTL. Its worst setup slack on the
routed engine is +1.535 ns. The only failing endpoints at placement were the
reset gate's paths from ``rst_n`` to the core-side outputs:

.. code-block:: text

   place: slow setup WNS -0.900 ns, TNS -3.481 ns, hold WNS -0.506 ns, TNS -31.666 ns
   2.000    2.000 ^ input external delay
   0.838    2.847 ^ input2797/X (sg13g2_buf_1)      slew 1.177, load 0.187 pF
   ...
   0.564    4.728 ^ output2939/X (sg13g2_buf_1)
            4.775 ^ core_step (out)                  -0.900 slack (VIOLATED)

The path has 1.875 ns inside the engine (7.5 - 2.0 - 3.4 - 0.225), and the
placement leaves its port buffer at the smallest size with a 1.2 ns edge. This
is a sizing problem and not a logic problem, so no RTL change was asked
for. Repair after the clock tree sized the buffer up (``sg13g2_buf_2``), and
on the routed engine the path has +0.647 ns.

Clock tree
----------

The tree was built with leaf clusters of at most eight sinks, buffers at most
160 um apart and the skew bounded at 0.15 ns. Repair then ran after the
constraints were read again, so the port budgets counted from the tree's mean
arrival.

.. code-block:: text

   Clock net "clk" has 2549 sinks.  Created 749 clock buffers.
   Path depth 14 - 17
   Latency 1334.4 - 1457.0 ps, skew 122.6 ps, largest slew at a register 83.1 ps
   4_cts_before_repair: slow setup WNS -1.043 ns, TNS -4.337 ns, hold WNS -0.489 ns
   4_cts: slow setup WNS 0.406 ns, TNS 0.000 ns, hold WNS 0.164 ns, TNS 0.000 ns
   4_cts: fast setup WNS 1.305 ns, TNS 0.000 ns, hold WNS 0.102 ns, TNS 0.000 ns

The repair resized 1,626 cells, exchanged 638 buffers for 628, and added
239 hold buffers.

Global route
------------

.. code-block:: text

   71 gcell edges exceed the adjusted capacity by 97 tracks; all have free tracks.
   Tightest area (849.6, 576.0) (878.4, 604.8) um: 98% of what detailed routing can fill
   Found 11 antenna violations.  Inserted 11 diodes.
   5_1_grt: slow setup WNS 0.473 ns, TNS 0.000 ns, hold WNS 0.136 ns
   5_1_grt: fast setup WNS 1.378 ns, TNS 0.000 ns, hold WNS 0.087 ns

No edge was short of real tracks, and timing was met at both corners, so
detailed routing went ahead with the settings unchanged.

Detailed route and final
------------------------

Detailed routing ended with no violation after five iterations. Its antenna
check found 66 violations, which five diodes and a second route cleared, and
the final check found none. Fill cells closed the rows. No signal uses
TopMetal1. The whole flow from the netlist took 2 min 38 s, and a second call
with nothing changed redid no stage.

Sign-off
--------

The timing checks alone (``build/signoff/engine_timing``) passed:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       15 of 15 items passed
   figures: period_ns=7.5 setup_slack_ns=0.45115 hold_slack_ns=0.01057

The worst setup path now runs from ``rx_flit[40]`` into the queue entries'
new flag (``u_expand.g_entry[6].flit[70]``), and the worst hold path from
``u_walker.walk_index[8]`` into the address of fan-out bank 0.

A run of the structure and layout checks (``build/signoff/engine_quick``)
failed on its configuration: the 23 lockup latches of the chains and 26
inputs that the engine does not read (``rx_flit`` bits 64 to 67 and 74 to
95, the header fields other than the window) were not listed. Both are now
listed in ``signoff/smc_engine.toml`` with their reasons, together with the
scan ports and ``scan_en`` held at 0. The whole run
(``build/signoff/smc_engine``) then passed every check up to the decks, LVS
included, and the kit's DRC found two rules broken:

.. code-block:: text

   M1.b    101 markers, all at x = 417.6 um
   NW.b1     2 markers, x = 415.2 to 420.0 um, y = 639 to 713 um

Every marker lies on the edge where the two pointer banks abut in the
stacked arrangement (bank 1 starts at x = 417.60 um). The fan-out banks,
which stand alone, have none. The banks now stand 2.88 um apart
(``engine_route_2``). The run was stopped during the extra rules, since the
layout had to change anyway, so their result on this layout is unknown.

================================ =========== =========== ========== ==========
figure                           placement   clock tree  global     routed
                                                         route      (sign-off)
================================ =========== =========== ========== ==========
setup WNS, slow (ns)             -0.900      +0.406      +0.473     +0.451
setup TNS, slow (ns)             -3.481      0           0          0
hold WNS, worse corner (ns)      -0.506      +0.102      +0.087     +0.011
overflow (tracks, real)          n/a         n/a         0 (97)     n/a
================================ =========== =========== ========== ==========

Placement figures use ideal clocks. The routed figures are sign-off's, on
its own extraction with 5% derates. The flow's own extraction read +0.444 ns
of setup and +0.006 ns of hold at the fast corner. Clock skew was 0.169 ns,
the registers on port paths lay within 0.079 ns of the mean arrival, and the
clock slew at typical was 52 ps. The static drop was 0.14% on ``VDD`` and
0.15% on ``VSS`` against the engine's 0.6%.

Open points
-----------

Hold at the fast corner had only 11 ps, on the SRAM address and data pins.
No metal density fill was added, and the density rules were not run.

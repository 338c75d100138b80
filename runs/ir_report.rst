IR drop and current density by tap and layer
============================================

Each level's grid is held to its share of the specification's static drop
and to its current-density limit. The drop limit is 2% per rail at 1.25
times peak power, shared between the levels: the engine takes 0.6% and the
top 1.0% of the 1.2 V supply at the workload's power, which is 0.75% and
1.25% at 1.25 times. Current density must stay under 70% of the technology
LEF's DC limit at 1.25 times the power. ``make ir-report`` judges both levels
in the workload (``func``) and in memory BIST (``mbist``). For each rail it
prints the worst drop, each tap's current with the worst drop among the pins
that it feeds, and for each layer the worst node drop, the worst strap and
the worst via.

Checking a grid change
----------------------

The worst drop of the top's rails in both workloads, computed as sign-off
computes it, on any top layout::

    make ir-grid REPORTS_WORK=build/NAME IR_GRID=path/to/tororo_smc.def

``IR_GRID`` may also name a flow database (``6_final.odb``), which is written
out as DEF first. A run takes about three minutes. The workload takes the
top's instance powers from its last sign-off power run (``IR_SIGNOFF_TOP``,
by default ``build/signoff/tororo_smc``) with every engine at the engine's
sign-off power, and BIST takes the tables of the last ``make ir-power``.
Instances that the new layout lacks are left out, and the run says so in a
line marked ``ESTIMATE``. It judges drop alone, and ``make ir-report`` the
densities too. On the top layout of 22:31 it printed (each line cut after
the place of the worst pin)::

    ir top func: VDD: worst drop 1.08 mV (0.090%), 1.35 mV at 1.25 times, against 15.00 mV; at FILLER_59_3282 at 1577.3, 291.1
    ir top func: VSS: worst drop 3.67 mV (0.306%), 4.59 mV at 1.25 times, against 15.00 mV; at u_engine2 at 622.8, 504.6
    ir top mbist: VDD: worst drop 1.06 mV (0.088%), 1.32 mV at 1.25 times, against 15.00 mV; at FILLER_59_3282 at 1577.3, 291.1
    ir top mbist: VSS: worst drop 4.90 mV (0.408%), 6.12 mV at 1.25 times, against 15.00 mV; at u_engine2 at 622.8, 504.6

How the figures are made
------------------------

The solver is the one that sign-off runs, OpenROAD's ``analyze_power_grid``.
It reads the DEF that sign-off reads with the kit's LEF, so every layer has
the LEF's resistance, and the script stops if any layer in the database
differs. Power is given to the solver instance by instance from a table.

* In the workload the table is sign-off's own power run of the level
  (``power/instances.tsv``), and at the top each engine copy counts at the
  engine's sign-off power (19.33 mW), as in sign-off's IR check. The
  workload figures are therefore sign-off's.
* In BIST the table is ours (``flow/reports/ir_power.tcl``). The bench's
  ``bist`` run is dumped by the simulator, renamed to the netlists' flat
  names and read by the timer at the typical corner, with the flow's SPEF
  and the mode's SDC. The engine takes the copy that draws most, and the top
  counts each copy at its own figure.

The engine is fed at its 30 VDD and 28 VSS TopMetal1 pins, each as a square
as wide as the pin. The top is fed at the five points per rail of its
sign-off configuration, each as a square as wide as the TopMetal1 shape under
it (24 um).

The tap and layer figures come from the same solution. The solver writes the
current in every piece of its network, and its network listing
(``write_pg_spice``, which lists every resistor and then stops with an error
that the script catches) gives every piece's resistance. Walking out from
the sources along the least sum of current times resistance gives each
node's exact drop, because some path to every node follows the current all
the way and any other path only adds. The walk is checked against the solver at every cell
pin and agrees within 0.014 mV on both levels. A node counts for the tap of
least resistance to it. A strap's density uses the width of the supply shape
that holds the piece. A via's cut count is the cut resistance over the
piece's resistance, and its density is judged per square micron of cut,
which is how the LEF states a cut layer's limit. The figure per cut is
printed beside it. Pieces that lie in no supply shape are cell pins and the
solver's joins to them. They are counted and not judged.

Why the report disagreed with sign-off
--------------------------------------

The earlier report gave the engine's VSS 9.26 mV at a flop near (1154, 616),
against sign-off's 1.78 mV near (1161, 329). We took the engine's final
layout and changed one factor at a time from the report's setup towards
sign-off's.

==== ================================================================== ======== ========
step setup                                                              VSS (mV) VDD (mV)
==== ================================================================== ======== ========
0    earlier report: the router's solver on the flow database, with     9.26     4.35
     power from the top bench's workload window (busiest engine), fed
     by a source file
1    layer resistances from the LEF instead of the flow database        1.87     1.46
2    sign-off's instance powers instead of the bench's dump             2.97     2.07
3    fed at the supply pins instead of a source file                    2.97     2.07
4    the DEF that sign-off reads instead of the flow database           2.97     2.07
5    OpenROAD's solver instead of the router's                          1.79     2.22
6    fed through a source file again, as the report now is              1.78     2.22
ref  sign-off's IR check                                                1.78     2.22
==== ================================================================== ======== ========

The main cause is the layer resistance. The flow database holds the
extraction's values as each layer's resistance, and the router's solver
takes them from there. Sign-off takes the LEF's.

========== ============== ============
layer      flow database  LEF (ohm)
========== ============== ============
Metal1     1.367          0.135
Metal2     0.507          0.103
Metal3     0.309          0.103
Metal4     0.126          0.103
Metal5     0.137          0.103
Via1-Via4  2.0            20
TopVia1    0.4            4.0
========== ============== ============

With ten times the LEF's Metal1 resistance, the rails east of the last via
stack dominate the drop. The engine's last VSS stack stands at x = 1073.9 um,
and the rails run another 91 um to the east edge, where the flop sat. The
earlier report's grid nodes stayed under 0.7 mV because the router's solver
puts rail nodes only at the via stacks, so the rail east of the last stack
showed only at the pins. With sign-off's powers and the database's resistances the
drop would have been 17.0 mV on VSS and 8.41 mV on VDD.

The second cause is the solver. With the same powers, sources, resistances
and DEF, the router's solver gives 2.97 and 2.07 mV where sign-off's gives
1.78 and 2.22 mV. It models the engine's VSS with 26,617 pieces against 96,637,
keeping rail nodes only at the via stacks, while sign-off's solver splits the
rails at every cell pin and takes the cells' supply pins as part of the
grid. We now run OpenROAD's solver for this report, because the router's was
seen to differ (``tools/`` names both).

The power's spread moves the drop as well (step 2), although the totals
agree (19.56 against 19.33 mW). Sign-off's run has 6.90 mW in registers,
2.61 mW in logic, 2.86 mW in the clock tree and 6.95 mW in the SRAMs, where
the bench's dump gave 5.60, 4.02, 3.64 and 6.29 mW. Note that sign-off
takes the engine's power from the first run of its bench (``+test=latency``),
because no run is named ``workload`` and ``signoff/smc_engine.toml`` names
none in ``[power]``. The specification asks for the burst workload.

Sign-off's solver also sets the engine's worst VDD pin. Its network takes
the VDD rail at y = 325.08 um through a Metal1 piece 5 nm wide and 0.96 um
long at x = 1142.59 um (25.9 ohm), although the rail is one 0.44 um shape
from x = 1 um to 1164 um. The pins east of that piece read about 1.06 mV more
than those west of it, so the solver's worst VDD figure is pessimistic there.

On the top the report's workload figures, on the layout of 20:26 that
sign-off's IR probe read and with sign-off's powers of that layout, were VDD
1.13 mV and VSS 3.68 mV at 86.38 mW. Sign-off's probe gave VDD 1.13 mV and
VSS 3.68 mV at 86.4 mW.

Results
-------

The final figures are from one run of ``make ir-report`` (26 minutes), after
the whole sign-off of both levels on the final layouts (engine
``engine_route_2``, top ``top_route_10``), with no estimate: every instance
of each power table was found in its layout.

====== ============================== ================= ==========================
level  DEF                            written (UTC)     sha256 of SPECIALNETS
====== ============================== ================= ==========================
engine ``build/engine/final``         2026-12-20 18:20  ``de0b103d99d2a480...``
top    ``build/top/final``            2026-12-21 08:16  ``f3340c360ad95a08...``
====== ============================== ================= ==========================

Sign-off's passing runs read the same grids: the SPECIALNETS sections of
their ``layout/final.def`` (engine ``engine_route_2`` at commit ``a430a8c``,
top ``top_route_10`` at commit ``b86cd54``) have the same digests. The
top's grid changed from ``top_route_9`` (``3f98162f...``) only in the east
risers south of the channel, which are now drawn as two stripes each for
the kit's slit rule (``runs/top_route_10.rst``). The digest
is that of the lines from ``SPECIALNETS`` to ``END SPECIALNETS`` of the DEF
(``sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' FILE | sha256sum``).

The workload's power is sign-off's: the engine's from its burst window
(28.59 mW), and the top's own cells from the top's workload with each engine
copy at the engine's figure. BIST power is the testbench's ``bist`` run.
Worst drop per rail, at the power and at 1.25 times, against the level's
share:

====== ======== ========== ============ ============ =========== =========================
level  workload power      VDD (mV)     VSS (mV)     limit (mV)  worst density (% of limit)
====== ======== ========== ============ ============ =========== =========================
engine func     28.59 mW   1.40 / 1.74  1.94 / 2.42  7.2 / 9.0   43.2 (Via3 and Via4, VSS)
engine mbist    26.48 mW   1.04 / 1.30  1.02 / 1.28  7.2 / 9.0   30.4 (TopVia1, VSS)
top    func     123.19 mW  1.18 / 1.48  2.45 / 3.07  12.0 / 15.0 60.2 (TopVia1, VSS)
top    mbist    111.07 mW  1.16 / 1.46  2.24 / 2.80  12.0 / 15.0 55.0 (TopVia1, VSS)
====== ======== ========== ============ ============ =========== =========================

Every rail of both levels passes its drop share and every strap and via
stays under 70% of its limit, in both workloads at 1.25 times. The drops of
the two levels add: at 1.25 times the worst is 2.42 + 3.07 = 5.49 mV
(0.46%) in the workload and 1.28 + 2.80 = 4.08 mV (0.34%) in BIST, against
the 2% (24 mV) that the specification allows per rail, which leaves 1.54%
of it to the chip's own grid. The top's worst VSS drop is at the pins of
``u_engine2``, which the solver takes as one sink at the engine's supply
pins.

The engine's worst pins lie at the east edge (1149 to 1163, 238 to 329), east
of the last via stacks, in the workload, and in the middle of the block in
BIST. The top's VSS in BIST, per tap:

====== ========= ========= ============== ==================
tap    x (um)    y (um)    current (mA)   worst drop fed (mV)
====== ========= ========= ============== ==================
VSS 0  723.00    1,911.24  20.769         2.15
VSS 1  1,446.00  1,911.24  10.979         1.61
VSS 2  2,169.00  1,911.24  19.296         2.00
VSS 3  964.00    16.56     20.955         2.24
VSS 4  1,928.00  16.56     20.550         2.07
====== ========= ========= ============== ==================

and per layer (density at 1.25 times):

========== =============== ============ ===================================
layer      worst drop (mV) density (%)  worst strap or via
========== =============== ============ ===================================
Metal1     2.24            11.0         0.44 um rail at 1304.7, 1005.5
Via1                       18.7         2 cuts at 1334.9, 1005.5
Metal2     2.16            0.7          9.00 um bar at 1644.6, 972.5
Via2                       12.2         6 cuts at 1335.3, 884.5
Metal3     2.16            0.9          9.00 um bar at 1645.3, 972.0
Via3                       12.0         6 cuts at 1335.3, 884.5
Metal4     2.16            1.0          9.00 um bar at 1640.3, 972.5
Via4                       12.1         5 cuts at 1337.7, 884.5
Metal5     2.23            28.4         8.00 um jumper at 965.5, 42.1
TopVia1                    55.0         6 cuts at 965.5, 58.2
TopMetal1  2.24            3.6          24.00 um bar at 1914.3, 20.0
========== =============== ============ ===================================

The VDD taps carry 6.8 to 23.2 mA in BIST, and the middle north tap
(1,446 um) carries least on both rails. ``build/reports/ir/LEVEL_WORKLOAD``
holds the full report of each run, with both rails' taps and layers.

On the top of ``top_route_7`` the same report passed every drop share but
failed density: the jumper under the south VSS tap at 964 um joined its
engine strap through one row of four TopVia1 cuts, which carried 1.76 mA in
the workload and 2.35 mA in BIST, 222% and 297% of the LEF's limit per
square micron of cut at 1.25 times (39% and 52% taken per cut). The grid was
changed for ``top_route_8`` (``runs/top_route_8.rst``): five and six rows of
nine cuts at the two ends of every such jumper. That run's BIST check on the
grid alone gave 54.9%, and the worst VSS drop in BIST fell from 4.90 to
2.24 mV.

Failing on a bad input
----------------------

A damaged solution stops the script. One voltage in a copy of the engine's
VDD solution was changed to ``1.1987x`` and the copy was read with
``IR_SOLUTION``; the run ended with exit 1 and::

    Error: ir_report.tcl, 615 .../bad/solution/VDD.voltage.csv: unread line "FILLER_107_1671,VDD,Metal1,803.5200,408.2400,1.1987x"

With the engine's share set to 0.15% (``IR_SHARE_PCT=0.15``) on the engine's
workload, the run ended with exit 1 and::

    ir engine func: FAIL: VDD drop 2.22 mV

A missing power table also stops it (``couldn't open .../signoff_engine.tsv``,
seen when a target removed the copied tables). ``make ir-report`` runs every
level and workload and fails at the end if any of them failed. The run on
``top_route_7`` was one such case: it ended ``ir report FAIL in top
func,top mbist`` with exit 2, on the TopVia1 density above.

Not checked
-----------

* The engine's workload power comes from its own testbench's burst window,
  which draws more than the engines do in the top's workload (about
  19.5 mW each in the top testbench's dump), so the top's figures are on
  the safe side.
* BIST power rests on the RTL simulation's dump renamed to the netlists'
  names. About 8,500 pins of an engine are named in it and the timer carries
  the activity through the logic between them, whereas sign-off simulates
  the final netlist and counts every pin.
* The LEF gives a cut layer's limit per square micron of cut. We judge vias
  that way, and print the figure per cut beside it, which is about 28 times
  lower for Via1 to Via4 and 6 times lower for TopVia1.
* A strap's width is that of the widest supply shape that holds the piece.
  Where a via pad and a strap overlap, the pad's width can be taken. Pieces
  in cell pins (at most 0.072 mA on the engine) are not judged.
* The network listing comes from ``write_pg_spice``, which stops with an
  error after listing the resistors. Every piece of the current file was
  found in it on both levels, and the walk agreed with the solver at every
  pin within 0.014 mV.
* Temperature derating of the DC limits, dynamic drop, and current density
  in signal nets were not checked. Power is at the typical corner only, as
  sign-off takes it.

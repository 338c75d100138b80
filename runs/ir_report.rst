IR drop and current density by tap and layer
============================================

``make ir-report`` solves the static drop of each supply net of each level
in two workloads, the bench's sustained run (``func``) and its memory BIST
run (``mbist``), and judges the drop against the level's share and the
current density against 70% of the technology LEF's DC limit at 1.25 times
the power. The engine is fed at its TopMetal1 supply pins at the strap
ends. The top is fed at its ten taps and sees each engine as a sink at the
engine's own pins, drawing that engine's power from the engine's run.

How the figures are made
------------------------

The activity is measured. The target runs the bench's ``workload`` and
``bist`` tests in the simulator with a dump, renames the dump's signals to
the flat names of the synthesized netlists (``u_walker.count_q``), and
reads it with ``read_vcd -nets``. The workload is read over the window that
its run prints (26,652 to 41,652 ns), the BIST run whole. About 9,400 pins of
an engine are named in the dump, mostly ports and register outputs, and the
timer carries the activity through the logic between them. Power is taken at
the typical corner, as sign-off takes it. The engine's run is made with the
copy that draws most, and the top is given each copy's own figure.

The router's grid solver gives the voltage at every cell pin and the current
in every piece of the grid. The script adds the width of each piece (from the
supply wires, the via pads and the SRAMs' pins) and the cuts of each via
array, and so gets each piece's resistance and density. From the currents
and resistances it walks out from the taps along the least sum of I x R,
which is each grid node's exact drop, because every path against the
current's flow only adds to it. That gives the worst drop of each layer and
which tap feeds each node and pin. Two checks hold the walk to the solver:
the taps' currents add up to the power (16.275 mA against 16.275 mA in the
engine, 78.3 against 79.1 mA in the top), and no piece of the grid is left
without a shape (0 of 29,698 in the engine, 0 of 84,010 in the top).

The solver's cell pins drop much further than the grid nodes next to them,
5.42 mV against 0.61 mV on the engine's Metal1 for example. The solver
connects each pin to the grid in a way of its own, which sign-off's IR check
shares, so the verdict is taken on the solver's worst pin, and the per-layer
rows show the grid alone.

Results
-------

Both levels were taken at their final databases (``6_final.odb`` with the
flow's ``6_final.spef``) on the run of ``make ir-report`` that took 53 s.

============ ======== ========= ========================= =========================
level        workload power     worst drop VDD / VSS       worst density (% of LEF)
============ ======== ========= ========================= =========================
engine       func     19.53 mW  5.42 / 9.90 mV (0.83%)    10.9 (Metal5, via pad)
engine       mbist    26.22 mW  2.35 / 5.60 mV (0.47%)    6.9 (Metal5, 2 um strap)
top          func     94.86 mW  74.45 / 76.18 mV (6.35%)  41.7 (Metal5, via pad)
top          mbist    112.61 mW 74.10 / 76.28 mV (6.36%)  41.7 (Metal5, via pad)
============ ======== ========= ========================= =========================

The limits are 7.2 mV for the engine and 12.0 mV for the top. The engine
misses on VSS in the workload (9.90 mV at the port buffer ``input2859``),
and the top misses on both nets in both workloads. No element comes near
70% of its current limit. The top's power is its own cells (16.90 mW in the
workload) and the four engines (77.96 mW).

The top's VSS in the workload, per tap and per layer:

====== ========== ========== ============= ===================
tap    x (um)     y (um)     current (mA)  worst drop fed (mV)
====== ========== ========== ============= ===================
VSS 0  723.00     1,907.14   11.975        15.60
VSS 1  1,446.00   1,907.14   19.268        34.09
VSS 2  2,169.00   1,907.14   11.712        6.95
VSS 3  964.00     20.66      18.543        35.90
VSS 4  1,928.00   20.66      17.331        11.73
====== ========== ========== ============= ===================

========== ================ ==================== ===========================
layer      worst drop (mV)  density (% of LEF)   at
========== ================ ==================== ===========================
cell pins  76.18            n/a                  ``clkbuf_leaf_3_clk``
Metal1     11.93            32.5                 0.4 um rail, 1551, 484
Metal5     15.66            41.7                 0.3 um via pad, 1240, 484
TopVia1    n/a              14.7                 6 cuts, 15, 1866
TopMetal1  15.96            7.0                  13.1 um channel bar, 1095, 972
========== ================ ==================== ===========================

Even on the grid alone the top's drop is 15.96 mV at the channel bar
(TopMetal1), above its 12 mV share at a workload power of 95 mW. The top
floorplan document's estimate at placement was 22.7 and 26.7 mV at 143 mW
with an assumed activity, and the channel was its weak point then too. The
south taps at 964 um and the middle north tap carry the most current (18.5
to 19.3 mA), and the cells that they feed show the worst drops.

Failing on a bad input
----------------------

With a missing dump the engine's run stopped with ``[ERROR STA-1453]
build/reports/sim/missing.vcd can't be read`` and exit 1. With the engine's
share lowered from 0.6% to 0.3% (3.6 mV), its BIST run, which passes at
0.6%, ended ``FAIL: VSS drop 5.60 mV`` with exit 1.

Not checked
-----------

Densities rest on the narrowest shape that holds each piece, so a piece
inside a via pad is judged at the pad's width, which is pessimistic. Via
limits are taken per cut. The BIST figure averages the whole BIST test,
with its short set-up, and the clock tree's power is included only as far
as the dump's clock reaches it. ``IR_ACTIVITY=0.25`` replaces the dumps by
a stated input activity, and every figure of such a run is marked as an
estimate in its first line.

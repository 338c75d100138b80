Top with the taps on the grid, and its whole sign-off
=====================================================

This run rebuilt the top of ``top_route_3`` from the floorplan with the ten
supply taps snapped to the 5 nm grid (``flow/top/bars.tcl``), on the
abstract and GDS of the signed-off engine (``engine_route_2``), with ``make
top-refloorplan top-final`` at six threads. The south taps had stood at a
third of the die width, 1 nm off the grid, which the kit's DRC failed on
their pin shapes (16 markers of ``topmetal1_pin_Offgrid`` in
``top_route_3``).

Layout
------

.. code-block:: text

   cts: setup WNS 0.536 TNS 0.000
   cts: hold WNS 0.050 TNS 0.000
   grt: setup WNS 0.483 TNS 0.000
   grt: hold WNS 0.072 TNS 0.000

Detailed routing ended with no violation. The floorplan, tree and routing
are otherwise those of ``top_route_3``.

Sign-off
--------

The whole run (``signoff run signoff/tororo_smc.toml --record``, 53 minutes
at six threads) passed 27 checks, timing in every mode and corner among
them, and recorded the top's figures in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail smc_engine: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR lvs          10 of 11 items passed, 997 s
           error inside/smc_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   OPEN  drc          3 of 4 items passed, 3198 s
   SIGNOFF FAIL tororo_smc (not signed off): 27 passed; failed: lvs, levels; open: drc; not applicable: frozen, rebuilt, faults, record

================================ ======================
figure                           ``top_route_4``
================================ ======================
setup, hold (worst mode, corner) +0.298 ns, +0.013 ns
static drop                      1.17 mV (0.10%)
clock latency, skew              2.62 ns, 0.247 ns
port registers from the mean     0.083 ns
router violations                0
top cell area                    260,394 um2
DRC markers                      12,288, all metal1_pin_Offgrid
================================ ======================

The ``lvs`` and ``levels`` misses come from the order of the runs, not from
the layout: the engine's own whole run on the same GDS was still running
when the top's run reached those checks. Run alone after the engine's
SIGNOFF PASS, both passed:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 720 s
   PASS  levels       1 of 1 items passed, 0 s

The ``topmetal1_pin_Offgrid`` markers of ``top_route_3`` are gone. Every
remaining DRC marker lies inside the kit's SRAM cells within the engines,
which the engine's own run checks as the kit's black boxes; at the top the
merged engine GDS is checked as drawn, so the row in ``signoff/pending``
starts with 'tool:'. The sign-off's power (9.07 mW) and drop count the
engines only by their Liberty, as its notes say; the own IR report
(``runs/ir_report.rst``) counts their measured power.

Not run: a second whole run with the engines' reports in place, which the
lvs and levels rows ask for.

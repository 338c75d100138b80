Pin lists of release 1.2 and the pin check
==========================================

Release 1.3 lays out both levels anew, and the chip must see release 1.2's
footprint. The top's pin step gave each port group a region and let the pin
placer choose the slots from where the cells sat, so a new netlist moved
them. We took each level's pins once from release 1.2's LEF into a
committed list, place every signal pin from it, and check layouts and
abstracts against it.

Lists
-----

The lists were written by ``make engine-pin-list`` and ``make
top-pin-list`` from the views at commit ``e574d3b`` (tag ``v1.2``):
``views/engine/smc_engine.lef`` and ``views/top_step_count/tororo_smc.lef``,
the top that was handed off. Release 1.1's top LEF has the same pins, by
the same check.

======== ============================= =========== ============= ================
level    list                          signal pins supply shapes outline (um)
======== ============================= =========== ============= ================
engine   ``flow/engine/pin_list.tsv``  383         58            1164.96 x 880.74
top      ``flow/top/pin_list.tsv``     801         10            2892 x 1927.8
======== ============================= =========== ============= ================

The LEFs hold ``VDD`` and ``VSS`` as ordinary pins on TopMetal1. We kept
them in the lists, so that the check also holds the grid's taps to release
1.2's, but the pin step leaves them to the grid scripts, which make them.

Runs
----

Both levels were laid out at four threads from the netlists of the RTL
freeze ``763146d``, synthesized anew (engine md5 ``f1657d38394c``, top
``5c4a6e500072``), at commit ``7e8dac1``: ``make engine-final``,
``engine-place``, ``engine-abstract``, ``top-final`` and ``top-check``, then
every pin target and ``make engine-ci``. The pin step logged ``383 signal
pins placed and fixed`` and ``801 signal pins placed and fixed``, and the
flow's own pin placement found ``Number of I/O 0`` at both levels.

================================ =============================================================
check                            result
================================ =============================================================
``make engine-pins-placed``      PASS, 66 west, 29 north, 317 east, 29 south
``make engine-pins-final``       PASS
``make engine-pins-abstract``    PASS on the rebuilt LEF
``make engine-ci``               PASS on the first global placement, after the floorplan check
``make top-pins-placed``         PASS, 132 west, 198 north, 132 east, 339 south
``make top-pins-final``          PASS
engine floorplan check           PASS, utilization 0.5325, chains 630 630 629 629
top floorplan check              PASS, chains 1,556 to 1,557 with ``ENGINE_CHAIN_LENGTH=630``
detailed routing, both levels    0 violations, 0 antenna violations
================================ =============================================================

Each check printed its list and layout line and then::

   pins: PASS, every pin, the order along each edge and the outline as listed

The engine's final report gave slow setup +0.545 ns and fast hold
+0.029 ns, and its area is 555,065 um2 as in ``engine_route_2``. The top
reached +0.209 ns setup and +0.057 ns hold after global routing.

Before and after
----------------

To see the fault that the lists remove, the top was also placed with the
region step of ``763146d`` on the same netlist (``build/top_regions``). The
check then failed with 520 differences::

   pins: DIFF mesh_n_rx_flit[0]: listed INPUT SIGNAL Metal2 (1443.26 1927.08 1443.46 1927.8); layout INPUT SIGNAL Metal2 (1370.3 1927.08 1370.5 1927.8)
   pins: DIFF north edge order: 198 listed, 198 in the layout; place 1 is mesh_n_rx_flit[53] in the list and mesh_n_rx_flit[32] in the layout
   pins: DIFF south edge order: 339 listed, 339 in the layout; place 1 is s_axil_awaddr[0] in the list and s_axil_wvalid in the layout
   pins: FAIL, 520 differences

========================= ================== ===============
pins that moved           region step        pin list
========================= ================== ===============
``mesh_n_*``              198 of 198         0
``mesh_s_*``              197 of 198         0
``s_axil_*``              114 of 114         0
``rst_n``, ``scan_*``     9 of 17            0
``core*_*``               0 of 264           0
========================= ================== ===============

The core pins stayed because their regions follow the engines' own pins.

Failing case
------------

``make pins-moved`` runs the check on each level's placed DEF and on a copy
of it with one pin moved by ``tests/cases/pin_moved.sh``. On the engine,
``core_spike_valid`` moved up one track::

   pins: DIFF core_spike_valid: listed INPUT SIGNAL Metal3 (0 437.12 0.8 437.32); layout INPUT SIGNAL Metal3 (0 437.54 0.8 437.74)
   pins: FAIL, 1 difference
   pin_moved: PASS, the check failed on the moved pin

On the top, ``mesh_n_rx_flit[5]`` moved 4.8 um east, past two neighbours::

   pins: DIFF mesh_n_rx_flit[5]: listed INPUT SIGNAL Metal4 (1370.3 1927.08 1370.5 1927.8); layout INPUT SIGNAL Metal4 (1375.1 1927.08 1375.3 1927.8)
   pins: DIFF north edge order: 198 listed, 198 in the layout; place 74 is mesh_n_rx_flit[5] in the list and mesh_n_rx_flit[8] in the layout
   pins: FAIL, 2 differences

The check also failed on a missing DEF and on a DEF cut short before its
``END PINS``. The pin step was run by hand in the router on the engine's
floorplan database: a short script read ``2_floorplan.odb``, sourced
``flow/common/listed_pins.tcl`` and called ``place_listed_pins`` on five
altered copies of the list. It stopped on four of them::

   [WARNING FLW-0966] port scan_in[0] is not in missing.tsv
   [ERROR FLW-0969] the ports of smc_engine do not match missing.tsv
   [WARNING FLW-0967] extra.tsv lists spare_out, which is no port of smc_engine
   [ERROR FLW-0969] the ports of smc_engine do not match extra.tsv
   [ERROR FLW-0965] die 0.000 0.000 1164.960 880.740 um differs from the listed outline 0 0 1165.44 880.74
   [WARNING FLW-0971] pin core_spike_valid is placed as Metal3 -2 437120 808 437320, listed as Metal3 0 437120 805 437320
   [ERROR FLW-0972] the placed pins do not match odd.tsv

The last copy gave ``core_spike_valid`` a width of 0.805 um, which
``place_pin`` rounded to an even number of database units about the centre,
so the read-back caught it. The fifth copy moved a pin half a track off the
grid, and it was placed exactly as listed. The first engine run also stopped in the read-back,
because the step then wanted the status ``FIXED`` where the database says
``FIRM``.

Not run
-------

Sign-off, flat timing and the clock report were not run on these layouts,
and the top's hand-off LEF was not rebuilt. The layouts carry neither the
spare cells nor the new port budgets of release 1.3. ``make signoff`` does
not yet run the pin targets on its final layouts.

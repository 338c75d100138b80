Engine placement, first netlist
===============================

The first engine RTL (``MERGE_DEPTH`` 8) was synthesized at the slow corner
and run through ``make engine-ci`` and ``make engine-place`` on the floorplan
of ``doc/engine_floorplan.rst``. The project's engine constraints did not
exist yet, so the run used a constraint file with the specification's clock,
uncertainty, 5% derates and port budgets (3.0 ns at the core ports, 3.75 ns at
the others), with ``scan_en`` and ``test_mode`` left free.

Floorplan
---------

The netlist has 8,324 cells and 2,144 flops, half the plan's 16,000 cells.
The outline came out at 1,117.92 x 839.16 um, 83 um narrower than the SRAM
strip, so the stacked arrangement was used. The first attempt counted the
netlist's single tie cells as they were, and the floorplan check then failed:

.. code-block:: text

   floorplan: utilization 0.5481 (cells 210939 um2, macros 285338 um2, core 1098.72 x 824.04 um)
   floorplan: MISS utilization 0.5481 outside 0.52 to 0.545

The floorplan step had given 2,340 tied pins a tie cell each (the flops
without a reset have ``RESET_B`` tied high), 17,000 um2 that the outline had
not counted. The outline now counts one tie cell per tied pin, and the check
passed at 0.5290.

Checks
------

``make engine-ci`` took 33 s at four threads. Both checks passed:

.. code-block:: text

   check: 2163 unconstrained endpoints, 2163 of them reached only from scan_en test_mode
   check: PASS
   floorplan: chains 536 536 536 536, 2144 of 2144 scan flops
   floorplan: PASS

Stitching made four chains of 536 flops with 19 lockup latches over 20
clock nets. The same run with a constraint file that lacked two output
delays and named a port that does not exist failed as it should:

.. code-block:: text

   check: unconstrained: bar_core_done
   check: unconstrained: bar_idle
   check: sdc: get_ports no_such_port in bad.sdc matches nothing
   check: FAIL, 3 faults

Before the lockup latches were joined to the supplies, the supply check
failed on each of them, and the grid builder's connectivity check failed on
every cell of a global placement, which sits off its rows. The check now
legalizes in its own session first.

Timing and congestion
---------------------

``make engine-place`` took 44 s at eight threads.

======================= ========== ==========
figure                  slow       fast
======================= ========== ==========
setup WNS (ns)          -0.168     2.104
setup TNS (ns)          -0.264     0
hold WNS (ns)           -0.514     -0.201
======================= ========== ==========

All five failing endpoints start at ``core_axon_ready``:

.. code-block:: text

   3.000    3.000 ^ input external delay
   0.195    3.241 ^ input2362/X (sg13g2_buf_1)
   ...      (13 more levels)
   0.332    7.010 ^ _12286_/Y (sg13g2_o21ai_1)
            7.013 ^ u_expand.head_mask[55]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
           -0.168   slack (VIOLATED)

The expansion queue computes the next head mask after ``core_axon_ready``
arrives, 3.0 ns into the cycle. The RTL can fix this cheaply by computing
the next mask for both values of ready and letting ready select between them
in the last gate. The placement itself is not the cause: the path is 14
gates long and its wire share is small. The hold misses are paths into the
SRAMs' BIST pins (``u_bist_collar.memory_data``) and other short paths, which
hold repair after the clock tree handles.

A global route of the placed engine in the report session (not saved) ended
with no overflow. The first routes overflowed 1,920 tracks, which the
rerouting rounds removed. Usage was 30% on Metal2, 28% on Metal3, 21% on
Metal4 and 16% on Metal5, and the tightest area, at (864, 346) um east of the
pointer row, was at 93% of what detailed routing can fill.

The picture (``build/engine/smc_engine_place.png``, from ``make
engine-image``) shows the two pockets west of the fan-out banks empty, which
is 2 x 334 x 118 um of core that the placer does not use.

Timing-driven placement
-----------------------

A second run with timing-driven global placement (``engine_place_td``)
completed, and the placer's own repair added 4.8% of area. The floorplan
check then failed:

.. code-block:: text

   floorplan: MISS chain 0 breaks after 491 flops
   floorplan: MISS chain 1 breaks after 41 flops
   floorplan: MISS chain 2 breaks after 87 flops

The repair had moved the next flop's scan input off the output net of
``u_expand.head_mask[4]``, which the check follows only through buffers. It
was not found out whether the chain still runs through inverters there, so
placement stays plain. Its timing was not read.

Not checked
-----------

The constraint file and the netlist were the run's own, not the project's.
Nothing was routed, so there is no DRC count. The power figure behind the
grid is an estimate from assumed activity. The hold figures are before any
clock tree.

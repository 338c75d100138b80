Top placement on a stand-in engine
==================================

Before the engine's abstract existed, the top's floorplan, grid and
placement were developed on a stand-in abstract of 1,230.72 x 918.54 um,
generated in the scratch folder from the engine's port list, with TopMetal1
supply pins on a 36.48 um lattice and no timing view. The netlist was the
top's RTL as it stood then, synthesized with ``smc_engine`` as a black box
(8,111 cells, 2,340 flops), and the constraints were a scratch file with the
7.5 ns clock and 3.0 ns on every port. None of these runs judges timing into
or out of an engine, so they decided only the layout settings. The figures
below are from ``make top-place`` and ``make top-report``.

Congestion and wire length
--------------------------

The first placement (density 0.55, global-route capacity reduced by 0.65 on
Metal2 and 0.5 on Metal3, as for detailed-routing speed, not timing driven)
left vertical congestion through the whole spine:

.. code-block:: text

   [INFO GRT-9010] 13219 gcell edges exceed the adjusted capacity by 28893 tracks; all have free tracks.

No edge was over its physical tracks, so the reductions themselves were the
limit. We cut them to 0.3 on Metal2 and Metal3 and the density to 0.45,
and then made global placement timing driven. The congestion report then
showed vertical overflow along the 20 um west margin, on the nets of the
``core0_*`` ports: the flow's port buffers could only go to the spine, so
each core net ran from the west edge round the engine to the spine and
back. The port buffer islands beside each engine's core pins cured that.

=========================== ============= ================ =============
run                         edges over    tracks over      wire (um)
=========================== ============= ================ =============
first placement             13,219        28,893           2,597,594
reductions 0.3, density     5,690         8,148            2,613,315
0.45
timing driven               3,747         5,210            2,586,070
port buffer islands         1,490         1,590            1,717,208
=========================== ============= ================ =============

Wire length is the global placer's estimate. The slack figures of these
runs are left out because the constraints changed between them (false paths
on the reset and test inputs, then the 0.225 ns uncertainty).

Grid connectivity
-----------------

The first grid left rails without vias, which ``check_power_grid`` found:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 17 cell and 0 block pins. The largest: (1253.280, 979.020) - (1632.480, 983.020) um
   [WARNING PSM-9098] Cut off from the main part of net VDD: 2 part(s) with 0 cell and 0 block pins. The largest: (2868.000, 1545.800) - (2905.920, 1546.240) um

Two causes were found. The island straps of the north and south islands on
one side had been merged into one strap that ended on the top rail of the
north island, and a strap ending on a rail's centre line gets no via. The
islands are now told apart by half, and their straps run 1 um past the last
rail. The rail on the spine's top edge sat under the start of a 12 um wide
Metal5 jumper, closer than the 0.6 um that wide Metal5 needs, so the grid
builder left out its via stack. The jumpers now start 1.2 um from the
boundary, and a spine strap and its stub are drawn as one shape. Both nets
then passed:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Flat timing of the top with its engines
=======================================

Sign-off times the top with the engine's timing views, so the paths inside
an engine and the engine's registers are left out of the top's slack and
clock figures. ``make flat-timing`` links the top's netlist with the
engine's netlist in all four instances, reads the top's SPEF and the
engine's SPEF once for each instance (``read_spef -path u_engineK``), and
times each mode's SDC in a session of its own at the slow and the fast
corner. It fails on a negative slack, on a file that cannot be read, and on
a driver without parasitics other than a tie cell. Each session writes its
worst setup and hold paths, and the worst paths through the engine pins,
into ``build/reports/flat/MODE_CORNER/``.

Placed databases
----------------

The script was first run on the placed databases of both levels (engine
``3_place.odb``, top ``3_place.odb``), with parasitics that the router
estimated from the placement and wrote to SPEF. Clocks are ideal there. The
six sessions took 16 s.

====== ====== ========= ========= ========= ==========
mode   corner setup WNS setup TNS hold WNS  hold TNS
====== ====== ========= ========= ========= ==========
func   slow   -0.110    -0.110    -0.506    -126.633
shift  slow   14.868    0.000     -0.396    -31.227
mbist  slow   -0.110    -0.110    -0.506    -126.633
func   fast   2.381     0.000     -0.207    -39.691
shift  fast   17.654    0.000     -0.157    -11.944
mbist  fast   2.381     0.000     -0.207    -39.691
====== ====== ========= ========= ========= ==========

The setup miss crosses the hierarchy, which neither level's own timing can
show. It starts at the top's core reset synchronizer, runs into engine 1's
``rst_n`` pin, through the engine's AND gate that holds ``core_step`` low in
reset, and out through the top's port buffer to ``core1_step``::

    u_core_reset.second_stage$_DFF_P_/Q (sg13g2_sdfrbpq_1)   0.312
    u_engine1/input2797/X (sg13g2_buf_1)                      2.064
    u_engine1/output2939/X (sg13g2_buf_1)                     3.940
    core1_step (out)                                          4.385
    data required time                                        4.275
    slack (VIOLATED)                                         -0.110

The hold misses at placement are into the SRAM pins (0.924 ns of library
hold time against ideal clocks), before the clock tree and hold repair.

Final databases
---------------

Once both levels had a final netlist (``build/engine/final/smc_engine.v``,
``build/top/final/tororo_smc.v``) the target took those with propagated
clocks. The first final run, on ``top_route_3``, read the flow's single
extraction at both corners and missed hold at the top's outputs by up to
0.262 ns, because the budgets counted from a mean that the engines'
registers pull earlier. On ``top_route_4`` the misses were at the inputs:
-0.047 ns in ``func`` and -0.159 ns in ``shift`` (``runs/top_route_5.rst``
has the paths). That run's engine SPEF was the typical one at both corners,
because the corner's name ran into the next character of the make
include's file pattern.

The run after the whole sign-off of ``top_route_7`` took each level's
sign-off extraction of the corner (``build/signoff/NAME/parasitics/``) and
passed every mode at both corners (func: setup +0.322 ns slow, hold
+0.045 ns fast). The run after the whole sign-off of ``top_route_8``
first stopped in every session on one driver without parasitics,
``_07256_/Y``. That inverter's net has no load in the final netlist: the
placement rewrote its loads and left the cell, and the extraction writes no
wire for the net. Sign-off's checks do not object to it. The script now
fails on a driver whose net has no load, since such a cell serves no
function, and still stops on any other driver without parasitics. On
``top_route_8`` it failed in all six sessions::

   Error: flat_timing.tcl, 77 1 drivers with no load, such as _07256_/Y
   flat timing FAIL in func slow,shift slow,mbist slow,func fast,shift fast,mbist fast

The top's repair hook now removes such cells (``runs/top_route_9.rst``).
The final run, after the whole sign-off of ``top_route_9``, passed. Its
twelve sessions took about 30 seconds:

====== ====== ========= ========= ========= ==========
mode   corner setup WNS setup TNS hold WNS  hold TNS
====== ====== ========= ========= ========= ==========
func   slow   0.483     0.000     0.129     0.000
shift  slow   18.061    0.000     0.310     0.000
mbist  slow   0.483     0.000     0.129     0.000
func   fast   2.262     0.000     0.045     0.000
shift  fast   19.173    0.000     0.095     0.000
mbist  fast   2.262     0.000     0.045     0.000
====== ====== ========= ========= ========= ==========

Every mode passes at both corners. The fix was the top's layout constraints,
which move the port windows by the gap between the two references
(``doc/timing.rst``, Port budgets across the levels), and, in ``shift``, the
resets held at 1.

The script also prints the mean clock arrival over every register of the
block, which chip integration balances to (``doc/integration.rst``):

====== ====== ========== ==========
mode   corner clock      mean (ns)
====== ====== ========== ==========
func   slow   clk        2.270
func   slow   cfg_clk    2.517
shift  slow   scan_clk   2.273
func   fast   clk        0.947
func   fast   cfg_clk    1.017
shift  fast   scan_clk   0.948
====== ====== ========== ==========

The top alone (sign-off of ``top_route_9``) has its mean ``clk`` arrival at
2.523 ns at the slow corner, 0.25 ns later than the block's.

One clock reference
-------------------

``top_route_10`` brings the top's registers to the engines' mean arrival
and drops the 0.5 ns lead of the layout constraints (``runs/top_route_10.rst``).
The script now loads both netlists through ``flow/common/flat_design.tcl``,
which the clock report shares; on ``top_route_9`` it gave the same figures
as above. After the whole sign-off of ``top_route_10``, in about 30 seconds:

====== ====== ========= ========= ========= ==========
mode   corner setup WNS setup TNS hold WNS  hold TNS
====== ====== ========= ========= ========= ==========
func   slow   0.634     0.000     0.129     0.000
shift  slow   17.795    0.000     0.266     0.000
mbist  slow   0.634     0.000     0.129     0.000
func   fast   2.519     0.000     0.045     0.000
shift  fast   19.085    0.000     0.072     0.000
mbist  fast   2.519     0.000     0.045     0.000
====== ====== ========= ========= ========= ==========

The worst hold is still the engine's own path into its fan-out bank
(``u_csr.request_wdata[17]``, +0.045 ns). The worst setup runs from the
top's reset synchronizer (``u_core_reset.second_stage``) through engine 1's
reset gate to ``core1_spike_ready``. The block's mean arrival is 2.244 ns for ``clk`` and 2.276 ns for
``cfg_clk`` at the slow corner, 0.938 and 0.945 ns at the fast one, and the
top alone has 2.282 ns (sign-off), 0.04 ns from the block's.

Failing on a bad input
----------------------

With the engine's SPEF named at a missing path, the session stopped with
``[ERROR STA-1640] cannot read build/reports/missing/smc_engine.spef`` and
exit 1.

Not checked
-----------

The placed run used one set of estimated parasitics for both corners. The
typical corner is not timed flat.

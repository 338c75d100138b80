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
``build/top/final/tororo_smc.v``) the target took those, the engine's final
SPEF and the top flow's ``6_final.spef``, with propagated clocks. The six
sessions took 26 s.

====== ====== ========= ========= ========= ==========
mode   corner setup WNS setup TNS hold WNS  hold TNS
====== ====== ========= ========= ========= ==========
func   slow   0.328     0.000     -0.262    -9.814
shift  slow   16.945    0.000     -0.262    -14.436
mbist  slow   0.328     0.000     -0.262    -9.814
func   fast   2.303     0.000     -0.142    -7.635
shift  fast   18.593    0.000     -0.142    -11.163
mbist  fast   2.303     0.000     -0.142    -7.635
====== ====== ========= ========= ========= ==========

Setup is met in every mode. Hold fails at the top's output ports, such as
``cfg_phase`` from ``u_clock_div.phase`` (clock arrival 1.810 ns at the
launching flop against a reference of 2.626 ns) and the north mesh link's
``mesh_n_tx_flit``. The port budgets count from the mean clock arrival at
the registers, and in the flat design that mean includes the engines'
registers, which the top's tree reaches later than its own. The top alone
takes its mean over its own registers, so this miss is seen only here. It
is an open point for the top's clock tree or for where the budgets count
from.

Failing on a bad input
----------------------

With the engine's SPEF named at a missing path, the session stopped with
``[ERROR STA-1640] cannot read build/reports/missing/smc_engine.spef`` and
exit 1.

Not checked
-----------

The placed run used one set of estimated parasitics for both corners. The
final run used the flow's single extraction for both corners, because
sign-off's per-corner SPEF (``build/signoff/NAME/parasitics/``) did not
exist yet. The target takes those when they are newer than the final
netlist.

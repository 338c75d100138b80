Step count ECO, second run
==========================

This run repeats ``top_step_count_1`` with two changes. The new read legs
of ``hub_rdata[31:16]`` take their ``BAR`` select from a decode of their
own, and the setup repair aims lower. It meets the setup goal with 36
cells to spare. Every other step and setting is as in the first run.

.. image:: ../doc/images/top_step_count_2.png

Cause and fix
-------------

In the first run the cone script found the ``BAR`` select of the new legs
as the inverse of ``_00875_``, the output of the release's ``_07274_``
(``sg13g2_nand2_2``), and hung one inverter on it. That gate lies on the
hub's read path from ``u_regs.hub_req`` and already drove 131 fF of wire
to loads 660 um to the north. The inverter's wire took it
to 172 fF, and ``hub_rdata[12]`` fell from +0.860 ns in release 1.1 to
+0.589 ns, the worst slack of the run.

``layout_cone.py`` now takes ``--keep-loads`` with release nets that the
new cones may not read, and ``settings.mk`` names ``_00875_``
(``ECO_KEEP_LOADS``). The select is then built anew as a
``sg13g2_nand2b_1`` and an inverter (``eco_11763``, ``eco_11778``) from
``_00861_``, the inverse of the first input of ``_07274_``, and from
``_00874_``, its second. Neither lies on the read path. ``_00875_`` keeps its release loads
and measures 129 fF after the ECO's route. The script stops with ``error:
net _00876x_ to keep is not in the layout`` and exit 1 on a name that the
layout lacks.

With the read path unloaded, the setup repair was run at three aims of the
router's timer, each a whole ``make eco-layout`` in a folder of its own:

============ ============ ============= =========== ==================
setup aim    cells added  sign-off      sign-off    router's setup,
                          setup         hold        functional, slow
============ ============ ============= =========== ==================
0.70 ns      190          +0.558 ns     +0.101 ns   +0.733 ns
0.80 ns      200          +0.617 ns     +0.102 ns   +0.810 ns
0.85 ns      214          +0.628 ns     +0.102 ns   +0.850 ns
============ ============ ============= =========== ==================

``ECO_SETUP_MARGIN`` is now 0.80 ns. The 200 cells are the cone's 172 (150
gates copied, 3 inverters, 4 tie cells, 15 scan flops), 2 leaf buffers and
26 from the repair (14 fanout buffers, 1 capacitance buffer, 10 setup
buffers, 1 hold buffer). The removed cells are the same 101 as in the
first run. A second ``make eco-layout`` from the committed settings wrote
the same DEF, byte for byte.

Hold keeps the split of the first run. Before the repair, 215 ends lay
under 0.10 ns in the router's timer, against 223 in the first run, where
padding them took 155 buffers. With 200 cells already added that does not
fit under 236, so 0.10 ns everywhere was not tried.

Results
-------

Sign-off figures are from ``signoff run signoff/tororo_smc_step_count.toml
--only slack`` and ``--only equiv``, and ``--only frozen`` on a copy of the
configuration whose ``except`` list holds the 101 removed cells. The
per-end slacks are from the ``slack`` check's facts at the slow corner in
``func``.

==================================== ========== ============ ============ ============
figure                               goal       release 1.1  first run    this run
==================================== ========== ============ ============ ============
sign-off setup, every mode           +0.594 ns  +0.644 ns    +0.589 ns    +0.617 ns
sign-off hold, every mode            +0.05 ns   +0.089 ns    +0.101 ns    +0.102 ns
``hub_rdata[12]`` setup, slow, func  none       +0.860 ns    +0.589 ns    +0.773 ns
cells added                          236 at     none         236          200
                                     most
cells removed                        none       none         101          101
cells moved, cells resized           0          none         0, 0         0, 0
nets rerouted                        none       none         1,824        1,549
new registers' clock against         0.05 ns    none         0.023 ns     0.022 ns
``u_barrier.parity``, slow and fast                          0.011 ns     0.011 ns
router and antenna violations        0          none         0            0
equivalence with the target          pass       none         pass         pass
==================================== ========== ============ ============ ============

The clock step again put the 15 registers on two new leaf buffers, on
``clknet_10_6__f_clk`` (8 registers) and ``clknet_10_4__f_clk`` (7). Their
scan segment now follows ``u_barrier.parity`` in chain 6, ahead of
``u_link_south.rx_up``, where the first run put it between two
``u_mbist.failing`` flops. That chain's top segment again went from 294 to
309 flops.

The worst ends are now the crossbar's, all release paths that no new cell
reaches:

================================================== ============ ==========
end                                                release 1.1  this run
================================================== ============ ==========
``u_xbar.g_input[5].u_input.u_back_gate`` GATE     +0.771 ns    +0.617 ns
``u_xbar.g_output[5].u_output.out_flit[93]``        +0.644 ns    +0.618 ns
``u_xbar.g_input[3].u_input.u_back_gate`` GATE     +0.689 ns    +0.621 ns
================================================== ============ ==========

The first loses its slack in the data path from ``mesh_s_rx_valid``. The
router rerouted ``net2610`` (the port's ``sg13g2_buf_2``), which no new cell
touches, and its extracted capacitance went from 78 to 101 fF::

     2  117.1058  0.3792  0.3557  6.1778 ^ input2610/X (sg13g2_buf_2)
     5   37.8789  0.5641  0.6946  6.8724 v _07290_/Y (sg13g2_nand3_1)
                                  0.6170   slack (MET)

Its input delay also follows the clock of ``count[1]`` under
``clknet_10_6__f_clk``, the parent that took one of the new leaf buffers.

``hub_rdata[12]`` now binds through the engine select ``_07271_``, the
twin of ``_07274_``, whose net ``_00872_`` feeds the new legs' inverter
``eco_inv_2``. Its wire went from 137 to 148 fF::

     5  177.7705  0.5721  0.4889  4.3384 ^ _07271_/Y (sg13g2_nand2_2)
     1  133.3850  1.7242  1.3894  6.4938 ^ _11691_/Y (sg13g2_a22oi_1)
                                  0.7731   slack (MET)

Keeping ``_00872_`` as well (a folder of its own, setup aim 0.80 ns) gave
199 cells added and ``hub_rdata[12]`` +0.810 ns, but sign-off setup fell to
+0.567 ns on ``u_xbar.g_input[3].u_input.u_back_gate``, so it was not
kept. The crossbar's clock gate ends move by tens of picoseconds with the
route of the release nets around them, and they rather than the read path
now limit the ECO.

Repair and run time
-------------------

The router's own timer on the ECO's extraction, as the repair step logs
it (``ECO-0050``; the first line is every mode with the layout
constraints, which leave ``scan_en`` free, the second the functional
constraints alone)::

   routed:                          setup WNS 0.457, hold WNS 0.050
   routed, functional setup:        setup WNS 0.457, hold WNS 0.050
   routed again:                    setup WNS 0.560, hold WNS 0.054
   routed again, functional setup:  setup WNS 0.810, hold WNS 0.054

The route step rerouted 292 nets and the repair 44. ``make eco-layout``
takes 63 to 85 s after the patched copy's synthesis, against 163 s for
the top's layout from its netlist in the same release run, and a rebuild
from the committed scripts gave the same DEF and netlist, byte for byte.

Afterwards
----------

The 101 removed cells went into the configuration's ``except`` list, and
the whole sign-off of ``tororo_smc_step_count`` on this layout ended
SIGNOFF PASS (its figures recorded in ``runs/signoff.csv``). The project's
checks on this layout are in ``step_count_checks.rst``.

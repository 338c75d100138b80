First synthesis
===============

We synthesized both levels from the RTL at commit ``fa80f9b`` with the
functional constraints (``make synth-engine``, ``make synth-top``), and the
engine again at ``MERGE_DEPTH`` 4 and 8 to choose the depth. Each build took
about 4 s at four threads. Cell counts include registers and, for the
engine, its four SRAM macros (285,338 um2 of the engine's area). The figures
below are from the final constraints, with the engine's crossbar-side
outputs at 3.0 ns.

========================== =============== ========== ============ ============ =======================
level                      ``MERGE_DEPTH`` cells      registers    area (um2)   slack by the estimate
========================== =============== ========== ============ ============ =======================
smc_engine                 4               7,789      1,815        429,802      +0.08 ns
smc_engine                 8               8,841      2,163        454,215      +0.06 ns
smc_engine (RTL default)   12              10,086     2,511        480,948      +0.04 ns
tororo_smc, engine boxed   n/a             8,792      2,353        175,874      +0.02 ns
========================== =============== ========== ============ ============ =======================

The slack is the synthesis estimate of the layout (wires, a clock tree and
port buffers) at the slow corner. Both levels come out well below the plan's
16,000 and 14,000 cells. The engine has 8,841 cells at depth 8, and every
depth from 4 to 12 stays below 16,000, so the rule of the plan picks the
largest depth, 12. The RTL already has 12 as its default, and the netlists in
``build/synth`` are built at that depth. One more merge slot costs about 290
cells.

Worst paths
-----------

At depth 12 the engine's latest paths by the estimate are the expansion
queue's lane selection and the reset's combinational paths to the handshake
outputs:

============================================ ================================ ===============
start                                        end                              slack (ns)
============================================ ================================ ===============
``u_expand.head_mask[1]``                    ``u_expand.core_axon_id[37]``    +0.035
``rst_n``                                    ``csr_ack``                      +0.081
``u_expand.read_slot[5]``                    ``u_expand.head_few``            +0.119
``rst_n``                                    ``core_spike_ready``             +0.167
============================================ ================================ ===============

The two reset paths start at 1.233 ns and arrive at 3.205 ns and 2.746 ns.

With ideal clocks and wires by fan-out alone (``results.txt``), the lane
selection in ``u_expand`` (``head_mask`` to ``core_axon_id``, about 25
gates) misses by 0.47 ns before any repair. It is the path to watch after
the clock tree.

The top's latest path by the estimate runs from ``rst_n`` to an engine's
``rst_n`` pin, with 0.02 ns to spare. Synthesis does not see that
``test_mode`` cuts it. In the router's timer the bypass multiplexer removes
it, and the path to an engine's ``rst_n`` pin then starts at
``u_core_reset.second_stage``, with 3.2 ns of slack.

Reset bypass
------------

The first top netlist built each synchronizer's test-mode bypass from an
``a21oi_1`` and its neighbours, with a redundant term that passes the reset
port whatever ``test_mode`` holds. In the router's timer, with the engine's
placed timing view, ``rst_n`` then reached ``u_engine1/rst_n`` in ``func``
with 0.255 ns of slack against the 7.5 ns bound. A false path through the
synchronizers' outputs was tried next. OpenROAD, which sign-off runs, crashed
on it with ``-through`` a net (signal 11 in ``ExceptionThru::matches``), and
with ``-through`` the driver pins synthesis dropped it, because those pins do
not exist before mapping. Holding the three output nets under ``dont_touch``
in synthesis made each bypass an ``sg13g2_mux2`` cell, which case analysis
cuts, so no exception is needed. The script now stops when a bypass is not a
multiplexer cell, and it did stop, with the setting taken out.

Port budget split
-----------------

The engine's crossbar-side outputs started at 4.5 ns outside. The reset's
combinational paths to the handshake outputs decided the final 3.0 ns. The
placement runs below are scratch runs of the engine's own layout rules at four
threads, on each netlist, before the clock tree and timing repair, so their
port buffers are still the smallest cells.

====================== ============ ============ ============ ============
crossbar outputs       4.5 ns       4.0 ns       3.5 ns       3.0 ns
====================== ============ ============ ============ ============
engine cells           10,111       10,100       10,101       10,086
estimate slack         -0.10 ns     +0.02 ns     +0.03 ns     +0.04 ns
placement WNS, slow    n/a          -1.061 ns    -0.838 ns    -0.533 ns
placement TNS, slow    n/a          -8.188 ns    -5.560 ns    -2.913 ns
worst path             rst_n to     rst_n to     rst_n to     rst_n to
                       csr_ack      rx_credit    bar_core\    rx_credit
                                                 _done
====================== ============ ============ ============ ============

In the 3.0 ns placement the failing endpoints start at ``rst_n`` (8) and at
``u_expand.read_slot`` (1). On the worst path the two port buffers, both
``sg13g2_buf_1``, take 1.35 ns of the 2.8 ns between ``rst_n`` and
``rx_credit``:

.. code-block:: text

   2.010 ^ rst_n (in)
   2.665 ^ input2790/X (sg13g2_buf_1)       fanout 4, 0.135 pF
   ...
   4.028 ^ _07778_/X (sg13g2_and2_1)
   4.727 ^ output2964/X (sg13g2_buf_1)      0.115 pF
   -0.533 slack (VIOLATED)

Sized port buffers are expected to close it within the 2.275 ns that the split
leaves. That still has to be shown after timing repair.

Equivalence
-----------

The equivalence checker proved the engine netlist equal to its RTL
(``make equivalence-engine``, exit 0, about 5 s). The proof left the
registers free, and its certificate was accepted by the checker's own proof
checker.

To see the check fail, one ``sg13g2_nand2_1`` of the netlist was changed to an
``sg13g2_nor2_1``. The checker then found a difference at ``csr_rdata[0]`` and
ended with exit 1, and the make target fails on that.

The scan variant (``make equivalence-engine-scan``) proved the engine placed from
the 3.0 ns netlist equal to the RTL, with ``scan_en`` held at 0 and
``scan_out`` removed (exit 0, about 4 s). The placement's floorplan check
counted chains of 628, 628, 628 and 627 of the 2,511 scan flops. The first
attempt ended with exit 2 (no answer) on the chains' lockup latches, which
the checker's rule for clocked control cells refuses, so the scan job turns
that rule off. Run on a netlist placed from an earlier synthesis, made before
the RTL gated the handshake outputs with the reset, the same check found
differences at exactly those outputs (``bar_core_done``, ``bist_fail`` and 12
more) and ended with exit 1.

What was not checked
--------------------

The top was not proved equivalent, and neither level was simulated at gate
level here. The estimate's slack is not a layout's: the figures above rank
the builds and no more. The scratch placements were not routed.

First synthesis
===============

We synthesized both levels from the RTL at commit ``fa80f9b`` with the
functional constraints (``make synth-engine``, ``make synth-top``), and the
engine again at ``MERGE_DEPTH`` 4 and 8 to choose the depth. Each build took
about 4 s at four threads. Cell counts include registers and, for the
engine, its four SRAM macros (285,338 um2 of the engine's area).

========================== ============== ========== ============ ============ =======================
level                      ``MERGE_DEPTH`` cells      registers    area (um2)   slack by the estimate
========================== ============== ========== ============ ============ =======================
smc_engine                 4              7,814      1,815        429,908      +0.04 ns
smc_engine                 8              8,868      2,163        454,189      +0.04 ns
smc_engine (RTL default)   12             10,100     2,511        481,216      +0.02 ns
tororo_smc, engine boxed   n/a            8,930      2,353        176,189      +0.03 ns
========================== ============== ========== ============ ============ =======================

The slack is the synthesis estimate of the layout (wires, a clock tree and
port buffers), at the slow corner. Both levels come out well below the
plan's 16,000 and 14,000 cells. The engine's count at depth 8 is 8,868, and
every depth from 4 to 12 stays below 16,000, so the rule of the plan picks
the largest depth, 12. The RTL already has 12 as its default, and the
netlists in ``build/synth`` are built at that depth. One more merge slot
costs about 290 cells.

Worst paths
-----------

At depth 12 the engine's latest paths by the estimate are the reset's
combinational paths to its handshake outputs and the expansion queue's lane
selection:

.. code-block:: text

   Path from rst_n to rx_credit: starts at 1.233, arrives at 2.289, is needed at 2.314, slack 0.024
   Path from rst_n to core_axon_valid[1]: starts at 1.233, arrives at 2.844, is needed at 2.883, slack 0.038
   Path from u_expand.head_mask[16]$_DFFE_PP_/Q to u_expand.core_axon_id[24]$_DFFE_PP_/D: ... slack 0.050
   Path from core_axon_ready to u_expand.head_mask[18]$_DFFE_PP_/D: starts at 2.633, ... slack 0.154

With ideal clocks and wires by fan-out alone (``results.txt``), the same
lane selection in ``u_expand`` (``head_mask`` to ``core_axon_id``) misses by
0.57 ns before any repair. That path runs through about 25 gates and is the
one to watch after placement.

The top's latest path by the estimate runs from ``rst_n`` through the reset
synchronizer's test-mode bypass to ``u_mbist.mbist_fail``, with 0.025 ns to
spare. Case analysis does not cut it (``doc/timing.rst``, Resets). The next
is ``u_link_north.state`` to the enable of a crossbar input's clock gate,
with 0.043 ns.

Port budget split
-----------------

The first engine build had its crossbar-side outputs at 4.5 ns outside.
``rst_n`` to ``csr_ack`` then missed by 0.10 ns under the estimate, because
the reset gates the handshake outputs combinationally and the split left
0.775 ns for that. With 4.0 ns the same path meets with 0.02 ns to spare,
and the cell count moved from 10,111 to 10,100.

============================ ============ ============
crossbar outputs             4.5 ns       4.0 ns
============================ ============ ============
engine cells                 10,111       10,100
slack by the estimate        -0.10 ns     +0.02 ns
latest path                  rst_n to     rst_n to
                             csr_ack      rx_credit
============================ ============ ============

Equivalence
-----------

eqcheck proved the depth-12 engine netlist equal to its RTL
(``make eqcheck-engine``, exit 0, about 5 s):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...

To see the check fail, one ``sg13g2_nand2_1`` of the netlist was changed to an
``sg13g2_nor2_1``. eqcheck then found a difference at ``csr_rdata[0]`` and
ended with exit 1, and the make target fails on that.

The scan variant ran once on a netlist placed from an earlier synthesis of the
engine, made before the RTL gated the handshake outputs with the reset. It
found differences at exactly those outputs (``bar_core_done``, ``bist_fail``
and 12 more) and ended with exit 1, as it should. A proof of a placed
netlist built from the netlist above is still to be run.

What was not checked
--------------------

The top was not proved equivalent, and neither level was simulated at gate
level here. The estimate's slack is not a layout's: the figures above only
rank the builds.

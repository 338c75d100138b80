Engine placement at merge depth 12
==================================

This run took the engine RTL at merge depth 12, with the reset taken off the
crossbar-side outputs (commit ``dc3483c``), through ``make
synth-engine``, ``make engine-place`` and ``make engine-abstract``, with the
project's engine constraints (``constraints/smc_engine.func.sdc``) and eight
threads. Figures are at placement with ideal clocks.

Outline
-------

``make engine-outline`` sized the core from the new netlist:

.. code-block:: text

   cells             10084,   195931.6 um2
   flops              2511, scan adds    36447.7 um2
   tie cells          2711, adds         19660.8 um2
   SRAM macros           4,   285338.1 um2
   used area                  537378.2 um2
   core at 0.53              1013921.1 um2
   outline          1163.04 x 873.18 um, utilization 0.5292
   die              1164.96 x 880.74 um

The core is still 38 um narrower than the 1,201 um strip, so the SRAMs keep
the stacked arrangement of the first run.

Timing
------

The first placement at depth 12, before the reset change, failed at eight
endpoints, all from ``rst_n`` through the gate behind the handshake
registers to the outputs:

.. code-block:: text

   place: slow setup WNS -0.533 ns, TNS -2.913 ns, hold WNS -0.503 ns, TNS -26.978 ns
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: rx_credit (output port clocked by clk)
                                    -0.533   slack (VIOLATED)

The crossbar side of the engine shares the reset and clears at the same
edge, so the gate served only the core-side outputs. With it gone from
``tx_valid``, ``rx_credit``, ``csr_ack``, ``bar_core_done`` and ``bist_fail``,
one endpoint is left, in the expansion queue:

.. code-block:: text

   place: slow setup WNS -0.203 ns, TNS -0.203 ns, hold WNS -0.679 ns, TNS -27.538 ns
   place: fast setup WNS 1.073 ns, TNS 0.000 ns, hold WNS -0.282 ns, TNS -9.439 ns
   Startpoint: u_expand.read_slot[0]$_SDFFE_PP1P_
   Endpoint: u_expand.head_few$_DFFE_PP_
                                    -0.203   slack (VIOLATED)

The reset gate to ``core_axon_valid`` keeps 0.027 ns. The hold misses are
into the SRAMs' pins, for the clock-tree stage to repair.

============================= ============ ===========
figure                        before       after
============================= ============ ===========
slow setup WNS                -0.533 ns    -0.203 ns
slow setup TNS                -2.913 ns    -0.203 ns
failing endpoints             8            1
============================= ============ ===========

Global routing at the placement check ended with 127 tracks over the
adjusted capacity on 72 edges and no edge short of tracks. The worst path is
within the 5% of the period that this stage allows (-0.375 ns). The
expansion queue's ``head_few`` flag, worked out from the read slot one cycle
ahead, is the path to shorten before routing.

Not checked in this run: the clock tree, routing and sign-off.

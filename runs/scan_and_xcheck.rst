Scan shift and four-state reset checks
======================================

These are the project's own checks that sign-off does not make: a shift
through every scan chain of the engine and top netlists, and a four-state
run of the RTL of both levels in which no control output may be unknown
after reset. The simulator runs both, through ``make scan-engine``, ``make
scan-top`` and ``make xcheck`` (``tools/README.rst`` lists their steps).

The scan targets read the final netlists, ``build/engine/final/smc_engine.v``
and ``build/top/final/tororo_smc.v``, and copy them into the run folder
first, so that a layout rebuilt meanwhile cannot change them halfway. Until
commit ``98d1808`` they had the router write a netlist from each level's
latest database instead (``6_final.odb`` once routed). Those netlists held
the same logic plus the physical cells (antenna diodes, fill and taps).

The figures below come from one run of the three targets at commit
``84d982f`` on the engine netlist of 18:20 UTC (md5 ``cefc919492bf``) and
the top netlist of 22:38 UTC (md5 ``2131416d410f``, ``top_route_7``). The
targets took 6 s, 23 s and 1 s on a busy machine. They ran again, with the
same chain lengths and results, on the top netlist of 00:36 UTC (md5
``978ae83dec62``, ``top_route_8``) at commit ``f75673b``, and on the final
top netlist of 03:44 UTC (md5 ``9a6b058ad13a``, ``top_route_9``) at commit
``bb235dc``, and on the top netlist of 08:16 UTC on 21 December (md5
``4b40b7e0a43e``, ``top_route_10``) at commit ``07081d4``.

Scan shift
----------

We trace each chain in the netlist from ``scan_in`` to ``scan_out``, through
buffers, lockup latches and, at the top, the engine instances, and count its
flops. Then the bench holds ``test_mode`` and ``scan_en`` high and both
resets released, clocks the netlist at 40 ns and shifts a pseudo-random
sequence of twice the longest chain plus 64 bits into every chain. Each
``scan_out`` must give the sequence back delayed by exactly its chain's
traced length, and its first known bit must come after exactly that many
cycles, because every flop starts at X.

Both levels use one driver and check (``tests/scan/scan_shift_check.sv``),
and each bench holds only its instance. The top's bench reaches the netlist
through ``tests/scan/tororo_smc_test_access.sv``, the top with its functional
ports idle, which the memory BIST bench also uses.

=========== ======== ======== ================ =============== ==============
level       chain    flops    lockup latches   bits compared   result
=========== ======== ======== ================ =============== ==============
engine      0        630      7                694             pass
engine      1        630      0                694             pass
engine      2        629      9                695             pass
engine      3        629      7                695             pass
top         0        1,555    14               1,619           pass
top         1        1,553    23               1,621           pass
top         2        1,555    17               1,619           pass
top         3        1,552    26               1,622           pass
top         4        1,554    17               1,620           pass
top         5        1,552    26               1,622           pass
top         6        1,554    14               1,620           pass
top         7        1,552    20               1,622           pass
=========== ======== ======== ================ =============== ==============

The engine run shifts 1,324 cycles and the top run 3,174, at 40 ns.
Each top chain holds two engine chains (630 and 630 flops, or 629 and 629)
and 294 or 295 of the top's own flops. All 2,518 flops of the engine and all
12,427 flops of the top with its engines lie on exactly one chain. The top's
chains are within 0.19% of one another (the limit is 10%) and the engine's
within 0.16%. No chain changes clock root without a lockup latch. The tracer
counts a block's flops on roots of their own, so every step from an engine
chain into the top's segment needs one, and has one.

Earlier runs of the same checks on the placed databases passed as well. The
engine then had 2,511 flops (chains of 628, 628, 628 and 627) and the top chains
were 1,549 to 1,551 long. The engine after its clock tree and the top after
its clock tree gave the same lengths as the routed run. The run on the
routed databases at commit ``a3961b9`` had the same lengths, with 13, 22, 16,
28, 15, 25, 13 and 20 lockup latches in the top's chains. The top's layout
has been rebuilt since, which moved the latch counts by one or two in every
chain but 7 and left the lengths as they were. Runs on the top netlists of
22:05, 22:31 and 00:36 UTC passed as well.

Negative case
~~~~~~~~~~~~~

Each scan target writes a copy of its netlist with three faults in the
level's own flops and runs the tracer and the bench on it. The target fails
unless both report what follows.

========= ==================================== ========================================= ===========================
level     fault                                tracer                                    shift
========= ==================================== ========================================= ===========================
engine    chain 1 cut in the middle            the chain stops after                     no known bit, 694 of 694
                                               ``u_walker.arrival_valid``                wrong
engine    chain 2 skips one flop               the chain branches                        first bit after 628
                                                                                         cycles, 357 of 695 wrong
engine    chain 0 bypasses a lockup latch      clock changes with no lockup latch        passes
top       chain 5 cut in the middle            the chain stops                           no known bit, 1,622 of
                                                                                         1,622 wrong
top       chain 3 skips one flop               the chain branches                        first bit after 1,551
                                                                                         cycles, 874 of 1,622 wrong
top       chain 1 bypasses the latch behind    clock changes with no lockup latch        passes
          engine 0
========= ==================================== ========================================= ===========================

The shift has no delays, so it cannot see a missing lockup latch, and only
the tracer catches that fault. The other chains of the copies pass.

Resets in shift
~~~~~~~~~~~~~~~

The shift-mode constraints hold ``rst_n`` and ``cfg_rst_n`` at 1 by case
analysis, on the promise that the tester keeps both released while
``scan_en`` is high. The shift bench now drives ``test_mode``, ``scan_en``
and both resets itself, and an immediate assertion fails the run whenever a
reset is low or unknown while ``scan_en`` is not 0. It acts at every change
of the three signals, not only at clock edges.

``make scan-top`` ends with a run that lowers ``rst_n`` for one edge after
shift cycle 700 and ``cfg_rst_n`` after cycle 1400 (``+reset_pulse=700
+cfg_reset_pulse=1400``), which must fail on that assertion for both:

.. code-block:: text

   negative case: rst_n low for one edge after shift cycle 700, cfg_rst_n after 1400
       as expected: ERROR: .../tests/scan/scan_shift_check.sv:29: SCAN FAIL: rst_n 0 and cfg_rst_n 1 while scan_en is 1 at 28050.0 ns
       as expected: ERROR: .../tests/scan/scan_shift_check.sv:29: SCAN FAIL: rst_n 1 and cfg_rst_n 0 while scan_en is 1 at 56050.0 ns
       as expected: ERROR: .../tests/scan/scan_shift_check.sv:154: SCAN FAIL: the reset assertion failed 2 times

All eight chains still passed in that run, and again in a trial run, with a
copy of the bench in the build folder, that held both resets low for 200
shift cycles. Every reset in this design is
synchronous and enters the flops through their data input, which the scan
multiplexer bypasses while ``scan_en`` is high, so a reset in shift does not
clear the chains of this netlist. The assertion therefore guards the
tester's protocol that the constraints rely on, not the chains' contents.

Four-state reset check
----------------------

The bench runs the RTL of ``tororo_smc`` in four states from X, with
``clk`` at 7.5 ns, test mode off and every input idle. Both resets are
asserted from the start and released together 2 ns after edge 16, so the
synchronizers and the divider see many edges while both are asserted. About
20 cycles after the release the bench sends one ``bar_step`` pulse, and 10
cycles later it reads the ``ID`` register over AXI4-Lite. Every control output
is sampled 1 ns before each edge, and from cycle 8 (inside the reset) to
cycle 215 none may be X or Z. The outputs are every core's
``spike_ready``, ``axon_valid`` and ``step``, both links' ``tx_valid``,
``rx_credit`` and ``rx_up``, ``bar_done``, ``cfg_phase``, ``mbist_done``,
``mbist_fail``, and the AXI4-Lite ``awready``, ``wready``, ``bvalid``,
``bresp``, ``arready``, ``rvalid`` and ``rresp``. The same run of
``smc_engine`` alone holds its synchronous reset until 1 ns after edge 16
and then sends a step token and a ``STATUS`` read over the request bus, and checks
``core_spike_ready``, ``core_axon_valid``, ``core_step``, ``tx_valid``,
``rx_credit``, ``csr_ack``, ``bar_core_done``, ``bar_idle`` and
``bist_fail`` from cycle 1.

Both passed. In ``tororo_smc`` the core-side outputs were known from cycle
1 and all others from cycle 2, and in ``smc_engine`` every output was known
from cycle 0. The bench also checks that the stimulus acted: ``core_step``
of every core rose once, ``s_axil_arready`` and ``s_axil_rvalid`` were high
in 2 cycles each, and the engine's ``csr_ack`` was high in 3.

The two benches share their clock, reset release, stimulus and sampling in
``tests/xcheck/xcheck_driver.sv``, and each keeps only its instance and its
list of outputs. The run after that change gave the figures above and the
negative cases below unchanged.

For the negative case the target copies ``rtl/`` into ``build/h_sim/xcheck`` with
one reset statement taken out. Without the reset of ``s_axil_bvalid`` in
``smc_regs.sv`` the top run fails on ``s_axil_bvalid``, which is unknown in
41 of 208 checked cycles, until the ``ID`` read sets it. Without the reset
of ``tx_valid`` in ``smc_merge.sv`` the engine run fails on ``tx_valid``
(unknown in all 215 cycles) and on ``bar_idle``, which depends on it.

What was not checked
--------------------

The shift runs on the netlists without delays, so hold in shift mode is left
to timing sign-off. The reset assertion was seen to fail only in the top's
bench. The engine's bench shares it, but has no ``cfg_rst_n``. No capture cycle (``scan_en`` low) and no pattern from
an ATPG tool was run. The reset check uses idle inputs beyond the step token
and the register read, so no spike passes through the engines, whose tables
are unknown after reset. Data outputs (axon IDs, flits, read data) are not
checked, since they may stay unknown while their valid is low.

Scan shift and four-state reset checks
======================================

These are the project's own checks that sign-off does not make: a shift
through every scan chain of the engine and top netlists, and a four-state
run of the RTL of both levels in which no control output may be unknown
after reset. The simulator runs both, through ``make scan-engine``, ``make
scan-top`` and ``make xcheck`` (``tools/README.rst`` lists their steps). The
figures below come from one run of the three targets on the routed
databases, ``6_final.odb`` of the engine (``build/engine/place``) and of the
top (``build/top/flow``), at commit ``a3961b9``. The targets took 9 s, 16 s
and 1 s.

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

=========== ======== ======== ================ =============== ==============
level       chain    flops    lockup latches   bits compared   result
=========== ======== ======== ================ =============== ==============
engine      0        630      7                694             pass
engine      1        630      0                694             pass
engine      2        629      9                695             pass
engine      3        629      7                695             pass
top         0        1,555    13               1,619           pass
top         1        1,553    22               1,621           pass
top         2        1,555    16               1,619           pass
top         3        1,552    28               1,622           pass
top         4        1,554    15               1,620           pass
top         5        1,552    25               1,622           pass
top         6        1,554    13               1,620           pass
top         7        1,552    20               1,622           pass
=========== ======== ======== ================ =============== ==============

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
its clock tree gave the same lengths as the routed run.

Negative case
~~~~~~~~~~~~~

Each scan target writes a copy of its netlist with three faults in the
level's own flops and runs the tracer and the bench on it. The target fails
unless both report what follows.

========= ==================================== ========================================= ===========================
level     fault                                tracer                                    shift
========= ==================================== ========================================= ===========================
engine    chain 1 cut in the middle            the chain stops after ``u_skid.count[2]`` no known bit, 694 of 694
                                                                                         wrong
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

For the negative case the target copies ``rtl/`` into ``build/xcheck`` with
one reset statement taken out. Without the reset of ``s_axil_bvalid`` in
``smc_regs.sv`` the top run fails on ``s_axil_bvalid``, which is unknown in
41 of 208 checked cycles, until the ``ID`` read sets it. Without the reset
of ``tx_valid`` in ``smc_merge.sv`` the engine run fails on ``tx_valid``
(unknown in all 215 cycles) and on ``bar_idle``, which depends on it.

What was not checked
--------------------

The shift runs on the netlists without delays, so hold in shift mode is left
to timing sign-off. No capture cycle (``scan_en`` low) and no pattern from
an ATPG tool was run. The reset check uses idle inputs beyond the step token
and the register read, so no spike passes through the engines, whose tables
are unknown after reset. Data outputs (axon IDs, flits, read data) are not
checked, since they may stay unknown while their valid is low.

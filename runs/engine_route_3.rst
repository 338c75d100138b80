engine_route_3
==============

``engine_route_3`` is the engine of release 1.3, laid out anew from the RTL
freeze of that release (the engine's RTL did not change) with the budget
table, the pin list and the spare cells (``doc/plan.rst``, Release 1.3).
It took nine trial runs in the working build, at six threads like the
release run, each to GDS in about two minutes. Figures of the trials are
the flow's own, from its final report at the slow corner and its worse
hold corner, except where sign-off's ``--only slack,electrical,clocks`` ran.

Trials
------

===== ====================================== ============ ========== ================================
trial change                                 setup (ns)   hold (ns)  what it showed
===== ====================================== ============ ========== ================================
1     budget table, new synthesis            +0.366       +0.039     repair stops at zero; the
                                                                     rx_flit paths into the expansion
                                                                     queue keep +0.37 ns
2     repair aims at 0.7 ns of setup         +0.827       +0.042     meets the goal with room
3     pin list, spare cells, core rows at    n/a          n/a        clock tree delay 2.13 to 2.27
      3.5 ns                                                         ns, against 1.40 to 1.50
4     spare flops off the clock while the    +0.806       +0.044     1.45 to 1.57 ns on the same
      tree is built, hung on leaves after                            placement
5     only leaves of registers alone         +0.934       +0.028     sign-off: +0.806 / +0.056 ns,
                                                                     clock slew 255 ps at 23 spare
                                                                     flops (limit 150 ps)
6     a buffer of its own beside the leaf    sign-off     sign-off   2 flops over: the route from the
      for each spare flop over 60 um away    +0.846       +0.034     leaf ran 650 um round an SRAM
7     leaves across a macro last; one buffer sign-off     sign-off   the far flops' buffer beside the
      beside the flop                        +0.881       +0.030     flop loaded the leaf's own
                                                                     registers: 253 ps at 9 of them
8     two buffers, beside the leaf and       sign-off     sign-off   hold at an SRAM data pin +0.017
      beside the flop                        +0.806       +0.017     ns against the 0.03 ns goal
9     hold margin 0.15 ns                    sign-off     sign-off   clocks passed
                                             +0.695       +0.094
10    both flops of a cluster on one branch  sign-off     sign-off   engine_route_3
                                             +0.714       +0.038
===== ====================================== ============ ========== ================================

Trial 1 left the receive paths at +0.37 ns because the repair behind the
clock tree stops at zero slack, and its result is then whatever the
placement gave. ``SETUP_SLACK_MARGIN = 0.7`` in ``flow/engine/config.mk``
makes the repair aim at the sign-off goal (+0.578 ns) with a reserve.

In trial 3 the spare flops, made after the first global placement on the
``clk`` port's net, were sinks of the tree builder. Those in tiles that no
other register reaches (beside the fan-out banks and above the pointer
row) set the depth of the whole tree, and its delay rose by 0.7 ns.
``flow/common/spare_clock.tcl`` now takes them off the clock while the tree
is built and hangs each on the nearest ungated leaf that clocks registers
alone and has room, so the tree is the one the logic needs. Trials 5 to 8
then mended what a far leaf does to a flop's clock slew. The hold into the
SRAMs' data pins, which the repair pads with a margin of 0.10 ns, came
out at +0.017 ns in trial 8, so the margin is now 0.15 ns
(``flow/engine/config.mk``).

Final
-----

The release run built ``engine_route_3`` from a clean checkout and its
final netlist equals the working build's (``3cfec4e7b318``). Its whole
sign-off in ``make signoff`` passed every check but ``record``, because
``runs/signoff.csv`` still held release 1.2's figures. The figures were
recorded (``signoff --record`` on the checks that make them) and
``signoff run --release`` then passed (``runs/release_1_3.rst``):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 499 s
   PASS  clocks       15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=29.656 ... setup_slack_ns=0.71365 hold_slack_ns=0.037909
   SIGNOFF PASS smc_engine: 31 passed; not applicable: frozen, levels, faults

================================= =============== ===============
figure                            engine_route_2  engine_route_3
================================= =============== ===============
setup slack, sign-off (ns)        +0.628          +0.714
hold slack, sign-off (ns)         +0.038          +0.038
cell area (um2)                   269,727         286,746
spare cells, area (um2)           none            714, 12,215
placed cells                      n/a             15,095
clock tree delay (ns)             1.40 to 1.50    1.45 to 1.57
power, burst window (mW)          28.59           29.66
IR drop, workload                 0.16%           0.14%
DRC after detailed routing        0               0
================================= =============== ===============

The worst setup path is no longer ``rst_n`` into ``core_spike_ready`` but
the engine's own logic, at +0.714 ns, and the worst hold path is the scan
shift between the spare flops of clusters ``e45`` and ``e39`` (+0.038 ns
at the fast corner), which hang on clock branches of their own. That path
is also the block's worst flat hold path, 2 ps under release 1.3's flat
bound of +0.04 ns (``signoff/pending``).

Step count ECO: testbench and reference model
=============================================

Release 1.2 adds ``BAR.steps`` (bits 31:16) to the released top. The
testbench side of that change is ``eco/step_count/bench.patch``, which
``make eco-sources`` applies to copies of ``tb/`` and ``model/`` beside the
patched RTL. It was written from the interface specification (Registers,
Where requests meet, Resets), and the locked bench and model stay as they
are.

Without the patch, two runs of the top bench fail on the patched RTL at
their first ``BAR`` read, because the read now carries the count::

   run/test=barrier: ERROR cycle 1004: read of 0010: 001401ff, expected 000001ff
   run/test=group_reset: ERROR cycle 3530: read of 0010: 000103ff, expected 000003ff

Model and checks
----------------

The reference model gains a step count (``smc_barrier_model``), which a
core reset clears. The bench feeds it every token it gives on ``bar_step``
and lets a token reach the count two cycles later. It also notes the cycle
in which each read takes its data, which is the cycle after the
``cfg_clk`` edge of the address handshake, and keeps the model's count of
that cycle. Every ``BAR`` read then compares bits 31:16 with that count
and bit 16 with bit 9. The patch adds no run. The new checks sit in the
existing ones:

================ ==============================================================
run              what it adds
================ ==============================================================
``barrier``      The count after each group of steps. A token given in the very
                 cycle where a read takes its data, which must return the old
                 count. Then 65,536 tokens, one every other cycle, without
                 waiting for ``bar_done``, while ``BAR`` is read back to back.
                 The count reads 0xFFFF before the wrap, 0 after it and its
                 starting value at the end. The train slips by one cycle
                 halfway, so reads meet tokens at both phases of ``cfg_clk``
                 and the bench fails unless some reads took their data in the
                 cycle of a token and one and two cycles after it (6,553,
                 6,554 and 6,553 reads).
``reset_core``   Five steps before the traffic, then the core reset in
                 mid-traffic. A ``BAR`` read offered during the reset must not be
                 taken before the release, and returns a count of 0. It takes
                 its data 6 cycles after ``rst_n`` rises.
``reset_cfg``    Seven steps before the traffic. After the reset sweep, with
                 traffic still outstanding, a ``BAR`` read is offered during a
                 configuration reset and must return 7 once it is taken. It
                 takes its data 8 cycles after ``cfg_rst_n`` rises.
``regs``,        The existing ``BAR`` reads now also check the count (0 after
``group_reset``  reset, 1 after the step that follows the group's reset).
================ ==============================================================

Steps are given before the traffic starts, because a token changes the
parity of the flits in flight and the bench can't tell which flits see it.

The barrier monitor kept only the cycle of the last token. With a token
every other cycle that rejected a correct ``core_step``, so it now keeps a
short history of tokens. A second change came from the new read in
``reset_core``. It moved the second core reset by a few cycles, so the reset
caught core 1 with lanes valid and ready low. The monitor flagged
``core 1 lanes changed while ready was low``. A core reset loses the flits
in the block, so that check is now left out while ``rst_n`` is low.

Run time
--------

Sign-off gives all runs together 40 s. The wrap adds 131,072 cycles to
``barrier``, which now takes 132,202 cycles.

=================================== ======================= ======================
figure                              before (``so_bench_0``) after (``so_bench_1``)
=================================== ======================= ======================
``rtl_simulation_s``                2.885 s                 8.439 s
bench check, build included         37.8 s                  44.0 s
longest run                         32,698 cycles (bist)    132,202 cycles (barrier)
=================================== ======================= ======================

Before the patch, ``barrier`` and ``group_reset`` stopped at their first
failed read (1,008 and 3,530 cycles), so the "before" figure is low. The run
with coverage and mutants gave 8.739 s.

Coverage and mutants
--------------------

``signoff run signoff/tororo_smc_step_count.toml --only
design,bench,coverage,mutants`` on the patched RTL (``so_mut_1``):

======================== =========================== ===========
item                     result                      bar
======================== =========================== ===========
lines                    99.71 % (690 of 692)        90 %
branches                 99.63 % (271 of 272)        90 %
mutants, all modules     30 of 30 (3 equivalent)     85 %
mutants, control logic   20 of 20                    70 %
======================== =========================== ===========

The uncovered lines are ``smc_link.sv`` lines 74 and 75.
The draw held no mutant in ``u_barrier.steps``, and its one mutant in the
hub's read word (``engine_waiting`` stuck at 0, for ``hub_rdata``) was caught.
Mutants 11 (``select_bar``) and 18 (``step_after``) were caught by
``group_reset``.

To reach the new logic, we also drew with ``--seed 7`` (``so_mut_2``). It
caught 27 of 30 over all modules and 15 of 20 in control logic, above both
bars. Its mutant 94 (``engine_step`` inverted as the condition of the
``steps`` update) was caught by ``group_reset``. The eight survivors of that
draw all lie in logic of release 1.1 (the expansion queue, the south link,
the walker, the BIST controller and the hub's write strobe), and none in
the count or the ``BAR`` read word. They were not followed up here.

Broken copies
-------------

To see the new checks fail, we ran all twelve runs in the simulator on three
copies of the patched RTL outside the repository, each with one fault in
``smc_barrier``.

================================= ============== ======================================================
fault                             failing runs   first failure
================================= ============== ======================================================
count cleared only when both      reset_core     read of BAR: steps 0004, expected 0000
resets are asserted, not by the
core reset alone
count also cleared by the         reset_cfg      read of BAR: steps 0001, expected 0007
configuration reset
count and its bit 9 one cycle     barrier        read of BAR: steps 0017, expected 0018
late (new count from t+3)
================================= ============== ======================================================

Every other run passed on each copy. A copy that never clears the count
fails in every run that reads ``BAR`` in the simulator, because the
count then starts unknown.

First cycle after a reset, and steps during a configuration reset
------------------------------------------------------------------

Two cases of the interface were still untested, and both now sit in
existing runs. A third addition sweeps a lone token across a read.

================ ==============================================================
run              what it adds
================ ==============================================================
``group_reset``  A second core reset of the idle group at the end, with a token
                 in the first cycle after it. That is the third cycle with
                 ``rst_n`` high, because the synchronizer's second stage
                 releases at the second edge. ``BAR`` must read 0x03FF with a
                 count of 1, and ``bar_done`` must stay low until the cores
                 report done. The monitor checks ``bar_done`` low one cycle
                 after the token and ``corek_step`` two cycles after it.
``reset_cfg``    Three tokens at both phases of ``cfg_clk`` while
                 ``cfg_rst_n`` alone is low, after the traffic has drained. A
                 ``BAR`` read after the reset must return 10 (7 before).
``barrier``      Twelve reads, each with one lone token, whose data cycles
                 fall 5 cycles before to 6 cycles after the token. Reads from
                 2 cycles after the token on must include it, and the bench
                 fails unless every offset from -3 to +3 was seen.
================ ==============================================================

The wrap's train already meets reads at 0, 1 and 2 cycles after a token, but
with a token every other cycle each read also has tokens at the other
offsets, so the sweep uses lone tokens.

To be sure that the token in ``group_reset`` falls in the first cycle after
the reset, we moved it one cycle earlier in a scratch copy of the bench. The
patched RTL then ignored it, as it must for a token during the reset, and the
run failed with ``core 0 step 0, 2 cycles after bar_step``.

``signoff run signoff/tororo_smc_step_count.toml --only
design,bench,coverage,mutants`` passed all four checks (``so_bench2_1``):

=================================== ======================= ======================
figure                              ``so_bench_1``          ``so_bench2_1``
=================================== ======================= ======================
``rtl_simulation_s`` (limit 40 s)   8.439 s                 7.030 s
bench check, build included         44.0 s                  48.0 s
``barrier``                         132,202 cycles          132,410 cycles
``reset_cfg``                       5,958 cycles            5,992 cycles
``group_reset``                     3,530 cycles            3,586 cycles
=================================== ======================= ======================

``so_bench2_1`` also ran coverage and mutants, as ``so_mut_1`` did (8.739 s).
Its coverage (690 of 692 lines, 271 of 272 branches) and mutants (30 of 30
caught with 3 equivalent, 20 of 20 in control logic) match ``so_mut_1``.
We then ran all twelve runs in the simulator on the patched RTL and on three
broken copies of it outside the repository. The patched RTL passed every run.

================================= ============== ======================================================
fault                             failing runs   first failure
================================= ============== ======================================================
count held while the              reset_cfg      read of BAR: steps 0007, expected 000a
configuration reset is asserted
token in the first cycle after a  group_reset    read of BAR: 000001ff, expected 03ff in bits 15:0,
core reset not counted (flags and                and steps 0000, expected 0001
``corek_step`` as usual)
count one cycle early (new count  barrier        read of BAR: steps 001b, expected 001a (cycle 1,170,
from t+1)                                        the sweep's read 1 cycle after its token)
================================= ============== ======================================================

Every other run passed on each copy. The bench before this change passed all
twelve runs on the first two copies, and caught the third only in the train,
at cycle 66,598.

Not checked
-----------

The bench gives tokens one cycle apart at the closest, because the interface
defines ``bar_step`` as a one-cycle token. Tokens on consecutive cycles are
not tested, and the bench gives no token in the last cycle of a core
reset. The number of cycles until a read is taken after a reset is printed
but not bounded, because the interface gives no figure for it. The
gate-level runs of the patched bench were not run here.

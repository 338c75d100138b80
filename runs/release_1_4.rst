Release 1.4: state of the credit error ECO
==========================================

Release 1.4 is not released. Its engine is release 1.3's and its top is the
credit error ECO on ``top_route_13`` (``runs/credit_error_eco.rst``). The
figures below come from the working build, which ``make`` rebuilt from the
committed files on a fresh machine with release 1.3's final netlists and
DEFs byte for byte (top netlist ``02d421a2dfb9``, top DEF ``556a807877c4``,
engine netlist ``6ae401124a6b``, engine DEF ``8005f6867717``). The ECO top's
final netlist is ``b1d26ea36e16`` and its DEF ``8ded9ba1e0ea``. No clean
checkout has run ``make signoff`` for release 1.4, and ``--release`` was not
run, because the top's sign-off fails its setup goal.

Sign-off
--------

``signoff run signoff/smc_engine.toml`` on the rebuilt engine::

    SIGNOFF PASS smc_engine: 31 passed; not applicable: frozen, levels, faults

``signoff run signoff/tororo_smc_credit_error.toml`` on the ECO top::

    PASS  frozen       9 of 9 items passed, 113 s
    PASS  lvs          10 of 10 items passed, 460 s
    FAIL  goals        9 of 10 items passed, 0 s
            fail setup_slack_ns: 0.55028 (at least 0.567)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL tororo_smc_credit_error (not signed off): 31 passed; failed: goals, record; not applicable: faults

Every other check passed, ``frozen`` among them: no cell added, removed,
resized or moved, the fill and the layers from TopVia1 up unchanged.

The setup miss. The worst path starts at ``u_link_south.credits[0]``, whose
output now drives 93.7 fF at a slew of 0.60 ns and takes 0.74 ns, and ends
at the crossbar's ``u_xbar.g_output[5].u_output.out_flit[76]`` through the
credit check of the south output. Before the route the same end had
+0.732 ns on the scaled extraction with an estimated branch, so the routed
branch of that count register is far longer than the estimate. The fix is
to move the load that the patch hangs on ``credits[0]`` behind a spare
buffer nearer its driver, or to take a tap with a shorter route; it was not
made in this run. The run for ``--record`` was not made either.

Project checks on the ECO top
-----------------------------

================================== ======================================== ===========================
check                              result                                   target
================================== ======================================== ===========================
scan shift, ``make scan-top-eco``  8 chains of 1,616 and 1,617 flops, PASS  same lengths, intact
memory BIST on the netlist         BIST PASS from the port and the register 16 of 16
four-state check on patched RTL    XCHECK PASS, top and engine              pass
flat timing, setup / hold          +0.550 / +0.060 ns, FAIL on setup        +0.562 / +0.04 ns
clock report                       PASS, ``cfg_clk`` within 0.048 ns        0.10 ns
sign-off setup / hold              +0.550 / +0.060 ns                       +0.567 / +0.05 ns
block power, workload              129.13 mW                                at most 129.5 mW
extra DRC (``make eco-extra-drc``) drc 3 of 3 passed, 516 s                 run, findings stated
strict antenna deck                0 markers                                run, findings stated
spares after the ECO               38 used, 646 free, ``make eco-spares``   inventory committed
================================== ======================================== ===========================

The IR and current-density report and the figures report were not run on
the ECO top. Sign-off's own ``ir`` check passed on it.

Bench, model and negative runs
------------------------------

On the patched copy (``make eco-sources``), ``make bench-top-eco`` passed 12
of 12 runs, the ``credit_error`` run among them, and sign-off's function
checks passed: bench 15 of 15, coverage 99.714% of lines and 99.636% of
branches, mutants 30 of 30 caught. The protocol models passed with the
spurious credit as a rule (``link``: 1,782,916 states).

``make eco-negative-rtl``, the ``credit_error`` test on release 1.3's RTL,
failed as it must::

    Time: 1316250  Scope: tororo_smc_tb.dut.u_link_north.credits_at_most_two

``make eco-negative-netlist``, on release 1.3's final netlist with the
partner holding, failed as it must::

    ERROR cycle 189: link 0 flit sent without a credit
    ERROR cycle 272: read of 000c: 0000000f, expected 0000040f (bits ffffffff)

Release 1.3 against 1.4
-----------------------

================================= ================ ===================
figure                            release 1.3      release 1.4 (work)
================================= ================ ===================
sign-off setup, top               +0.656 ns        +0.550 ns
sign-off hold, top                +0.064 ns        +0.060 ns
flat setup / hold                 +0.656 / +0.064  +0.550 / +0.060
block power                       129.13 mW        129.13 mW
spares used in the top            0                38
rerouted nets                     none             78 of 78 touched
================================= ================ ===================

What is open stands in ``signoff/pending``.

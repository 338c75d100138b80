Release 1.7
===========

Release 1.7 repairs the BIST start across a core reset on the credit error
ECO of release 1.3's top (``runs/bist_reset_eco.rst``). Its engine is
release 1.3's ``engine_route_3`` with its timing ECO, unchanged, and its
top is ``top_route_13`` with the patch ``credit_error_eco_15``: 61 spare
cells and new wiring on Metal1 to Metal5, with every base layer, the fill
and the layers from TopVia1 up as they were.

The release run checked commit ``576d220`` out into an empty folder with
the locked limits beside it and ran ``make signoff``, which rebuilt
release 1.3's engine and top, signed both off, ran the project's checks on
them, then made the ECO on the rebuilt top, signed it off and checked it,
with the kit's extra DRC rules and the stricter antenna deck. It ended with
36 steps passed and none failed, in 70 minutes on 15 cores::

    36 passed, 0 failed

The final netlists and DEFs came out byte for byte equal to the working
build's (by sha1 prefix: engine ``6ae401124a6b`` and ``8005f6867717``,
release 1.3's top ``02d421a2dfb9`` and ``556a807877c4``, the ECO top
``b8495ee4f8d2`` and ``b8aca061918b``).

Sign-off
--------

In the release run::

    SIGNOFF PASS smc_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS tororo_smc: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS tororo_smc_credit_error: 33 passed; not applicable: faults

with the ECO top's ``frozen``, ``drc``, ``lvs``, ``goals`` (setup
+0.622 ns, hold +0.061 ns) and ``record`` among the checks that passed.
Then ``signoff run --release`` on the same checkout::

    SIGNOFF PASS smc_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS tororo_smc_credit_error: 33 passed; not applicable: faults

The ``--release`` runs note that the kit's extra rules were not run in
them, as the design has over 10,000 cells. ``make eco-extra-drc`` ran them
on the ECO top in the release run (drc 3 of 3 passed, 602 s), and ``make
eco-strict-antenna`` ran the stricter antenna deck on its GDS (0 markers of
31 rules, 522 s).

Project checks on the ECO top
-----------------------------

Each was run by the make target named, in the release run's ``make
signoff`` on the ECO top of commit ``576d220``.

================================== ============================================ ===========================
check                              result                                       target
================================== ============================================ ===========================
patch proof, ``make eco-patch``    equals the target netlist                    equivalent
flag flops' clock                  0.021 ns slow, 0.010 ns fast from their      0.05 ns
                                   anchors
touched ends before / after route  setup +0.650 / +0.643 ns, hold +0.122 /      +0.567 / +0.05 ns after
(``make eco-timing-routed``)       +0.110 ns (652 ends)
route checks                       126 of 126 touched nets rerouted, router     exactly the touched nets;
(``make eco-route-checks``)        0 DRC, 0 antenna, 0 opens; 39 of 39 branch   branches keep old wiring
                                   nets keep every old shape, PASS
route checks' negative run         PASS, every damaged copy reported            fails on a bad input
views against release 1.3's        every pin and arc in both, largest move      0.05 ns bound; LEF equal
(``views-compare-credit-error``)   0.038 ns (``mesh_s_rx_flit[23]`` setup,
                                   slow), LEF equal; negative run PASS
scan shift, ``make scan-top-eco``  8 chains of 1,616 and 1,617 flops, each the  same lengths, intact
                                   same chain as release 1.3's, PASS
memory BIST, ``bist-netlist-eco``  BIST PASS from the port and the register     16 of 16
four-state check, ``xcheck-eco``   XCHECK PASS, top and engine, broken copies   pass
                                   fail
flat timing, ``flat-timing-eco``   setup +0.622 ns, hold +0.061 ns, PASS        +0.562 / +0.04 ns
clock report, ``clock-report-eco`` PASS: one clock reference 0.019 ns slow,     0.10 / 0.07 ns; 0.10 ns;
                                   0.008 ns fast; ``cfg_clk`` 0.049 ns; every   0.10 ns inside at slow
                                   engine pin inside its budget
engine model check                 PASS, every mode and corner                  pass
IR at 1.25 times, levels added     func 2.14 + 3.20 mV (0.45%), mbist           2%; 70%
(``ir-report-eco``); density       1.14 + 2.45 mV (0.30%); worst density
                                   62.8% of the limit (TopVia1), PASS
design figures                     top utilization 87.12% (cells 273,201 um2)   report
extra DRC, ``make eco-extra-drc``  drc 3 of 3 passed with the extra rules       run, findings stated
                                   (602 s), no finding
strict antenna deck                0 markers of 31 rules on the ECO top's GDS   run, findings stated
spares after the ECO               64 used (61 cells, 3 ties), 620 free         inventory committed
================================== ============================================ ===========================

Bench and negative runs
-----------------------

On the patched copy, ``make bench-top-eco`` passed 12 of 12 runs, and
sign-off's function checks passed: coverage 99.72% of lines and 99.64% of
branches (SYNC to DRAIN when the partner drops in SYNC, which no test
reaches), mutants 29 of 30 and 20 of 20 in control logic. The survivor, the
reset of ``read_sram`` in engine 1's BIST collar removed, is equivalent
under the specification's shortest reset (``runs/port_admission_eco.rst``).
``make eco-negative-rtl``, ``eco-negative-repair``, ``eco-negative-entry``
and ``eco-negative-bist`` fail on releases 1.3, 1.4, 1.5 and 1.6 as they
must. ``eco-negative-bist`` was also seen to fail, as a check should, when
given the repaired RTL in place of release 1.6's::

    eco-negative-bist: bist_reset passed on release 1.6's RTL

CI (``.ci/run`` on a clean clone of commit ``576d220`` with an empty HOME)
passed 14 of 14 in 10 minutes.

Release 1.6 against 1.7
-----------------------

================================= ================ ================
figure                            release 1.6      release 1.7
================================= ================ ================
sign-off setup / hold, top        +0.622 / +0.061  +0.622 / +0.061
flat setup / hold                 +0.622 / +0.061  +0.622 / +0.061
engine sign-off setup / hold      +0.714 / +0.085  +0.714 / +0.085
one clock reference slow / fast   0.019 / 0.009    0.019 / 0.008
``cfg_clk`` against ``clk``       0.049            0.049
block power, workload             129.14 mW        129.14 mW
largest view move                 0.037 ns         0.038 ns
spares used in the top            61               61
rerouted nets                     122 of 122       126 of 126
================================= ================ ================

Nothing stands in ``signoff/pending``.

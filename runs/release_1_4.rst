Release 1.4
===========

Release 1.4 adds a credit error flag to each mesh link (``LINKST`` bits 10
and 11) as a metal-only ECO on release 1.3's top. Its engine is release
1.3's ``engine_route_3`` with its timing ECO, unchanged, and its top is
``top_route_13`` with the credit error patch ``credit_error_eco_3``
(``runs/credit_error_eco.rst``): 27 spare cells and new wiring on Metal1 to
Metal5, with every base layer, the fill and the layers from TopVia1 up as
they were.

The release run checked commit ``f913ac6`` out into an empty folder with
the locked limits beside it and ran ``make signoff``, which rebuilt
release 1.3's engine and top, signed both off, ran the project's checks on
them, then made the credit error ECO on the rebuilt top and signed it off
and checked it. The final netlists and DEFs came out byte for byte equal to
the working build's (by sha1 prefix: engine ``6ae401124a6b`` and
``8005f6867717``, release 1.3's top ``02d421a2dfb9`` and ``556a807877c4``,
the ECO top ``e528a17d74ab`` and ``f24ccfbb00bc``). ``make signoff`` ended
with 36 steps passed and none failed, and every figure equalled the
working build's figures below.

A first release run, of commit ``cf8752f``, ended with 34 steps passed and
one failed, ``eco_route_checks``: on two of the 18 nets that only gain a
load the splice had taken the router's route in place of the old wiring,
which lacked one old Metal2 patch. The third splice (``credit_error_eco_3``,
``runs/credit_error_eco.rst``) lays the old wiring under the router's
route of such a net. Its netlist is the same, its DEF differs from the
first run's in those two nets only (DEF ``575d855fe861`` before), and
sign-off's figures did not move.

Sign-off
--------

In the release run::

    SIGNOFF PASS smc_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS tororo_smc: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS tororo_smc_credit_error: 33 passed; not applicable: faults

with the ECO top's ``frozen``, ``drc``, ``lvs``, ``goals`` (setup
+0.644 ns, hold +0.062 ns) and ``record`` among the checks that passed.
Then ``signoff run --release`` on the clean checkout::

    SIGNOFF PASS smc_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS tororo_smc_credit_error: 33 passed; not applicable: faults

The ``--release`` run notes that the kit's extra rules were not run in it,
as the design has over 10,000 cells; ``make eco-extra-drc`` ran them on the
ECO top (below and in the release run: drc 3 of 3 passed, 1,066 s).

The working build's whole run with ``--record`` on the ECO top of
``credit_error_eco_3``::

    PASS  frozen       9 of 9 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS tororo_smc_credit_error: 32 passed; not applicable: faults, record

``frozen`` compares the ECO top with release 1.3's final DEF: no cell
added, removed, resized or moved, the fill unchanged, and TopVia1,
TopMetal1, TopVia2 and TopMetal2 unchanged.

Project checks on the ECO top
-----------------------------

Each was run by the make target named, in the release run's
``make signoff`` on the ECO top of commit ``f913ac6``; the patch, route,
scan, BIST and four-state checks also ran in the working build on the
same top and gave the same results.

================================== ============================================ ===========================
check                              result                                       target
================================== ============================================ ===========================
patch proofs, ``make eco-patch``   equals the target netlist; eqcheck           equivalent
                                   EQUIVALENT to the patched RTL
flag flops' clock                  0.017 ns slow, 0.005 ns fast from            0.05 ns
                                   ``credit_returned``'s
touched ends before / after route  setup +0.654 / +0.652 ns, hold +0.134 /      +0.567 / +0.05 ns after
(``make eco-timing-routed``)       +0.134 ns (345 ends)
route checks                       59 of 59 touched nets rerouted, router       exactly the touched nets;
(``make eco-route-checks``)        0 DRC, 0 antenna, 0 opens; 18 of 18 branch   branches keep old wiring
                                   nets keep every old shape, PASS
route checks' negative run         PASS, every damaged copy reported            fails on a bad input
views against release 1.3's        every pin and arc in both, largest move      0.05 ns bound; LEF equal
(``views-compare-credit-error``)   0.036 ns (``s_axil_wdata[5]`` setup, slow),
                                   LEF equal; negative run PASS
scan shift, ``make scan-top-eco``  8 chains of 1,616 and 1,617 flops, each the  same lengths, intact
                                   same chain as release 1.3's, PASS
memory BIST, ``bist-netlist-eco``  BIST PASS from the port and the register     16 of 16
four-state check, ``xcheck-eco``   XCHECK PASS, top and engine, broken copies   pass
                                   fail
flat timing, ``flat-timing-eco``   setup +0.644 ns, hold +0.061 ns, PASS        +0.562 / +0.04 ns
clock report, ``clock-report-eco`` PASS: one clock reference 0.018 ns slow,     0.10 / 0.07 ns; 0.10 ns;
                                   0.009 ns fast; ``cfg_clk`` 0.048 ns; every   0.10 ns inside at slow
                                   engine pin 0.110 ns or more inside
                                   (``u_engine3/core_step``), no input before
                                   the mean at fast
engine model check                 PASS, every mode and corner                  pass
IR at 1.25 times, levels added     func 2.14 + 3.20 mV (0.45%), mbist           2%; 70%
(``ir-report-eco``); density       1.26 + 2.90 mV (0.35%); worst density
                                   62.8% of the limit (TopVia1, VSS), PASS
design figures                     top utilization 87.12% (cells 273,201 um2)   report
extra DRC, ``make eco-extra-drc``  drc 3 of 3 passed with the extra rules       run, findings stated
                                   (1,066 s), no finding
strict antenna deck                0 markers of 31 rules on the ECO top's GDS   run, findings stated
spares after the ECO               29 used (27 cells, 2 ties), 655 free         inventory committed
================================== ============================================ ===========================

Bench, model and negative runs
------------------------------

On the patched copy (``make eco-sources``), ``make bench-top-eco`` passed 12
of 12 runs. The ``credit_error`` test now also sends a credit in every
cycle while a link is not in UP (DRAIN, SYNC with the partner down, DOWN
with the link disabled and enabled), on both links, and checks that no
flag sets and that the link comes up and carries flits afterwards. A link
clears its count whenever it leaves UP, so a count of two is only seen in
UP and such a credit can never be spurious. The new check was seen to fail
on scratch copies of the RTL that flag a credit outside UP, in each of the
three states. Sign-off's function checks pass: bench 15 of 15, coverage
99.71% of lines and 99.64% of branches (the two lines missed are SYNC to
DRAIN when the partner drops in SYNC, which no test reaches), mutants 30 of
30 caught. ``make model-eco`` passes the protocol models with the spurious
credit as a rule (``link``: 1,782,916 states) and finds the counterexamples
of the broken models.

``make eco-negative-rtl``, the ``credit_error`` test on release 1.3's RTL,
fails as it must, first by the link's assertion::

    Time: 1316250  Scope: tororo_smc_tb.dut.u_link_north.credits_at_most_two

``make eco-negative-netlist``, on release 1.3's final netlist with the
partner holding, fails as it must::

    ERROR cycle 189: link 0 flit sent without a credit
    ERROR cycle 272: read of 000c: 0000000f, expected 0000040f (bits ffffffff)

Release 1.3 against 1.4
-----------------------

================================= ================ ================
figure                            release 1.3      release 1.4
================================= ================ ================
sign-off setup / hold, top        +0.656 / +0.064  +0.644 / +0.062
flat setup / hold                 +0.656 / +0.064  +0.644 / +0.061
engine sign-off setup / hold      +0.714 / +0.085  +0.714 / +0.085
one clock reference slow / fast   0.020 / 0.008    0.018 / 0.009
``cfg_clk`` against ``clk``       0.050            0.048
block power, workload             129.13 mW        129.13 mW
IR at 1.25x, levels added         0.45% / 0.35%    0.45% / 0.35%
current density                   62.8%            62.8%
scan chains                       1,616 to 1,617   1,616 to 1,617
spares used in the top            0                27
rerouted nets                     none             59 of 59 touched
================================= ================ ================

Nothing stands in ``signoff/pending``.

Link and reset repair on release 1.3's top
===========================================

Release 1.5's top is ``top_route_13`` with a metal-only patch that carries
release 1.4's credit error flag and three repairs (``doc/plan.rst``,
Release 1.5): a credit is judged on the count and state of its port cycle,
the register port's reset retimes the divider's synchronizer, and a rise
of ``mbist_mode`` is judged against the run of the cycle it was sampled
in. It replaces release 1.4's patch, which stays in the history at commit
``f913ac6``. The runs were made in a working build that ``make`` rebuilt
from the committed files on a fresh machine; the engine and top final
netlists and DEFs came out byte for byte equal to release 1.3's (netlist
``02d421a2dfb9``, DEF ``556a807877c4``).

Defects
-------

The link registered ``mesh_l_tx_credit`` and tested ``credits == 2`` one
cycle later, when a flit sent in the port cycle had already taken its
credit. With the partner holding its buffer and a spurious credit in the
cycle that commits the first of three flits from a full count, release 1.4
sent three flits, and the partner's two-flit buffer dropped the third. A
credit in the first UP cycle was counted the same way, and one in the last
SYNC cycle met the freshly loaded count and set the flag.

``u_cfg_reset`` sampled ``cfg_rst_n`` on ``cfg_clk`` while ``cfg_clk``
followed ``clk``, so the register port's first live edge after a reset of
both domains came 7.5 ns after the previous ``cfg_clk`` edge, and two
synchronizers sampled the one pin.

Cases in the top testbench (``top:credit_judged``, ``top:reset_release``),
on release 1.4's RTL (``make eco-negative-repair``)::

    credit_judged: link 0, steady, pulse with the first flit: 3 flits and LINKST 0000000f, expected 2 flits and bits 11:8 0100
    credit_judged: link 0, entry into UP, pulse in the first UP cycle: 3 flits and LINKST 0000000f ...
    credit_judged: link 0, entry into UP, pulse in the last SYNC cycle: 2 flits and LINKST 0000040f, expected ... 0000
    reset_release: both resets: AWREADY WREADY ARREADY BVALID RVALID from 00000 to 00100 at a cfg_clk edge 7.5 ns after the one before

Attempts
--------

Every attempt ran the whole patch stage (``make eco-patch``: register
comparison, both proofs, timing on sign-off's corners before the route)
and, from the fifth on, the route and its checks, in one to three minutes.

=========== =============================================== =================================================
run         what was tried                                  result
=========== =============================================== =================================================
eco_4       count correction after the old sum by two XORs  setup -0.923 ns before the route: one XOR spare a
            and a mux, as release 1.4 did it                cluster, the south borrow XOR 536 um away
eco_5       the sum's OR and NAND terms of credit_returned  +0.650 ns before the route; the route stopped:
            replaced by the same terms of the counted       the output register's net (``out_valid``) runs
            credit; flit_sent still arrives last            to the north pins on TopMetal1
eco_6       a ``sent_before`` register of the link's own    a reset net broke the antenna rule on Metal4
                                                            (net3382), a spare output was shut in
                                                            (``spare_s19_nand2_2``), and the splice of nets
                                                            whose old shapes the router had moved gave 9
                                                            violations and 33 wiring faults
eco_7       both left out; the splice keeps old wiring and  route clean; routed setup +0.017 ns at the north
            only the router's paths to each new pin; new    flag and +0.327 ns at the north count: drive-1
            nets that run into kept wiring routed again     spares 500 um apart
eco_8       each link's nets weighted eight times, a spare  +0.429 ns before the route: the tap and the new
            buffer on north ``credit_returned``             OR's load slowed the credit check into the arbiter
eco_9       north back on its release buffer; the new OR    routed +0.643 / +0.134 ns
            built from ``credits[0]`` through an inverter
eco_10      the port's synchronizer retimes the divider's   routed +0.643 / +0.134 ns, route clean, every
            second stage and asserts at its first edge;     check of the stage passes
            the BIST start repair, two spares ahead of
            mode_before's AND2
=========== =============================================== =================================================

Two choices of the reset repair were left behind on the way. An AND of the
port's reset with the divider's after the synchronizer turned the test
bypass multiplexers into other gates in synthesis, which the synthesis
script refuses, since the timer then sees the pins on the reset trees.
The divider waiting for the port's reset, as the plan's review proposed,
made the divider depend on ``cfg_clk``, whose gate is unknown until the
divider is known, and the BIST run on that netlist (``make
bist-netlist-eco``) stopped at its watchdog, since four-state cells never
left the unknown state after power-up.

The patch
---------

``make eco-registers`` found exactly the expected set::

    new: u_link_north.credit_error u_link_north.sent_before u_link_north.was_up (and south)
    changed: u_cfg_reset.first_stage u_cfg_reset.second_stage u_csr_hub.hub_rdata[10] u_csr_hub.hub_rdata[11]
             u_link_north.credits[0] u_link_north.credits[1] (and south) u_mbist.mode_before

The patch takes 59 spares (15 NAND2, 14 NOR2, 15 inverters, 4 muxes,
2 O21AI, 2 A21OI, one buffer and 6 flops) and touches 117 nets: 53 new,
27 whose pins change and 37 that only gain a load. The patched netlist
equals the target netlist (every register and output end, by structure or
SAT), and eqcheck proved it equivalent to the patched RTL with
``scan_en`` at 0. The six flops' clocks lie within 0.021 ns of their
anchors at the slow corner and 0.010 ns at the fast one.

Timing on release 1.3's extraction scaled to sign-off's corners, over the
635 ends that the touched nets reach:

========================= ============ ============ ============
check                     release 1.3  patched      routed
========================= ============ ============ ============
setup, slow, worst end    +0.654 ns    +0.650 ns    +0.643 ns
hold, fast, worst end     +0.073 ns    +0.134 ns    +0.134 ns
========================= ============ ============ ============

Route
-----

The router's check of the whole spliced top and the DEF check against
release 1.3's final DEF (``make eco-route-final eco-route-checks``)::

    final check: 0 design rule violations, 0 on touched nets
    final check: 0 antenna violations
    final check: 0 opens or dead ends
    components: PASS (53936 components, name, master, place and orientation)
    loads gained: PASS (37 nets keep their old wires and vias)
    rerouted nets: PASS (117 rerouted, 117 touched)

Four nets that only gain a load had old shapes moved by the router; the
splice keeps all their old wiring and the router's path from each new pin
to it. No new net ran into kept wiring, so the second route had nothing to
do. ``make eco-route-negative`` passes.

Checks of the layout
--------------------

Sign-off of the ECO top in the working build (``signoff run
signoff/tororo_smc_credit_error.toml --record``, on the final bench patch)::

    figures: ... cell_area_um2=2.732e+05 ... power_mw=129.13 period_ns=7.5 setup_slack_ns=0.61977 hold_slack_ns=0.0608 ...
    SIGNOFF PASS tororo_smc_credit_error: 32 passed; not applicable: faults, record

Setup fell from release 1.4's +0.644 ns to +0.620 ns against the goal of
+0.567 ns, and hold from +0.062 to +0.061 ns against +0.05 ns; power is
unchanged at 129.13 mW. The bench (15 of 15), coverage and mutants passed
on the patched RTL; the bench's own copy gave 99.72% of lines and 99.64%
of branches (``smc_link.sv`` lines 80 and 81, SYNC to DRAIN, not reached)
and 30 of 30 mutants caught.

The project's checks on this layout that passed in the working build:
``make eco-route-negative``, ``eco-spares``, ``eco-spares-negative``,
``eco-pins-final``, ``views-compare-credit-error`` (largest move 0.038 ns,
``s_axil_wdata[5]`` setup at slow), ``scan-top-eco``, ``bist-netlist-eco``
(16 of 16 memories), ``xcheck-eco``, ``eco-negative-rtl`` and
``eco-negative-repair``. The reports of flat timing, the clock reference,
IR drop and the design figures follow.

``make flat-timing-eco``: flat setup +0.620 ns (func and mbist, slow) and
hold +0.061 ns (fast), PASS in every mode at both corners. ``make
clock-report-eco``: the top's registers 0.019 ns from the block's mean at
the slow corner and 0.009 ns at the fast one, ``cfg_clk`` 0.049 ns from
``clk``, every engine pin timed and inside its budget, PASS. ``make
ir-report-eco``: PASS against the drop and current-density limits.

Not run on this layout: the kit's extra DRC rules and the stricter antenna
deck (``make eco-extra-drc``, ``eco-strict-antenna``), and a release run of
a clean checkout with ``make signoff``; the session's time ran out before
them.

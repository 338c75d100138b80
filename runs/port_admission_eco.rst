Register port admission at a core reset
=======================================

Release 1.6's top is ``top_route_13`` with the metal-only patch of release
1.5 and one more repair (``doc/plan.rst``, Release 1.6): the register port
admits a request for a core-domain address only while the synchronized core
reset is released as well as the request hub idle. It replaces release
1.5's patch, which stays in the history at commit ``21d4605``. The runs were
made in a working build that ``make`` rebuilt from the committed files on a
fresh machine.

Defect
------

``smc_regs`` admitted a core-domain request while ``hub_busy`` was low.
The core reset sets that register one ``clk`` edge after its synchronizer
asserts, so with ``rst_n`` falling in cycle f and ``cfg_clk`` at E_f+1,
E_f+3 and E_f+5, ARREADY rose at E_f+3 on the busy state of cycle f+2 and
the handshake completed at E_f+5, the fifth edge after the fall, with
SLVERR. The top now gives the port ``hub_busy | ~core_reset_n`` as its busy
input, so a ready decided at a ``cfg_clk`` edge that already sees the reset
stays low and the request is served after the reset.

The top testbench's ``core_reset_entry`` offers a read of ``GROUP``, a read
of an engine's ``STATUS`` and a write of ``LINK`` at every ``cfg_clk`` edge
from two before to four after the fall of ``rst_n``, in both phases. On
release 1.5's RTL (``make eco-negative-entry``) it fails as it must::

    core_reset_entry: read GROUP, offer +1, cfg_clk on odd edges: handshake at clk edge 5 after rst_n fell, ready raised at clk edge 3 with the core domain in reset
    core_reset_entry: read engine 2 STATUS, offer +1, cfg_clk on odd edges: handshake at clk edge 5 ...
    core_reset_entry: write LINK, offer +1, cfg_clk on odd edges: handshake at clk edge 5 ...

A review of the change and of every port's admission at a reset found
DR-76 to DR-81 (``doc/design_review.rst``). Only the register port had the
fault. The window before the synchronized reset exists (DR-76) and the
port's own reset entry (DR-77) are stated in the interface, as are the
first low cycle of the registered outputs, a table write caught by the
reset and the order of an ID read beside a waiting write. The bench checks
each of them. ``mbist_mode`` held high through a core reset starts a BIST
run when the reset ends (DR-78), which is not repaired in this release and
is stated in the interface and checked by ``top:bist``.

Runs
----

Each run made the whole patch stage and the route with its checks
(``make eco-patch eco-route-final eco-route-checks eco-timing-routed``) in
about a minute, and then the views.

==================== ============================================= =================================================
run                  what was tried                                result
==================== ============================================= =================================================
credit_error_eco_11  release 1.5's patch and a NOR2 and an         route clean, routed +0.643 / +0.074 ns; views
                     inverter at the port's two admission NANDs    comparison FAIL: ``s_axil_wdata[0]`` setup moved
                                                                   0.05007 ns against the bound of 0.05 ns
credit_error_eco_12  the NOR2 spares of cluster s00 left out       route clean, routed +0.643 / +0.110 ns; largest
                                                                   view move 0.037 ns
==================== ============================================= =================================================

In ``credit_error_eco_11`` the NOR2 took a spare at s00, among the AXI4-Lite
inputs' wires, and the nearest net of the core reset's tree that could take
a load lay 248 um away. Its new branch ran 125 um on Metal4 on the track
beside the wire of ``s_axil_wdata[0]``'s input buffer, which gained 8 fF
(0.041 to 0.049 pF), so the input's setup arc grew by 31 ps at the buffer and
12 ps at the gate after it::

    release 1.3:  0.041  0.220  0.256  10.037 v input2665/X (sg13g2_buf_1)   slack 6.184
    eco_11:       0.049  0.259  0.287  10.069 v input2665/X (sg13g2_buf_1)   slack 6.142

Counting the distance to the reset's tree in the choice of spares did not
move the gate, since the other clusters cost more wire. With s00's NOR2
spares left out (``ECO_SPARE_AVOID``), the gate sits at s01 and takes
``net3402``, 220 um away, on another path.

The patch
---------

``make eco-registers`` found exactly the expected set: release 1.5's, and
the register port's ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``is_write`` and ``state[0]``, whose admission now
reads the core reset. The patch takes 61 spares and touches 122 nets. The
patched netlist equals the target netlist (every register and output end,
by structure or SAT). Timing on release 1.3's extraction scaled to
sign-off's corners, over the 640 ends that the touched nets reach:

========================= ============ ============ ============
check                     release 1.3  patched      routed
========================= ============ ============ ============
setup, slow, worst end    +0.654 ns    +0.650 ns    +0.643 ns
hold, fast, worst end     +0.073 ns    +0.122 ns    +0.110 ns
========================= ============ ============ ============

The route (``make eco-route-final eco-route-checks``)::

    final check: 0 design rule violations, 0 on touched nets
    final check: 0 antenna violations
    final check: 0 opens or dead ends
    loads gained: PASS (38 nets keep their old wires and vias)
    rerouted nets: PASS (122 rerouted, 122 touched)

Checks of the layout
--------------------

Sign-off of the ECO top in the working build (``signoff run
signoff/tororo_smc_credit_error.toml --record``)::

    figures: ... cell_area_um2=2.732e+05 ... power_mw=129.14 period_ns=7.5 setup_slack_ns=0.6224 hold_slack_ns=0.060781 ...
    SIGNOFF PASS tororo_smc_credit_error: 32 passed; not applicable: faults, record

Setup is +0.622 ns against the goal of +0.567 ns and hold +0.061 ns against
+0.05 ns, as release 1.5's +0.620 and +0.061 ns; power is 129.14 mW. The
bench (15 of 15) and coverage passed on the patched RTL, 99.72% of lines and
99.64% of branches. The mutant check caught 29 of 30 and 20 of 20 in
control logic. The survivor removes the reset of ``read_sram`` in engine
1's BIST collar. It is equivalent under the specification's shortest reset
of four ``clk`` cycles: the collar's broadcast registers clear at the first
edge of the reset, so the mutant keeps one read for one cycle, and the read
reaches the sticky fail bits at the third edge, which the reset still
holds. No test within the specification can see it.

The project's checks on this layout that passed in the working build:
``make eco-route-negative``, ``eco-spares``, ``eco-spares-negative``,
``eco-pins-final``, ``views-compare-credit-error`` (largest move 0.037 ns,
``s_axil_wdata[5]`` setup at slow), ``scan-top-eco``, ``bist-netlist-eco``
(16 of 16 memories), ``xcheck-eco``, ``eco-negative-rtl``,
``eco-negative-repair`` and ``eco-negative-entry``.

``make flat-timing-eco``: flat setup +0.622 ns (func and mbist, slow) and
hold +0.061 ns (fast), PASS in every mode at both corners. ``make
clock-report-eco``: the top's registers 0.019 ns from the block's mean at
the slow corner and 0.009 ns at the fast one, ``cfg_clk`` 0.049 ns from
``clk``, every engine pin timed and inside its budget, PASS. ``make
engine-model-check-eco``: PASS at every corner and mode. ``make
ir-report-eco``: PASS; the worst drop at 1.25 times the power is 1.52 mV on
VDD and 2.95 mV on VSS against the top's share of 15 mV.

The release run of a clean checkout, with the kit's extra DRC rules and
the stricter antenna deck, is ``release_1_6.rst``.

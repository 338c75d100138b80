Credit error ECO on release 1.3's top
=====================================

Release 1.4's top is ``top_route_13`` with a metal-only patch that adds the
credit error flag of each mesh link (``doc/plan.rst``, Release 1.4). These
runs were made in a working build that ``make`` rebuilt from the committed
files on a fresh machine: the engine and top final netlists and DEFs came
out byte for byte equal to release 1.3's (netlist ``02d421a2dfb9``, DEF
``556a807877c4`` by sha1 prefix), so the ECO starts from the released top.

Target netlist and changed registers
------------------------------------

``make eco-synth`` synthesized the patched RTL in its own folder: 8,897
cells, 2,372 of them registers, the clock met by the synthesis estimate
with 0.02 ns to spare. ``make eco-registers`` compared it register by
register with the release's synthesized top and found exactly the expected
set::

    new u_link_north.credit_error
    new u_link_south.credit_error
    changed u_csr_hub.hub_rdata[10]
    changed u_csr_hub.hub_rdata[11]
    changed u_link_north.credits[0]
    changed u_link_north.credits[1]
    changed u_link_south.credits[0]
    changed u_link_south.credits[1]

Patch
-----

``make eco-patch`` maps the patch of ``flow/eco/credit_error/patch.txt`` onto
27 free spares: the hub's own decode of the request registers, the read
data mux of bits 10 and 11, the spurious-credit term and the count
correction of each link, the flag's set and clear logic, and the two flag
flops ``spare_s15_flop_1`` (north) and ``spare_s11_flop_1`` (south), both on
ungated leaves of the spine's tree.

=============================================== ================== ==================
check                                           slow               fast
=============================================== ================== ==================
flag clock against ``credit_returned``, worst   0.017 ns           0.005 ns
limit                                           0.050 ns           0.050 ns
=============================================== ================== ==================

The patched netlist equals the target netlist (8,327 register and output
ends compared, 7,418 alike by structure, 909 proved by SAT, none
different), and eqcheck proved it equivalent to the patched RTL with
``scan_en`` held at 0 (exit 0, ``proof_rtl.txt``).

The link's loads
~~~~~~~~~~~~~~~~

The first patch (run ``credit_error_eco_1``) read each link's
``credit_returned``, ``credits[1]`` and ``credits[0]`` through a spare
buffer of its own, and both state bits directly. A cluster holds one spare
buffer, and the nearest clusters lie 135 to 324 um from the link registers,
so the taps were far from their drivers. The south ``credits[0]`` net grew
from 5 fF to 87 fF in the route's extraction, and its path into the
crossbar's credit check of output 5 ended at +0.550 ns in sign-off against
the goal of +0.567 ns.

Since the link clears its count whenever it leaves UP, a count of two is
only ever seen in UP, and the target netlist's flag and count logic read no
state bit. The patch now takes the full-count term from the link's own
decode (run ``credit_error_eco_2``: ``_13524_`` south and ``_13525_`` north,
NAND2B gates with 4 ns of slack in release 1.3) and ``credit_returned`` from
the release buffer ``rebuffer7097`` on the north and from one spare buffer
on the south. No count or state flop takes a new load. An intermediate
version that still gated the term by UP read ``state[0]`` directly, and the
south ``state[0]`` path fell from +0.836 to +0.397 ns before the route, so
it was not routed.

Timing, on release 1.3's extraction scaled to sign-off's corners (1.12
slow, 0.88 fast), every mode, over the 345 ends that the touched nets
reach. Before the route the new nets are estimated; after it the ECO top
is read with the extraction that its final stage wrote
(``timing_before_route.rpt`` and ``timing_after_route.rpt``, ``make
eco-patch`` and ``make eco-timing-routed``):

========================= ============ ============ ============
check                     release 1.3  patched      routed
========================= ============ ============ ============
setup, slow, worst end    +0.654 ns    +0.654 ns    +0.652 ns
hold, fast, worst end     +0.073 ns    +0.134 ns    +0.134 ns
========================= ============ ============ ============

The crossbar output 5 flit ends lose 0.007 to 0.012 ns after the route, and
no end is under the bounds (+0.60 ns setup and +0.05 ns hold before the
route, +0.10 ns on ends that the patch drives; sign-off's +0.567 and
+0.05 ns after it), so no inverter pair was needed.

Route
-----

The held-wire route (``make eco-route``) reads the patched DEF in a scratch
session with the 13,939 untouched nets made special wiring, routes the 59
touched nets on Metal1 to Metal5 and splices their wiring into the patched
DEF. ``make eco-route-spare-access`` joins every free spare output in pairs
with every release net held; 79 of 550 outputs are shut in by release
1.3's Metal2, and the patch leaves those spares out. The first patch's
first route, with spares chosen by distance alone, had 15 spacing
violations at such pins.

The router's checks on the whole spliced top::

    final check: 0 design rule violations, 0 on touched nets
    final check: 0 antenna violations
    final check: 0 opens or dead ends

and the DEF check against release 1.3's final DEF::

    components: PASS (53936 components, name, master, place and orientation)
    held nets: PASS (13939 nets, wires and vias)
    loads gained: PASS (18 nets keep their old wires and vias)
    above Metal5: PASS (signal wires and vias, supply nets and pins)
    new wiring layers: PASS (new wires and vias on Metal5 and below)
    rerouted nets: PASS (59 rerouted, 59 touched)
    route checks: PASS; 59 rerouted nets

Of the 59 nets, 25 are new, 16 changed their pins and are routed anew, and
18 only gain a load. Each of the 18 keeps its old wiring and gets a branch.

Two of the 18 took three attempts. On ``net3399`` (the core reset leaf
that the north flag joins) and ``u_csr_hub.state[1]`` the router leaves out
one old shape, a Metal2 minimum-area patch beside a Via2, because its new
branch leaves the same via on Metal2 and lengthens the wire there. The
rest of their old wiring is kept as it was.

======= ================================================ ==================================
attempt what was done                                     result
======= ================================================ ==================================
1       splice took the router's whole route of a net     rule missed on 4 of 24 nets (first
        that lost an old shape                            patch), 2 of 18 (second patch)
2       old wiring held as the net's own fixed special    75 shorts and spacing violations
        wiring while routing                              at their pins, because the router
                                                          does not count a net's special
                                                          wiring as its connection
3       splice lays every old element under the           0 DRC, 0 antenna, 0 opens;
        router's whole route of such a net                loads gained PASS on all 18 nets
======= ================================================ ==================================

The third is the splice that stands (``credit_error_eco_3``)::

    splice: net3399: the router moved 1 old shapes, kept with its own route: 11 old elements, 13 new
    splice: u_csr_hub.state\[1\]: the router moved 1 old shapes, kept with its own route: 9 old elements, 12 new

The patch of ``net3399`` lies inside the router's new Metal2 wire. The
patch of ``u_csr_hub.state[1]`` stands above its via, where release 1.3
had it, and no other net's wiring is near enough to break a spacing rule,
as the router's check of the whole spliced top shows. The scratch route
was the same as the second patch's, byte for byte.

``make eco-route-negative`` damages copies of the final and the spliced DEF
and passes only when each fault is reported (PASS; the last case, 1,500 um
of Metal2 added to a touched net, is reported by the router as one
antenna violation).

The final stage of the flow then wrote the ECO's variant through GDS, and
``make handoff-top-credit-error`` its views. A DEF carries no dont_touch,
so the final session sets it again on the spare gates and ties, as in
release 1.3's database, and leaves the spare flops free of it.

Spares after the ECO
--------------------

``make eco-spares`` passes on the ECO top: 29 spares marked used (the 27
cells of the patch and two tie cells) and 655 free, in 50 clusters
(``views/top_credit_error/tororo_smc_spares_free.tsv``, a file generated by
``make eco-spare-views``; picture
``doc/images/tororo_smc_credit_error_spares.png``).

Repeated code
-------------

``duplicates`` on the changes since release 1.3 found three pairs: the
argument parsers of the route's DEF tool subcommands, the argument parsers
of the ECO's two netlist proofs, and a five-line file reader in two
scripts. None is a repeat of logic, so none was folded.

``duplicates --change`` on everything written since that record (the
second patch, the timing after the route, the signoff set's ECO steps and
the bench's stray credits) found no repeat.

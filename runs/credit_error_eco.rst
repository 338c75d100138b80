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
38 free spares: the hub's own decode of the request registers, the read
data mux of bits 10 and 11, a buffer tap beside each driver of the link
registers that gain a load, the count correction and the flag's set and
clear logic of each link. The flags are ``spare_s15_flop_1`` (north) and
``spare_s11_flop_1`` (south), both on ungated leaves of the spine's tree.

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

Timing before the route, on release 1.3's extraction scaled to sign-off's
corners (1.12 slow, 0.88 fast) with the new nets estimated, every mode,
over the 614 ends that the touched nets reach:

========================= ============ ============
check                     release 1.3  patched
========================= ============ ============
setup, slow, worst end    +0.654 ns    +0.654 ns
hold, fast, worst end     +0.073 ns    +0.134 ns
========================= ============ ============

The largest setup loss is 0.107 ns on crossbar output flit registers whose
flit bus passes a buffer tap; the worst of them keeps +0.700 ns. No end is
under the bounds of +0.60 ns setup and +0.05 ns hold (+0.10 ns on ends that
the patch drives), so no inverter pair was needed.

Route
-----

The held-wire route (``make eco-route``) reads the patched DEF in a scratch
session with the 13,929 untouched nets made special wiring, routes the 78
touched nets on Metal1 to Metal5 and splices their wiring into the patched
DEF.

First route. With the spares chosen by distance alone, the router left 15
spacing violations at spare output pins and one antenna on a new net. The
release's router had run Metal2 over the outputs of spares that were then
unconnected, and some of them are shut in. ``make eco-route-spare-access``
joins every free spare output in pairs with every release net held and
found 79 of 550 outputs blocked; 11 of the 38 spares of that patch were
among them.

Second route. The patch now leaves out every spare with a blocked output.
The router's own check reported no violation and no antenna on the touched
nets. On the whole spliced top the router's checks gave::

    final check: 0 design rule violations, 0 on touched nets
    final check: 0 antenna violations
    final check: 0 opens or dead ends

and the DEF check against release 1.3's final DEF::

    components: PASS (53936 components, name, master, place and orientation)
    held nets: PASS (13929 nets, wires and vias)
    loads gained: FAIL (24 nets keep their old wires and vias)
    above Metal5: PASS (signal wires and vias, supply nets and pins)
    new wiring layers: PASS (new wires and vias on Metal5 and below)
    rerouted nets: PASS (78 rerouted, 78 touched)

Of the 78 nets, 34 are new, 20 changed their pins and are routed anew, and
24 only gain a load. On 20 of the 24 the old wiring is kept and a branch
added. On four (``net3382``, the core reset leaf that the south flag
joins, ``net3399``, ``u_csr_hub.state[1]`` and
``u_link_north.credit_returned``) the router moved part of the old wiring
to reach the new pin, 600 um of it on ``net3382``; the splice takes the
router's whole route for those nets. This misses the rule that a net which
only gains a load keeps its wires, and stands in ``signoff/pending``.

An attempt to hold those nets' old wiring as fixed special wiring of their
own, so that the router would add only the branch, failed: the router does
not count a net's special wiring as its connection and left 75 shorts and
spacing violations on Metal1 and Metal2 at their pins. It was not kept.

The final stage of the flow then wrote the ECO's variant through GDS, and
``make handoff-top-credit-error`` its views. A DEF carries no dont_touch,
so the final session sets it again on the spare gates and ties, as in
release 1.3's database; the first inventory after the route failed 566
spares on it, and the second 84 spare flops, which must stay free of it.

Spares after the ECO
--------------------

``make eco-spares`` passes on the ECO top: 38 spares used, 646 free, in 50
clusters (``views/top_credit_error/tororo_smc_spares_free.tsv``, a file
generated by ``make eco-spare-views``; picture
``doc/images/tororo_smc_credit_error_spares.png``).

Not run in this record
----------------------

``make eco-route-negative`` (the route checks on damaged copies) was not run
on this route. The post-route timing of the touched ends, the project's
checks on the ECO top and the two decks are recorded in
``runs/release_1_4.rst`` where they were run.

Repeated code
-------------

``duplicates`` on the changes since release 1.3 found three pairs: the
argument parsers of the route's DEF tool subcommands, the argument parsers
of the ECO's two netlist proofs, and a five-line file reader in two
scripts. None is a repeat of logic, so none was folded.

Step count ECO on the routed top
================================

This run adds the step count of release 1.2 to the routed top of release
1.1 (``top_route_10``) as a functional ECO. ``make eco-layout`` synthesizes
the patched copy, compares it with the release's synthesized netlist
register by register, builds the changed cones on the release's final
database in five steps with a database after each (``flow/eco/step_count``)
and hands the result to the flow's final stage, which writes the DEF,
netlist, SPEF and the GDS merged with the engine's. The picture shows the
changed area, with only the wires of nets that reach an added cell.

.. image:: ../doc/images/top_step_count_1.png

Netlist difference
------------------

Synthesis of the patched RTL gives 8,898 cells against the release's
8,780, 118 more. ``flow/eco/changed_registers.py`` builds every register
input, output port and engine input of both netlists as a function of
register outputs, ports and engine pins. Of the inputs whose structure
differs, 903 were proved equal by the SAT solver, and the rest differ:

=========== ================================= ===================================
kind        registers                          cause
=========== ================================= ===================================
new         ``u_barrier.steps[15:1]``          the count's upper bits
changed     ``u_csr_hub.hub_rdata[31:16]``     ``BAR`` read word takes the count
gone        none
=========== ================================= ===================================

The script fails on any other list. A copy of the target netlist with one
gate changed (``_07663_`` from ``sg13g2_nand2_1`` to ``sg13g2_nor2_1``, by
``sed`` on its line) gave 48 more changed registers of
``u_xbar.g_input[2].u_input`` and ``register comparison FAILED``, exit 1.

What the layout steps did
-------------------------

=================================== ==================================================
step                                result
=================================== ==================================================
cone                                148 gates copied from the target, 4 inverters, 4
                                    tie cells, 15 scan flops, 90 nets of the release
                                    used again; 101 release cells left without loads
                                    were removed (``removed_cells.txt``)
place                               new cells on free sites, farthest 74.5 um from the
                                    mean of their neighbours, no release cell moved
clock                               two new leaf buffers, on ``clknet_10_6__f_clk``
                                    (8 registers) and ``clknet_10_4__f_clk`` (7)
scan                                one segment of the 15 registers in chain 6,
                                    between ``u_mbist.failing[6]`` and
                                    ``u_mbist.failing[4]``; that chain's top segment
                                    went from 294 to 309 flops, the others stay at
                                    294 and 295
route                               291 nets routed again, 0 router violations, 0
                                    antenna violations
repair                              14 fanout buffers, 48 setup buffers, 1 hold
                                    buffer; 102 nets routed again, 0 violations
=================================== ==================================================

Sign-off's ``frozen`` check counts 236 cells added, 101 removed, 0 resized,
0 moved and 1,824 nets rerouted. The router moves neighbouring wires to make
way, which is most of that count.

Results
-------

Sign-off figures are from ``signoff run signoff/tororo_smc_step_count.toml
--only slack``, ``--only equiv`` and ``--only frozen``, the last on a copy of
the configuration whose ``except`` list holds the 101 removed cells. The
router's figures are its own timer on the final SPEF, functional
constraints, one corner a session.

================================== ============ =============== ===============
figure                             goal         release 1.1     this run
================================== ============ =============== ===============
sign-off setup, every mode         +0.594 ns    +0.644 ns       +0.589 ns
sign-off hold, every mode          +0.05 ns     +0.089 ns       +0.101 ns
router's setup, slow, func         none         +0.849 ns       +0.848 ns
router's hold, fast, func          none         +0.089 ns       +0.099 ns
cells added                        236 at most                  236
cells moved                        0                            0
new registers' clock against       0.05 ns      none            0.023 ns slow,
``u_barrier.parity``                                            0.011 ns fast
equivalence with the target        pass                         pass
``make eco-layout`` after the      none         137 s for the   86 s
patched copy's synthesis                        top's layout
================================== ============ =============== ===============

Setup misses its goal by 5 ps. The worst path is the release's register
port read path, ``u_regs.hub_req`` to ``u_csr_hub.hub_rdata[12]``, where
the ``BAR`` and BIST selects now reach the new read gates of bits 31:16.
The select ``_07274_`` (``sg13g2_nand2_2``) drives 208 fF, and its
``sg13g2_a22oi_1`` a 133 fF wire with a 1.7 ns slew::

     5  207.6018  0.6657  0.5242  4.3982 ^ _07274_/Y (sg13g2_nand2_2)
     1  132.6319  1.7258  1.3559  6.6463 ^ _11691_/Y (sg13g2_a22oi_1)
                                  0.5894   slack (MET)

The repair keeps release cells at their size, so it could only buffer, and
it gained less there than at the crossbar ends below.

The steps that led there
------------------------

======================================== ============ ======== =========== ========
step                                     cells added  setup    hold        clock
                                                      sign-off sign-off    slow
======================================== ============ ======== =========== ========
a: release gates used at any distance,   222          n/a      n/a         0.029
target buffers copied
b: a, buffers passed through, gates      n/a          n/a      n/a         0.035
copied beyond 150 um
c: b, new cells placed by the logic      n/a          n/a      n/a         0.045
they feed
d: c, leaves by arrival, up to three     215          n/a      n/a         0.025
new registers a leaf
e: d, one scan segment                   n/a          +0.446   +0.096      0.025
f: e, router timed, new leaf buffers     217          +0.572   +0.089      0.027
only
g: f, functional setup repair to 0.80    254          n/a      n/a         0.023
h: g, gates copied beyond 400 um only    198          +0.571   +0.101      0.023
i: h, setup repair to 0.85               211          +0.583   +0.102      0.022
j: h, setup repair to 0.90 (this run)    236          +0.589   +0.101      0.023
======================================== ============ ======== =========== ========

Step a failed equivalence on ``hub_rdata[31:16]``: three copied target
buffers had their own output as input, because the cone script took a
buffer's function for its input's. Buffers of the target are now passed
through, and the repair buffers where the layout needs it. A release
``sg13g2_a22oi_1`` of the BIST status 900 um north of the hub drove the new
read gates and left the read path 0.42 ns short, so gates farther than the
reach from their register are copied rather than used again. With the BIST
status registers pulling, the copies sat half way and the path missed by
1.4 ns, so new cells now follow the logic they feed and ignore the outputs
of release registers.

In step e the sign-off setup was +0.446 ns on ``u_link_south.credit_returned``
to a crossbar clock gate. New registers had been hung on its leaf, an
``sg13g2_buf_2``, which clocked the release's registers there 0.08 ns
later. With one new register a leaf and a new leaf beside them it was
still 0.05 ns. The new registers therefore have leaf buffers of their own,
on parents whose other leaves arrive within 0.015 ns of ``parity``, and
``credit_returned`` is now 0.017 ns later than in the release. Spreading the
registers over several chain links up to step d had also given
``credit_returned`` a far scan load; one segment now goes where the flop
ahead of it has 1 ns of setup slack.

Hold was first repaired to 0.10 ns on every end. 223 release ends lay
between 0.05 and 0.10 ns in the router's timer, and padding them took 155
buffers, more than the ECO may add. Release ends that no new cell reaches
kept their signed-off slack, so the 0.10 ns margin is applied to the 63
registers that capture paths through new cells, by clock uncertainty of
their own in the repair session, and 0.05 ns elsewhere.

The router's timer reads the release's worst functional path 0.20 ns better
than sign-off. Setup repair on every end to 0.80, 0.85 and 0.90 ns of that
timer gave +0.571, +0.583 and +0.589 ns at sign-off, and 0.90 ns took the
cell count to its limit.

Open
----

* Sign-off setup is 5 ps under its goal, on the read path above.
* ``signoff/tororo_smc_step_count.toml`` has an empty ``except`` list, so
  its ``frozen`` check fails until the 101 names of ``removed_cells.txt``
  are entered.
* Not run on this layout: the whole sign-off, flat timing, the clock
  report, the scan shift and BIST simulations, IR drop and the hand-off
  views.

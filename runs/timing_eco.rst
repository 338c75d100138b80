Timing ECO of both levels
=========================

Release 1.3 left two of the project's own checks open on ``engine_route_3``
and ``top_route_11``: flat hold of +0.038 ns against +0.04 ns, on the scan
shift between two spare flops inside each engine, and 44 engine input pins
less than 0.10 ns inside their budgets in the clock report. Both levels now
end their fill stage with a timing ECO on the routed database, a scripted
stage of the flow (``flow/engine/timing_eco.tcl``,
``flow/top/timing_eco.tcl``, with the shared procedures in
``flow/common/timing_eco.tcl``; ``doc/engine_floorplan.rst`` and
``doc/top_floorplan.rst``, Timing ECO). The runs below were made in the
working build at six threads; each ECO writes ``6_1_eco.rpt`` beside the
flow's reports.

What the checks showed
----------------------

Flat hold. The path from ``spare_e45_flop_1`` into ``spare_e39_flop_1``
captures at a spare flop 0.30 ns later than it launches, behind the two
clock buffers of its own (``clkbuf_spare_29``, ``clkbuf_spare_30``) that
hang it on the tree. Sign-off's extraction gave it +0.038 ns, the flow's
+0.088 ns; on the logic's ends the two agree within a few ps.

Engine pins. On sign-off's extraction of ``top_route_11``, every core-side
input crosses a port island of two buffers: the port buffer and an
``sg13g2_buf_1`` that the hold repair adds for the layout's floor at the
fast corner, which keeps each input no earlier than the block's mean. That
buffer drives either the pin's wire inside the engine (about 30 fF) or the
port buffer, and takes up to 0.21 ns at the slow corner for 0.07 ns at the
fast one. ``u_engine0/scan_in[2]`` is fed from the ``scan_in[1]`` port over
about 2 mm of wire by an ``sg13g2_buf_4`` and an ``sg13g2_buf_2``, 1.83 ns
in all, where the flow's extraction gives 0.33 ns less; the layout's
bounds leave the scan pins out, so the repair never saw its 5.5 ns.

Three attempts on the core inputs
---------------------------------

1. The island's two buffers resized in place, on sign-off's extraction of
   ``top_route_11`` (a timing session with the cells swapped, wires as
   extracted). Drive 8 on both: the worst pin 0.103 ns inside; drive 16 on
   the cell that drives the pin and 8 on the one before: 0.114 ns; every
   input stayed 0.042 ns or more after the mean at the fast corner.
   Removing the hold buffer would leave the inputs at the mean or before
   it at the fast corner, since the port's reference there is derated
   0.047 ns early.
2. The ``core_in`` budget at 3.7 ns, with the engine laid out again
   (``runs/engine_route_4.rst``). The budget moved the engine's placement
   and its clock tree came out 0.5 ns deeper, which would move every clock
   constant of the top. Not kept.
3. A hold buffer moved from the island to the engine pin, tried on the
   flow's extraction of ``top_route_11``: no gain, because the island
   already sits beside the engine's edge (the port buffer at x = 2.9 um,
   the pin at 40.3 um) and the slow delay is the buffer driving the pin's
   wire inside the engine. Not kept.

The stage keeps the first: a pin less than 0.15 ns inside its budget on
the flow's extraction, moved to the clock report's frame, gets drive 16 on
its driver and drive 8 on the buffer before, and a buffer slewing more than
0.3 ns on the path of a pin within 0.5 ns gets the next stronger drive.

Runs
----

=================== ======================================= ==========================================
run                 change                                  result
=================== ======================================= ==========================================
engine ECO, first   hold repair of every end under 0.12 ns  8 buffers on the register address fanout
                    on the routed extraction                and the SRAM controls; sign-off hold
                                                            +0.126 ns but setup +0.570 ns (goal
                                                            +0.578): a drive 1 buffer on a 59 fF net
                                                            in the CSR read path
engine ECO          one buffer ahead of each end under      one buffer, ahead of
                    0.12 ns captured by a spare flop on a   ``spare_e39_flop_1/SCD``: +0.088 to +0.134
                    branch of its own                       ns on the flow's extraction
top_route_12        the top on the first engine ECO's       placement differs from ``top_route_11``;
                    views, with the top's ECO               not judged further
top_route_13        the top on the final engine ECO's       see below
                    views, with the top's ECO
=================== ======================================= ==========================================

The engine's views move by up to 3e-5 ns in two tables with the one
buffer, and the top's timing-driven placement then takes another course:
``top_route_13`` is laid out anew with the same scripts, constants and
pin list as ``top_route_11``. Its clock trim left the top's registers
0.154 ns before the engines (aim 0.16 ns), the tree builder made 552
buffers, the spare flops took 66 buffers of their own (farthest 296.3 um),
and the repairs put 278 hold buffers.

Its first sign-off, with the ECO's pin rules and a slew rule on paths of
the top's own, failed the top's setup goal: +0.434 ns against +0.567 ns,
on a crossbar path where an ``sg13g2_a221oi_1`` and an ``sg13g2_o21ai_1``
drive 38 and 90 fF into ``u_xbar.g_output[3].u_output.out_flit[11]``,
which the flow's extraction read at +0.770 ns. Sign-off reads the kit's
nominal extraction rules with every capacitance times 1.12 at the slow
corner (its note on the corners check), and the flow's extraction scaled
the same way gave +0.415 ns on that path. The ECO now times the layout on
copies of the flow's extraction scaled by 1.12 and 0.88 for the slow and
fast corners, repairs setup there to 0.62 ns by sizing and buffering only,
and walks the pin chains through inverters too (the new layout drives
``u_engine0/scan_in[2]`` through two inverters on 250 and 280 fF). On those
corners it took ``top_route_13`` from +0.416 to +0.633 ns of setup and the
worst engine input from 0.008 to 0.111 ns inside its budget, with hold at
+0.064 ns and every input 0.015 ns or more after the mean at the fast
corner.

That sign-off passed (setup +0.656 ns, hold +0.064 ns) and every engine
pin was 0.110 ns or more inside its budget in all modes, with every input
0.012 ns or more after the mean at the fast corner; but the clock report
found ``cfg_clk``'s registers 0.107 ns before ``clk``'s block mean at the
slow corner, against the plan's 0.10 ns. The ECO now also puts a clock
buffer on the divider gate's output where its own reading of that gap is
over 0.09 ns; on this layout it read 0.136 ns before, 0.095 ns with a
drive 8 buffer and 0.083 ns with drive 4, which it keeps.

Final
-----

With that, ``top_route_13`` passed its whole sign-off in the working build
and every project check on the final layouts:

.. code-block:: text

   figures: ... cell_area_um2=2.732e+05 ... power_mw=129.13 period_ns=7.5 setup_slack_ns=0.65637 hold_slack_ns=0.063827
   SIGNOFF PASS tororo_smc: 32 passed; not applicable: frozen, faults

   func   slow  setup WNS    0.656 TNS     0.000  hold WNS    0.225 TNS     0.000
   func   fast  setup WNS    2.435 TNS     0.000  hold WNS    0.064 TNS     0.000
   (flat timing, every mode at both corners: PASS)

   top against block, clk                          0.020  0.10 met
   cfg_clk block mean against clk                  0.050  0.10 met
   clk block mean against the hand-off's           0.003  0.10 met
   # 1408 pins timed, 112 untimed, 0 missed          (slow and fast, func)

The engine, ``engine_route_3`` with its one ECO buffer, passed its whole
sign-off with setup +0.714 ns and hold +0.085 ns (was +0.038 ns), and its
scan shift into ``spare_e39_flop_1`` no longer binds. The worst engine pin
is ``u_engine3/core_step``, 0.110 ns inside its 3.5 ns budget, and the
worst core input ``u_engine1/core_done``, 0.117 ns inside; every input
arrives 0.012 ns or more after the block's mean at the fast corner.

================================= ================ ================
figure                            top_route_11     top_route_13
================================= ================ ================
setup slack, sign-off (ns)        +0.817           +0.656
hold slack, sign-off (ns)         +0.076           +0.064
flat setup / hold (ns)            +0.777 / +0.038  +0.656 / +0.064
engine pins under 0.10 ns         44               0
cfg_clk against clk, slow (ns)    0.062            0.050
top against block, slow / fast    0.035 / 0.019    0.020 / 0.008
block latency, slow / fast (ns)   2.247 / 0.946    2.243 / 0.929
cell area (um2)                   272,641          273,201
placed cells                      15,331           15,366
block power, workload (mW)        129.05           129.13
IR at 1.25x, levels added         0.45% / 0.35%    0.45% / 0.35%
worst current density             62.7%            62.8%
================================= ================ ================

Top routed on the routed engine's abstract
==========================================

The routed engine's abstract (LEF 1,165.92 x 880.74 um, clock tree delay at
its ``clk`` pin 1.42 to 1.93 ns at the slow corner, clock pin 25 fF) came
in while run ``top_route_1`` was judged, so the top was redone from the
floorplan on it (``make top-refloorplan top-final``). This run also has the
channel bars' copies on Metal2 to Metal5, the router's crosstalk buffering
off and a buffer kept at every port.

Clock tree too late
-------------------

With a buffer distance of 160 um the tree balanced the engines' inner
registers against the top's, but the branch to the engines took 2.0 ns, so
the top's registers came at 3.1 to 3.6 ns. Global routing then missed only
on the reset inputs:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.first_stage$_DFF_P_      -0.282   slack (VIOLATED)
   Startpoint: cfg_rst_n (input port clocked by clk)
   Endpoint: u_cfg_reset.first_stage$_DFF_P_       -0.254   slack (VIOLATED)

The resets keep a 3.75 ns input delay from the mean clock arrival and a
7.5 ns bound that ignores the capture clock's latency, so every nanosecond
of tree comes off their route. Built again on the same placement, the tree
gave these arrivals at the slow corner:

=========================================== ============== ===============
tree                                        engine pins    top registers
=========================================== ============== ===============
160 um buffer distance (this run's first)   2.02 to 2.04   3.09 to 3.62
no distance given                           0.75 to 0.80   1.97 to 2.39
no distance, buffers of sizes 2 to 16       0.75 to 0.77   1.96 to 2.42
160 um, buffers of sizes 2 to 16            1.73           2.87 to 3.36
=========================================== ============== ===============

The distance alone decides, so it was dropped and the buffer list left as
it was. The engines' inner registers then meet the top's at about 2.2 ns.

Results
-------

============================== ========================= =========================
figure                         160 um distance           no distance (kept)
============================== ========================= =========================
clock buffers                  781                       596
WNS before repair behind tree  -2.411 ns                 -2.001 ns
WNS, hold at the tree          -0.372, +0.051 ns         +0.667, +0.052 ns
WNS, hold at global route      -0.282, +0.052 ns         +0.431, +0.077 ns
global route                   0 edges short of tracks   0 edges short of tracks
detailed route violations      0                         0
top cell area                                            257,655 um2
============================== ========================= =========================

Global routing left 1,679 gcell edges over the adjusted capacity by 1,941
tracks, every one with free tracks. The hold repair at global route added
595 buffers, mostly on the mesh inputs, whose minimum input delay is 0.

Sign-off timing passed whole (``--only
slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics``):

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       21 of 21 items passed
   figures: period_ns=7.5 setup_slack_ns=0.30777 hold_slack_ns=0.02686

The worst setup path is the crossbar's arbiter (``g_input[3].u_input.count[1]``
to ``g_output[0].u_output.out_flit[61]``, +0.308 ns). Its grant net is
driven by an ``sg13g2_nand3_1`` into 107 fF (1.22 ns), and the last gate, an
``sg13g2_o21ai_1`` into 81 fF, leaves a 1.24 ns slew at the flop, which costs
0.60 ns of setup time. Repair keeps each cell's footprint in this platform,
so these gates are not upsized. The path meets, so nothing more was done.
The clock latency is 2.26 ns, the skew 0.219 ns and the port skew 0.102 ns.
The worst hold is +0.027 ns, in shift at the fast corner.

The layout checks (``--only
size,structure,placement,crossings,grid,antenna,macros,routing,power,ir``)
found one fault:

.. code-block:: text

   fail reset/cfg_rst_n: cfg_rst_n to u_cfg_reset.first_stage: stage 1 of 2
   (u_cfg_reset.first_stage) must feed one flip-flop of its own clock and
   nothing else, and feeds scan_out[7], u_cfg_reset.second_stage

Scan chain 7 ended on the configuration reset's first stage. The common test
for a first stage counts the flop's own scan input, which the swap ties to
its output, as a second load and so never fires, and the top's stitch moved
the wrong flop when it did. ``scan_stitch.tcl`` now also counts a flop with
a port at its data or reset pin as a synchronizer stage and moves the last
other flop of the segment to its end. The fix needs a new placement and is
in run ``top_route_3``.

Top with one clock reference
============================

``top_route_9`` clocked the top's registers 0.31 ns after the engines' at
the slow corner, and its layout constraints covered that with a 0.5 ns lead
on every port, which cost 2,467 hold buffers (``runs/clock_baseline.rst``).
This run brings the top's registers to the engines' mean arrival, drops
the lead and recovers the padding. The RTL and the engine's layout
``engine_route_2`` are unchanged, and so are the top's synthesis and
placement.

Changes
-------

* ``flow/top/clock_trim.tcl``, run behind the tree builder and before the
  constraints are read again, trims the top's own clock trunk to the
  engines' pin arrival plus ``TOP_ENGINE_CLOCK_NS`` (1.49 ns). It removed
  the trunk's ``sg13g2_buf_1`` and made the ``sg13g2_buf_2`` after it an
  ``sg13g2_buf_4``::

     clock trim: top registers 0.258 ns after the engines' mean; trunk clkbuf_3_0_0_clk clkbuf_4_0_0_clk clkbuf_5_0_0_clk clkbuf_6_0_0_clk
     clock trim: remove clkbuf_3_0_0_clk, resize clkbuf_4_0_0_clk sg13g2_buf_4; top registers 0.008 ns after the engines' mean

* ``flow/top/layout.sdc`` is the functional constraints with ``scan_en``
  free and a 0.04 ns hold lead on the inputs, derived in
  ``doc/timing.rst`` (Constraints of the layout). The 0.5 ns lead on every
  port is gone.
* The repair before and after global routing pads only the ends that miss
  the 0.05 ns hold margin (``tools/top_pnr_settings.tcl``).
* The east supply risers south of the channel, 50 um wide, are drawn as two
  stripes of 24 um each, because the kit's extra DRC rules want a slit in
  any Metal5 or TopMetal1 wider than 30 um (below).

The steps that led there
------------------------

Each step was judged at the clock tree stage and then routed (about 2.5
minutes at six threads), and timed with ``signoff run --only
slack,electrical,clocks,sdc,constrained,exceptions``, flat timing and the
clock report on that run's extraction.

=============================== ======== ======== ======= ======= ========== ======== =======
step                            hold     sign-off sign-off flat    flat fast  top to   clock
                                buffers  setup    hold    setup   hold       block,   aims
                                                                             slow
=============================== ======== ======== ======= ======= ========== ======== =======
a: trim by stage delays, no     1,109    +0.544   +0.069  n/a     n/a        0.045    met
lead                                                                         (flow
                                                                             SPEF)
b: a, and hold repair of        251      +0.476   +0.041  +0.476  +0.018     0.077    met
missed ends only
c: b, ``SLEW_MARGIN`` 50 and    324      n/a      n/a     n/a     n/a        n/a      n/a
0.04 ns input lead
d: c, trim by timed trials      415      -0.141   +0.045  -0.142  -0.001     n/a      n/a
e: d without ``SLEW_MARGIN``    320      +0.644   +0.089  +0.634  +0.045     0.040    met
f: e with the east risers in    320      +0.644   +0.089  +0.634  +0.045     0.040    met
stripes (``top_route_10``)
=============================== ======== ======== ======= ======= ========== ======== =======

Step a removed the ``sg13g2_buf_1`` and moved the top from 0.258 to 0.038
ns after the engines with estimated wires. The repair after global routing
then found 39 ends under the hold margin (worst +0.022 ns), lifted them all
over it with 64 buffers and went on to 841, because it keeps slack in hand
at ends that meet the margin. Timed at sign-off's fast corner, 522 of the
ends behind those buffers, all on paths from the engines' outputs, kept
0.05 ns or more without them. With that padding off (step b) the top held
251 hold buffers.

Step b left two misses against release 1.0. Flat setup was +0.476 ns on
the register port's read data (``u_regs.hub_req`` to
``u_csr_hub.hub_rdata[8]``), where an ``sg13g2_a22oi_1`` drove 0.147 pF
with a 1.9 ns slew across the spine, below the +0.483 ns of 1.0. Flat hold
was +0.018 ns at the south link's inputs, because the top's registers trail
the block's mean by 0.024 ns at the fast corner and the repair's 0.05 ns
margin came out at 0.042 ns once extracted.

Step c kept every slew under half the library's limit and added the input
lead. The new placement gave the tree another trunk (two ``sg13g2_buf_1``
of 0.180 and 0.216 ns), and the choice by stage delays removed the second
one, which gained only 0.175 ns and left 0.086 ns. The trim therefore
times each change before keeping one (step d), which left 0.006 ns. On
that placement, however, a clock gate's enable (``_07531_``, an
``sg13g2_nor3_1`` behind an ``sg13g2_nand3_1`` with a 1.1 ns slew) missed
setup by 0.141 ns at sign-off while global routing had estimated +0.29
ns, so the slew margin was taken out again (step e). On the first
placement the read-data path then met +0.634 ns, since the repair took
another course without the lead's padding on every input.

Step f changed only the grid. Timing is the same to the picosecond.

Results
-------

The whole sign-off (``signoff run signoff/tororo_smc.toml --record -j 8``,
16 minutes, with the engine's report of ``engine_route_2``) passed::

   PASS  slack        54 of 54 items passed, 185 s
   PASS  clocks       21 of 21 items passed, 288 s
   PASS  power        3 of 3 items passed, 352 s
   PASS  ir           2 of 2 items passed, 639 s
   PASS  drc          3 of 3 items passed, 866 s
   PASS  lvs          10 of 10 items passed, 980 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=2.5054e+05 wire_length_um=1.7449e+06 power_mw=123.19 period_ns=7.5 setup_slack_ns=0.64383 hold_slack_ns=0.089321 ...
   SIGNOFF PASS tororo_smc: 31 passed; not applicable: frozen, faults, record

=================================== ================ ================
figure                              ``top_route_9``  ``top_route_10``
=================================== ================ ================
sign-off setup, hold                +0.179, +0.114   +0.644, +0.089
flat setup (func slow), hold (fast) +0.483, +0.045   +0.634, +0.045
top's registers against the block   +0.255, +0.080   +0.040, +0.018
(slow, fast)
``cfg_clk`` block mean against      +0.247, +0.070   +0.032, +0.007
``clk``'s (slow, fast)
block latency ``clk`` (slow, fast)  2.270, 0.947     2.244, 0.938
block latency ``cfg_clk``           2.517, 1.017     2.276, 0.945
clock latency, skew (sign-off)      2.52, 0.158 ns   2.28, 0.157 ns
hold buffers of the top             2,467            320
placed cells of the top             16,438           14,229
top cell area                       279,468 um2      250,538 um2
block power (workload)              123.33 mW        123.19 mW
top's own power: clock, registers,  2.73, 5.24,      2.73, 5.24,
logic                               1.02 mW          0.88 mW
static drop (sign-off)              2.46 mV, 0.20%   2.45 mV, 0.20%
wire length                         1,773,380 um     1,744,888 um
router violations, DRC markers      0, 0             0, 0
=================================== ================ ================

The block's ``clk`` latency moved by 0.026 ns at the slow corner and 0.009
ns at the fast one, inside the 0.10 ns that the integration notes allow.
``cfg_clk`` moved by 0.241 and 0.072 ns, an interface change of the
register port that ``doc/integration.rst`` states.

Hold buffers by place (``make clock-report``):

=============== ================= ==================
place           ``top_route_9``   ``top_route_10``
=============== ================= ==================
port inputs     784               207
port outputs    222               32
engine pins     721               1
scan paths      0                 0
internal        740               80
total           2,467             320
=============== ================= ==================

Engine crossbar pins
--------------------

Each engine crossbar pin timed from the block's ``clk`` mean against the
engine's budgets, the worst pin of each group over the four engines, where
the groups moved or miss (``make clock-report``, slow corner; the full
table of ``top_route_9`` is in ``runs/clock_baseline.rst``):

=================== ========= ======== ================ =================
pins                direction budget   ``top_route_9``  ``top_route_10``
=================== ========= ======== ================ =================
``csr_addr``        in        2.0      3.938            4.588
``src_core``        in        2.0      3.634            4.227
``bist_sel``        in        2.0      3.986            3.794
``bist_wen``        in        2.0      3.669            3.699
``bist_addr``       in        2.0      3.852            3.587
``bist_clear``      in        2.0      3.079            3.468
``csr_wdata``       in        2.0      3.245            3.190
``bist_en``         in        2.0      3.088            2.976
``bar_step``        in        2.0      3.081            2.926
``csr_wstrb``       in        2.0      2.768            2.917
``rst_n``           in        2.0      1.754            1.970
``tx_valid``        out       3.0      2.605            3.335
``bar_idle``        out       3.0      2.288            2.541
``tx_flit``         out       3.0      2.251            2.506
=================== ========= ======== ================ =================

The same fifteen groups of inputs arrive after 2.0 ns as before, some
earlier and some later, because the repair took another course. One
output now misses its budget: ``tx_valid`` reaches its top register 3.335
ns before the block's next mean edge, against the 3.0 ns the engine was
signed off with, since the capturing registers are clocked 0.24 ns earlier.
The flat paths through every pin pass (worst setup +0.634 ns), and no
input changes before the block's mean at the fast corner (earliest +0.12
ns). The engine's own sign-off therefore does not stand for these pins in
the block. This stays open, as in release 1.0.

Extra DRC rules
---------------

``make top-extra-drc`` ran the kit's extra rules once on ``top_route_9``,
with the engines as black boxes, and found three markers::

   fail rule/Slt.c.M5: 1 of 'Max. Metal5 width without requiring a slit = 30.00' at (2863.00, 42.81) in tororo_smc
   fail rule/Slt.c.TM1: 2 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (2811.00, 497.13) in tororo_smc, (2863.00, 504.63) in tororo_smc

They are the two 50 um east risers south of the channel and the Metal5
jumper at the foot of one of them, which ``flow/top/bars.tcl`` now draws
as stripes. On ``top_route_10`` the same run passed, in 21 minutes at four
threads::

   PASS  drc          3 of 3 items passed, 1257 s
           note: black boxes, not checked inside: smc_engine (passed in build/signoff/smc_engine/report.json)
           note: density was not checked

The engines were black boxes there, as in sign-off, and the engine's own
release run leaves the extra rules out above 10,000 cells, so inside the
engine they rest on the engine's whole sign-off run of ``engine_route_2``,
which ran them. No metal fill was added and the density rules were not
run.

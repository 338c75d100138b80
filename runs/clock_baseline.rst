Clock arrival across the levels on top_route_9
===============================================

Release 1.0 has two clock references. The top's sign-off counts its port
budgets from the mean arrival at the top's own registers, and the whole
block from the mean over every register, the engines' included. This record
measures both on the signed-off layouts ``top_route_9`` and
``engine_route_2`` before anything changes, and finds why the top's
registers are late.

The figures come from ``make clock-report`` (``flow/reports/clock_report.tcl``)
on the flat design, with both final netlists and sign-off's extraction of
each corner, and the functional constraints. Arrivals are the mean of the
early and late arrival, that is without the 5% derates, which is how the
block's mean (``at_mean_arrival``) is taken; the script stops if its own
mean over every register differs from that by more than 5 ps.

Mean arrivals
-------------

========================================= ========== ==========
figure (ns)                               slow       fast
========================================= ========== ==========
block mean, ``clk``                       2.270      0.947
top's registers, ``clk`` (2,420)          2.525      1.027
engines' registers, ``clk`` (10,180)      2.214      0.929
top against block, ``clk``                0.255      0.080
top against engines, ``clk``              0.311      0.098
block mean, ``cfg_clk`` (top only, 127)   2.517      1.017
``cfg_clk`` block mean against ``clk``'s  0.247      0.070
engines' ``clk`` pins                     0.718 to   0.302 to
                                          0.733      0.317
========================================= ========== ==========

Sign-off's own figure for the top (``clock_latency_ns``, slow corner) is
2.523 ns, against 2.525 ns here.

By branch
---------

At the slow corner the tree reaches the engines' pins at 0.73 ns. The top's
nineteen clock gates see the clock at 1.86 to 2.00 ns on their ``CLK`` pins
and pass it on 0.16 to 0.19 ns later. Below each gate a small tree of
three levels reaches its 98 to 106 registers at 2.49 to 2.55 ns. The 441
free registers, clocked straight from the tree, are balanced to the same
time (2.52 ns mean):

================================= ======= ========= ========= =========
branch (slow corner)              sinks   gate CLK  gate out  registers
================================= ======= ========= ========= =========
engines' ``clk`` pins             4                           0.718 to 0.733
divider gate (``cfg_clk``)        127     1.930     2.111     2.517
crossbar input gates (12)         1,260   1.859 to  2.023 to  2.493 to 2.550
                                          1.986     2.171
crossbar output gates (6)         592     1.962 to  2.149 to  2.508 to 2.549
                                          1.999     2.184
free registers                    441                         2.523
================================= ======= ========= ========= =========

Following the tree from the port shows where the time goes (late
arrivals at the slow corner). The root inverter, an ``sg13g2_inv_8`` and an
``sg13g2_buf_16`` reach 0.52 ns, where the engines' branch leaves. The
whole top hangs below the next cell, an ``sg13g2_buf_1`` that ends at
0.80 ns, followed by an ``sg13g2_buf_2`` (1.05 ns) and two larger buffers,
before the trunk splits at 1.46 ns towards the gates and the free
registers. The two small buffers carry no load but the next cell: they
are there to delay the top to the point the tree builder balances to.

Cause
-----

The tree builder sees an engine as one clock pin with the clock tree delay
of its timing view behind it. The view gives the earliest and the latest
register (1.38 and 1.55 ns at the pin's 0.07 ns slew, slow corner), and
the builder placed the top's registers 1.79 ns after the engines' pins,
while the engines' registers sit 1.49 ns behind their pins on average.
Two scratch runs of the tree builder alone on the placed ``top_route_9``
show the dependence:

============================================= =====================
view given to the tree builder                top's registers after
                                              the engine pins (slow,
                                              late)
============================================= =====================
the engine's slow view, as delivered          1.836 ns
the same with the latest-register table       1.651 ns
replaced by the earliest-register one
(0.173 ns lower)
the slow view of the same engine written      1.810 ns
from one extraction for every corner (0.06
ns lower), as ``top_route_3`` to
``top_route_8`` were built with
============================================= =====================

So the top's registers follow the view's latest register, with a margin of
its own, and not the engines' mean. The rise from 2.26 ns in
``top_route_2`` to 2.62 ns in ``top_route_3`` came with a new engine layout
and a new view (``engine_route_1`` to ``engine_route_2``), whose database
was not kept, so that step was not measured again. Later changes of the
view and of the top's repair moved the figure between 2.50 and 2.62 ns.

Hold buffers by place
---------------------

The top carries 2,467 hold buffers (instances named ``hold*``). Each is
counted at the first place its chain reaches: an input port upstream, an
output port or an engine pin downstream, an engine pin upstream, a scan
input downstream, else internal.

=============== ======= ==============
place           count   area (um2)
=============== ======= ==============
port inputs     784     11,385
port outputs    222     2,025
engine pins     721     8,577
scan paths      0       0
internal        740     9,270
total           2,467   31,257
=============== ======= ==============

``top_route_4``, built before the 0.5 ns lead of the layout constraints,
had 912.

Area and power
--------------

From the top's sign-off of ``top_route_9``: cell area 279,468 um2 in 16,438
placed cells (8,776 synthesized), and in the workload 123.33 mW for the
whole block, of which the four engines take 114.35 mW. The top's own cells
draw 8.99 mW: 2.73 mW in the clock network, 5.24 mW in registers and 1.02
mW in logic (internal 6.32, switching 2.67, leakage 0.004 mW, the engines'
share included in the first two as sign-off splits them).

Engine crossbar pins
--------------------

Each crossbar pin of each engine, timed in the flat design from the
block's ``clk`` mean against the engine's own budgets (2.0 ns in, 3.0 ns
out, ``doc/timing.rst``, Engine port budgets). The worst pin of each group
over the four engines:

=================== ========= ========= ======== ========
pins                direction budget    slow     fast
=================== ========= ========= ======== ========
``bist_sel``        in        2.0       3.986    1.400
``csr_addr``        in        2.0       3.938    1.352
``bist_addr``       in        2.0       3.852    1.335
``bist_wen``        in        2.0       3.669    1.253
``src_core``        in        2.0       3.634    1.259
``bist_ren``        in        2.0       3.346    1.180
``csr_wdata``       in        2.0       3.245    1.129
``bist_men``        in        2.0       3.187    1.132
``bist_en``         in        2.0       3.088    1.074
``bar_step``        in        2.0       3.081    1.081
``bist_clear``      in        2.0       3.079    1.094
``csr_wstrb``       in        2.0       2.768    0.973
``csr_write``       in        2.0       2.399    0.862
``bist_data``       in        2.0       2.157    0.794
``csr_req``         in        2.0       2.114    0.745
``rst_n``           in        2.0       1.754    0.666
``rx_flit``         in        2.0       1.608    0.581
``rx_valid``        in        2.0       1.462    0.534
``tx_ready``        in        2.0       1.185    0.433
``tx_valid``        out       3.0       2.605    1.069
``bar_idle``        out       3.0       2.288    0.940
``tx_flit``         out       3.0       2.251    1.038
``rx_credit``       out       3.0       1.629    0.710
``bar_core_done``   out       3.0       1.556    0.723
``bist_fail``       out       3.0       1.274    0.597
``csr_rdata``       out       3.0       0.708    0.443
``csr_ack``         out       3.0       0.638    0.404
=================== ========= ========= ======== ========

Every output is inside its budget. Fifteen groups of inputs arrive after
2.0 ns at the slow corner, by up to 1.99 ns (``bist_sel``). They are the
register port's and the BIST controller's slow signals, whose registers sit
in the spine, and ``bar_step`` and ``src_core``. The flat paths through them
pass, because the engine keeps 3.7 ns or more behind these pins, but the
engine's sign-off against 2.0 ns does not stand for them. The top's own
repair does not see the engine's budgets, since it times the engine by its
view.

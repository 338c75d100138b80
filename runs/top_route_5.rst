Top with its inputs padded for the whole block's clock reference
================================================================

Flat timing of ``top_route_4`` missed hold at the top's inputs: -0.047 ns in
``func`` and ``mbist`` at the slow corner (``mesh_s_rx_flit`` into the south
link's input buffer) and -0.159 ns in ``shift`` (``rst_n`` and
``cfg_rst_n`` into the synchronizers' first stages). The top's own sign-off
passed, with +0.013 ns of hold.

Cause
-----

The port budgets count from the mean clock arrival at the registers. Alone,
the top averages its own registers only. Flat timing averages every register
of the block, and the engines' registers are clocked earlier than the top's,
so the flat reference lies about 0.5 ns ahead of the top's:

.. code-block:: text

   0.000    2.085  v input external delay          (flat mean arrival)
   0.148    2.245  v input2547/X (sg13g2_buf_1)
   0.133    2.378  v hold6241/X (sg13g2_buf_4)
            2.595  ^ u_xbar.g_input[5].u_input.back_flit[3]$_DFF_P_/CLK
           -0.047    slack (VIOLATED)

The top's repair had padded the input for its own reference, which starts
the input 0.53 ns later (2.62 ns), and that padding was not enough for the
flat one. In ``shift`` the resets fed the synchronizers' ``D`` pins as
ordinary inputs, with the same short path.

Fix
---

* ``flow/top/layout.sdc``, which only the flow's repair after the clock tree
  reads, sets every input's ``-min`` delay to -0.5 ns against the top's own
  reference, so the repair pads inputs for the flat reference. The first try
  also listed ``scan_en`` and gave 2,424 hold endpoints, every flop's scan
  enable among them; ``scan_en``, ``test_mode`` and ``scan_in`` were taken out.
* The shift constraints hold ``rst_n`` and ``cfg_rst_n`` at 1 by case
  analysis, because the tester keeps both resets inactive while it shifts.
  The resets reach the flops only through their data inputs, which the scan
  multiplexers deselect in shift, so those hold checks ended at pins that
  capture nothing. The top's scan bench asserts that both resets stay high
  while ``scan_en`` is high (``runs/scan_and_xcheck.rst``).

The run restarted from the tree (``make top-final``, six threads).

Results
-------

========================================= ================ ================
figure                                    ``top_route_4``  ``top_route_5``
========================================= ================ ================
hold buffers, tree and global route       389 + 523        1,400 + 1,030
flow's WNS at global route                +0.483 ns        +0.317 ns
sign-off setup, hold (``--only slack``)   +0.298, +0.013   +0.168, +0.079
flat hold, func slow and fast             -0.047, -0.011   +0.129, +0.045
flat hold, shift slow and fast            -0.159, -0.054   +0.223, +0.054
flat setup, func slow                     +0.363           +0.276
========================================= ================ ================

The flat figures of ``top_route_5`` took the engine's sign-off SPEF of each
corner and the top's flow SPEF (one typical extraction). The run before that read the typical SPEF at both corners, because
the corner's name ran into the following underscore in the make include's
file pattern; that was corrected with this run.

A whole sign-off of this layout (53 minutes, six threads) passed drc, lvs
and levels with the engine's report in place, so the pending rows from
``top_route_4`` were removed. DRC found no marker: the engine was checked as
a black box, and the 12,288 ``metal1_pin_Offgrid`` markers of
``top_route_4`` had come from reading it as drawn. The same run failed its
bench-based checks (``power``, ``ir``, ``gatesim``, ``mutants``) because
the top's testbench was being edited while it ran. Those checks were judged
again in the final run (``top_route_7``).

Not kept: the engine's timing views of this run came from one extraction
for every corner, which ``top_route_6`` corrects.

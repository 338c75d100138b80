Top grid with edge risers
=========================

Run ``top_place_1`` placed the top on the engine's abstract. A static IR
estimate of its grid (``flow/top/ir_estimate.tcl``: sources on the ten taps,
32 mW per engine drawn at its strap ends, the top's cells at 0.25 toggles per
cycle, 143 mW in all) showed the channel far over the top's 1.0% share:

.. code-block:: text

   Net              : VSS
   Worstcase IR drop: 4.66e-02 V
   Percentage drop  : 3.88 %

The worst points were the engines' channel-side strap ends, at the far ends
of the channel bars, which were fed only from the spine. The same estimate
also warned that 108 instances drew no current: the scan lockup latches and
their tie cells, made after the grid, had no supply connection. The stitch
now ends with ``global_connect``.

The fix adds a VDD and a VSS riser in TopMetal1 up the west margin (6.26 um
each) and the east strip (13.06 um each), from the south bars to the north
bars, which joins the channel bars at their far ends. The risers also take
over from the port buffer islands' own straps. The channel bars now run from
riser to riser. A trial with the spine straps widened from 12 to 20 um on
top of the risers was dropped.

=============================== ========= ========= ========= ========= ============ ==========
grid                            engine    engine    top cell  top cell  tracks over  WNS after
                                VDD (mV)  VSS (mV)  VDD (mV)  VSS (mV)  adjusted     global
                                                                        capacity     route
=============================== ========= ========= ========= ========= ============ ==========
grid of ``top_place_1``         42.1      46.6      18.9      27.1      2,007        -0.261
risers                          22.7      26.7      14.2      22.2      2,114        -0.262
risers, 20 um spine straps      20.9      24.0      n/a       n/a       n/a          -0.948
=============================== ========= ========= ========= ========= ============ ==========

The first row is the grid of ``top_place_1`` with the stitch's new
``global_connect``. The wide straps' via stacks closed the spine's vertical
tracks, leaving 2,723 gcell edges short of physical tracks:

.. code-block:: text

   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 156% near (1497.6, 950.4) um.

With the risers and 12 um straps, placement is unchanged (WNS -0.292 ns,
TNS -1.078 ns at placement, no gcell edge over its physical tracks), both
supply nets pass ``check_power_grid`` and ``make top-check`` passes.

The largest currents of the estimate were 18.3 mA in TopMetal1 (the channel
bar beside the spine) and 6.8 mA in Metal5 (the jumper of a 12 um spine strap
into the north VSS bar), which at 1.25 times are 17% and 51% of 70% of the
DC limits.

Still open
----------

22 to 27 mV is about twice the top's 12 mV. The channel allows bars of 13.1
um only, and the estimate, like sign-off, draws each engine's power at its
pins without the engine's own straps between its north and south edges. The
power figures are estimates, not the workload's activity. Neither the
engine's grid nor TopMetal2 was in the analysis.

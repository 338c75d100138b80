Top routed on the placed engine's abstract
==========================================

This run took the top of run ``top_place_4`` through the clock tree, global
and detailed routing, fill and the final stage (``make top-refloorplan
top-final``, six threads), on the abstract of the placed engine
(``engine_place_2``), whose clock pin has no tree behind it. It was the
first run of the new stages, made to find what breaks before the routed
engine's abstract came.

Stages
------

The first attempt stopped at the fill, which found a row of the east port
buffer islands off the site grid of the spine's rows. The east engines stand on the manufacturing grid only, so the port buffer
islands beside them started off the site grid. ``floorplan.tcl`` now starts
them on the next whole site, and the run was repeated from the floorplan.

================================= ===================================================
stage                             result
================================= ===================================================
clock tree                        2,419 sinks, 693 buffers, depth 14 to 22, skew
                                  77.6 ps; WNS -1.472 ns before repair, +0.711 ns
                                  after, hold +0.050 ns
antenna diodes                    1,957 at engine inputs and at top gates driven
                                  by engines
global route                      WNS +0.744 ns, hold +0.055 ns; 1,686 gcell edges
                                  over the adjusted capacity by 1,833 tracks, every
                                  one with free tracks
detailed route                    0 violations after 6 passes, 15 s
top cell area                     251,267 um2
================================= ===================================================

The worst path before repair behind the tree ran from ``scan_en``, which the
layout constraints leave free, into the test enable of a crossbar clock gate.
In the first attempt, on the same placement, the crossbar's arbiter path
(``g_input[3].u_input.count[1]`` to ``g_output[4].u_output.out_flit[10]``)
had +0.755 ns at global route, so the -0.315 ns of ``top_place_4`` was closed
by the sizing behind the tree.

Sign-off timing
---------------

``signoff run signoff/tororo_smc.toml --only
slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics``:
setup +0.771 ns (func, slow), hold +0.014 ns (shift, fast), clock latency
2.00 ns, skew 0.122 ns. It failed on three points:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_engine3/clk 1.258 ns (at most 0.5952)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: mesh_n_rx_valid
   fail min_period/func/slow_1p08V_125C: -0.20335 ns (at least 0), u_engine0/clk

The clock pin of the placed engine's view carries every flop of the engine
(2.55 pF), which no leaf buffer drives within 0.6 ns, and its minimum period
is the placed engine's 7.70 ns. Both belong to the placed view and went away
with the routed one. The port buffer miss is ours: the repair behind the tree
rebuilt a cone of logic onto the port beside its buffer. From the next run
the router keeps a buffer at every port, and its buffering against crosstalk
is off from the floorplan on. Both settings are a hook of their own in
``tools/``, because the flow variable that was meant to carry the second one
was not read: the database of this run shows the setting unset.

Not checked here: DRC, LVS, power and IR on the routed top.

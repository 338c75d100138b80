Top placement on the synthesized top and its constraints
========================================================

This run takes the top's own synthesis (``build/synth/tororo_smc``: 8,813
cells, 2,353 registers) and the functional constraints
``constraints/tororo_smc.func.sdc`` as they stood in the working tree, on
the grid of run ``top_place_2``. The constraints stopped the flow at the
first stage:

.. code-block:: text

   [ERROR STA-0382] create_generated_clock: -combinational and -edges rule each other out.

The run therefore used a copy without ``-combinational`` on ``cfg_clk``,
which keeps the clock's edges and period. Figures are at placement, slow
corner, ideal clocks, at four threads.

Results
-------

====================================== ====================
figure                                 value
====================================== ====================
WNS, TNS at placement                  -0.291 ns, -1.072 ns
WNS, TNS after global route            -0.308 ns, -1.895 ns
gcell edges over physical tracks       0
tracks over the adjusted capacity      4,304 (north spine
                                       4,098)
top cells, cell area                   11,283, 226,729 um2
nets across the channel line           889
scan segments, lockup latches          294 or 295 flops, 57
IR estimate, worst engine (VDD, VSS)   22.5 mV, 26.4 mV
====================================== ====================

The failing endpoints are again the engines' ``core_axon_ready`` pins, where
the engine's slow view asks for 4.375 ns of setup:

.. code-block:: text

   u_engine3/core_axon_ready (smc_engine)    2.891    3.182   -0.291 (VIOLATED)
   u_engine0/core_axon_ready (smc_engine)    2.892    3.138   -0.246 (VIOLATED)

The reset comes next. ``rst_n`` reaches the engines' ``rst_n`` pins within
the 7.5 ns bound of the constraints with 0.043 ns to spare, since the
engine's view asks for 2.8 ns there. The top's own paths keep at least
0.626 ns (the request hub's ``csr_req`` registers). ``make top-check``
passes with chains of 1,366 and 1,367 flops.

The placement checks of ``flow/common`` (``make top-place-checks``) could
not read the constraints. Their probe answers every object query with
nothing, and the file's own search for the divider's clock gate then stops:

.. code-block:: text

   check: sdc: .../func_f1_edges.sdc could not be read: expected one divider clock gate, found 0
   check: FAIL, 1 faults

The same checks passed on this database with the scratch constraints of run
``top_place_1`` (no unconstrained endpoint, every query matched, engines R0
and MY and legal, both supplies connected).

The vertical congestion of the north spine is about twice that of the
scratch netlist of run ``top_place_2``, but every gcell edge still has free
tracks. It lies in the 300 um above the channel, across the spine's whole
width, where the crossbar sits. The constraints' fault and the engine's ``core_axon_ready`` budget
are for their owners. The placement meets the stage's goal of -0.375 ns.

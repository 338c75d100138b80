Top on the engine's per-corner timing views
===========================================

The check of the engine's timing model (``runs/engine_model_check.rst``)
found the engine's slow Liberty 0.150 ns optimistic in setup, because
``engine-abstract`` wrote all three corners' views from the flow's single
typical extraction. It now extracts the routed engine as the hand-off does
and writes each view from its own corner's parasitics. The engine's layout
is unchanged. The top was rebuilt on the new views from synthesis on
(``make top-final``, six threads), because the views are now inputs of its
placement.

Results
-------

=========================================== ================ ================
figure                                      ``top_route_5``  ``top_route_6``
=========================================== ================ ================
sign-off setup, hold (``--only slack``)     +0.168, +0.079   +0.024, +0.114
flat setup, func slow (top's slow SPEF)     not run          -0.126
flat hold, func fast                        +0.045           +0.045
=========================================== ================ ================

The flat setup miss ends at the core outputs:

.. code-block:: text

   u_core_reset.second_stage/CLK  2.746
   ... u_engine0 reset gating, output2935, output2746
   0.634    6.605 ^ hold6434/X (sg13g2_dlygate4sd3_1)
            6.605 ^ core0_axon_valid[1] (out)
           -0.126   slack (VIOLATED)

The repair had put a hold delay cell on the output for the top's own
reference, which asks output data to stay until 0.41 ns later than the flat
reference does. The same delay costs setup against the flat reference, which
wants the output 0.41 ns earlier. The top's own worst setup path, +0.024 ns,
was also a hold-padded path (``u_barrier.idle_seen`` into ``bar_done``, two
``dlygate4sd3_1`` cells from the input padding of ``bar_step``). The fix is
in ``top_route_7``.

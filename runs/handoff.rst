Hand-off views
==============

``make handoff`` writes the views that chip integration takes for each
level from its final layout. Nothing under ``build/handoff`` is committed.
The LEF and Liberty are also kept in ``views/``, and sign-off's ``rebuilt``
check holds the committed files to the ones just built.

============================== ============================================ ==================
file in build/handoff/LEVEL    contents                                     made by
============================== ============================================ ==================
``NAME.gds``                   routed layout; the top's holds the four      the level's final
                               engines                                      target (a copy)
``NAME.v``                     final netlist                                the same
``NAME.lef``                   abstract                                     see below
``NAME_CORNER.lib``            timing model at slow, typ and fast, each     see below
                               written in a session with that corner alone
``spef/NAME_CORNER.spef``      parasitics at slow, typ and fast             ``parasitics.tcl``
``sdc/NAME.MODE.sdc``          constraints of func, shift and mbist, as     copy of
                               committed                                    ``constraints/``
``sdc/NAME.MODE.resolved.sdc`` the same as read on the final layout, with   ``constraints.tcl``
                               each port budget's reference register named
============================== ============================================ ==================

The engine's LEF and Liberty are those of ``make engine-abstract``, the same
files that the top's layout reads, with their first line replaced by one
that names the target and the script. The top's come from
``flow/handoff/abstract.tcl``, which reads the top's final database, the
engine's Liberty of the same corner and the top's SPEF of that corner, and
times the functional constraints without their driving cells. A driving
cell on the clock port would otherwise go into every clock-to-output and
hold figure of the model.

The resolved constraints need no file of the sign-off installation, because
the port budgets' ``at_mean_arrival`` has become a plain
``-reference_pin``.

The kit's extraction rules hold one model, so the slow and fast SPEF are the
typical extraction with the capacitance unit scaled by 1.12 and 0.88, the
spread that sign-off takes for this kit.

Runs
----

The engine's views were built from its final layout (``build/engine/final``,
routed at 18:20) with ``make handoff-engine``, the abstract target pointed
at a scratch copy of the engine's flow folder so that it did not rewrite the
engine's own results. Its abstract and the three timing models came out
byte for byte equal to those in ``build/engine/abstract``. The whole target
took 18 s. The committed ``views/engine`` is a copy made by ``make
handoff-views-engine``, and ``signoff run signoff/smc_engine.toml --only
rebuilt`` passed 4 of 4 (the LEF equal, and no Liberty entry different).

The top's views were first built with ``make handoff-top`` (19 s), into a
scratch folder, from the top routed at 22:05. The engine's views were then
rewritten with each corner's own parasitics (``runs/top_route_6.rst``), and
``views/engine`` with them. The top's views of the final layout,
``top_route_8``, were built with ``make handoff-top`` and committed with
``make handoff-views-top``, and the top's whole sign-off of that layout
passed its ``rebuilt`` check (4 of 4). On the first build the GDS check
found what it must:

.. code-block:: text

   tororo_smc.gds: 4 engines, 140942 shapes in the engine itself, 71 cells below it

=================================================== ========== ========== ==========
top timing model                                    slow       typical    fast
=================================================== ========== ========== ==========
nominal voltage (V), temperature (C)                1.08, 125  1.20, 25   1.32, -40
clock-to-output arcs                                934        934        934
setup and hold arcs                                 331, 329   331, 329   331, 329
``mesh_n_tx_flit[0]`` rise at least slew, load (ns) 3.239      n/a        1.229
=================================================== ========== ========== ==========

The top's abstract is a 2,892 by 1,927.8 um block with 803 pins.

The top's typical SPEF was compared net by net with sign-off's typical
extraction of the same layout. The total capacitance is within 0.4%. Of the
2,015 nets above 0.05 pF, 90% lie within -5% and +2% of sign-off's figure.
Small nets spread more (up to 1.83 times on nets under 0.01 pF).

Not checked
-----------

The resolved constraints were not read back into another session, and the
top's timing model was not compared with flat timing. The typical SPEF of
the engine was not compared with sign-off's. The engine's Liberty is written
from the flow's one extraction at every corner, which makes the top's setup
slack at the slow corner about 34 ps too good (the engine model check's
record).

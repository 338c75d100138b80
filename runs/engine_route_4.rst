engine_route_4
==============

``engine_route_4`` was a trial of the engine laid out again with the
``core_in`` row of the budget table at 3.7 ns in place of 3.5 ns, as one of
the attempts on the core-side inputs that ``top_route_11`` delivered less
than 0.10 ns inside their budget (``signoff/pending``,
``clock_report_engine_pins``). It was made in the working build with
``make synth-engine engine-final handoff-engine`` at six threads, with the
timing ECO of the fill stage (``doc/engine_floorplan.rst``, Timing ECO),
and was not kept: the budget is 3.5 ns again and the engine of the release
is ``engine_route_3`` with that ECO (``runs/timing_eco.rst``).

What it showed
--------------

The budget moved the first placement: the placed database has 13,220
instances against 13,191, and the DEFs differ throughout. Its clock tree
then came out with 795 buffers and 444 leaves, against 945 and 594 on
``engine_route_3``, and its leaves were full:

- ``flow/common/spare_clock.tcl`` stopped with "spare clock: the ungated
  leaves are full", since no ungated leaf of registers alone had room for
  the two flops of a cluster.
- With a fallback that gives a cluster a buffer of its own on a leaf with
  room for one more load, the 102 spare flops took 98 buffers, and the
  farthest hung 789.2 um from its leaf (365.2 um and 42 buffers on
  ``engine_route_3``).
- The flow's final report gave a clock tree delay of up to 2.22 ns at the
  slow corner, against 1.69 ns on ``engine_route_3``, and a spare flop at
  2.82 ns.

The flow's own slack was setup +0.788 ns and hold +0.044 ns when routed,
and hold +0.122 ns after the ECO's 16 hold buffers. Sign-off was not run.

Why it was not kept
-------------------

The top balances its tree to the engines' clock pins with the engine's
clock tree delay (``TOP_ENGINE_CLOCK_NS`` = 1.59 ns, ``flow/top/config.mk``)
and hands off the block's latency from it (``doc/integration.rst``). A tree
0.5 ns deeper moves both, and every clock constant of ``top_route_11`` came
from 13 trials of the top. The fallback of the spare clock was taken out
again with the trial, so ``flow/common/spare_clock.tcl`` is as
``engine_route_3`` used it.

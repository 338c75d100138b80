IR drop and current density by tap and layer
============================================

Working notes
-------------

The worst drop of the top's rails in the workload and in memory BIST, the
way sign-off computes it, on any top layout::

    make ir-grid REPORTS_WORK=build/NAME IR_GRID=path/to/tororo_smc.def

``IR_GRID`` may also name a flow database (``6_final.odb``), which is written
out as DEF first. The run takes about three minutes. The workload takes
sign-off's instance powers of the top (copied from ``build/signoff/tororo_smc``,
or from ``IR_SIGNOFF_TOP=FOLDER``) with each engine at the engine's sign-off
power, and BIST takes the last ``make ir-power`` tables. Instances that a new
layout lacks are left out and the line is marked ``ESTIMATE``.

The full record follows once the final runs are done.

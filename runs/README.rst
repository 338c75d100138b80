Runs
====

The RTL was frozen at commit ``f5d7312``, after the runs up to
``engine_route_2`` and ``top_route_3``; the engine's outline was fixed with it
(``doc/plan.rst``, RTL freeze).

One row per run that decided something, with its record in the file of the
same name. Times are in ns and areas in um2. Figures at placement are taken
with ideal clocks and placement parasitics, WNS and TNS at the slow corner
and hold at the worse of the two corners.

=================== ============== ======== ======== ======== ========== ========= =========
run                 stage reached  WNS      TNS      hold     overflow   DRC count area
=================== ============== ======== ======== ======== ========== ========= =========
engine_place_1      placement      -0.168   -0.264   -0.514   0          n/a       496,797
engine_place_td     placement      n/a      n/a      n/a      n/a        n/a       n/a
top_place_standin   placement      n/a      n/a      n/a      0 (1,590)  n/a       n/a
top_place_1         placement      -0.292   -1.078   n/a      0 (2,115)  n/a       226,228
top_place_2         placement      -0.292   -1.078   n/a      0 (2,114)  n/a       225,938
top_place_3         placement      -0.291   -1.072   n/a      0 (4,304)  n/a       226,729
engine_place_2      placement      -0.203   -0.203   -0.679   0 (127)    n/a       537,376
top_place_4         placement      +0.158   0.000    n/a      0 (3,180)  n/a       220,453
top_route_1         final          +0.771   0.000    +0.014   0 (1,833)  0         251,267
top_route_2         final          +0.308   0.000    +0.027   0 (1,941)  0         257,655
engine_route_1      routed         +0.451   0.000    +0.011   0 (97)     103       554,154
top_route_3         final          +0.298   0.000    +0.013   0 (5,355)  12,304    260,400
engine_route_2      routed         +0.628   0.000    +0.038   0 (44)     0         555,065
top_route_4         final          +0.298   0.000    +0.013   0 (5,355)  12,288    260,394
top_route_5         final          +0.168   0.000    +0.079   0          0         280,080
top_route_6         final          +0.024   0.000    +0.114   0          n/a       n/a
top_route_7         final          +0.085   0.000    +0.092   0          0         276,438
top_route_8         final          +0.165   0.000    +0.114   0          0         279,655
top_route_9         final          +0.179   0.000    +0.114   0          0         279,468
top_route_10        final          +0.644   0.000    +0.089   0          0         250,538
top_step_count_1    final (ECO)    +0.589   0.000    +0.101   0          0         n/a
top_step_count_2    final (ECO)    +0.617   0.000    +0.102   0          0         252,267
engine_route_3      routed         +0.714   0.000    +0.038   0          0         286,746
top_route_11        final          +0.817   0.000    +0.076   0          0         272,641
engine_route_4      final          +0.788   0.000    +0.044   0          n/a       n/a
top_route_12        final          n/a      n/a      n/a      0          0         n/a
top_route_13        final (ECO)    +0.656   0.000    +0.064   0          0         273,201
credit_error_eco_1  final (ECO)    +0.550   0.000    +0.060   0          0         273,201
credit_error_eco_2  final (ECO)    +0.644   0.000    +0.062   0          0         273,201
credit_error_eco_3  final (ECO)    +0.644   0.000    +0.062   0          0         273,201
credit_error_eco_4  patch          -0.923   n/a      +0.134   n/a        n/a       n/a
credit_error_eco_5  patch          +0.650   n/a      +0.134   n/a        n/a       n/a
credit_error_eco_6  route          n/a      n/a      n/a      0          9         n/a
credit_error_eco_7  routed         +0.017   n/a      +0.134   0          0         n/a
credit_error_eco_8  patch          +0.429   n/a      +0.134   n/a        n/a       n/a
credit_error_eco_9  routed         +0.643   n/a      +0.134   0          0         n/a
credit_error_eco_10 final (ECO)    +0.620   0.000    +0.061   0          0         273,200
credit_error_eco_11 routed         +0.643   n/a      +0.074   0          0         n/a
credit_error_eco_12 final (ECO)    +0.622   0.000    +0.061   0          0         273,200
credit_error_eco_13 routed         +0.643   n/a      +0.110   0          0         n/a
credit_error_eco_14 routed         +0.643   n/a      +0.110   0          0         n/a
credit_error_eco_15 final (ECO)    +0.622   0.000    +0.061   0          0         273,200
=================== ============== ======== ======== ======== ========== ========= =========

From ``top_route_5`` on, WNS and hold are sign-off's (``--only slack`` for
``top_route_5`` and ``top_route_6``, the whole run from ``top_route_7`` on),
overflow is what global routing left, and the area is the top's own cells
from sign-off. ``top_route_6`` was judged by timing alone. ``clock_baseline.rst`` measures the clock
arrival across the levels on ``top_route_9``, before ``top_route_10``
brought the top's registers to the engines'. The records of
the project's own checks across the levels are ``flat_timing.rst``,
``ir_report.rst``, ``engine_model_check.rst``, ``scan_and_xcheck.rst``,
``bist_netlist.rst``, ``bench_checks.rst`` and ``handoff.rst``. The step
count ECO of release 1.2 has ``top_step_count_1.rst`` and
``top_step_count_2.rst`` for its layout runs, ``step_count_bench.rst`` for
its testbench patch and ``step_count_checks.rst`` for the project's checks
on its layout.

Release 1.3 lays both levels out anew: ``engine_route_3.rst`` and
``top_route_11.rst`` record their trials, ``pin_list.rst`` the pin lists
and their check, and ``spares.rst`` the spare cells. The area of both
includes the spare cells (12,215 um2 in the engine, 10,959 um2 in the
top). The release run is ``release_1_3.rst``.

Release 1.2 is signed off on ``engine_route_2`` and the ECO's top
``top_step_count_2``, with release 1.1's ``top_route_10`` signed off again
beside it. Its release run (``release_1_2.rst``) rebuilt all three from a
clean checkout of commit ``a67e87b`` with ``make signoff`` (25 passed, 0
failed), byte for byte in the final netlists, and ``signoff run --release``
passed on the engine and on the ECO's configuration; an earlier clean run
of ``be7a909`` stopped at the ECO's layout on a make rule.

Both levels are signed off on ``engine_route_2`` and ``top_route_10``
(release 1.1). The release run (``release_1_1.rst``) rebuilt both from a
clean checkout of commit ``341b19d`` with ``make signoff``, byte for byte
in the final netlists, and ended SIGNOFF PASS at both levels with every
project check passing; ``signoff run --release`` passed on each level. An
earlier clean run of ``f9940b2`` failed the top's ``record`` check only,
because the figures of ``top_route_10`` were not yet recorded. Release 1.0
was signed off on ``engine_route_2`` and ``top_route_9``
(``release_1_0.rst``). Earlier whole runs that passed were
``engine_route_2`` at commit ``a430a8c`` and ``top_route_8`` at
``1108fa6``. ``top_route_7`` passed sign-off too, but the project's
current-density check failed on it, and ``top_route_8`` kept one inverter
without loads (``top_route_9.rst``).

The first layouts left two of the project's checks short, and both levels
now end their fill stage with a timing ECO: ``timing_eco.rst`` records it,
its three attempts on the core inputs and the runs. ``engine_route_4``
(the ``core_in`` budget at 3.7 ns, not kept; figures the flow's own) and
``top_route_12`` (on the first engine ECO's views, not judged) have their
rows for that reason; the engine of the release is ``engine_route_3`` with
its ECO (sign-off setup +0.714 ns, hold +0.085 ns), and the top
``top_route_13`` with its ECO.

``credit_error_eco_1`` to ``credit_error_eco_3`` are release 1.4's
metal-only ECO on ``top_route_13`` (``credit_error_eco.rst``), the first
with spare buffers on the link's count and credit registers, the second
reading the link's own decode, and the third the second's patch and
route with every old shape of the branch nets kept in the splice. Their
figures are sign-off's, and the release run is ``release_1_4.rst``.

``credit_error_eco_4`` to ``credit_error_eco_10`` are release 1.5's
repair of that ECO (``link_repair_eco.rst``). The patch and routed rows
give the ECO's own timing on release 1.3's extraction scaled to sign-off's
corners, over the ends that the touched nets reach; ``credit_error_eco_6``
stopped in the route with the splice's 9 violations, and only
``credit_error_eco_10`` was signed off.

``credit_error_eco_11`` and ``credit_error_eco_12`` are release 1.6's
repair of the register port's admission (``port_admission_eco.rst``), with
the same kind of figures. ``credit_error_eco_11`` failed the views
comparison by 0.00007 ns, and ``credit_error_eco_12`` was signed off; its
release run is ``release_1_6.rst``.

``credit_error_eco_13`` to ``credit_error_eco_15`` are release 1.7's
repair of the BIST start across a core reset (``bist_reset_eco.rst``), with
the same kind of figures. ``credit_error_eco_13`` and
``credit_error_eco_14`` failed the views comparison on ``mbist_mode``'s
arcs, and ``credit_error_eco_15`` was signed off; its release run is
``release_1_7.rst``.

Release 1.7.1 is release 1.7's design with the flow's package step; its
release run, ``release_1_7_1.rst``, rebuilt the same netlists and DEFs byte
for byte.

Engine timing model in the top
==============================

Sign-off times the top with the engine's Liberty in all four engine
instances, so the top's slack is only as good as that model. ``make
engine-model-check`` times the top three times for each mode (func, shift,
mbist) at the slow, typical and fast corners, on the same netlists and
parasitics:

* with the engine's Liberty, as sign-off does (the model session);
* flat, with the engine's netlist and SPEF in each instance and the model
  session's constraints as read (the flat session);
* flat, with the top's own SDC, as ``make flat-timing`` does.

The first two differ in the engines alone. The port budgets count from the
register nearest the mean clock arrival, and in the flat design that mean
takes in the engines' registers, so the third session moves every port
path as well. At the slow corner the mean over the top's own registers is
2.592 ns, and over all registers 2.299 ns.

Each engine pin is timed by the worst slack of every path through it: an
input at the cells it feeds inside the engine (at the macro pin in the model
session), an output at the cells it feeds outside. The pins fall into three
classes by the model's arcs. Inputs into the engine end at a setup and hold
check, outputs of the engine start at the clock, and the reset with the six
handshake outputs that it gates combinationally (``rst_n`` to
``core_step``, ``core_spike_ready`` and ``core_axon_valid``) are the paths
through the engine. Top-only paths are the endpoints outside the engines
whose worst path in the model session touches no engine pin. For each class
the check takes the model's error, the largest amount by which the model's
slack exceeds the flat session's on one item. It fails where that error is
larger than the top's own worst slack in the model session (the margin the
top leaves), where an item is timed in one session only, or where a class is
empty.

Run on the current views
------------------------

Inputs: the top's netlist and parasitics as sign-off exported them in its
run of 22:07 on the top routed at 22:05, the engine's from its own sign-off
run, and the engine's views in ``build/engine/abstract``, which that top
was built and signed off with. The model session's worst slack agrees with
sign-off's timing reports of that run within 4 ps (func, slow: setup 0.1634
against 0.1676 ns, hold 0.1432 against 0.1429 ns). All six cases passed, in
about three minutes. The mbist constraints source the func ones, and its
figures equal func's.

Model error by class (ns), against the margin:

=============================== ======== ======== ======== ========
class                           func     func     shift    shift
                                slow     fast     slow     fast
=============================== ======== ======== ======== ========
setup, inputs into the engine   0.150    -0.006   0.150    -0.006
setup, outputs of the engine    0.150    0.010    0.151    0.010
setup, through the engine       0.074    -0.020   0.100    0.005
setup, top only                 0.060    0.000    0.060    0.000
setup margin                    0.163    2.128    18.170   19.092
hold, inputs into the engine    0.065    0.068    0.065    0.068
hold, outputs of the engine     -0.049   0.041    -0.049   0.041
hold, through the engine        0.002    0.024    -0.061   0.005
hold, top only                  0.002    0.020    0.002    0.020
hold margin                     0.143    0.079    0.143    0.079
=============================== ======== ======== ======== ========

The model stays inside the margin everywhere, but only just in two places:
setup into the engine at the slow corner (0.150 of 0.163 ns, at
``u_engine3/scan_in[1]``) and hold into the engine at the fast corner
(0.068 of 0.079 ns, at ``u_engine1/csr_addr[1]``).

Cause of the setup error
------------------------

The engine's abstract target writes every corner's Liberty from the flow's
one extraction of the engine, while sign-off's slow SPEF has 12% more
capacitance and its fast SPEF 12% less. The flat session in func at the
slow corner with the flow's SPEF of the engine in place of sign-off's brought
the largest setup error from 0.150 to 0.002 ns and the hold error from 0.065
to 0.007 ns, so the model itself is true to the parasitics it was given.

To see what the fix gains, we wrote the engine's slow and fast Liberty with
``flow/handoff/abstract.tcl`` from the hand-off's per-corner SPEF and ran
the check with them (``MODEL_ENGINE_LIB_slow``, ``MODEL_ENGINE_LIB_fast``).
With the flow's SPEF the same script gives the abstract target's slow
Liberty byte for byte, so only the parasitics differ.

=================================== ============== ==================
func, ns                            current views  per-corner views
=================================== ============== ==================
largest setup error, slow           0.150          0.030
largest hold error, slow            0.065          0.041
largest setup error, fast           0.010          0.034
largest hold error, fast            0.068          0.040
top's setup slack, slow (margin)    0.163          0.129
top's hold slack, fast (margin)     0.079          0.060
=================================== ============== ==================

The current views overstate the top's setup slack at the slow corner by
about 34 ps and its hold slack at the fast corner by about 19 ps. The
engine's abstract target was then changed to read a SPEF for each corner,
and the top was rebuilt on those views (``top_route_6`` and
``top_route_7``); the section below checks the final pair.

Flat with the top's own constraints
-----------------------------------

The third session gives what ``make flat-timing`` sees. Its worst slack by
class, on the current views, against the model session:

========================== ============ ============ ============ ============
class                      setup, slow  hold, slow   setup, fast  hold, fast
========================== ============ ============ ============ ============
inputs into the engine     0.466        0.837        2.474        0.221
outputs of the engine      1.775        0.193        2.863        0.077
through the engine         0.047        0.844        2.679        0.293
top only                   0.282        0.346        2.213        0.113
========================== ============ ============ ============ ============

The difference from the model session is up to 0.444 ns of setup through
the engine (``u_engine2/core_axon_valid[0]``, out to ``core2_axon_valid[0]``)
and 0.410 ns at the top's own ``scan_out[1]`` output, and up to 0.324 ns of
hold into the engine from the core ports (``u_engine1/core_spike_id[7]``) and
0.277 ns at the mesh links' input buffers. These come from the port budgets'
reference, not from the engine's model, and they do not appear in the flat
session, which takes the model's references.
Everything is still met flat (``make flat-timing`` on the same top, func and
slow: setup 0.062 ns, hold 0.129 ns).

Final views and layout
----------------------

The check ran again after the whole sign-offs of ``top_route_7``,
``top_route_8`` and the final top, ``top_route_9``, each time on sign-off's
export of both levels and the engine's per-corner views. Every case passed
each time. The table is ``top_route_9``'s; the mbist figures equal func's.

The typical columns come from the check with the typical corner added, run
on 21 December 2026 at 07:29 UTC (about three and a half minutes, all nine
cases passed) on the same inputs: sign-off's export of ``top_route_9``
(03:45) and of ``engine_route_2`` (00:20) with their typical SPEF
(``typ_1p20V_25C.spef``), and the engine's views in ``build/engine/abstract``
whose hashes sign-off's inputs list. That run's slow and fast figures equal
those below to the last digit.

=============================== ======== ======== ======== ======== ======== ========
class                           func     func     func     shift    shift    shift
                                slow     typ      fast     slow     typ      fast
=============================== ======== ======== ======== ======== ======== ========
setup, inputs into the engine   0.001    -0.011   -0.014   0.001    -0.011   -0.014
setup, outputs of the engine    0.029    0.033    0.034    0.029    0.033    0.034
setup, through the engine       -0.002   0.003    0.006    0.008    0.021    0.029
setup, top only                 0.019    0.021    0.001    0.000    0.000    0.000
setup margin                    0.176    1.623    2.177    18.065   18.797   19.202
hold, inputs into the engine    0.034    0.037    0.038    0.034    0.037    0.038
hold, outputs of the engine     0.003    -0.010   -0.009   0.003    -0.010   -0.009
hold, through the engine        0.004    -0.000   -0.002   -0.004   -0.017   -0.024
hold, top only                  0.010    0.007    0.005    0.010    0.007    0.005
hold margin                     0.288    0.150    0.088    0.289    0.151    0.089
=============================== ======== ======== ======== ======== ======== ========

The largest error is 0.038 ns (hold into the engine at the fast corner,
``u_engine1/csr_addr[1]``) against a margin of 0.088 ns, and 0.034 ns in
setup against 0.176 ns. Every class keeps more than half its margin. On
``top_route_8`` the same figures were 0.037 against 0.080 ns and 0.034
against 0.162 ns.

At the typical corner every case passed and every class keeps more than
half its margin. The largest error is 0.037 ns in hold into the engine, at
the same pin as at the other corners (``u_engine1/csr_addr[1]``), against a
margin of 0.150 ns, and 0.033 ns in setup (``u_engine1/bar_idle``) against
1.623 ns. No class's error at typical is more than 2 ps above the larger of
its slow and fast errors (setup, top only: 0.021 against 0.019 ns). The
model session's worst slack at typical in func, setup 1.623 and hold
0.150 ns, compares with sign-off's 1.625 and 0.197 ns; its hold margin is
the smaller, as at the other two corners (0.288 against 0.347 ns slow,
0.088 against 0.114 ns fast).

One clock reference
-------------------

After the whole sign-off of ``top_route_10`` (``runs/top_route_10.rst``)
the check ran at all three corners on sign-off's export of that top and of
``engine_route_2``, with the same engine views, in about four minutes. All
nine cases passed; mbist equals func:

=============================== ======== ======== ======== ======== ======== ========
class                           func     func     func     shift    shift    shift
                                slow     typ      fast     slow     typ      fast
=============================== ======== ======== ======== ======== ======== ========
setup, inputs into the engine   0.001    -0.011   -0.014   0.001    -0.011   -0.014
setup, outputs of the engine    0.029    0.033    0.034    0.029    0.033    0.034
setup, through the engine       -0.002   0.003    0.006    0.008    0.021    0.029
setup, top only                 0.008    0.024    0.029    0.003    0.000    0.000
setup margin                    0.643    1.859    2.480    17.799   18.648   19.114
hold, inputs into the engine    0.039    0.038    0.039    0.039    0.038    0.039
hold, outputs of the engine     0.002    -0.010   -0.010   0.002    -0.010   -0.010
hold, through the engine        0.010    -0.000   -0.003   -0.004   -0.017   -0.024
hold, top only                  0.010    0.007    0.005    0.010    0.007    0.005
hold margin                     0.296    0.160    0.078    0.304    0.170    0.089
=============================== ======== ======== ======== ======== ======== ========

The largest error is 0.039 ns in hold into the engine at the fast corner
(``u_engine1/csr_addr[7]``) against a margin of 0.078 ns, and 0.038 ns
against 0.160 ns at the typical corner. The margin at the fast corner is
smaller than before (0.088 ns), because the top's hold now ends nearer the
repair's margin with 320 hold buffers in place of 2,467, and the model's
largest error is about the same.

Failing on a bad input
----------------------

With the fast Liberty given as the slow one (``MODEL_ENGINE_LIB_slow``), the
model session stopped before timing and the target failed::

   Error: engine_model_timing.tcl, 57 .../smc_engine_fast.lib is characterized
   at 1.32 V and -40.0 C, not at the slow corner's 1.08 V and 125 C
   engine model check FAIL in func slow

With the same file relabelled as slow in its header, the comparison itself
failed in every class, for example::

   setup inputs into the engine: the model is 1.921 ns optimistic at
   u_engine2/rx_flit[51], over the top's 0.069 ns
   engine model check func slow: FAIL

With the typical corner added, the slow Liberty given as the typical one
(``MODEL_ENGINE_LIB_typ``) stopped the model session of every mode at
typical before timing, while slow and fast passed, and the target failed::

   Error: engine_model_timing.tcl, 43 .../smc_engine_slow.lib is characterized
   at 1.08 V and 125.0 C, not at the typ corner's 1.20 V and 25 C
   engine model check FAIL in func typ,shift typ,mbist typ

Not checked
-----------

A pin is judged by its worst path, so a model error on a less critical path
through the same pin is not seen. Paths inside the engines are left to the
engine's own sign-off. The top's own timing model was not checked against
flat timing.

Timing constraints
==================

Tororo-SMC runs on one core clock, ``clk`` at 7.5 ns. The register port runs
on ``cfg_clk``, which a clock gate in the top cuts out of ``clk`` on every
other cycle, so the two clocks are synchronous and every path between them
is timed. In scan shift the same port carries ``scan_clk`` at 40 ns. The
constraints live in ``constraints/``, one file for each level and mode:

============ ================================ ===================================
mode         top                              engine
============ ================================ ===================================
``func``     ``tororo_smc.func.sdc``          ``smc_engine.func.sdc``
``shift``    ``tororo_smc.shift.sdc``         ``smc_engine.shift.sdc``
``mbist``    ``tororo_smc.mbist.sdc``         ``smc_engine.mbist.sdc``
============ ================================ ===================================

A BIST run can start in functional operation through ``BISTC``, and the BIST
collar runs on ``clk``, so the ``mbist`` files read the ``func`` files
unchanged. The mode exists so that sign-off judges timing and power with the
BIST running.

Clocks
------

========== ==================================== ======== ===============
clock      source                               period   modes
========== ==================================== ======== ===============
clk        port ``clk``                         7.5 ns   func, mbist
cfg_clk    output of the divider's clock gate   15 ns    func, mbist
scan_clk   port ``clk``                         40 ns    shift
========== ==================================== ======== ===============

The divider's gate is an ``sg13g2_slgcp_1`` inside ``u_divider_gate`` of
``smc_clock_div``. The top's SDC finds it by its cell type and by that
instance name, and stops with an error unless it finds exactly one. The gate
lets through the high phase of every second ``clk`` cycle, so ``cfg_clk`` is
generated with edges 1, 2 and 5 of ``clk``. It rises with ``clk``, stays high
for 3.75 ns and repeats every 15 ns. A divide-by-two waveform would claim a
7.5 ns high phase that the gate never gives. The cell has timing arcs to its
output from ``CLK`` only, so the clock's latency is the clock tree's and not
the path through the phase register and the gate's enable.

In ``shift`` the divider's gate is held open by ``test_mode``, so
``scan_clk`` reaches the configuration domain as well and no generated clock
is needed. The engine never sees ``cfg_clk``, so its files define ``clk`` in
``func`` and ``mbist`` and ``scan_clk`` in ``shift``, both on its port
``clk``.

Every clock gets 0.225 ns of setup uncertainty and 0.05 ns of hold
uncertainty. Cells and nets are derated by 5% early and late
(``set_timing_derate``). Every input, the clock port included, is driven by
an ``sg13g2_buf_4``, and every output carries 10 fF.

Modes
-----

========= ============= =========== ==================================================
mode      ``test_mode`` ``scan_en`` effect
========= ============= =========== ==================================================
func      0             0           normal operation, ``mbist_mode`` a normal input
shift     1             1           divider gate open, reset synchronizers bypassed,
                                    SRAMs deselected, scan inputs selected, clock
                                    gates open, ``rst_n`` and ``cfg_rst_n`` held at 1
mbist     0             0           as func
========= ============= =========== ==================================================

Besides these two, only ``shift`` holds the resets, at 1. The tester keeps
both resets inactive while it shifts, and the top's scan bench asserts that
``rst_n`` and ``cfg_rst_n`` stay high whenever ``scan_en`` is high. Every
reset in the design is synchronous and reaches the flops through their data
inputs, which the scan multiplexers deselect in ``shift``, so a reset path
in this mode ends at a pin that captures nothing. Without the case analysis
those paths were timed for hold into the synchronizers' first stages and
missed by 0.159 ns in flat timing (``top_route_4``). The shift run of the
final netlist with one-cycle reset pulses still moves every chain intact
(``runs/scan_and_xcheck.rst``), so the case analysis hides no fault. In
``func`` and ``mbist`` no reset is held.

Top port budgets
----------------

The budgets are the specification's and count from the mean clock arrival at
the block's registers (``at_mean_arrival``). Every budget is applied as an
input and output delay from 0 ns (``-min``) to the value below (``-max``).

===================== ====================================================== ========= =========
interface             ports                                                  clock     budget
===================== ====================================================== ========= =========
neuron cores          ``core0_*`` to ``core3_*``                             clk       3.0 ns
mesh links            ``mesh_n_*``, ``mesh_s_*``                             clk       3.4 ns
barrier               ``bar_step``, ``bar_done``                             clk       4.1 ns
register port         ``s_axil_*``                                           cfg_clk   7.5 ns
phase, test, BIST     ``cfg_phase``, ``test_mode``, ``scan_en``,             clk       3.75 ns
                      ``scan_in``, ``scan_out``, ``mbist_*``
resets                ``rst_n``, ``cfg_rst_n``                               clk       3.75 ns
every port in shift   all but ``clk``                                        scan_clk  10 ns
===================== ====================================================== ========= =========

Resets
~~~~~~

``rst_n`` and ``cfg_rst_n`` arrive asynchronously and enter two-stage
synchronizers on ``clk`` (``u_core_reset`` and ``u_divider_reset``). The
register port's two stages on ``cfg_clk`` (``u_cfg_reset``) retime the
second stage of ``u_divider_reset``, a path from ``clk`` to ``cfg_clk``
that is timed like any other. In ``func`` and ``mbist`` each port keeps the
3.75 ns input delay of the other static pins, and a ``set_max_delay 7.5
-ignore_clock_latency`` from the two ports bounds their route to the first
stages. The hold check from them is false, because a synchronizer takes its
input at any phase. In ``shift`` the synchronizers are bypassed and both
resets are held at 1 (Modes, above). They keep the 10 ns budget there, but no
path starts from them.

Behind each synchronizer a test-mode bypass selects the reset port in
``shift``. It must be a multiplexer cell for the timer to see that
``test_mode = 0`` cuts the port off the reset tree. Left to itself, synthesis
builds that choice from gates with a redundant term (``reset_n_in &
second_stage``), and the ports then reach the whole reset tree, the engines'
``rst_n`` included, in every mode. On the first synthesized top the path from
``rst_n`` to an engine's ``rst_n`` pin had only 0.255 ns of slack against the
7.5 ns bound, in the router's timer with ideal clocks. The synthesis script
therefore keeps the three synchronizer output nets (``core_reset_n``,
``cfg_reset_n``, ``divider_cfg_reset_n``) under ``dont_touch``, which makes
each bypass one ``sg13g2_mux2`` cell, and it stops if one is anything else.
A multiplexer cell placed in the synchronizer's RTL would do the same without
that setting.

Exceptions
~~~~~~~~~~

============================================== ========== ==========================================
exception                                      modes      reason
============================================== ========== ==========================================
``set_case_analysis`` on ``test_mode``,        all        the mode's own settings (table above)
``scan_en``
``set_case_analysis 1`` on ``rst_n``,          shift      resets held inactive by the tester while
``cfg_rst_n``                                             it shifts, asserted by the scan bench
``set_max_delay 7.5`` from ``rst_n``,          func,      asynchronous inputs into synchronizers
``cfg_rst_n``                                  mbist
``set_false_path -hold`` from ``rst_n``,       func,      asynchronous inputs into synchronizers
``cfg_rst_n``                                  mbist
============================================== ========== ==========================================

There is no clock group and no multicycle path. The request bus between the
register port and the core domain is a level handshake, but its paths are
timed as single-cycle paths between ``cfg_clk`` and ``clk``, which costs
nothing at these periods.

Port budgets across the levels
------------------------------

Sign-off times the top alone, with each engine as its timing view, so the
top's ``at_mean_arrival`` averages only the top's own registers. Flat timing
of the whole block (``make flat-timing``) averages every register, the
engines' included, and that is the reference chip integration sees. The
engines hold about 10,200 of the block's 12,600 registers, so the block's
mean is close to theirs. The block has one clock reference only when the
top's registers are clocked at the engines' mean arrival, for ``clk`` and for
``cfg_clk``.

How the gap arose
~~~~~~~~~~~~~~~~~

The tree builder sees an engine as one clock pin with the clock tree delay
of its timing view behind it. The view gives the earliest and the latest
register (1.38 and 1.55 ns at the slow corner at the pin's 0.07 ns slew),
and the builder balances the top's registers against the latest one and a
margin of its own. In ``top_route_9`` the engines' ``clk`` pins are reached at
0.73 ns and the top's registers at 2.52 ns, 1.79 ns later, while the engines'
registers sit 1.49 ns behind their pin on average (``make clock-report``,
slow corner, without derates). The top's registers are therefore clocked
0.31 ns after the engines' at the slow corner and 0.10 ns at the fast one.

The whole top hangs below one trunk of the tree. It leaves the engines'
branch 0.52 ns after the port (late arrival) and passes an
``sg13g2_buf_1``, an ``sg13g2_buf_2`` and an ``sg13g2_buf_8``, each with one
load, before it splits towards the clock gates and the free registers. The
small cells are there only to delay the top to the balance point. The
divider's gate hangs below the same trunk, so ``cfg_clk`` carries the same
gap (``runs/clock_baseline.rst``).

The fix
~~~~~~~

The clock tree step now runs in this order: the tree builder, then
``flow/top/clock_trim.tcl``, then the layout constraints are read again, so
that the port budgets count from the trimmed tree, then the repair.

The trim measures the top's registers against the engines' mean, that is
the engines' pin arrival plus ``TOP_ENGINE_CLOCK_NS``, at the slow corner
with the derates taken off. The trunk is found by query: the cells above
every register of the top and above no engine pin. Only its non-inverting
buffers with one load are changed, so the tree below keeps its balance. In
each step the script takes each such buffer out, and gives it each other
drive strength, times the result and takes the change back, and then keeps
the one change that leaves the smallest gap. A buffer's own stage delay
foretells the gain of its removal poorly, because the driver above then
drives the longer wire: the first version removed an ``sg13g2_buf_1`` of
0.22 ns and gained 0.18 ns. The script stops the flow if the trunk holds
no such buffer or if the gap left is over 0.10 ns, and it prints the
figure before and after. In ``top_route_10`` it took out the first
``sg13g2_buf_1`` and made the ``sg13g2_buf_2`` after it an
``sg13g2_buf_4``, which took the gap from 0.258 to 0.008 ns with
estimated wires.

``TOP_ENGINE_CLOCK_NS`` is 1.59 ns, the mean clock tree delay from an
engine's ``clk`` pin to its registers at the slow corner without derates,
as the clock report reads it with sign-off's extraction in the flat design
on the engine's final layout ``engine_route_3`` (1.587 ns, under the top
of the release run of ``top_route_11``). The flow's own extraction gives
1.51 ns there. The figure belongs to the engine's
layout and to the slew at its pin, so the clock report measures it again on
every routed top and fails if it differs by more than 0.02 ns. The
correction is judged at the slow corner, because the flow's session holds
both corners and its fast arrivals mix in slow delays. At the fast corner
a weak buffer's share of the delay is smaller, so the same cells take out
less, and the clock report checks the fast corner on the routed layout.

With the trunk corrected the engines keep their arrival, so the block's
``clk`` latency stays near 2.27 ns at the slow corner and 0.95 ns at the
fast one. Bringing the engines to the top instead would move the block's
mean to about 2.52 ns, and a chip balanced to the integration notes would
see every input 0.25 ns early for hold. ``cfg_clk`` has only the top's
registers, so its latency moves with them, from 2.517 to about 2.29 ns at
the slow corner. That is an interface change of the register port, stated
in the integration notes with the new figures from flat timing.

The aims, each checked by ``make clock-report`` on the routed layouts:

=============================================== =========================
figure                                          aim
=============================================== =========================
top's mean against the block's, ``clk`` and     0.10 ns or less (slow),
``cfg_clk``, either sign                        0.07 ns or less (fast)
``cfg_clk``'s block mean against ``clk``'s      0.10 ns or less
block latency, ``clk``                          within 0.10 ns of 2.270
                                                (slow) and 0.947 (fast)
engines' clock tree delay against               0.02 ns or less (slow)
``TOP_ENGINE_CLOCK_NS``
hold buffers of the top                         1,000 or fewer
=============================================== =========================

Constraints of the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

With one reference the top's layout constraints (``flow/top/layout.sdc``,
read only by the flow's repair after the clock tree) are the functional
constraints with ``scan_en`` free, so that shift paths keep their hold
repair. They move no port window. Before, a lead of 0.5 ns on every port
covered the gap: every input's ``-min`` delay was -0.5 ns and every
output's ``-max`` delay 0.5 ns larger. The repair answered it with hold
delay on every input, 2,467 hold buffers in ``top_route_9`` against 912 in
``top_route_4``, which had no lead.

One lead remains, on the inputs' hold. Its size is derived below.

What remains of the gap still counts against the top, in one direction or
the other. If the top's registers are late, an input launched at the
block's mean reaches them early by the gap, which the top's own hold repair
does not see. If they are early, an output leaves early by the gap, which
costs the chip hold. At the fast corner the repair's hold margin is 0.05
ns. If flat timing then misses hold at a port, or falls below the worst
hold inside the engines (+0.045 ns), the layout constraints take one lead
for both corners, since the flow repairs both in one session. It is sized
to the shortfall that flat timing shows, at most the larger measured gap,
and goes on the inputs' ``-min`` delay when the top is late and on the
outputs' ``-min`` delay when it is early. A lead costs about 30 hold
buffers for every 10 ps, by the step from 912 to 2,467 buffers. An output
that is due earlier by the gap costs setup, against a flat slack of
0.48 ns.

The first routed layout with the trim and no lead left the top's
registers 0.024 ns after the block's mean at the fast corner, and the
repair's 0.05 ns margin at the south link's inputs came out at 0.042 ns
once extracted. Flat hold there was +0.018 ns, 0.027 ns short of the
+0.045 ns that the engines' own paths set. The inputs' ``-min`` delay
therefore opens 0.04 ns early in the layout constraints, the shortfall with
13 ps in hand. That is below the larger gap of that run (0.077 ns, slow)
and equal to the larger gap of the final layout (0.040 ns, slow, against
0.018 ns fast). With it flat hold at the ports is no worse than inside the
engines, and the top carries 320 hold buffers (``top_route_10``).

From release 1.3 the top's repair keeps 0.07 ns of hold in hand and
0.65 ns of setup. The spare flops hang on clock branches of their own, and
at 0.05 ns the scan shift into one of them kept +0.047 ns once extracted,
under the top's +0.05 ns goal. The crossbar's output registers came out at
+0.49 ns flat with a repair that stopped at zero setup slack
(``runs/top_route_11.rst``).

The engines' pins
~~~~~~~~~~~~~~~~~

Moving the top's registers earlier moves the paths between the engines and
the top. A path from an engine output to a top register loses the gap in
setup, and a path from a top register into an engine gains it. In release
1.1 fifteen groups of the engine's inputs, the register port's and the BIST
controller's among them, arrived after their 2.0 ns budget by up to 2.59 ns,
and ``tx_valid`` took 3.34 ns outside against 3.0 ns, because the top's
repair timed each engine by its view and never saw the engine's budget.
The flat paths passed, but the engine's sign-off did not stand for them
(``runs/clock_baseline.rst``, ``runs/top_route_10.rst``).

From release 1.3 on every engine pin has one budget, a row of the table
``constraints/smc_engine.budgets.tcl`` (below, Engine port budgets). Three
readers take it:

* The engine's constraints in every mode, from which the engine is laid out
  and signed off.
* The top's layout constraints (``flow/top/layout.sdc``), from the floorplan
  on, so that placement and every repair see each engine pin's budget. An
  input pin is held to the block's mean plus its budget less a reserve of
  0.25 ns (``engine_budget_reserve``, read on the sign-off of
  ``top_route_11``, where ``core_step`` came 0.094 ns inside its budget
  with a reserve of 0.20 ns), and an output pin to its budget less the
  reserve from there to every register and port that it reaches. The
  timing view's own check at an input pin is taken off in that session, so
  that the budget is the pin's only bound, and the clock tree step takes the
  bounds off while the tree is built and sets them again for the repair
  behind it: with them in place the tree builder clocked the four engines
  up to 0.39 ns apart.
* The clock report, which times every pin of every engine in the flat
  design in func, shift and mbist at both corners. At the slow corner each
  pin must lie 0.10 ns or more inside its budget, and at the fast corner no
  input may arrive before the block's mean. An output's delay outside the
  engine is counted without the setup uncertainty, which the engine's own
  sign-off takes. Pins without a path are listed. In func and mbist only
  the tied ``src_core`` bits, the scan pins and the ``rx_flit`` header bits
  that the engine does not read may have none.

An output that feeds a clock gate's enable is captured early by the depth
of the gated branch. ``tx_valid`` enables the head and back gates of each
crossbar input buffer, whose clock leaves the tree about 0.24 ns before the
registers below them, so ``tx_valid`` takes that much more outside than a
path to a register would. Moving those gates to the mean would delay 816 of
the top's registers and undo the one clock reference, so its budget is
raised instead.

Engine port budgets
-------------------

The engine is hardened alone, so its ports need budgets of their own. We
derive them from the top's budgets and the top's wiring. The engines sit in
the corners of the top with their core ports facing the die edge and their
crossbar ports facing the spine. These budgets are the project's and go into
the engine's sign-off configuration. They are not locked.

Wire estimate
~~~~~~~~~~~~~

The kit's platform gives an average signal wire of 2.07 ohm/um and
0.173 fF/um. A 750 um stage driven by an ``sg13g2_buf_8`` has 1.55 kohm and
0.13 pF, which gives 0.24 ns in the buffer (slow Liberty, 0.17 ns input
slew) and 0.10 ns in the wire (half of RC). The longest route between an
engine pin and the top's logic in the spine, about 1.5 mm, therefore takes
two stages and 0.69 ns, or 0.72 ns with the late derate. A ``sg13g2_dfrbpq_1``
launches in about 0.46 ns at the slow corner with a light load.

Core side
~~~~~~~~~

A core port reaches the engine through a port buffer and its wire. The west
engines stand 20 um from their die edge and the east engines 157 um, so the
route is at most about 200 um with the buffer's island. That takes about
0.25 ns, and we allow 0.4 ns. The engine's core ports therefore get the
top's 3.0 ns plus 0.4 ns, in both directions. In run ``top_place_4`` the
port buffer and its wire take at most 0.18 ns into an engine and 0.23 ns out
of one.

Crossbar side
~~~~~~~~~~~~~

The ``tx_``, ``rx_``, ``csr_``, ``bar_`` and ``bist_`` ports, ``src_core``
and the synchronized ``rst_n`` are driven from registers in the top or read
by registers there, through the spine. We split the 7.5 ns as follows.

* Inputs are due 2.0 ns after the clock. The top needs about 1.2 ns to launch
  and cross 1.5 mm, which leaves 0.8 ns for skew between the top's and the
  engine's registers and for detours. The engine then has 5.275 ns after
  uncertainty for the logic behind the pin.
* Outputs are given 3.0 ns outside. In the first synthesized top, every
  crossbar-side engine output is captured by a register within about 1.0 ns
  of logic, so the top needs the 0.72 ns route, that logic and a setup
  time, about 1.9 ns. The engine keeps 4.275 ns after uncertainty.

Every crossbar-side output (``tx_valid``, ``tx_flit``, ``rx_credit``,
``csr_ack``, ``csr_rdata``, ``bar_core_done``, ``bar_idle``, ``bist_fail``)
comes straight from a register, with only a port buffer behind it. The
crossbar, request hub, barrier and BIST controller share the engine's reset
and clear at the same edge, so the handshake outputs need no reset gate
(``doc/interface.rst``, Engine partition ports). No path from ``rst_n``
reaches them, and the reset has no say in the 3.0 ns.

This was not always so. While the reset gated those outputs, its paths to
them had 7.5 - 2.0 - 3.0 - 0.225 = 2.275 ns inside the engine and set the
split: with 4.5, 4.0 and 3.5 ns outside they were the engine's worst paths
(``runs/synthesis.rst``), and at 3.0 ns they still failed at placement by
0.533 ns (``runs/engine_place_2.rst``). With the gate gone, 3.0 ns is kept,
because both sides now have room:

============================================== ===========================
figure                                         value
============================================== ===========================
clock to crossbar-side output pin, engine      0.70 to 1.45 ns
(``engine_place_2``)
slack at those outputs, engine                 2.82 ns or more
(``engine_place_2``)
top's worst path from an engine output,        1.73 ns + 0.39 ns setup
``tx_valid`` to a crossbar input buffer
(``top_place_4``)
slack of that path, top (``top_place_4``)      4.15 ns
============================================== ===========================

The figures come from the router's timer on the placed database of each
run, with ideal clocks, at the slow corner.

The reset still gates the core-side handshake outputs
(``core_spike_ready``, ``core_axon_valid``, ``core_step``), so that the core
never sees a transfer during reset. That path runs from the 2.0 ns
``rst_n`` input to a 3.4 ns core-side output and has 7.5 - 2.0 - 3.4 - 0.225
= 1.875 ns inside the engine. In run ``engine_place_2`` it takes 1.848 ns
(an input buffer, an inverter, two fan-out buffers, the gate and the output
buffer) and keeps 0.027 ns, the tightest port path of the engine. In
``top_place_4`` the synchronized reset reaches the engines' ``rst_n`` pins
1.18 ns after the clock, well inside its 2.0 ns budget.

In that run the top delivered several engine inputs later than 2.0 ns, all
before timing repair, and the top's repair never saw the budget afterwards
(above, The engines' pins).

Test ports
~~~~~~~~~~

``test_mode`` and ``scan_en`` are constant in every mode and ``scan_in`` and
``scan_out`` carry no functional path, so their budgets matter only in
``shift``. In ``func`` and ``mbist`` they take the top's half period plus
1.0 ns for the spine, and ``scan_in`` 2.0 ns, because the chains enter at
the top's south edge and cross the die to the north engines. In ``shift``
inputs take the top's 10 ns plus the same 2.0 ns. A chain that leaves an
engine onto another clock net of the top enters a lockup latch, which opens
at the falling edge, so outputs take half the shift period and 1.0 ns.

The budget table
~~~~~~~~~~~~~~~~

Each row below is a row of ``constraints/smc_engine.budgets.tcl``. The top's
side is the latest arrival at any engine's pin of the row, or the time
from the pin to the top's capture, from the block's mean at the slow corner
in the clock report, first in release 1.1's ``top_route_10`` and then in
release 1.3's ``top_route_13`` with its timing ECO, all in ns. Release 1.1's outputs are
counted again without the setup uncertainty, as the clock report now
counts them. The engine's side is the engine's worst setup
slack behind the row's pins at the budget, at the slow corner in its own
layout ``engine_route_3`` (its final report's ``6_final_budgets.rpt``).
The ``static`` row (``test_mode``, ``scan_en``, 4.75 ns) is held by case
analysis in every mode and has no path.

============== ============================================ ===== ===== ========= ========= ============
row            ports                                        in    out   top, 1.1  top, 1.3  engine slack
============== ============================================ ===== ===== ========= ========= ============
core_in        ``core_spike_valid``, ``core_spike_id*``,    3.5   -     -         3.38      1.337
               ``core_axon_ready``, ``core_done``
core_out       ``core_spike_ready``, ``core_axon_valid*``,  -     3.5   -         3.39      0.727
               ``core_axon_id*``, ``core_step``
reset          ``rst_n``                                    2.0   -     1.97      1.22      0.727
receive        ``rx_valid``, ``rx_flit*``                   2.0   -     1.45      1.36      0.805
credit         ``rx_credit``                                -     3.0   1.56      1.01      2.994
send_ready     ``tx_ready``                                 2.0   -     1.00      0.89      1.917
send_flit      ``tx_flit*``                                 -     3.0   2.28      2.27      3.176
send_valid     ``tx_valid``                                 -     3.6   3.11      2.57      2.596
request        ``csr_req``, ``csr_write``, ``csr_addr*``,   3.0   -     4.59      2.50      3.007
               ``csr_wdata*``, ``csr_wstrb*``
response       ``csr_ack``, ``csr_rdata*``                  -     3.0   0.62      0.79      2.937
barrier_step   ``bar_step``                                 3.0   -     2.93      2.52      3.214
barrier_state  ``bar_core_done``, ``bar_idle``              -     3.0   2.32      1.70      3.263
bist           ``bist_en``, ``bist_sel*``, ``bist_men``,    3.0   -     3.79      2.44      2.987
               ``bist_wen``, ``bist_ren``, ``bist_addr*``,
               ``bist_data``, ``bist_clear``
bist_result    ``bist_fail*``                               -     3.0   1.21      1.23      2.89
source         ``src_core*``                                3.0   -     4.23      2.48      3.214
scan_in        ``scan_in*``                                 5.5   -     -         4.60      0.768
scan_out       ``scan_out*``                                -     4.75  -         3.93      1.112
============== ============================================ ===== ===== ========= ========= ============

The core rows take the top's 3.0 ns and 0.5 ns for the port island, where
the plan had 0.4 ns: the island's buffers and wire took up to 0.39 ns
outside the engine once extracted (``runs/top_route_11.rst``, trial 5),
which left no room for the clock report's 0.10 ns. On ``top_route_11`` the
core inputs then reached 3.479 ns, because the hold repair meets the
layout's floor at the fast corner with a drive 1 buffer in each port
island; the top's timing ECO gives the island's last two buffers drives 16
and 8, and on ``top_route_13`` they reach 3.38 ns (``runs/timing_eco.rst``).
A budget of 3.7 ns for them was tried and not kept: it moved the engine's
placement and deepened its clock tree by 0.5 ns (``runs/engine_route_4.rst``). The reset keeps
2.0 ns. Its path through the engine's reset gate to ``core_spike_ready``
was the engine's worst and the block's worst flat path in release 1.2, so
a raise would cost the engine's own slack. The four engines' ``rst_n``
pins instead take a branch of their own from the core reset's root, the
output of the synchronizer's test bypass (``engine_reset_branch``), which
the top's repair holds to 1.80 ns by the layout constraints. The crossbar's
point-to-point inputs (``rx_*``, ``tx_ready``) also keep 2.0 ns: they
arrived within 1.45 ns. The register port, barrier step, BIST and source
inputs leave one register in the spine for all four engines, 1.5 mm apart,
so their route is set by distance and fanout, and they take 3.0 ns, at
which the engine keeps more than 2.7 ns. ``tx_valid`` takes 3.6 ns for the
early capture at the clock gates (above).

Scan ports
----------

Both levels declare their scan ports in the RTL (``scan_in``, ``scan_out``
and ``scan_en``), so the budgets above already cover the chains that the
flow stitches, and no second SDC for added ports is needed.

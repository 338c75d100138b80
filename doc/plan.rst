Tororo-SMC plan
===============

Tororo-SMC is the spike multicast compressor and barrier unit of one 2x2
group of neuron cores. Four identical engines turn each core's spikes into
96-bit flits, one flit per destination core and axon window, and unpack
received flits into axon events. The top joins the engines and the group's
two mesh links in a crossbar, runs the timestep barrier, and holds the
register port, the memory BIST controller and test access. The chip carries
four such blocks. The process is IHP SG13G2, the core clock 133 MHz (7.5 ns).
Ports, registers and formats are in ``doc/interface.rst``.

Levels and names
----------------

==================================== ============================================
item                                 name
==================================== ============================================
top level                            ``tororo_smc``
hardened partition                   ``smc_engine``, instances ``u_engine0`` to
                                     ``u_engine3``; engine k serves core k
clocks (SDC)                         ``clk`` 7.5 ns; ``cfg_clk`` 15 ns, generated
                                     from ``clk``; ``scan_clk`` 40 ns on port
                                     ``clk`` in scan shift
modes                                ``func``, ``shift``, ``mbist``
resets                               ``rst_n`` (core), ``cfg_rst_n``
                                     (configuration)
pointer banks                        ``RM_IHPSG13_1P_256x32_c2_bm_bist``, two per
                                     engine
fan-out banks                        ``RM_IHPSG13_1P_256x64_c2_bm_bist``, two per
                                     engine
merge buffer depth                   ``MERGE_DEPTH``, 12 (legal 4 to 12)
==================================== ============================================

Engine 0 sits in the northwest, 1 in the northeast, 2 in the southwest and 3
in the southeast, each next to its core's ports on the die edge.

Engine
------

Ingest and walker
~~~~~~~~~~~~~~~~~

The engine accepts one spike per cycle and walks the spike's fan-out list,
one entry per cycle. Each stage below is one cycle.

===== =====================================================================
stage work
===== =====================================================================
E0    spike handshake; the 9-bit source ID is registered
E1    pointer read: ID bit 8 selects the bank, bits 7:0 address it
E2    pointer word registered at the macro's pins
E3    walker issues the fan-out word address of the next entry
E4    fan-out word registered at the macro's pins
E5    entry decoded into destination, window and 64-bit mask
E6    merge buffer lookup and update
E7    oldest releasable flit moves to the ``tx_`` register, valid in E8
===== =====================================================================

A single-entry spike accepted in cycle 0 is offered on ``tx_valid`` in cycle
8 when nothing holds it back, one cycle inside the required nine.

The SRAMs give read data 5.2 ns after the clock at the slow corner, which
leaves about 1.7 ns of the period after uncertainty and derating. Read data
therefore goes straight into flip-flops at the macro's pins, with no logic
in between, and every use of it is one stage later.

The walker reads one fan-out word for each entry, so that the half it needs
is always in the pin register of that cycle. It prefetches the next spike's
pointer while the current list is walked, so a spike of n entries (n of 1 or
more) holds the walker for exactly n cycles and back-to-back spikes leave no
bubble. A spike with no entries takes one walker cycle and sends nothing.

Reads in flight are never stalled. A skid buffer behind the E4 pin registers
holds every entry read before a stall reaches the walker, and the walker
issues a read only when the skid buffer has room for all reads in flight. So
nothing is lost when the merge buffer is full, and the burst still runs at
one entry per cycle.

A table access from the request bus takes priority over the pipeline for one
SRAM cycle and stalls the walker for that cycle. A read's data is returned
from the pin register two cycles later. A ``STATUS`` access takes the same
single cycle. On the request bus the engine acknowledges five cycles after
``csr_req`` rises and drops ``csr_ack`` two cycles after ``csr_req`` falls.

Mask
~~~~

An entry gives the mask of its axons ``offset`` to ``offset + length``,
clipped at bit 63. A clipped entry sets the sticky ``STATUS.clip`` bit.

Merge buffer
~~~~~~~~~~~~

The merge buffer holds up to ``MERGE_DEPTH`` open flits, each with its
destination core, window, mask and the source neuron of the spike that
opened it. Slots are taken in a ring, so the head is always the oldest. In
E6 an entry looks for an open slot of the same destination and window; a hit
ORs its mask in, a miss allocates the tail slot. A spike's last entry closes
every open slot, so only the spike being walked can have open slots and no
spike tag needs to be stored. Entries of different spikes therefore never
merge, and every spike gives its own events whatever the back-pressure.

An open flit is held while its spike still has entries to come. Once the
spike's last entry has passed E6, its flits become releasable, oldest first.
When every slot is held and a new entry needs one, the oldest slot is
released even though its spike is still walking, so a long list cannot lock
the buffer. A lookup never matches the slot that leaves in the same cycle:
such an entry allocates, and may take the departing slot, so no mask is lost
or sent twice.

One entry per cycle enters and one flit per cycle can leave, and a slot
freed in a cycle can be allocated in the same cycle, so the burst runs at
full rate at every depth from 4 to 12.

Expansion queue
~~~~~~~~~~~~~~~

Flits from the crossbar enter an 8-flit queue, on credit: seven entries and
the head register. The head flit gives up to four axon events per cycle,
lowest axon first, onto lanes 0 to 3; one transfer carries the lanes of one
flit only. A flit with four or fewer bits left is popped in the same cycle
that its last events leave, so back-to-back four-axon flits give four events
every cycle. ``core_axon_ready`` holds the events. The engine returns the
flit's credit on ``rx_credit`` in the cycle after the core has taken its last
events, so a credit is home only once nothing of its flit is left in the
engine. The next lane group is worked out from registered state one cycle
ahead, and the late ``core_axon_ready`` only selects it. A flit on
``rx_valid`` in cycle t gives its first lanes in cycle t+3 when the queue and
the lanes are empty.

Step parity and flit header
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine counts its sent flits modulo 256 into the header's ``sequence``
field and toggles its ``parity`` bit at each ``bar_step``. Both are stamped
when the flit moves into the ``tx_`` register. The parity toggles at the edge
that ends the cycle in which ``bar_step`` is high, so a flit that moves into
the ``tx_`` register at that edge carries the old parity. ``core_step`` is
``bar_step`` delayed by one register, and ``bar_core_done`` is ``core_done``
delayed by one register.

Top
---

Crossbar
~~~~~~~~

``smc_xbar`` has six inputs (engines 0 to 3, north link, south link), each
with a two-flit input buffer, and six outputs with round-robin arbitration
and a registered output. The engine inputs are valid/ready, with ready
registered at the input buffer, which sustains one flit per cycle. The
engine outputs and link outputs are valid plus credit: eight credits to each
engine and two to each link.

A flit for core ID d goes:

- to engine ``d[1:0]`` when ``d[3:2]`` equals ``GROUP.id``;
- else to the bit-0 link when ``d[2]`` differs from ``GROUP.id[0]``;
- else to the bit-1 link.

The bit-0 link is the south link when ``LINK.bit0_south`` is set and the
north link otherwise. A flit from a link is routed by the same rule. The
burst workload stays inside the group, and because each engine visits the
four cores in the same rotation the crossbar reaches a full permutation
after a short start.

Mesh links
~~~~~~~~~~

A link's receiver is its two-flit crossbar input buffer. With a registered
flit and a registered credit on each side, the credit loop is four cycles,
so a link carries at most half a flit per cycle.

Each end of a link runs one state machine for both directions. Its
receiver's up output (``mesh_l_rx_up``) is high in states SYNC and UP.

===== ============================================================ ========
state condition to leave                                             rx_up
===== ============================================================ ========
DOWN  out of reset, link enabled, input buffer empty, 8 cycles       0
      spent here: to SYNC
SYNC  partner up (``mesh_l_tx_up`` high) and 8 cycles spent here:     1
      to UP, loading two credits
UP    partner's up falls: to DRAIN                                    1
DRAIN input buffer empty and 8 cycles spent here: to SYNC             0
===== ============================================================ ========

Any state goes to DOWN when the link enable is cleared, and reset starts in
DOWN. A falling edge of the partner's up in SYNC also leads to DRAIN. The
sender sends only in UP, loads two credits at every entry to UP and counts a
returned credit only if it was seen at the port in an UP cycle. The receiver takes flits in every state but
DOWN, and drops those that arrive in DOWN, setting the link's sticky drop bit
in ``LINKST``. Flits already in the input buffer are still delivered in DOWN
and DRAIN. A partner's reset or disable is seen as its up falling, so the
receiver drains the flits of the partner's old session before it reports up
again, and the partner loads its credits only after that. A reset of one
group therefore loses only flits inside that group, and no credit count
exceeds two.

While a link is not UP, flits for it wait in the crossbar. With
``mesh_l_tx_up`` low from cycle t, ``mesh_l_rx_up`` is low from cycle t+2.

Barrier
~~~~~~~

``smc_barrier`` takes the step token ``bar_step``, clears its four core
flags and floods the token to the cores, through the engines, as
``core_step``. A core's one-cycle ``core_done`` pulse sets its flag. The
step token and a done pulse travel through the same two registers, so a done
that meets the token at the ports meets it at the flags too, and the token
wins. A done that comes after the token but before the core has seen
``core_step`` still belongs to the finished step and is dropped. A core reset
sets the four flags: a group that is reset alone, or the whole chip after
power-up, then reports done once it is idle, and the next step can start.
The protocol model of the links found both rules (``doc/protocol_models.rst``).
``bar_done`` is a register, recomputed every cycle: it is high when all four
flags are set, every engine is idle (ingest, walker, skid buffer, merge
buffer and ``tx_`` register empty), every crossbar input buffer is empty, and
every crossbar output has its credits home. An engine output has them home
when its count is eight and its output register is empty. A link output has
them home when its count is two and its register is empty, or when the link
is not UP and its register is empty; flits waiting for a down link keep
their input buffer full and so still hold ``bar_done`` low. A credit comes
home only after its flit's events have left the expansion queue or the
partner's input buffer, so this covers flits in output registers and queues.

Register port
~~~~~~~~~~~~~

``smc_regs`` is the AXI4-Lite slave on ``cfg_clk``. It decodes the address,
serves ``ID`` itself and passes every other access over the request bus to
the core clock domain, where ``smc_csr_hub`` serves the core-domain
registers and forwards table and status accesses to the engines. The
request bus is a level handshake, so neither side depends on the phase of
``cfg_clk``. Every address but ``ID`` counts as a core-domain address,
unmapped ones included, and an address that is both unaligned and unmapped
gives SLVERR.

The core domain's reset state reaches the register port as a register
output. While it shows reset, the port holds AWREADY and ARREADY low for
core-domain addresses, and a request caught by a core reset ends with
SLVERR. The status stays up until the hub has seen the request fall, so a
short core reset can never leave a request hanging; the first access after a
core reset therefore waits a few cycles for it. When a write is held back
this way and a read of the ``ID`` register is offered at the same time, the
read is served.

BIST and test access
~~~~~~~~~~~~~~~~~~~~

``smc_mbist`` runs March C- through the macros' own BIST ports at the core
clock, one memory per engine at a time, four memories in parallel across the
block, so its SRAM current stays below the burst's. The sequence is
``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)`` over the 256
addresses, with all bits of a word written and compared alike. The expected
data is compared in each engine's collar. The run leaves the tables
overwritten. It starts on a rising edge of ``mbist_mode`` or a write of
``BISTC.start``. ``mbist_mode`` is sampled in a core reset too, where a
rise starts nothing, so a level held high through the reset starts no run
and the tables keep their words. A run first waits for a table access
already in flight. The memory enables are low in the cycle before and the two
cycles after every change of ``bist_en`` or ``bist_sel``. A whole run takes
about 10,300 cycles. ``STATUS`` accesses are still served during a run; table
accesses get SLVERR. A spike in flight when a run starts reads each table
word either before the run or after it, as zero. The engines drop ``core_spike_ready`` in the cycle after
``bist_en`` rises, because ready is a register, and raise it again in the
cycle after it falls.

``test_mode`` acts where it is needed. With it high, the divider's clock
gate is forced open so ``cfg_clk`` equals ``clk``, the reset synchronizers
are bypassed through one multiplexer each, and the engines deselect their
SRAMs (``A_MEN`` and ``A_BIST_EN`` low). ``scan_en`` drives the test enable of
every clock gate. ``smc_test`` holds the scan routing between the top's
ports and the engines' chains.

Clocks and resets
-----------------

``cfg_clk`` comes from a clock gate in the top that is enabled on every
other ``clk`` cycle, so its rising edges coincide with every second ``clk``
edge. Only the register port runs on it. The divider's register is reset only
while both resets are asserted, and it then leaves the gate open, so a reset
of one domain alone never stops or shifts ``cfg_clk``, and both domains see
clock edges while both resets are asserted.

Both clocks always run, so both resets are asserted and released
synchronously through a two-stage synchronizer in each domain.
``cfg_rst_n`` enters one synchronizer, on ``clk``, because the divider must
see it while ``cfg_clk`` follows ``clk``. The register port retimes that
synchronizer's output on ``cfg_clk``: it enters reset at the first
``cfg_clk`` edge, before the divider can hold ``cfg_clk`` open, and leaves
it at the second, once the divider divides again, so every live cycle of
the port is a full 15 ns one. A reset therefore reaches every flip-flop and every SRAM control pin on a clock
edge, as a timed path, and cannot catch a table write half done. The SRAMs
are not reset, and their contents survive a reset of either domain.

Both clocks share one reference across the levels: the top's own
registers are clocked at the engines' mean arrival, so the block's mean,
which chip integration balances to, and the top's own mean agree
(``doc/timing.rst``, Port budgets across the levels).

Clock gates use ``sg13g2_slgcp_1`` behind the wrapper ``smc_clock_gate``,
with the test enable driven from ``scan_en``. Wide registers that load
rarely, such as merge slots, queue entries and crossbar buffer entries, sit
behind clock gates.

Scan
----

Each engine has four chains (``scan_in[3:0]`` to ``scan_out[3:0]``). The top
has eight chains at its ports; top chain ``2k+m`` runs from ``scan_in[2k+m]``
through engine k's chains ``2m`` and ``2m+1`` and then a segment of top
flip-flops to ``scan_out[2k+m]``, and the eight chains are within 10% of one
another in length. A lockup latch sits wherever a chain passes between two
clock-tree branches. The RTL declares the scan ports at both levels; the
flops are swapped for scan flops after the floorplan and stitched by
location after global placement.

Size
----

The plan estimated 16,000 cells for the engine at ``MERGE_DEPTH`` 8 and
14,000 for the top's own logic. The first synthesis (``runs/synthesis.rst``)
counted far fewer: 8,841 engine cells at depth 8 and 10,086 at depth 12, and
8,792 cells in the top. Every depth from 4 to 12 stays below 16,000, so the
depth nearest the estimate is 12, which the RTL takes as its default. The
planned size is corrected to the measured one, without padding or cutting
function:

=============== ====================== =================
level           cells (first count)     registers
=============== ====================== =================
engine          10,086                  2,511
top, own logic  8,792                   2,353
unique          18,878
as placed       49,136
=============== ====================== =================

The crossbar holds most of the top (about 7,200 cells), and the expansion
queue and merge buffer most of the engine. The outlines follow from these
counts, so both levels are smaller than the first estimate.

Floorplan, power grid and timing
--------------------------------

The engine's outline, SRAM arrangement, pins and grid are derived in
``doc/engine_floorplan.rst``, the top's outline, engine placement, keep-out,
pins, bus bars and taps in ``doc/top_floorplan.rst``, and the clocks, modes
and port budgets of both levels in ``doc/timing.rst``. The protocol models of
the links and the barrier are in ``doc/protocol_models.rst``.

RTL freeze
----------

The RTL is frozen at commit ``f5d7312``; later RTL changes need a reason
from a report, a review finding or a failing test. The outlines are fixed
with it. The engine's core is 4:3 at 53% utilization, from the standard-cell
area after scan replacement plus the SRAM area of the frozen netlist
(``doc/engine_floorplan.rst``, run ``engine_route_2``). The top is 3:2, from
two engines, the channel and the margins in height
(``doc/top_floorplan.rst``).

============ ============================ ============== =====================
level        outline (um)                 area (um2)     note
============ ============================ ============== =====================
engine core  1,163.04 x 873.18            1,015,543      utilization 52.9%
engine die   1,164.96 x 880.74            1,026,027
top die      2,892.00 x 1,927.80          5,575,198      3:2
============ ============================ ============== =====================

``flow/engine/config.mk`` holds the engine's outline from the freeze on, and
the top derives its die from the engine's abstract.

One RTL change came after the freeze, with a failing test as its reason:
commit ``8bd7570`` took the engine's internal assertions out, because the top's
gate-level runs from random starts stopped on them before any reset had
acted. It changes no logic, and the synthesized netlist stays the same. The
same eight assertions now live in the testbench (``tb/smc_engine_checks.sv``),
bound into the engine's modules and armed only after each module has seen a
reset, and both testbenches run them (``runs/bench_checks.rst``). After the
freeze the layouts changed only in the top's port repair, its grid, the
engine's timing views, the removal of a gate that the top's placement
left without loads and, for release 1.1, the trim of the top's clock trunk
to the engines' arrival, with the reasons in ``runs/top_route_5.rst`` to
``runs/top_route_10.rst``; the RTL did not change again.

The RTL freeze moved once, for release 1.3. Release 1.2's step count ECO
was applied to ``rtl/``, ``tb/`` and ``model/`` exactly as its two patches
stood, so that the next base of both levels is laid out from RTL that holds
``BAR.steps``. The engine's RTL did not change, and the outlines stay those
of the table above.

Release 1.2: the step count
---------------------------

Release 1.2 adds ``BAR.steps``, the number of step tokens since the core
reset (``doc/interface.rst``, Registers), as a functional ECO on the routed
top of release 1.1 (``top_route_10``), which stays frozen. In
``smc_barrier`` the register ``parity`` becomes the count's bit 0 and
``steps[15:1]`` are new, enabled by the same ``engine_step`` that toggles
the parity. The status word widens to 26 bits through ``tororo_smc``, and
``smc_csr_hub`` puts the count in bits 31:16 of the ``BAR`` read word.

The RTL, testbench and model changes are patches in ``eco/step_count``.
``make eco-sources`` applies them to a copy of the sources, constraints,
synthesis script, testbench and model under ``build/eco/step_count``, and
the copied script synthesizes the copy there, so ``rtl/``, ``tb/``,
``model/`` and the release's synthesized netlist keep their content and
``make`` still rebuilds ``top_route_10``. The ECO itself is a scripted
stage on that database (``flow/eco/step_count``, ``make eco-layout``):

1. The frozen and patched netlists are compared register by register by
   function. The ECO stops unless the changed registers are exactly
   ``u_barrier.steps[15:1]`` (new) and ``u_csr_hub.hub_rdata[31:16]``.
2. Each changed register's cone is built from the patched netlist back to
   registers, ports and nets that the layout already has, and the release
   cells that the new cones leave without loads are removed and listed.
3. The new cells go on free sites next to the logic they feed, with every
   release cell locked in place. The new registers are scan flops on two
   new leaf buffers inside the top's own clock trunk, and form one segment
   of chain 6. Their clock arrival must lie within 0.05 ns of ``parity``'s
   at both corners.
4. The touched nets are routed again, antennas repaired, and setup and hold
   repaired on every end with the release's cells fixed: 0.10 ns of hold
   margin on the ends that new cells reach and the release's 0.05 ns on
   the others. Fill goes back and the flow's final stage writes the
   layout, ``top_step_count_2``.

The ECO has its own sign-off configuration, ``tororo_smc_step_count``,
with the top's limits, a ``[frozen]`` table against ``top_route_10`` and
its own goals (no release cell moved, at most 236 cells added, twice the
synthesized difference of 118, sign-off setup at least +0.594 ns and hold at
least +0.05 ns). Release 1.1's configuration keeps judging
``top_route_10``. The runs are recorded in ``runs/top_step_count_1.rst``
and ``runs/top_step_count_2.rst``.

The patches and the ECO's own scripts and targets left the main branch
with release 1.3, whose RTL holds the count; they stand at release 1.2's
commit, from which ``make signoff`` rebuilds that release.

Release 1.3: the next base
--------------------------

Release 1.3 lays both levels out anew from the RTL with the step count in
it (RTL freeze above), with the same footprint: the outlines, pins and pin
order of both levels are release 1.2's. It adds three things to the base.

Pins from a list.
  Each level's pins (name, direction, layer, shape and place) were taken
  once from release 1.2's LEF into a committed pin list
  (``flow/engine/pin_list.tsv``, ``flow/top/pin_list.tsv``, written by
  ``flow/common/pin_list.py``). The pin step of each level places every
  signal pin from its list and stops on any port that the list lacks, and
  ``make engine-pins-final``, ``top-pins-final`` and
  ``engine-pins-abstract`` compare each layout and the engine's abstract
  with the list, pin by pin, with the order along each edge and the
  outline (``doc/engine_floorplan.rst`` and ``doc/top_floorplan.rst``,
  Pins).

Spare cells.
  Both levels carry clusters of spare gates and scan flops for later
  metal-only changes, made after the first global placement and fixed,
  one cluster in each tile of at most 140 um over the rows, so that every
  placed logic cell lies within 100 um of one. Each cluster holds two
  inverters, two NAND2, two NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a
  buffer of drive 4 and two scan flops, with a tie cell for their inputs.
  The top's port islands get gates only. The spare flops are stitched into
  the chains and clocked from the nearest ungated leaf of their level's
  tree, onto which they are hung once the tree is built
  (``doc/engine_floorplan.rst`` and ``doc/top_floorplan.rst``, Spare
  cells). The inventories are ``views/engine/smc_engine_spares.tsv`` and
  ``views/top/tororo_smc_spares.tsv``.

Engine budgets that both levels hold.
  Every engine pin has one budget, a row of
  ``constraints/smc_engine.budgets.tcl``, which the engine's constraints,
  the top's layout constraints and the clock report read
  (``doc/timing.rst``, Engine port budgets).

Timing ECO in the fill stage.
  Each level's flow ends its fill stage with a scripted ECO on the routed
  database, with every other cell fixed and only the touched nets routed
  again: the engine pads hold into spare flops on clock branches of their
  own, and the top strengthens the buffers ahead of engine inputs near
  their budgets and on its own paths under its setup margin, timed at
  sign-off's extraction corners, and balances ``cfg_clk`` against ``clk``
  (``doc/engine_floorplan.rst`` and ``doc/top_floorplan.rst``, Timing ECO;
  ``runs/timing_eco.rst``).

Release 1.7: the credit error flag and five repairs
---------------------------------------------------

Release 1.7 is a change of the metal layers alone on release 1.3's top
(``top_route_13`` with its timing ECO), as releases 1.4 to 1.6 were, and
replaces their patches. The engine is release 1.3's. It makes six changes:

* Each mesh link gets a credit error flag. A credit that reaches a sender
  holding two credits is spurious (``doc/interface.rst``, Mesh links), so
  ``smc_link`` drops it, whether or not a flit leaves in the same cycle,
  and sets ``credit_error``. ``smc_csr_hub`` reads the two flags as
  ``LINKST`` bits 10 and 11 and clears them on a write of 1, as it does the
  drop bits.
* A credit is judged on the cycle in which it was at the port, while it
  counts one cycle later. The link therefore compares ``credits`` plus the
  flit sent in the port cycle, which a new register ``sent_before`` holds
  in the counting cycle, and takes the port cycle's state from a new
  register ``was_up``. The count is no longer cleared as the link leaves
  UP, so a credit seen in the last UP cycle is judged against it.
* The register port's reset synchronizer on ``cfg_clk`` retimes the
  divider's synchronized reset in place of the pin, so one synchronizer
  decides the release, and the port's first live edge comes 15 ns after the
  previous ``cfg_clk`` edge. Its second stage takes that reset as well, so
  the port enters reset at the first ``cfg_clk`` edge after the divider's
  synchronizer asserts, before the divider can hold ``cfg_clk`` open, and
  sees no 7.5 ns cycle on its way into reset either.
* A rise of ``mbist_mode`` is judged against the run of the cycle in which
  it was sampled, as a ``BISTC`` write is: ``mode_before`` also holds a run
  of the cycle before, so a rise sampled at the edge that ends a run starts
  nothing.
* The register port admits a request for a core-domain address only while
  the synchronized core reset is released as well as the request hub idle.
  The hub sets its busy flag one ``clk`` edge after that reset asserts, so
  with the flag alone a ready decided at a ``cfg_clk`` edge that already saw
  the reset could still rise. The top gives the port ``hub_busy |
  ~core_reset_n`` as its busy input.
* In a core reset ``mode_seen`` samples ``mbist_mode`` and ``mode_before``
  is set, so no rise is found in the reset or at its release, and a level
  held high through the reset starts no run. A level low at the last edge
  of the synchronized reset and high at the next still starts one.

The RTL, testbench and model changes are patches in ``eco/credit_error``,
which ``make eco-sources`` applies to a copy under ``build/eco/credit_error``,
so ``rtl/``, ``tb/``, ``model/`` and both levels' flows keep release 1.3's
content and ``make`` still rebuilds that release.

The patch in gates.
  The release's synthesized netlist and the patched RTL's are compared
  register by register, and the ECO stops unless the changed registers are
  exactly both bits of each link's ``credits``, the two new flags, the two
  ``was_up`` and two ``sent_before`` registers, ``hub_rdata[11:10]``,
  both stages of ``u_cfg_reset``, the BIST controller's ``mode_seen`` and
  ``mode_before`` and the register port's ``s_axil_awready``, ``s_axil_wready``,
  ``s_axil_arready``, ``is_write`` and ``state[0]``, whose admission reads
  the core reset now. The new logic is
  written in the cell types of the spare clusters only, and each gate takes
  a free spare of its type near its pins. A link's count reads
  ``credit_returned`` only through an OR and a NAND with ``credits[0]``,
  and the patch gives their four loads in the sum the same terms of the
  counted credit, which is ``credit_returned`` unless the credit is dropped
  or ignored. Those terms come from registers alone, so ``flit_sent``,
  which ends the crossbar's arbiter paths, still arrives last, and the old
  OR, which ends the credit check's path into the arbiter, takes no load.
  Each count flop takes one new load, a spare beside it, and the full-count
  term of two is the link's own decode. The nets of each link's new logic
  count eight times in the choice of spares, so that its chain of drive-1
  cells stays within one or two clusters of the link. The hub's read and
  clear terms get a decode of their own from the request registers, so the
  ``LINKST`` select, which lies on the register read path, takes no load.
  The six new registers are spare scan flops on ungated leaves of the
  spine's tree, whose clock must arrive within 0.05 ns of a register of
  their link at both corners. Only their data pins are rewired, so every
  scan chain keeps its length and order. The reset change moves the first
  stage's data pin from the pin's net to the divider synchronizer's second
  stage and gives the second stage an AND of two spares. The test bypass
  multiplexer behind them still takes the pin. The port's busy input is a
  NOR2 of the hub's busy flag and a net of the core reset's tree with an
  inverter after it, which both admission NANDs read in place of the flag.
  In the BIST controller, ``mode_before``'s AND2 with the core reset takes
  the NOR2 of ``mode_seen`` and ``running`` and drives the flop through an
  inverter, and ``mode_seen``'s AND2 with the core reset takes the flop's
  own tie-high in place of the reset, so ``mbist_mode`` keeps its input
  buffer, its wire and its timing arcs.

Routing with every other wire held.
  The router moves neighbours and clock trunks of a routed database
  whatever their status, so the ECO routes in a scratch session read from
  release 1.3's final DEF, in which every net that the patch does not touch
  is special wiring with its shapes. A net whose pins change is routed
  anew, and a net that only gains a load keeps its wires and gets a new
  branch. The new wiring lies on Metal1 to Metal5 and is spliced into the
  patched DEF. The fill stays and no diode is added, since both are base
  layers, so an antenna is mended by a change of layer.

The ECO has its own sign-off configuration, ``tororo_smc_credit_error``,
with the top's limits and goals of zero on cells added, removed, resized
and moved, and a ``[frozen]`` table against release 1.3's final top that
keeps the base layers, ports, pins, pin order and outline and the layers
from TopVia1 up. Release 1.3's configuration keeps judging ``top_route_13``.

Design review
=============

The plan was reviewed against the requirements before design work started,
and a second set of cases was taken in later. The change of the clock plan
for release 1.1 (one clock reference across the levels, ``doc/timing.rst``)
was reviewed in the same way before its first layout run: DR-25 to DR-29 are
the cases the changed plan set itself, DR-30 to DR-35 that review's
findings. The step count of release 1.2, a functional ECO on the routed top
of release 1.1, had the same review before its first ECO run: DR-36 to DR-40
are the cases its plan set itself, DR-41 to DR-48 that review's findings.
The plan of release 1.3, the next base of both levels with the step count
in the RTL, spare cells and one budget for every engine pin, had the same
review before its first layout run: DR-49 to DR-53 are the cases its plan
set itself, DR-54 to DR-62 that review's findings.
The credit error flag of release 1.4, a metal-only ECO on release 1.3's
top, had one plan review against the requirements, the release 1.2 and 1.3
records, the link and hub RTL, the spare inventory and the ECO scripts
before the patch was written: DR-63 to DR-67 are its findings. The repair
of release 1.5 had the same review of its plan and patches before its
sign-off, and a reading of the RTL for the same causes elsewhere: DR-68 and
DR-69 are the defects that it repairs, DR-70 to DR-73 that review's
findings and DR-74 and DR-75 the reading's. The repair of DR-75 in release
1.6 had a review of its RTL change and of the admission of every port at a
reset before its sign-off: DR-76 to DR-81 are that review's findings.
Each row gives the failing case as it stood in the plan, its
severity, the fix that the plan or the specification (``doc/plan.rst``,
``doc/interface.rst``) now carries, and the test or run that covers it.
Top-level bench runs are named ``top:NAME`` (``+test=NAME`` of
``tororo_smc_tb``), engine bench runs ``engine:NAME`` (``smc_engine_tb``),
and the protocol models are those of ``doc/protocol_models.rst``. The status
column gives the result of the covering test or run on the present design:
``passed``, ``open`` where the run has not been made or has missed (below)
or the fault is not repaired, or ``part`` where only some of it has run. DR-19 and DR-20 are the
counterexamples of the protocol models.

Since the first full pass, sign-off and the project's own checks have run
on the final layouts. The rows of the step count rest on the ECO's layout
``top_step_count_2`` and its whole sign-off, and the rows of release 1.3 on
``engine_route_3`` and ``top_route_13`` with the timing ECO of their fill
stages, and their release run (``runs/release_1_3.rst``). The rows of
release 1.4 rest on the credit error ECO of ``top_route_13`` and its
sign-off (``runs/credit_error_eco.rst``, ``runs/release_1_4.rst``), and
the rows of releases 1.5 to 1.7 on their repairs of that ECO and their
sign-off (``runs/link_repair_eco.rst``, ``runs/port_admission_eco.rst``,
``runs/bist_reset_eco.rst``, ``runs/release_1_7.rst``). Every row has
passed. These rows keep a remark:

- DR-07: the engine's BIST draws 26.5 mW (the project's report, from the
  testbench's BIST dump) against 28.6 mW in the engine's burst window
  (sign-off), and the block 111 against 123 mW, so BIST stays below the
  burst by those figures. In the top's own workload the engines draw about
  19.5 mW each, less than in BIST, and the two figures rest on different
  activity (an RTL dump against sign-off's gate-level run). The IR target
  was therefore also met at 1.25 times the BIST power on both levels
  (``runs/ir_report.rst``), and the BIST sequence was left as it is.
- DR-41: the plan asked for 0.10 ns of hold margin on every end. The
  repair runs on every end, but at 0.10 ns only on the ends that new cells
  reach and at the release's 0.05 ns on the others, because padding the
  215 release ends under 0.10 ns would add about 155 buffers, past the
  bound on added cells (``runs/top_step_count_1.rst``).
- DR-39 and DR-47: the plan hangs the new registers on existing leaves of
  the top's trunk where they have room. Loads added to the release's
  leaves clocked their registers up to 0.08 ns later and cost 0.2 ns of
  sign-off setup, so the new registers hang on two new leaf buffers beside
  those leaves, on parents inside the top's own trunk.
- DR-29 and DR-35: until release 1.2 the engine crossbar inputs that the
  top delivered after the engine's 2.0 ns budget were measured and
  recorded, not repaired. Release 1.3 gives every engine pin one budget
  that both levels hold (DR-49 to DR-55), and the clock report now fails
  on any pin less than 0.10 ns inside; every crossbar pin passes on
  ``top_route_11``.
- DR-55: on ``top_route_11`` 43 core-side inputs and one ``scan_in`` of
  the engines lay 0.021 to 0.088 ns inside their budgets, under the
  report's 0.10 ns, because the layout's hold floor for engine inputs put a
  drive 1 buffer in each port island. The top's timing ECO gives the
  island's last two buffers drives 16 and 8 and strengthens slow-slewing
  buffers on the scan chains into the engines; on ``top_route_13`` every
  pin is 0.110 ns or more inside (``runs/timing_eco.rst``).
- DR-62: flat hold was +0.038 ns against +0.04 ns on ``engine_route_3``,
  on the scan shift between two spare clusters inside each engine; the
  engine's timing ECO puts a hold buffer ahead of that spare flop, and flat
  hold is +0.064 ns (``runs/timing_eco.rst``).
- DR-56: each cluster keeps one tie cell; sign-off's electrical check
  passes with 26 pins on each tie net.
- DR-64: the held-wire route reroutes exactly the 59 nets that the patch
  touches, and sign-off's frozen check passes. On two of the 18 nets that
  only gain a load the router leaves out an old Metal2 minimum-area patch
  where its branch leaves the via, so the splice lays the old wiring under
  its route of those nets, and every old shape stays
  (``runs/credit_error_eco.rst``, route check ``make eco-route-checks``).
- DR-65: the first patch hung spare buffers on the link's count and
  credit registers, but the nearest spare buffers lay 135 to 324 um away,
  and the top's sign-off setup fell to +0.550 ns. The patch now reads the
  link's own full-count decode and a buffered ``credit_returned``, and the
  ECO top's sign-off setup is +0.644 ns.

======= ======== ============================================================ ============================================================ ============================== =========
finding severity failing case                                                 fix                                                          covered by                     status
======= ======== ============================================================ ============================================================ ============================== =========
DR-01   serious  One spike sends two entries to core 1, window 5. Slot 0 is   A lookup never matches the departing slot; an open flit is   engine:merge, top:merge,       passed
                 allocated in E6 and leaves in E7 while the second entry      held until its spike has passed its last entry; the oldest   depth bench at 4 and 12
                 matches it, so axons 9 to 12 are lost or 3 to 4 sent twice.  is released when all slots are held.                         bound check match_not_released
DR-02   serious  The last flit of a step sits in a crossbar output register   ``bar_done`` needs every credit of every crossbar output     top:barrier, barrier model     passed
                 while all cores are done and all buffers are empty, and      home, besides empty input buffers and idle engines.
                 ``bar_done`` rises before core 1 has its events.
DR-03   serious  After step s every core still holds done, so ``bar_done``    ``bar_step`` clears the core flags; a one-cycle              top:barrier                    passed
                 stays high into step s+1.                                    ``core_done`` pulse sets a flag.
DR-04   serious  The burst stays inside the group, so no flit is seen at a    Each four-event group is attributed to its sending engine by top:workload                   passed
                 port and flits per engine cannot be counted.                 its window and checked against four times the accepted
                                                                              spikes.
DR-05   serious  TopMetal1 runs north-south, so each tap fed one engine       TopMetal1 bus bars per rail in the north margin, the south   top and engine IR runs, own    passed
                 strap and neither level's IR run saw the east-west spread.   margin and the channel; engine supply pins at strap ends;    IR and current report
                                                                              east engines at one x.
DR-06   serious  The fallback strip with both fan-out banks is 1,569 um wide, Fan-out banks alone along each edge and pointer banks as a   engine floorplan run,           passed
                 wider than the 53% engine core of about 1,194 um.            second row, chosen at the first count.                       floorplan check
DR-07   serious  March C- on all 16 memories draws about five times the       BIST tests one memory per engine at a time.                  top:bist, IR report in         passed
                 burst's SRAM power.                                                                                                       ``mbist``
DR-08   serious  A group resets alone with two flits in its link buffer and   Link up signals and the DOWN, SYNC, UP and DRAIN states; a   top:reset_core,                passed
                 its partner at zero credits; the flits are lost and the      sender loads two credits only entering UP.                   top:link_reset, link model
                 partner's count later overflows the buffer.
DR-09   serious  ``cfg_rst_n`` alone clears the group ID and a flit loops     Group ID, link map and enables sit in the core domain under  top:reset_cfg                  passed
                 between two groups.                                          ``rst_n``.
DR-10   serious  With the merge buffer full, entries already read sit in pin  A skid buffer behind the pin registers holds all reads in    engine:backpressure,            passed
                 registers that have no enable and are overwritten.           flight; reads are issued against its free space.             top:backpressure, depth bench
                                                                                                                                           bound check skid_no_overflow
DR-11   serious  A core reset during an accepted table write leaves the AXI   Core-reset status in the register port holds AWREADY and     top:reset_core                 passed
                 master without a response, and the divider stops             ARREADY low and ends a caught request with SLVERR; level
                 ``cfg_clk``.                                                 handshake; divider reset only with both resets.
DR-12   serious  Asynchronous reset assertion skews request and address       Both resets asserted and released synchronously.             top:reset_core, recovery and   passed
                 registers and a wrong table word is written.                                                                              removal in sign-off timing
DR-13   minor    The mesh credit loop is four cycles, not three.              Stated as half a flit per cycle per link.                    top:random, link model         passed
DR-14   minor    The north spine was 280 um wide for about 820 crossing       Top widened to about 3,010 x 2,007 um, east engines clear of top global route congestion    passed
                 signals.                                                     the keep-out.
DR-15   serious  Spikes A and B each send axon 5 to core 2. With the output   An entry matches only a slot held by its own spike, so       engine:merge, top:merge        passed
                 held back, B's entry merges into A's flit and core 2 sees    spikes never merge.
                 one event instead of two.
DR-16   serious  Group B reports done; a late flit from group A then enters   ``bar_done`` is a registered level recomputed every cycle    top:barrier, barrier model     passed
                 B's link buffer and A's credit returns, so both groups read  from all its conditions, so an arriving flit lowers it.
                 done with B's queue still full.
DR-17   serious  Sending group A resets while B's link buffer holds two of    The receiver sees the partner's up fall, drains the old      top:link_reset, link model     passed
                 its flits; A comes back, sees B up, loads two credits and    session in DRAIN before it reports up again; the sender
                 overflows the buffer.                                        loads credits only entering UP.
DR-18   serious  A link left disabled holds its sender's count at zero, so    A link that is not UP counts as having its credits home      top:barrier, barrier model     passed
                 the credits-home term never holds and ``bar_done`` never     when its output register is empty.
                 rises.
DR-19   serious  A group is reset alone after its cores reported done. Its    A core reset sets the four core flags, so the group reports  link model, top:group_reset    passed
                 flags clear, no further done comes, and its ``bar_done``     done once it is idle.
                 never rises, so the chip's controller waits for ever.
DR-20   serious  A core repeats its done in the cycle after ``bar_step``.     The barrier drops done pulses that reach the ports from the  mesh model, top:barrier        passed
                 The pulse reaches the flags after the step has cleared       cycle of ``bar_step`` up to the cycle of ``corek_step``.
                 them and completes the new step before the core started.
DR-21   serious  An input launched at the block's mean clock arrival, which   The flow's repair takes the port windows from the block's    flat timing, every mode and    passed
                 the engines' registers pull 0.3 to 0.5 ns ahead of the top's reference: inputs padded for hold, outputs met for setup 0.5 corner (``top_route_9``)
                 own, reaches the south link's input buffer too early. Flat   ns early (``doc/timing.rst``, Port budgets across the
                 timing missed hold there by 0.047 ns while the top alone     levels).
                 passed.
DR-22   minor    In scan shift the resets were timed into the synchronizers'  The tester holds both resets high while it shifts; the shift make scan-top (its reset pulse passed
                 data pins, which the scan multiplexers deselect. Flat timing constraints hold them by case analysis.                      run must fail), flat timing
                 missed hold by 0.159 ns on a path that captures nothing.
DR-23   serious  The engine's slow timing view, written from the typical      Each view is written from its own corner's extraction, in a  make engine-model-check        passed
                 extraction, was 0.150 ns optimistic in setup at the top,     session of its own.
                 against a top margin of 0.163 ns.
DR-24   serious  The jumper under a south VSS tap joins its engine strap      Longer strap ends and overlaps, and stubs widened to 8 um,   make ir-report (mbist, 1.25    passed
                 through one row of four TopVia1 cuts and carries 2.35 mA in  give five and six rows of nine cuts at the two ends.         times)
                 BIST, 297% of the cut limit at 1.25 times.
DR-25   serious  The engine's view gives 1.38 to 1.55 ns of clock tree at the The cause is read from each branch's arrival: the tree       make clock-report before and   passed
                 slew the top delivers, so balancing to the view's register   builder balances the top against the view's latest register  after
                 mean would remove at most 0.1 of the 0.31 ns by which the    and a margin of its own, through an sg13g2_buf_1 and an      (runs/clock_baseline.rst,
                 top's registers trail the engines'.                          sg13g2_buf_2 on the top's own trunk. The trunk is trimmed by top_route_10)
                                                                              the measured difference.
DR-26   serious  The register port's budgets count from cfg_clk's mean (2.517 cfg_clk joins the aim: its block mean within 0.10 ns of      make clock-report (aims), flat passed
                 ns slow, 1.017 ns fast) while the chip's master runs on clk  clk's. The divider's gate hangs below the trimmed trunk, so  timing
                 (2.270, 0.947 ns). Without the lead the fast-corner hold at  cfg_clk moves with the top's registers.
                 those inputs is about 0.02 ns short and flat timing,
                 counting from the same mean, cannot see it.
DR-27   medium   Delaying the engines to meet the top moves the block's mean  The top's registers are brought to the engines; a move of    make clock-report (block       passed
                 from 2.270/0.947 ns to about 2.52/1.03 ns, so a chip         the block's clk latency of more than 0.10 ns would be stated latency against 1.0's)
                 balanced to the integration notes sees every input 0.25 ns   as an interface change.
                 early for hold.
DR-28   medium   The 912 hold buffers of top_route_4 had no lead, the 0.5 ns  The fast-corner gap is bounded at 0.07 ns; the lead is one   make clock-report (hold        passed
                 lead added about 1,500, and with references 0.08 ns apart at figure (0.04 ns, inputs only) sized to the flat shortfall;   buffers by place), flat timing
                 the fast corner flat hold would be about +0.03 ns, under the hold buffers are counted by where they sit.                  fast hold
                 +0.045 ns bar. One layout constraint file repairs both
                 corners.
DR-29   medium   At top_place_4 the top delivered bar_step, csr_*, bist_* and Each engine crossbar pin's arrival is recorded against the   make clock-report              passed
                 src_core to the engines at 2.22 to 3.47 ns against the       engine's budgets from the block's mean, at both corners,     (engine_ports),
                 engine's 2.0 ns input budget, and moving the top's registers before and after. The inputs that stay over 2.0 ns are an    runs/top_route_10.rst
                 takes setup from engine-to-top paths.                        open item.
DR-30   serious  cfg_clk has only the top's registers, so trimming the top    The move is stated as an interface change of the register    flat timing of the release     passed
                 moves its published latency (2.517 ns slow, 1.017 ns fast)   port, and the integration notes take both clocks' latencies  run, integration notes
                 by about the delay taken out, a quarter of a nanosecond at   from flat timing of the final layout (cfg_clk now 2.276 and
                 the slow corner; a master set up against the old figures     0.945 ns).
                 sees the register port's outputs early.
DR-31   serious  The trim's one-load rule may leave only one small buffer,    Each change (removal or another drive strength) is timed and clock_trim.tcl in every top    passed
                 and a removed repeater can cost as much wire delay as it     taken back before one is kept, the flow stops on a gap over  run, make clock-report in make
                 saves; the flow then ends normally with the gap missed,      0.10 ns, and the clock report fails on any aim missed on the signoff
                 which sign-off, timing the top against its own mean, cannot  routed layouts.
                 see.
DR-32   medium   A 0.07 ns fast aim against the repair's 0.05 ns hold margin  The aims hold for either sign; the lead is sized to the      flat timing fast hold at the   passed
                 leaves about -0.02 ns at a top input in flat timing, a lead  shortfall that flat timing shows and goes to the side the    ports, hold-buffer count
                 as large as the slow gap costs about 300 buffers, and a top  gap points to.
                 left early at the fast corner loses output hold, which an
                 input lead cannot mend.
DR-33   medium   TOP_ENGINE_CLOCK_NS (1.49 ns) holds for one pin slew and one The trim takes the derates off before it measures. The clock make clock-report (engine      passed
                 engine layout and is measured without derates, while the     report measures the engines' delay again on every routed top clock tree delay aim)
                 flow's session carries the 5% derates: the measured gap      and fails beyond 0.02 ns.
                 would read 0.39 ns late or 0.21 ns early.
DR-34   minor    If the trim ran after the constraints are read again, the    The clock step runs the tree builder, the trim, a second     CTS log of top_route_10; sign- passed
                 port windows would count from the untrimmed 2.52 ns while    read of the layout constraints and then the repair, in that  off clock latency against the
                 the registers sit at about 2.2 ns, and hold repair at the    order.                                                       clock report
                 ports would fall short.
DR-35   minor    The crossbar-pin table times only the latest input against   The table also gives each input's earliest arrival against   make clock-report              passed
                 2.0 ns and fails on known top inputs (csr_addr at 3.47 ns),  its 0 ns minimum. It records and does not judge; the inputs  (engine_ports), README open
                 which the trim cannot bring inside the budget.               over 2.0 ns stay open.                                       items
DR-36   serious  The patch gives hub_rdata[31:16] a new next state but keeps  The changed registers come from a register-by-register       make eco-registers (fails on a passed
                 their names, and synthesis numbers its gates afresh, so a    comparison of the functions of the frozen and target         netlist with one gate
                 difference of the two netlists by name finds only the new    netlists (SAT where the structure differs); the ECO fails    changed), equiv and gatesim of
                 count bits; a BAR read after one step then returns bit 9 at  unless they are exactly steps[15:1] and hub_rdata[31:16].    the ECO's sign-off
                 1 and bit 16 at 0.                                           parity keeps its name.
DR-37   serious  The synthesis script finds its sources from its own place,   Sources, constraints and the synthesis script are copied and target holds the count's       passed
                 so run on a patched copy it reads rtl/ and the ECO changes   patched together under build/eco/step_count and run there.   registers; release netlist
                 nothing; reusing the release's rule overwrites the release's                                                              unchanged (md5); tororo_smc
                 netlist.                                                                                                                  --only equiv,rtl after the ECO
DR-38   medium   The ECO rebuilds the hub's read path, the top's worst, while Setup and hold are repaired after the ECO route on every end sign-off slack and flat timing passed
                 the BAR select grows from about 10 to 26 loads with no setup with the release's cells fixed, with routed parasitics, at   on top_step_count_2
                 repair planned, and a hold end padded to 0.05 ns ends near   0.10 ns of hold margin on the ends that new cells reach
                 0.042 ns once extracted.                                     (DR-41); the goals are plain bounds.
DR-39   medium   The buffer that drives an engine's clk pin has room under    New registers hang only on leaves inside the top's own trunk ECO clock check: 0.022 ns      passed
                 eight loads, but a count register hung there is clocked      as the clock trim computes it; the ECO script fails if a new slow, 0.011 ns fast
                 about 1.5 ns early, which leaves about -0.9 ns of hold to    register's arrival is more than 0.05 ns from parity's at     (top_step_count_2)
                 hub_rdata.                                                   either corner.
DR-40   medium   With no locked limits of its own name the ECO's              The ECO's configuration includes its locked limits, the      lock item of                   passed
                 configuration could include looser ones and still pass the   top's unchanged under the ECO's name.                        tororo_smc_step_count in CI
                 lock.
DR-41   serious  A 0.10 ns hold margin on every end pads the release's own    The repair runs on every end, at 0.10 ns on the ends that    top_step_count_1 (step         passed
                 ends too: 215 ends of the release lie under 0.10 ns, and     new cells reach and at the release's 0.05 ns elsewhere;      records), sign-off hold of
                 padding them took 155 buffers, past the bound of twice the   sign-off hold stays above +0.05 ns.                          top_step_count_2
                 synthesized difference.
DR-42   serious  Internal nets of the target have no name in the layout, so a The cone script matches target nets to layout nets by        runs/top_step_count_1.rst and  passed
                 cone copied back to names rebuilds the whole upper read mux  function and uses 90 release nets again; gates far from      _2, sign-off frozen figures
                 and removes the release's repair buffers on it; the cell     their register are copied. The run records count added cells (200 added, 101 removed)
                 bound is not defined per class.                              by class (copied gates, inverters, ties, leaf buffers, scan
                                                                              flops, repair).
DR-43   medium   The new read legs load the release's BAR select gate, which  The sixteen new legs get their own copy of the BAR select    top_step_count_2: sign-off     passed
                 slows the release's read path; with release cells fixed the  decode, so the release's select keeps its loads.             setup +0.617 ns (run 1 +0.589)
                 repair can only buffer, and the goal allows 0.05 ns.
DR-44   medium   A finished layout has filler cells on every free site, and a The ECO removes fill where it places, then routes, repairs   sign-off frozen, drc, lvs,     passed
                 repair after the route leaves its buffers unrouted; antenna  antennas, repairs timing, routes the repair cells and fills  antenna and routing of the
                 repair and fill were not in the steps.                       again, one database a step.                                  ECO's configuration
DR-45   medium   65,536 step tokens in the bench were estimated at up to      Tokens go every other cycle without waiting for bar_done,    sign-off bench:                passed
                 500,000 cycles, over the 40 s that sign-off gives all runs.  which the interface allows; the wrap adds 131,072 cycles to  rtl_simulation_s 7.03 s
                                                                              top:barrier.                                                 against 40 s
DR-46   medium   Nothing steers a BAR read onto the cycle of a step, and a    A lone token is swept from 5 cycles before to 6 after a      top:barrier, top:group_reset,  passed
                 step in the first cycle after a reset ends, or during a      read's data cycle; a token in the first cycle after a core   top:reset_cfg; each failed on
                 configuration reset, is not tried.                           reset; tokens during a configuration reset alone.            an RTL copy with the fault
DR-47   minor    Placing the count by its loads pulls it to the hub, whose    Leaves are chosen by measured arrival: the new leaf buffers  ECO clock check (DR-39)        passed
                 leaf can be more than 0.05 ns from parity's.                 hang on parents whose other leaves arrive within 0.015 ns of
                                                                              parity.
DR-48   minor    A count behind a new clock gate has its enable outside the   The synthesis script keeps only instantiated clock gates, so make eco-registers (fails on a passed
                 data cone that the ECO copies, so the copy would load every  the count takes a data enable; the comparison fails if the   target with one gate more);
                 cycle.                                                       target has a clock gate more than the frozen netlist.        equiv
DR-49   serious  rst_n reaches the engines at 1.970 ns in top_route_10; a     rst_n keeps 2.0 ns. The engines' rst_n pins take a branch of clock report, reset rows;      passed
                 raise to pass the 0.10 ns rule would take the engine's worst their own from the core reset's root (engine_reset_branch),  sign-off setup of both levels
                 path, rst_n through the reset gate to core_spike_ready,      bounded in the layout constraints like every engine pin.
                 under its setup goal.
DR-50   serious  The top's pin step gave regions and the placer picked the    Each level's pins come from a pin list taken once from       make engine-pins-final,        passed
                 slots, so a new netlist moves pins, and with release 1.2's   release 1.2's LEF; the pin step places every port from it    top-pins-final; make
                 views gone a check against views compares the layout with    and a check compares layouts with it.                        pins-moved fails on one moved
                 itself.                                                                                                                   pin
DR-51   serious  tx_valid enables the crossbar input buffers' clock gates,    tx_valid's output budget is 3.6 ns, and doc/timing.rst       engine sign-off at the budget; passed
                 captured 0.24 ns early; moving the gates to the mean would   states the early capture at a clock gate's enable.           clock report, send_valid rows
                 delay 816 registers and undo the one clock reference.
DR-52   serious  A spare flop on a port island, 1,100 um from the spine, sets Island clusters hold gates only; every spare flop of the top spare inventory; clock report  passed
                 the tree builder's balance point and pulls a scan chain to   sits in the spine.                                           aims; scan chain lengths
                 the die edge.
DR-53   serious  With the patched testbench and model locked, main fails lock The fold is the release's first commit; release 1.2 is       lock of both configurations on passed
                 until the fold lands, and release 1.2 no longer passes lock  rebuilt from its commit against the lock of its time.        the fold commit
                 from its commit.
DR-54   serious  The engine's worst path is rst_n through to                  Both budgets of that path are rows of the table; the         engine sign-off setup; engine  passed
                 core_spike_ready, whose slack depends on two budgets, so a   engine's repair aims at 0.7 ns of setup, and the engine is   budget report, reset and
                 raise on the core side costs the engine's own slack.         signed off at the table.                                     core_out rows
DR-55   medium   The core-side pins were never timed against their budgets;   Every engine pin is in the table and the clock report times  clock report, core_in and      passed
                 the island's buffers and wire and the top's port delay could all of them. The core rows rise to 3.5 ns, the top's 3.0 ns  core_out rows at both corners
                 leave them outside.                                          plus the island measured at up to 0.39 ns and the 0.10 ns
                                                                              reserve.
                                                                              The top's timing ECO gives each island's last two buffers
                                                                              drives 16 and 8 (``runs/timing_eco.rst``).
DR-56   medium   One tie cell per cluster drives 26 pins against the          No fix: sign-off's electrical check does not judge the       sign-off electrical; spare     passed
                 library's fanout limit of 8.                                 fanout of a constant net, and a second tie cell would add    check
                                                                              nothing a change needs. Each cluster's tie net carries 26
                                                                              pins, and the inventory gives the tie cell.
DR-57   medium   On a 140 um grid the farthest point lies 99 um from a grid   Tiles of at most 140 um a side over the rows, each cluster   spare check on placed and      passed
                 point before the cluster's own extent, so the 100 um bound   at the free spot nearest its tile's middle, and a check that final layouts
                 can break.                                                   measures every placed logic cell's distance to the nearest
                                                                              cluster and fails over 100 um.
DR-58   medium   Spare flops on ungated leaves stitched between gated         The stitch keeps flops of one clock net together in each     scan shift through every       passed
                 neighbours cross clock nets twice and add lockup latches.    slab, so the spare flops join runs of their own net; the     chain; chain lengths; latch
                                                                              top's lockup latches went from 58 to 54. The spare flops     count
                                                                              hang on leaves that clock registers alone.
DR-59   minor    The top's spares may exceed the plan's 3% to 5% of cells,    The records give count and area per level against the        runs/spares.rst; top sign-off  passed
                 and spare flops clock in every cycle, which counts against   level's totals, and the top's power at sign-off against its  power
                 power.                                                       129.5 mW bound.
DR-60   minor    No spare flop serves cfg_clk, so a register port change is   No fix: a spare flop on clk with its enable taken from       doc/integration.rst            passed
                 not metal-only.                                              cfg_phase serves a register, as the register port's own
                                                                              flops do; the integration notes say so.
DR-61   minor    The IR target reads 2% for both levels without splitting it  The IR report adds the engine's and the top's worst drop, so make ir-report, both levels    passed
                 between them.                                                the 2% holds for the sum.                                    added
DR-62   minor    The hold bounds fall to +0.04 ns flat without a stated       No fix: the bounds are the specification's targets for this  flat timing; sign-off hold     passed
                 reason.                                                      release; the top's repair keeps its 0.05 ns margin and 0.04
                                                                              ns input lead, and the flat result is recorded.
                                                                              The engine's timing ECO pads the scan shift into a spare
                                                                              flop that kept +0.038 ns (``runs/timing_eco.rst``).
DR-63   serious  At a count of two the partner's buffer is empty, so every    Any credit at a count of two is dropped and flagged; the     top:credit_error (partner      passed
                 credit there is spurious; the plan kept 2 + 1 - 1 = 2 with   count becomes two less the flit sent, and both count bits    holding, flit leaving); link
                 no flag when a flit leaves in the same cycle, so a holding   are in the expected set of changed registers.                model rule; make eco-registers
                 partner's two-entry buffer overfills and a flit is dropped.
DR-64   serious  The project's ECO route destroys the touched nets, routes    The ECO routes in a scratch session from the final DEF with  sign-off frozen (base_layers,  passed
                 the whole database, adds diodes and refills, which breaks    every other net held as special wiring, splices the new      layers); nets_rerouted against
                 the base layers and moved 1,549 nets in release 1.2.         branches on Metal1 to Metal5, keeps the fill and adds no     the patch's net list
                                                                              diode.
DR-65   serious  New loads on the LINKST select and on credit_returned,       The link's term reads its own full-count decode and a        ECO timing report before and   passed
                 credits and flit_sent slow the read path and the credit      buffered credit_returned, so no count or state flop takes a  after the route; sign-off
                 path, and a metal-only change cannot resize their drivers.   load; the hub's terms use a decode of their own; flit_sent   slack of the ECO top
                                                                              and credit_ok take no load. Spare buffers as taps lay 135
                                                                              to 324 um from their drivers and cost 0.1 ns of setup.
DR-66   medium   The far spare flops hang behind two clock buffers of their   The flags are spare flops on ungated leaves of the spine's   ECO clock check at both        passed
                 own, so a flag flop there is clocked late against            tree, within 0.05 ns of credit_returned's clock at both      corners; fast hold on the
                 credit_returned, two or three gates away.                    corners, which the ECO script checks.                        flag ends
DR-67   medium   credits_at_most_two lives only in the RTL, so on release     The assertion's failure is recorded on release 1.3's RTL     make eco-negative-rtl,         passed
                 1.3's netlist the negative run cannot fail by it.            with the bench patch; on its netlist the flag read and the   eco-negative-netlist
                                                                              check of a flit sent without a credit fail, with the
                                                                              partner holding.
DR-68   serious  A credit is judged one cycle after the port, against a count The link judges a credit on credits plus the flit sent in    top:credit_judged, both links; passed
                 that the port cycle's flit has already lowered: a spurious   its port cycle (sent_before) and on that cycle's state       make eco-negative-repair
                 credit in the cycle that commits a flit from a full count is (was_up); the count runs on through the last UP cycle.
                 counted and a third flit overfills the partner's buffer; one
                 in the first UP cycle is counted, one in the last SYNC cycle
                 is flagged.
DR-69   serious  cfg_rst_n has two synchronizers; the register port's, on     The port's synchronizer retimes the divider synchronizer's   top:reset_release (every order passed
                 cfg_clk, releases while cfg_clk follows clk, so the port's   output on cfg_clk, so one synchronizer decides and the first of release); make eco-
                 first live edge comes 7.5 ns after the one before and its    live edge comes 15 ns after the one before.                  negative-repair
                 inputs have no time left.
DR-70   medium   With the port's ordinary two stages on cfg_clk taking the    The port's second stage takes the divider's reset too, so    top:reset_release entry cases, passed
                 divider's reset, both pins falling together leave the port   the port enters reset at the first cfg_clk edge, before the  seen to fail on that variant
                 live at one 7.5 ns edge on the way into reset, since the     divider's hold.
                 divider holds cfg_clk open first.
DR-71   medium   The review's own fix, the divider holding cfg_clk open only  Not taken; DR-70's fix keeps the divider as release 1.3 has  make bist-netlist-eco, xcheck- passed
                 once the port is in reset, makes the divider wait for        it. The BIST run on that netlist had stopped at its          eco
                 cfg_clk: four-state netlist runs stay unknown from power-up. watchdog.
DR-72   minor    The plan's list of changed registers and new flops did not   The plan gives the patch as it stands.                       make eco-registers (expected   passed
                 match the patch (sent_before, six flops).                                                                                 set)
DR-73   minor    The integration notes gave the third clock edge for the      The notes give the port's first ready from the release of    top:reset_release figures      passed
                 register port's first access, which the repair moves.        its synchronizer on clk, for every order of release.
DR-74   medium   A rise of mbist_mode sampled at the edge that ends a run is  mode_before also holds the run of the cycle before, so such  top:bist; make eco-negative-   passed
                 acted on one cycle later, after running has fallen, and      a rise starts nothing.                                       repair
                 starts a second run, where a BISTC write in that cycle is
                 ignored.
DR-75   medium   The register port decides on the core domain's busy status,  The port's busy input is the hub's busy flag or the          top:core_reset_entry; make     passed
                 a register that lags the core reset, so a request for a      synchronized core reset, so a ready decided at a cfg_clk     eco-negative-entry
                 core-domain address can still be taken in the first cycles   edge that sees the reset is low, and the request waits and
                 of a core reset; it ends with SLVERR.                        is served after the reset.
DR-76   major    A ready decided at a cfg_clk edge before the synchronized    Kept, and stated in the interface. Closing the window would  top:core_reset_entry           passed
                 core reset asserts cannot see it, so a core-domain handshake take an early copy of the core reset for the port, with the
                 still completes at the third or fourth clk edge after rst_n  core domain's own reset two clk edges later, a change of the
                 falls (the first in test_mode) and ends with SLVERR.         reset plan.
DR-77   medium   A ready decided at the cfg_clk edge at which the port's own  Kept, and stated in the interface: a configuration reset     top:reset_release entry cases  passed
                 reset synchronizer asserts still rises, so a handshake at    drops the transaction in progress. Gating the port's outputs
                 the next edge falls into the port's reset and is dropped     with its reset would close it.
                 with no response.
DR-78   medium   mbist_mode held high through a core reset: the reset cleared Repaired in release 1.7: in a core reset mode_seen samples   top:bist_reset (held after a   passed
                 the sampled level, so a run started when the reset ended,    the pin and mode_before is set, so no rise is found in the   run with a read offered in the
                 rewrote the tables and refused the first table access after  reset or at its release. A level low at the last reset edge  reset, reset in a run, rise
                 the reset.                                                   and high at the next still starts a run.                     inside the reset, both sides
                                                                                                                                           of the release edge),
                                                                                                                                           top:bist; make
                                                                                                                                           eco-negative-bist
DR-79   minor    The mesh valid, credit and up outputs and bar_done are       The interface gives each output's first low cycle and says   top:core_reset_entry (outputs  passed
                 registers and are still high in the first cycle of the       that a flit sent before the partner sees up fall is lost.    in reset)
                 synchronized core reset, where the interface said that every
                 such output is low during the reset.
DR-80   minor    A table write that the core reset catches can be made in the The Resets table states it: the word reads back old or new,  top:core_reset_entry (table    passed
                 engine and still end with SLVERR, an outcome the interface   never a mix.                                                 writes)
                 did not give.
DR-81   minor    While a core-domain write waits for the core domain, an ID   Where requests meet states it.                               top:core_reset_entry (order in passed
                 read offered with it is served first, against the write-                                                                  reset)
                 first rule.
======= ======== ============================================================ ============================================================ ============================== =========

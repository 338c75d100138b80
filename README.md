# Tororo-SMC

Tororo-SMC is the spike multicast compressor and barrier unit of one 2x2
group of neuron cores on a neuromorphic chip, in IHP SG13G2 at 133 MHz.
Four identical engine partitions, each hardened once and placed four times,
turn their core's spikes into 96-bit flits, one per destination core and
axon window, and unpack received flits into four axon events per cycle. The
top joins the engines and the group's two mesh links in a six-port crossbar,
runs the timestep barrier, and holds the AXI4-Lite register port, the memory
BIST controller and test access. Each engine has two 256x32 pointer banks
and two 256x64 fan-out banks, 16 SRAMs in all.

![Routed top: the four engines in the corners, the crossbar spine between them, supply bars along the north and south edges and across the channel](doc/images/tororo_smc_routed.png)

The picture is the routed top of run `top_route_13` with the engines drawn
as blocks (`make doc-pictures`); `doc/engine_floorplan.rst` shows the
routed engine, and the floorplan documents show where the spare cells lie.

**Status.** Release 1.7.1 is the working state of this repository: release
1.7's design, whose `make signoff`, `make ci` and `make model` install the
Debian packages they call where they are missing (Building and testing,
below). Release 1.7 is a metal-only change of release 1.3's top, as releases 1.4 to 1.6 were, and
replaces their patches: the engine is release 1.3's, and the top is
`top_route_13` with 61 spare cells and new wiring on Metal1 to Metal5, every
base layer, the fill and TopMetal1 and TopMetal2 unchanged, which
sign-off's `frozen` check holds. It keeps release 1.4's credit error flag
(`LINKST` bits 10 and 11) and repairs five faults (`doc/plan.rst`, Release
1.7): a credit is judged on the count and state of the cycle it was seen
at the port, the register port's reset retimes the divider's synchronizer
so that every live `cfg_clk` cycle of the port is 15 ns, a rise of
`mbist_mode` at the edge that ends a BIST run starts no second run, the
register port admits a request for a core-domain address only while the
synchronized core reset is released, so no such request is taken after the
fourth `clk` edge of a core reset, and `mbist_mode` held high through a
core reset starts no BIST run, so the tables keep their words. The RTL,
testbench and model changes are patches in `eco/credit_error`, which `make
eco-sources` applies to a copy, so `rtl/`, `tb/` and `model/` still hold
release 1.3. The layout, sign-off and checks are recorded in
`runs/bist_reset_eco.rst`. Sign-off of the ECO top gives SIGNOFF PASS, and
the release run of a clean checkout of commit `692bdac`
(`runs/release_1_7_1.rst`), on a machine that had no `rumur` until its
first step installed it, passed `make signoff` with 37 of 37 steps, the
kit's extra DRC rules and the stricter antenna deck among them, and
`signoff run --release` on the engine and on the ECO top. Its netlists and
DEFs are byte for byte release 1.7's (`runs/release_1_7.rst`, commit
`576d220`). Release 1.6 is commit `36dc98d`
(`runs/port_admission_eco.rst`, `runs/release_1_6.rst`), release 1.5
commit `21d4605` (`runs/link_repair_eco.rst`) and release 1.4 commit
`f913ac6` (`runs/release_1_4.rst`); their patches and scripts run at those
commits.

| target, release 1.7.1 | specification | measured | run |
|---|---|---|---|
| top: setup and hold at sign-off | +0.567 and +0.05 ns | +0.622 ns, +0.061 ns | `credit_error_eco_15`, sign-off |
| flat setup and hold | +0.562 and +0.04 ns | +0.622 ns, +0.061 ns | `make flat-timing-eco` |
| base layers | `frozen` passes | no cell added, removed, resized or moved; fill, TopMetal1, TopMetal2 and their vias unchanged | sign-off frozen |
| rerouted nets | exactly the nets the patch touches, branches keep their wires | 126 of 126; 39 of 39 branch nets keep every old shape | `make eco-route-checks` |
| new flops' clock | within 0.05 ns of their anchors | 0.021 ns slow, 0.010 ns fast | `make eco-patch` |
| engine pins; one clock reference; `cfg_clk` | 0.10 ns inside; 0.10 / 0.07 ns; 0.10 ns | every pin inside, none missed; 0.019 / 0.008 ns; 0.049 ns | `make clock-report-eco` |
| scan, BIST | release 1.3's lengths, intact; 16 of 16 | scan chains shifted intact; 16 of 16 | `make scan-top-eco`, `bist-netlist-eco` |
| IR at 1.25x, levels added; current density | 2%; 70% | within 2% and 70%: the report passes | `make ir-report-eco` |
| block power, workload | at most 129.5 mW | 129.14 mW | sign-off |
| coverage, mutants | 90%; the bars | 99.72% of lines, 99.64% of branches; 29 of 30, the survivor equivalent under the shortest reset | sign-off on the patched RTL |
| repairs, at the ports | two flits and the flag; 15 ns live cycles; no second BIST run; no core-domain handshake after the fourth edge of a core reset; no BIST run after a core reset with `mbist_mode` held, tables kept | each case passes, and fails on release 1.4, 1.5 or 1.6 | `top:credit_judged`, `reset_release`, `bist`, `core_reset_entry`, `bist_reset`; `make eco-negative-repair`, `eco-negative-entry`, `eco-negative-bist` |
| views against release 1.3's | timing moved by the ECO's figures and no more | every pin and arc in both, largest move 0.038 ns (an input's setup, slow), LEF pins equal | `make views-compare-credit-error` |
| sign-off | SIGNOFF PASS and `--release` PASS | SIGNOFF PASS at all three configurations and `--release` PASS on the engine and the ECO top, clean checkout of `692bdac`; `make signoff` 37 of 37 | `runs/release_1_7_1.rst` |

**Release 1.3** is built from commit `bc9e397`. It is a new base
of both levels, the engine `engine_route_3` and the top `top_route_13`,
laid out anew from the RTL with the same footprint: the outlines, pins and
pin order of both levels are release 1.2's, which the pin step places from
committed pin lists and a check holds pin by pin. `BAR` (0x0010) bits
31:16, the step count that release 1.2 added as an ECO, are now in the
RTL, which is frozen again at commit `763146d` (`doc/plan.rst`, RTL
freeze). Both levels carry spare cells in their base layers for later
metal-only changes (`doc/integration.rst`, Spare cells), and every engine
pin has one budget, which the engine is signed off against and the top is
laid out and checked against (`doc/timing.rst`, Engine port budgets). Each
level's flow ends its fill stage with a scripted timing ECO on the routed
database (`runs/timing_eco.rst`): the engine's pads the hold of the scan
shift into its far spare flops, and the top's strengthens the port
islands' buffers ahead of the engines' core inputs, the scan chains into
the engines and its own slowest paths, all timed at sign-off's extraction
corners, and balances `cfg_clk` against `clk`. A clean checkout ran `make
signoff` and `signoff run --release` passed on the engine and on the top
(`runs/release_1_3.rst`). The first layouts of release 1.3,
`engine_route_3` without the ECO and `top_route_11`, left flat hold and
44 engine pins short of their targets; both are met now.

Earlier releases stay buildable: check the commit out into an empty folder
with the locked limits of its time beside it and run `make signoff` there.
Release 1.3 is commit `bc9e397` (`runs/release_1_3.rst`); its `make
signoff` rebuilds both levels, and release 1.4's rebuilds release 1.3's top
byte for byte before it patches it. Release 1.2 is commit `a67e87b` (`runs/release_1_2.rst`), whose top is the
step count ECO `top_step_count_2` on release 1.1's `top_route_10`, with
the locked testbench and model as they stood before the step count moved
into the RTL. Release 1.1 is commit `341b19d` and release 1.0 commit
`bb235dc` (`runs/release_1_1.rst`, `runs/release_1_0.rst`).

## Targets and results

The table below is release 1.3's, whose engine release 1.7 keeps and whose
top it patches; release 1.7's own figures are in the table above. Every
figure names the run that made it. The figures are those of the
handed-off design, the engine `engine_route_3` and the top `top_route_13`,
each with its timing ECO, from the working build, whose final netlists the
release run (`make signoff` on a clean checkout of commit `bc9e397`,
`runs/release_1_3.rst`) rebuilt byte for byte. Release 1.2's figures are
in `runs/release_1_2.rst`, and both releases side by side in
`runs/release_1_3.rst`.

| target | specification | measured | run |
|---|---|---|---|
| flits per engine per cycle, burst | 1.0 | 1.000 | top testbench `test=workload`, sign-off bench |
| axon events per core per cycle, burst | 4.0 | 4.000 | top testbench `test=workload`, sign-off bench |
| single-entry spike, acceptance to flit out | 9 cycles at most | 8 | engine testbench `test=latency` |
| engine: setup and hold, every mode, slow and fast corners | 0 ns or more; release 1.3: +0.578 and +0.03 ns | +0.714 ns, +0.085 ns | `engine_route_3` with its timing ECO, sign-off |
| top: setup and hold, every mode, slow and fast corners | 0 ns or more; release 1.3: +0.567 and +0.05 ns | +0.656 ns, +0.064 ns | `top_route_13` with its timing ECO, sign-off |
| flat timing across both levels, every mode, both corners | 0 ns or more; release 1.3: +0.562 and +0.04 ns | setup +0.656 ns, hold +0.064 ns | `top_route_13`, `make flat-timing` |
| engine pins against their budgets, every pin of every engine, every mode | 0.10 ns inside at slow; no input before the mean at fast | every pin of 1,408 timed in func and mbist and 1,404 in shift 0.110 ns or more inside (`u_engine3/core_step`; core inputs 0.117 ns); every input 0.012 ns or more after the mean at fast | `top_route_13`, `make clock-report` |
| one clock reference: the top's registers against the block's mean, `clk` and `cfg_clk` | the plan: 0.10 ns slow, 0.07 ns fast | 0.020 ns slow, 0.008 ns fast | `top_route_13`, `make clock-report` |
| `cfg_clk`'s block mean against `clk`'s | the plan: 0.10 ns | 0.050 ns slow, 0.000 ns fast | `top_route_13`, `make clock-report` |
| block latency, `clk` | the hand-off figure in `doc/integration.rst`, within 0.10 ns | 2.243 ns slow, 0.929 ns fast, against 2.24 and 0.94 ns | `top_route_13`, `make flat-timing` |
| engine timing model against flat timing | inside the top's margin | largest error 0.047 ns, every class inside its margin | `top_route_13`, `make engine-model-check` |
| pins, pin order and outline of both levels | release 1.2's | equal, pin by pin | `make engine-pins-final`, `engine-pins-abstract`, `top-pins-final` |
| spare cells | every placed logic cell within 100 um of a cluster | engine 51 clusters, 714 cells with 102 flops, 12,215 um2, farthest logic cell 89.8 um; top 50 clusters (8 of gates only), 684 cells with 84 flops, 10,959 um2, 88.6 um | `runs/spares.rst`, spare check of both final layouts |
| engine outline | 4:3 at 53% | 1,163.04 x 873.18 um core, as frozen | `engine_route_3`, floorplan check |
| top outline | 3:2 | 2,892.00 x 1,927.80 um | `top_route_13`, pin check |
| channel between partitions | 40 um or less | 37.80 um | `top_route_13` |
| keep-out, northeast 100 um square | only TopMetal2 | free of cells, pins and wires | floorplan check, sign-off drc |
| static IR drop, engine, workload | 0.6% | 0.14% (1.71 mV at 29.66 mW) | `engine_route_3` with its timing ECO, sign-off |
| static IR drop, top, workload | 1.0% | 0.21% (2.56 mV at 129.13 mW) | `top_route_13`, sign-off |
| static IR drop, both levels, 1.25 times peak | 2% per rail | engine and top add to 0.45% in the workload, 0.35% in BIST (5.34 and 4.16 mV) | `top_route_13`, `make ir-report` |
| current density, 1.25 times peak | under 70% of the LEF's DC limit | 62.8% at worst (TopVia1, top, workload) | `top_route_13`, `make ir-report` |
| block power, workload | release 1.3: at most 129.5 mW | 129.13 mW | `top_route_13`, sign-off |
| scan chains of the top | within 10% | 8 chains of 1,616 to 1,617 flops, spare flops in them, shifted intact | `top_route_13`, `make scan-top`, `top-check` |
| memory BIST on the final netlists | every memory passes, a fault is named | 16 of 16 pass; a stuck bit in each memory is named in `BISTS` | `top_route_13`, `make bist-netlist` |
| testbench coverage | 90% of lines and branches | top 99.7% and 99.6%, engine 100% and 100% | sign-off coverage |
| mutants caught | the bars of sign-off | 100% at both levels | sign-off mutants |
| sign-off | SIGNOFF PASS and `--release` PASS | SIGNOFF PASS and `--release` PASS on `smc_engine` and `tororo_smc` | release run, `runs/release_1_3.rst` |

The plan estimated 16,000 cells for the engine, 14,000 for the top's own
logic and 78,000 as placed. Synthesis counted far fewer, and the estimate
was corrected to the count, without padding or cutting function
(`doc/plan.rst`, Size). The placed counts of release 1.3 include the spare
cells (714 in the engine, 684 in the top) and the clock buffers that hang
the far spare flops on the tree:

| level | estimate | first synthesis | synthesized now | placed (scan, tree, repair, spares) |
|---|---|---|---|---|
| engine, merge depth 12 | 16,000 | 10,086 | 10,000 | 15,096 |
| top, own logic with the step count | 14,000 | 8,792 | 8,894 | 15,366 |
| as placed, four engines and the top | 78,000 | 49,136 | 48,894 | 75,750 |

The top's cell area is 273,201 um2 and the engine's 286,753 um2, of which
the spares take 10,959 and 12,215 um2. The block draws 129.13 mW in the
workload, 4.7% over release 1.2's 123.32 mW and inside its bound of
129.5 mW; the spare flops and their clock branches and the engines' repair
to a setup margin account for it (`runs/release_1_3.rst`).

In release 1.3 nothing stood in `signoff/pending`. The
memory BIST on the netlists runs without delays and plants stuck read-data
bits only, and the BIST power that the IR report uses comes from the
testbench's RTL run. No metal fill is added and the kit's density rules
are not run. At the top, sign-off runs the kit's main DRC rules; the extra
rules (`make top-extra-drc`) and the stricter antenna deck were not run on
release 1.3 and were run on release 1.4's top (`make eco-extra-drc`,
`eco-strict-antenna`). Equivalence is proved with `scan_en` at 0. The
clock report's figures are read with sign-off's extraction; the flow's
own extraction, which the layout repairs on, reads long nets behind weak
drivers better than sign-off does (it leaves out sign-off's factor of
1.12 on capacitance at the slow corner), so only the top's timing ECO
times the layout at sign-off's corners, and the engine's flow and the
top's earlier stages keep margins for the difference. The runs are listed
in `runs/README.rst`, each with its record.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model that the benches use, and the Murphi protocol models |
| `tb/`, `tests/` | the top-level and engine benches, the merge-depth runs, the scan shift and four-state benches |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | floorplan, pins and their lists, power grid, scan, spare cells, clock tree and routing scripts, hooks of the OpenROAD flow scripts, the timing ECO of each level's fill stage, the functional ECO scripts (register comparison and cone) and the report scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | the sign-off configuration of each level, the specification's locked limits and the pending list |
| `doc/` | the plan (`plan.rst`), the interface, timing, floorplans, integration notes, protocol models and the design review |
| `views/` | the committed LEF and Liberty views and spare inventories of both levels, which sign-off compares with the ones make builds |
| `runs/` | the run table, the records of decisive runs and the recorded sign-off figures |

## Building and testing

The project needs the machine's installed tools: the `signoff` command,
which is the project's sign-off, the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names, OpenROAD and its flow
scripts (`$FLOW_HOME`), Verilator, and the IHP SG13G2 kit (`$PDK_ROOT`).
`make signoff` and `make model`, which run the protocol models, also need
Debian's `rumur` and a C compiler, and the ECO's register comparison needs
`z3`. `make signoff`, `make ci` and `make model` first run
`tools/packages.sh` for the commands they call (`make ci` calls only
`z3`). It installs the missing ones' Debian packages, `rumur`, `gcc` and
`z3`, when it runs as root or may use `sudo` without a password. Otherwise
it names the missing packages, and `make signoff` or `make ci` stops at
once with `0 passed, 1 failed`. A user without those rights installs them first: `apt-get install
rumur gcc z3`.

The test command, which CI runs, is

    make ci

It runs the testbench, coverage and mutant checks of both levels, every
testbench run again with the engine's bound checks and their negative runs,
synthesis, the engine's layout through global placement with the
floorplan, scan and constraint checks, equivalence of the engine's
synthesized and placed netlists with the RTL, and the early sign-off of
both levels, and the ECO's function checks, negative runs and views
comparison. It ends with a line `N passed, N failed`; on release 1.7.1 it
passed 15 of 15 in 10 minutes from a clean clone with an empty HOME.

`make signoff` rebuilds both levels to GDS, writes their hand-off views,
checks both layouts' pins against the pin lists and their spare cells,
runs the whole sign-off of the engine and of the top, and runs the
project's own checks: the engine model check at the slow, typical and fast
corners, the scan shift through every chain and the memory BIST on the
final netlists, the four-state reset check, flat timing, the clock report
of one clock reference and the engine pin budgets, the IR and
current-density report, and the utilization, skew and latency figures.
Steps that do not depend on each other run side by side. It runs outside CI
and took 77 minutes in the release run (`runs/release_1_7_1.rst`).
`make top-extra-drc` runs the kit's extra DRC rules on the final top,
which takes about 20 minutes. `make handoff` builds the hand-off views
alone (`doc/integration.rst`, Views), `make doc-pictures` draws the
pictures of both routed levels, and `make model` runs the protocol models
(outside CI).

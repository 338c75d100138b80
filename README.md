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

The picture is the routed top of run `top_route_10` with the engines drawn
as blocks (`make doc-pictures`); `doc/engine_floorplan.rst` shows the
routed engine. The step count ECO of release 1.2 changed only cells and
wires of the top's own logic in the spine between the engines, which
`runs/top_step_count_2.rst` shows (`make eco-picture`).

**Status.** Release 1.2 is built from commit `a67e87b`. It adds one
function for software: `BAR` (0x0010) bits 31:16 now hold `steps`, the
number of step tokens since the core reset, modulo 65,536
(`doc/interface.rst`, Registers). The change was made as a functional ECO
on the routed top of release 1.1: the RTL, testbench and model changes are
patches in `eco/step_count`, applied to a copy under `build/`, and a
scripted stage edits the routed database of `top_route_10` into the layout
`top_step_count_2` (`doc/plan.rst`, Release 1.2). The handed-off top is
that layout, with its views in `views/top_step_count`; the engine and its
views are unchanged. A clean checkout of
that commit ran `make signoff`: 25 passed and 0 failed in 99 minutes, with
SIGNOFF PASS for the engine (`engine_route_2`), for release 1.1's top
(`top_route_10`) and for the ECO's top (`top_step_count_2`), and every
project check passing on both tops. `signoff run --release` then passed on
the engine and on the ECO's configuration (`runs/release_1_2.rst`).
Nothing stands in `signoff/pending`.

Release 1.1 (commit `341b19d`) and release 1.0 (commit `bb235dc`) stay
buildable: check the commit out into an empty folder and run
`make signoff` there (`runs/release_1_1.rst`, `runs/release_1_0.rst`).
Release 1.1 gave the block one clock reference, which brought the top's
hold buffers from 2,467 to 320 and moved `cfg_clk` 0.24 ns earlier, an
interface change stated in `doc/integration.rst`. Its top `top_route_10`
is frozen, and release 1.1's configuration `tororo_smc` still judges it in
every `make signoff`. The RTL is frozen at commit `f5d7312`
(`doc/plan.rst`, RTL freeze); release 1.2's RTL change lives only in its
patch.

## Targets and results

Every figure names the run that made it. The figures are those of the
handed-off design, the engine `engine_route_2` and the ECO's top
`top_step_count_2`, from the release run (`make signoff` on a clean
checkout of commit `a67e87b`), whose final netlists equal the working
build's byte for byte and whose sign-off figures equal those recorded in
`runs/signoff.csv`. Release 1.1's figures on
`top_route_10` are in `runs/release_1_1.rst`, and both releases side by
side in `runs/release_1_2.rst`.

| target | specification | measured | run |
|---|---|---|---|
| flits per engine per cycle, burst | 1.0 | 1.000 | top testbench `test=workload`, sign-off bench |
| axon events per core per cycle, burst | 4.0 | 4.000 | top testbench `test=workload`, sign-off bench |
| single-entry spike, acceptance to flit out | 9 cycles at most | 8 | engine testbench `test=latency` |
| engine: setup and hold, every mode, slow and fast corners | 0 ns or more | +0.628 ns, +0.038 ns | `engine_route_2`, sign-off |
| top: setup and hold, every mode, slow and fast corners | 0 ns or more | +0.617 ns, +0.102 ns | `top_step_count_2`, sign-off |
| flat timing across both levels, every mode, both corners | 0 ns or more | setup +0.612 ns, hold +0.045 ns | `top_step_count_2`, `make flat-timing-eco` |
| one clock reference: the top's registers against the block's mean, `clk` and `cfg_clk` | the plan: 0.10 ns slow, 0.07 ns fast | 0.047 ns slow, 0.022 ns fast | `top_step_count_2`, `make clock-report-eco` |
| `cfg_clk`'s block mean against `clk`'s | the plan: 0.10 ns | 0.035 ns slow, 0.008 ns fast | `top_step_count_2`, `make clock-report-eco` |
| block latency, `clk` | the plan: within 0.10 ns of release 1.0's 2.270 and 0.947 ns | 2.245 ns slow, 0.939 ns fast | `top_step_count_2`, `make flat-timing-eco` |
| engine timing model against flat timing | inside the top's margin | largest error 0.038 ns against 0.085 ns (fast) | `top_step_count_2`, `make engine-model-check-eco` |
| engine outline | 4:3 at 53% | 1,163.04 x 873.18 um core, 53.3% at placement, 54.7% routed | `engine_route_2`, floorplan check and sign-off |
| top outline | 3:2 | 2,892.00 x 1,927.80 um | `top_route_10`, kept by `top_step_count_2` |
| channel between partitions | 40 um or less | 37.80 um | `top_route_10`, kept by `top_step_count_2` |
| keep-out, northeast 100 um square | only TopMetal2 | free of cells, pins and wires | floorplan check, sign-off drc |
| static IR drop, engine, workload | 0.6% | 0.16% (1.94 mV at 28.6 mW) | `engine_route_2`, sign-off |
| static IR drop, top, workload | 1.0% | 0.20% (2.46 mV at 123.3 mW) | `top_step_count_2`, sign-off |
| static IR drop, both levels, 1.25 times peak | 2% per rail | engine and top add to 0.46% in the workload, 0.34% in BIST (5.49 and 4.08 mV) | `top_step_count_2`, `make ir-report-eco` |
| current density, 1.25 times peak | under 70% of the LEF's DC limit | 60.2% at worst (TopVia1, top, workload) | `top_step_count_2`, `make ir-report-eco` |
| scan chains of the top | within 10% | 8 chains of 1,552 to 1,569 flops, shifted intact | `top_step_count_2`, `make scan-top-eco` |
| memory BIST on the final netlists | every memory passes, a fault is named | 16 of 16 pass; a stuck bit in each memory is named in `BISTS` | `top_step_count_2`, `make bist-netlist-eco` |
| testbench coverage | 90% of lines and branches | top with the step count 99.7% and 99.6%, engine 100% and 100% | sign-off coverage |
| mutants caught | the bars of sign-off | 100% at both levels, control logic included | sign-off mutants |
| sign-off | SIGNOFF PASS | SIGNOFF PASS for the engine, release 1.1's top and the ECO's top, and `--release` passed on the engine and the ECO | release run, `runs/release_1_2.rst` |

The ECO had goals of its own against release 1.1, which its sign-off
configuration holds as bounds:

| goal of the ECO | release 1.1 (`top_route_10`) | bound | release 1.2 (`top_step_count_2`) |
|---|---|---|---|
| release cells moved | none | 0 | 0 |
| release cells removed | none | only the old cone's gates, each named under `except` | 101: 82 gates and 19 repair buffers of the old `hub_rdata[31:16]` cone |
| cells added | none | twice the synthesized difference of 118, 236 | 200 (172 of the cones, 2 clock leaf buffers, 26 of the repair) |
| ports, pins, pin order, outline, supply wires | as released | unchanged | unchanged (sign-off `frozen`; the grid's digest is release 1.1's) |
| setup slack, sign-off and flat | +0.644, +0.634 ns | +0.594, +0.584 ns | +0.617, +0.612 ns |
| hold slack, sign-off and flat | +0.089, +0.045 ns | +0.05, +0.045 ns | +0.102, +0.045 ns |
| new registers' clock against `parity`'s | none | 0.05 ns | 0.022 ns slow, 0.011 ns fast |

The plan estimated 16,000 cells for the engine, 14,000 for the top's own
logic and 78,000 as placed. Synthesis counted far fewer, and the estimate
was corrected to the count, without padding or cutting function
(`doc/plan.rst`, Size):

| level | estimate | first synthesis | synthesized now | placed (scan, tree, repair) |
|---|---|---|---|---|
| engine, merge depth 12 | 16,000 | 10,086 | 10,040 | 13,834 |
| top, own logic | 14,000 | 8,792 | 8,776 (8,894 with the step count) | 14,229 (14,328 after the ECO) |
| as placed, four engines and the top | 78,000 | 49,136 | 48,936 (49,054 with the step count) | 69,565 (69,664 after the ECO) |

The top's placed count includes 320 hold buffers, 207 of them on input
ports. Release 1.0 had 2,467, most of them padding the inputs for the gap
between the top's and the block's clock references (`runs/clock_baseline.rst`).
The top's cell area fell from 279,468 to 250,538 um2, and the block's power
in the workload from 123.33 to 123.19 mW (`runs/top_route_10.rst`). The
step count ECO added 200 cells and removed 101, so the top's cell area is
252,267 um2 and the block's power 123.32 mW in `top_step_count_2`.

What stays open: fifteen groups of engine crossbar inputs reach the
engines after the engine's own 2.0 ns input budget (up to 4.59 ns,
`csr_addr`), and the engines' `tx_valid` takes 3.34 ns outside against its
3.0 ns, so the engine's sign-off does not stand for those pins; the flat
paths through them pass (`runs/top_route_10.rst`). The memory BIST on the
netlists runs without delays and plants stuck read-data bits only, and the
BIST power that the IR report uses comes from the testbench's RTL run.
No metal fill is added and the kit's density rules are not run. At the
top, sign-off runs the kit's main DRC rules; the extra rules ran once on
the final top (`make top-extra-drc`, passed) and are not part of
`make signoff`. On the ECO's top the extra rules and a stricter antenna
deck each ran once by hand (passed, 0 markers; `runs/release_1_2.rst`).
Equivalence is proved with `scan_en` at 0.

Open in the step count ECO: the plan asked for 0.10 ns of hold margin on
every end, but the ECO applies it only to the ends that new cells reach
and keeps the release's 0.05 ns on the others, because padding the 215
release ends under 0.10 ns took 155 buffers, past the bound on added cells
(`runs/top_step_count_1.rst`). The new registers hang on two new leaf
buffers inside the top's own trunk, not on existing leaves with room,
because loads added to those leaves cost 0.2 ns of sign-off setup
(`doc/design_review.rst`, DR-39 and DR-41). Flat hold is +0.045 ns, at its
bound to the picosecond. The patched testbench was run on the ECO's
netlist only by sign-off's gate-level runs. The names of the ECO's copied
gates follow the patched copy's synthesis and change whenever it changes.
The runs are listed in `runs/README.rst`, each with its record.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model that the benches use, and the Murphi protocol models |
| `tb/`, `tests/` | the top-level and engine benches, the merge-depth runs, the scan shift and four-state benches |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts, hooks of the OpenROAD flow scripts, the ECO's scripts and the report scripts |
| `eco/` | the step count ECO's patches of the RTL, testbench and model, which make applies to a copy under `build/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | the sign-off configuration of each level, the specification's locked limits and the pending list |
| `doc/` | the plan (`plan.rst`), the interface, timing, floorplans, integration notes, protocol models and the design review |
| `views/` | the committed LEF and Liberty views of the engine, of release 1.1's top and of the ECO's top, which sign-off compares with the ones make builds |
| `runs/` | the run table, the records of decisive runs and the recorded sign-off figures |

## Building and testing

The project needs the machine's installed tools: the `signoff` command,
which is the project's sign-off, the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names, OpenROAD and its flow
scripts (`$FLOW_HOME`), Verilator, and the IHP SG13G2 kit (`$PDK_ROOT`).
`make model` also needs Debian's `rumur`.

The test command, which CI runs, is

    make ci

It runs the testbench, coverage and mutant checks of both levels, every
testbench run again with the engine's bound checks and their negative runs,
synthesis, the engine's layout through global placement with the
floorplan, scan and constraint checks, equivalence of the engine's
synthesized and placed netlists with the RTL, and the early sign-off of
both levels. It also applies the step count's patches (`make eco-sources`)
and runs the function checks of the ECO's configuration on the patched
copy. It ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels of release 1.1 to GDS, then the step
count ECO on release 1.1's top, writes the hand-off views of all three
layouts, runs the whole sign-off of the engine, of release 1.1's top and of
the ECO's top, and runs the project's own checks on both tops: the engine
model check at the slow, typical and fast corners, the scan shift through
every chain and the memory BIST on the final netlists, the four-state reset
check, flat timing, the clock report of one clock reference, the IR and
current-density report, and the utilization, skew and latency figures.
Steps that do not depend on each other run side by side. It runs outside CI
and took 99 minutes in the release run (`runs/release_1_2.rst`).
`make top-extra-drc` runs the kit's extra DRC rules on the final top,
which takes about 20 minutes. `make handoff` builds the hand-off views
alone (`doc/integration.rst`, Views), `make doc-pictures` draws the
pictures of both routed levels, and `make model` runs the protocol models
(outside CI).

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
routed engine.

**Status.** Release 1.1 is built from commit `341b19d`. It gives the
block one clock reference: the top's own registers are now clocked with
the engines', so the top's sign-off and the whole block count their port
budgets from the same mean arrival, and the 2,467 hold buffers that padded
the top's inputs for the old gap are down to 320 (`doc/timing.rst`, Port
budgets across the levels). The register port's clock `cfg_clk` moved 0.24
ns earlier with the top's registers, an interface change stated in
`doc/integration.rst`. A clean checkout of that commit ran `make signoff`:
both levels rebuilt to GDS with their hand-off views, the whole sign-off
ended SIGNOFF PASS for the engine (`engine_route_2`) and for the top
(`top_route_10`), and every project check passed. `signoff run --release`
then passed on each level (`runs/release_1_1.rst`). Nothing stands in
`signoff/pending`. The RTL is frozen at commit `f5d7312` (`doc/plan.rst`,
RTL freeze).

Release 1.0 stays buildable from commit `bb235dc`: check that commit out
into an empty folder and run `make signoff` there (`runs/release_1_0.rst`).
Run so beside the release 1.1 run, it again passed with the same final
netlists (`runs/release_1_1.rst`, Release 1.0 from its commit).

## Targets and results

Every figure names the run that made it. The figures are those of the
release run (`make signoff` on a clean checkout of commit `341b19d`),
which rebuilt the layouts `engine_route_2` and `top_route_10` with the
same final netlists, byte for byte, and whose sign-off figures equal
those recorded in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| flits per engine per cycle, burst | 1.0 | 1.000 | top testbench `test=workload`, sign-off bench |
| axon events per core per cycle, burst | 4.0 | 4.000 | top testbench `test=workload`, sign-off bench |
| single-entry spike, acceptance to flit out | 9 cycles at most | 8 | engine testbench `test=latency` |
| engine: setup and hold, every mode, slow and fast corners | 0 ns or more | +0.628 ns, +0.038 ns | `engine_route_2`, sign-off |
| top: setup and hold, every mode, slow and fast corners | 0 ns or more | +0.644 ns, +0.089 ns | `top_route_10`, sign-off |
| flat timing across both levels, every mode, both corners | 0 ns or more | setup +0.634 ns, hold +0.045 ns | `top_route_10`, `make flat-timing` |
| one clock reference: the top's registers against the block's mean, `clk` and `cfg_clk` | the plan: 0.10 ns slow, 0.07 ns fast | 0.040 ns slow, 0.018 ns fast | `top_route_10`, `make clock-report` |
| `cfg_clk`'s block mean against `clk`'s | the plan: 0.10 ns | 0.032 ns slow, 0.007 ns fast | `top_route_10`, `make clock-report` |
| block latency, `clk` | the plan: within 0.10 ns of release 1.0's 2.270 and 0.947 ns | 2.244 ns slow, 0.938 ns fast | `top_route_10`, `make flat-timing` |
| engine timing model against flat timing | inside the top's margin | largest error 0.039 ns against 0.078 ns (fast); 0.038 against 0.160 ns at typical | `top_route_10`, `make engine-model-check` |
| engine outline | 4:3 at 53% | 1,163.04 x 873.18 um core, 53.3% at placement, 54.7% routed | `engine_route_2`, floorplan check and sign-off |
| top outline | 3:2 | 2,892.00 x 1,927.80 um | `top_route_10` |
| channel between partitions | 40 um or less | 37.80 um | `top_route_10` |
| keep-out, northeast 100 um square | only TopMetal2 | free of cells, pins and wires | floorplan check, sign-off drc |
| static IR drop, engine, workload | 0.6% | 0.16% (1.94 mV at 28.6 mW) | `engine_route_2`, sign-off |
| static IR drop, top, workload | 1.0% | 0.20% (2.45 mV at 123.2 mW) | `top_route_10`, sign-off |
| static IR drop, both levels, 1.25 times peak | 2% per rail | engine and top add to 0.46% in the workload, 0.34% in BIST (5.49 and 4.08 mV) | `make ir-report`, `runs/ir_report.rst` |
| current density, 1.25 times peak | under 70% of the LEF's DC limit | 60.2% at worst (TopVia1, top, workload); 55.0% in BIST | `make ir-report` |
| scan chains of the top | within 10% | 8 chains of 1,552 to 1,555 flops, shifted intact | `make scan-top` on the final netlists |
| memory BIST on the final netlists | every memory passes, a fault is named | 16 of 16 pass; a stuck bit in each memory is named in `BISTS` | `make bist-netlist` |
| testbench coverage | 90% of lines and branches | top 99.7% and 99.6%, engine 100% and 100% | sign-off coverage |
| mutants caught | the bars of sign-off | 100% at both levels, control logic included | sign-off mutants |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at both levels, and `--release` passed on each | release run, `runs/release_1_1.rst` |

The plan estimated 16,000 cells for the engine, 14,000 for the top's own
logic and 78,000 as placed. Synthesis counted far fewer, and the estimate
was corrected to the count, without padding or cutting function
(`doc/plan.rst`, Size):

| level | estimate | first synthesis | synthesized now | placed (scan, tree, repair) |
|---|---|---|---|---|
| engine, merge depth 12 | 16,000 | 10,086 | 10,040 | 13,834 |
| top, own logic | 14,000 | 8,792 | 8,776 | 14,229 |
| as placed, four engines and the top | 78,000 | 49,136 | 48,936 | 69,565 |

The top's placed count includes 320 hold buffers, 207 of them on input
ports. Release 1.0 had 2,467, most of them padding the inputs for the gap
between the top's and the block's clock references (`runs/clock_baseline.rst`).
The top's cell area fell from 279,468 to 250,538 um2, and the block's power
in the workload from 123.33 to 123.19 mW (`runs/top_route_10.rst`).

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
`make signoff`. Equivalence is proved with `scan_en` at 0.
The runs are listed in `runs/README.rst`, each with its record.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model that the benches use, and the Murphi protocol models |
| `tb/`, `tests/` | the top-level and engine benches, the merge-depth runs, the scan shift and four-state benches |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts, hooks of the OpenROAD flow scripts, and the report scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | the sign-off configuration of each level, the specification's locked limits and the pending list |
| `doc/` | the plan (`plan.rst`), the interface, timing, floorplans, integration notes, protocol models and the design review |
| `views/` | the committed LEF and Liberty views of both levels, which sign-off compares with the ones `make handoff` builds |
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
both levels. It ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels to GDS, writes the hand-off views, runs
the whole sign-off of the engine and then of the top, and runs the
project's own checks: the engine model check at the slow, typical and
fast corners, the scan shift through every chain and the memory BIST on the
final netlists, the four-state reset check, flat timing, the clock report
of one clock reference, the IR and current-density report, and the
utilization, skew and latency figures. It runs outside CI and took
112 minutes in the release run (`runs/release_1_1.rst`).
`make top-extra-drc` runs the kit's extra DRC rules on the final top,
which takes about 20 minutes. `make handoff` builds the hand-off views
alone (`doc/integration.rst`, Views), `make doc-pictures` draws the
pictures of both routed levels, and `make model` runs the protocol models
(outside CI).

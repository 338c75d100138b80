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

![Placed top level: four engines in the corners, the crossbar spine, supply bars](doc/images/tororo_smc_place.png)

The picture is the top after placement (run `top_place_4`), drawn by
`make doc-picture`.

**Status.** Both levels are routed to GDS. The engine partition is signed
off (SIGNOFF PASS, run `engine_route_2`). The top is **not signed off**: its
misses stand in `signoff/pending`, and the project's own flat-timing and IR
reports still find small misses (below). The RTL is frozen at commit
`f5d7312` (`doc/plan.rst`, RTL freeze).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| flits per engine per cycle, burst | 1.0 | 1.000 | top bench `test=workload` |
| axon events per core per cycle, burst | 4.0 | 4.000 | top bench `test=workload` |
| single-entry spike, acceptance to flit out | 9 cycles at most | 8 | engine bench `test=latency` |
| engine, setup and hold, every mode, slow and fast corners | 0 ns or more | +0.628 ns, +0.038 ns | `engine_route_2`, sign-off |
| top, setup and hold, every mode, slow and fast corners | 0 ns or more | +0.298 ns, +0.013 ns | `top_route_4`, sign-off |
| flat timing across both levels | 0 ns or more | setup +0.363 ns; hold -0.047 ns (func), -0.159 ns (shift): missed | `make flat-timing`, `runs/flat_timing.rst` |
| engine outline | 4:3 at 53% | 1,163.04 x 873.18 um core at 52.9% | `engine_route_2` |
| top outline | 3:2 | 2,892.00 x 1,927.80 um | `top_route_4` |
| channel between partitions | 40 um or less | 37.80 um | `top_route_4` |
| keep-out, northeast 100 um square | free of all but TopMetal2 | floorplan check passes | `top_route_4` |
| static IR drop, engine share | 0.6% | sign-off 0.19%; own report 0.77% on VSS: missed by the own report | `engine_route_2`, `make ir-report` |
| static IR drop, top share | 1.0% | own report 1.03% (func), 1.28% (BIST) on VSS: missed | `make ir-report`, `runs/ir_report.rst` |
| current density | under 70% of the LEF DC limit at 1.25 times peak power | under 20% on every layer | `make ir-report` |
| scan chains of the top | within 10% | 1,552 to 1,555 flops | `make scan-top`, `runs/scan_and_xcheck.rst` |
| engine cells | ceiling 32,000 | 10,040 | sign-off `size` |
| top cells of its own | ceiling 28,000 | 8,792 | `runs/synthesis.rst` |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS | `engine_route_2` |
| top sign-off | SIGNOFF PASS | FAIL: 27 checks pass; lvs and levels ran before the engine's report existed (both pass when run after it); DRC markers only inside the kit's SRAMs (tool row) | `top_route_4` |

The own IR report and sign-off's `ir` check disagree on the same layouts
(0.77% against 0.19% in the engine); the cause is not found yet and both
figures are given. The runs are listed in `runs/README.rst`, each with its
record.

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
| `doc/` | the plan (`plan.rst`), the interface, timing, floorplans, protocol models and the design review |
| `runs/` | the run table, the records of decisive runs and the recorded sign-off figures |

## Building and testing

The project needs the machine's installed tools: the `signoff` command,
which is the project's sign-off, the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names, OpenROAD and its flow
scripts (`$FLOW_HOME`), Verilator, and the IHP SG13G2 kit (`$PDK_ROOT`).
`make model` also needs Debian's `rumur`.

The test command, which CI runs, is

    make ci

It runs the bench, coverage and mutant checks of both levels, synthesis,
the engine's layout through global placement with the floorplan, scan and
constraint checks, equivalence of the engine's synthesized and placed
netlists with the RTL, and the early sign-off of both levels. It ends with a
line `N passed, N failed`.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off of each
and the project's own checks (scan shift through every chain, the four-state
reset check, flat timing, the IR and current-density report, and the
utilization, skew and latency figures). It runs outside CI and takes about
two hours. `make model` runs the protocol models (outside CI).

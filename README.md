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

The design is **not signed off**. It has been placed at both levels; the
clock trees, routing, GDS and the whole sign-off run are still to come, and
the items that the sign-off command does not pass yet are not listed in
`signoff/pending` until a whole run has been made.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| flits per engine per cycle, burst | 1.0 | 1.000 | top bench `test=workload` |
| axon events per core per cycle, burst | 4.0 | 4.000 | top bench `test=workload` |
| single-entry spike, acceptance to flit out | 9 cycles at most | 8 | engine bench `test=latency` |
| core clock, slow corner, at placement | WNS no worse than -0.375 ns at this stage | engine -0.203 ns; top +0.158 ns (-0.315 ns after global routing) | `engine_place_2`, `top_place_4` |
| engine outline | 4:3 at 53% | 1,163.04 x 873.18 um core at 52.9% | `engine_place_2` |
| top outline | 3:2 | 2,892.00 x 1,927.80 um | `top_place_4` |
| channel between partitions | 40 um or less | 37.80 um | `top_place_4` |
| keep-out, northeast 100 um square | free of all but TopMetal2 | floorplan check passes | `top_place_4` |
| engine cells | ceiling 32,000 | 10,086 | `runs/synthesis.rst` |
| top cells of its own | ceiling 28,000 | 8,792 | `runs/synthesis.rst` |
| static IR drop, engine share | 0.6% | estimate only, see `doc/engine_floorplan.rst` | none measured |
| static IR drop, top share | 1.0% (12 mV) | estimate 22.9 mV VDD, 25.8 mV VSS at 32 mW per engine: missed | `top_place_4` estimate |
| current density | under 70% of the LEF DC limit | estimate: one TopVia1 row at 97% of the limit: missed | `top_place_4` estimate |
| sign-off | SIGNOFF PASS at both levels | not run as a whole yet | |

The runs are listed in `runs/README.rst`, each with its record.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model that the benches use, and the Murphi protocol models |
| `tb/`, `tests/` | the top-level and engine benches, and the merge-depth runs |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | floorplan, pins, power grid, scan and placement scripts, hooks of the OpenROAD flow scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | the sign-off configuration of each level and the specification's locked limits |
| `doc/` | the plan (`plan.rst`), the interface, timing, floorplans, protocol models and the design review |
| `runs/` | the run table and the records of decisive runs |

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

Other targets: `make synth-engine synth-top`, `make engine-place
engine-abstract`, `make top-place top-check`, `make model` (outside CI).

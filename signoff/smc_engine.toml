include = "signoff/smc_engine.limits.toml"
design = "designs/smc_engine.json"

[files]
synth = "build/synth/smc_engine/smc_engine.v"
def = "build/engine/final/smc_engine.def"
gds = "build/engine/final/smc_engine.gds"


# Goals of release 1.3: release 1.2's sign-off slack less 0.05 ns for setup
# and the plan's hold bound
[[goal]]
figure = "setup_slack_ns"
min = 0.578

[[goal]]
figure = "hold_slack_ns"
min = 0.03

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Power from the sustained burst, the engine's part of the specification's
# heaviest load: one flit out and four events in every cycle.
[power]
workload = "test=burst"
from_ns = "burst_window_start_ns"
to_ns = "burst_window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/smc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smc_engine.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/smc_engine.mbist.sdc"]

# Port budgets of the engine, as the table constraints/smc_engine.budgets.tcl
# gives them (doc/timing.rst, Engine port budgets). Core ports take the
# top's 3.0 ns plus the port island's buffers and route from the die edge. The reset and the crossbar's
# point-to-point inputs keep 2.0 ns; the register port, barrier step, BIST
# and source inputs, which fan out from the spine to all four engines, take
# 3.0 ns. tx_valid feeds the crossbar's clock gate enables, which capture it
# early by their gated branch's depth, so it takes 3.6 ns.
[[timing.port]]
name = ["core_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["rst_n", "rx_*", "tx_ready", "tx_flit*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["tx_valid"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["csr_*", "bar_*", "bist_*", "src_core*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.75]
output_ns = [0.0, 4.75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 21.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Implementation
# The flops become scan flops and are stitched into four chains after
# synthesis. scan_out is tied low in the RTL and driven by the chains in the
# layout, and scan_in is read only there.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching happen on the placed database"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a chain passes from one clock net to another"

# The expansion queue uses only the mask and the window of a received flit.
# The crossbar delivers only flits whose destination is this engine's core,
# and the engine reads no other header field.
[[allow]]
what = "unread_input"
names = [
    "rx_flit[64]", "rx_flit[65]", "rx_flit[66]", "rx_flit[67]", "rx_flit[74]", "rx_flit[75]",
    "rx_flit[76]", "rx_flit[77]", "rx_flit[78]", "rx_flit[79]", "rx_flit[80]", "rx_flit[81]",
    "rx_flit[82]", "rx_flit[83]", "rx_flit[84]", "rx_flit[85]", "rx_flit[86]", "rx_flit[87]",
    "rx_flit[88]", "rx_flit[89]", "rx_flit[90]", "rx_flit[91]", "rx_flit[92]", "rx_flit[93]",
    "rx_flit[94]", "rx_flit[95]"
]
reason = "flit header fields that the expansion queue does not use (destination, source, neuron, sequence, parity)"

# Hand-off views
# The committed abstract and timing models must equal the ones that make
# handoff-engine writes from this layout, which are the top's own views of
# the engine with the project's first line.
[[rebuilt]]
committed = "views/engine/smc_engine.lef"
built = "build/handoff/engine/smc_engine.lef"

[[rebuilt]]
committed = "views/engine/smc_engine_*.lib"
built = "build/handoff/engine/smc_engine_*.lib"

# The spare cell inventory that make engine-final writes from this layout
[[rebuilt]]
committed = "views/engine/smc_engine_spares.tsv"
built = "build/engine/final/smc_engine_spares.tsv"

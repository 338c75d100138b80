include = "signoff/tororo_smc_step_count.limits.toml"
design = "designs/tororo_smc_step_count.json"

# The decks read the whole merged GDS with its four engines and sixteen
# SRAMs, so every tool gets twice its usual time.
patience = 2

# The step count ECO: the patched RTL, resynthesized, and the layout that the
# ECO script made from the routed top of release 1.1
[files]
synth = "build/eco/step_count/synth/tororo_smc.v"
def = "build/eco/step_count/final/tororo_smc.def"
gds = "build/eco/step_count/final/tororo_smc.gds"

# The ECO keeps the release's ports, pins and their order, outline and
# placement. It removes only the old read data cone of BAR's upper half.
[frozen]
start = "build/top/final/tororo_smc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The ECO script's list of release cells that the new cone left without
# loads (build/eco/step_count/final/removed_cells.txt): first the
# synthesized gates of the old hub_rdata[31:16] read data, then the repair
# buffers that the release's layout had put on those nets.
except = [
    "_11707_", "_11708_", "_11709_", "_11710_", "_11711_", "_11712_",
    "_11713_", "_11715_", "_11717_", "_11718_", "_11719_", "_11720_",
    "_11722_", "_11723_", "_11724_", "_11725_", "_11726_", "_11728_",
    "_11729_", "_11730_", "_11731_", "_11732_", "_11734_", "_11735_",
    "_11736_", "_11737_", "_11738_", "_11740_", "_11741_", "_11742_",
    "_11743_", "_11744_", "_11746_", "_11747_", "_11748_", "_11749_",
    "_11750_", "_11752_", "_11753_", "_11754_", "_11755_", "_11756_",
    "_11758_", "_11759_", "_11760_", "_11761_", "_11762_", "_11764_",
    "_11765_", "_11766_", "_11767_", "_11768_", "_11770_", "_11771_",
    "_11772_", "_11773_", "_11774_", "_11776_", "_11778_", "_11779_",
    "_11780_", "_11781_", "_11783_", "_11784_", "_11785_", "_11786_",
    "_11787_", "_11789_", "_11790_", "_11791_", "_11792_", "_11793_",
    "_11795_", "_11796_", "_11797_", "_11798_", "_11799_", "_11801_",
    "_11802_", "_11803_", "_11804_", "_11805_",
    "load_slew5543", "load_slew5544", "load_slew5545", "load_slew5546",
    "load_slew5547", "load_slew5551", "load_slew5552", "rebuffer4283",
    "rebuffer4831", "rebuffer5504", "rebuffer5636", "rebuffer5642",
    "rebuffer5643", "rebuffer5644", "rebuffer5647", "rebuffer5648",
    "rebuffer5649", "rebuffer5650", "rebuffer5651",
]
reason = "gates and repair buffers of the old hub_rdata[31:16] read data cone, which the new cone leaves without loads"

# Goals of the ECO, against release 1.1's figures
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 236

[[goal]]
figure = "setup_slack_ns"
min = 0.594

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "smc_engine"
lef = "build/engine/abstract/smc_engine.lef"
gds = "build/engine/final/smc_engine.gds"
lib = { slow = "build/engine/abstract/smc_engine_slow.lib", typical = "build/engine/abstract/smc_engine_typ.lib", fast = "build/engine/abstract/smc_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tororo_smc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tororo_smc.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tororo_smc.mbist.sdc"]

# Scan flops replace the plain ones after the floorplan, and the chains are
# stitched by location after placement, which rewires the scan outputs.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made in the layout, after synthesis"

# Lockup latches where a chain leaves an engine or changes clock branch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches of the scan chains, RESET_B tied high"

# Both resets are asynchronous at the pins and enter two-stage
# synchronizers. In shift the synchronizers are bypassed and the resets are
# ordinary inputs on the shift clock.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func", "mbist"]
reason = "core reset, synchronized on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.first_stage", "u_divider_reset.first_stage"]
modes = ["func", "mbist"]
reason = "configuration reset, synchronized on cfg_clk for the register port and on clk for the divider"

# The chip's TopMetal2 lands on the ten taps: the quarter points of the
# north bars and the thirds of the south bars.
[power]
sources.VDD = [["TopMetal1", 723.0, 1884.24], ["TopMetal1", 1446.0, 1884.24], ["TopMetal1", 2169.0, 1884.24], ["TopMetal1", 964.0, 43.56], ["TopMetal1", 1928.0, 43.56]]
sources.VSS = [["TopMetal1", 723.0, 1911.24], ["TopMetal1", 1446.0, 1911.24], ["TopMetal1", 2169.0, 1911.24], ["TopMetal1", 964.0, 16.56], ["TopMetal1", 1928.0, 16.56]]

# The kit's extra rules run on one core each over the whole merged GDS, and
# took over half an hour on one engine alone. The engine's own run checks
# them inside the engine, and a release of over 10,000 cells leaves them
# out, so the top runs the main rules only.
[decks]
extra_rules = false

# Hand-off views
# The committed abstract and timing models must equal the ones that make
# handoff-eco writes from the ECO's layout.
[[rebuilt]]
committed = "views/top_step_count/tororo_smc.lef"
built = "build/handoff/top_step_count/tororo_smc.lef"

[[rebuilt]]
committed = "views/top_step_count/tororo_smc_*.lib"
built = "build/handoff/top_step_count/tororo_smc_*.lib"

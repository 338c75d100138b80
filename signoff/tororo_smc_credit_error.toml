include = "signoff/tororo_smc_credit_error.limits.toml"
design = "designs/tororo_smc_credit_error.json"

# The decks read the whole merged GDS with its four engines and sixteen
# SRAMs, so every tool gets twice its usual time.
patience = 2

# The credit error ECO: the patched RTL, resynthesized, and the layout that
# the ECO made from the routed top of release 1.3 with spare cells and new
# metal alone
[files]
synth = "build/eco/credit_error/synth/tororo_smc.v"
def = "build/eco/credit_error/final/tororo_smc.def"
gds = "build/eco/credit_error/final/tororo_smc.gds"

[frozen]
start = "build/top/final/tororo_smc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: the patch rewires spare cells on Metal1 to Metal5, and the grid's straps and taps on the top metals stay as release 1.3 has them"

# Goals of release 1.4: release 1.3's setup goal, the plan's hold bound and
# release 1.3's power goal
[[goal]]
figure = "setup_slack_ns"
min = 0.567

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[goal]]
figure = "power_mw"
max = 129.5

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
to = ["u_divider_reset.first_stage"]
modes = ["func", "mbist"]
reason = "configuration reset, synchronized on clk; the register port's stages on cfg_clk take the synchronized reset"

# The chip's TopMetal2 lands on the ten taps: the quarter points of the
# north bars and the thirds of the south bars.
[power]
sources.VDD = [["TopMetal1", 723.0, 1884.24], ["TopMetal1", 1446.0, 1884.24], ["TopMetal1", 2169.0, 1884.24], ["TopMetal1", 964.0, 43.56], ["TopMetal1", 1928.0, 43.56]]
sources.VSS = [["TopMetal1", 723.0, 1911.24], ["TopMetal1", 1446.0, 1911.24], ["TopMetal1", 2169.0, 1911.24], ["TopMetal1", 964.0, 16.56], ["TopMetal1", 1928.0, 16.56]]

# The kit's extra rules run on one core each over the whole merged GDS, and
# took over half an hour on one engine alone. The engine's own run checks
# them inside the engine, and a release of over 10,000 cells leaves them
# out, so the top runs the main rules only. make eco-extra-drc runs them on
# a copy.
[decks]
extra_rules = false

# Hand-off views
# The committed abstract and timing models must equal the ones written from
# the ECO's layout.
[[rebuilt]]
committed = "views/top_credit_error/tororo_smc.lef"
built = "build/handoff/top_credit_error/tororo_smc.lef"

[[rebuilt]]
committed = "views/top_credit_error/tororo_smc_*.lib"
built = "build/handoff/top_credit_error/tororo_smc_*.lib"

# The spare cell inventory and free counts that make eco-spare-views writes
# from this layout
[[rebuilt]]
committed = "views/top_credit_error/tororo_smc_spares*.tsv"
built = "build/eco_checks/spares/tororo_smc_spares*.tsv"

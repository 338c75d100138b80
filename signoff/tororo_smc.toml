include = "signoff/tororo_smc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tororo_smc/tororo_smc.v"
def = "build/top/final/tororo_smc.def"
gds = "build/top/final/tororo_smc.gds"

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

include = "signoff/smc_engine.limits.toml"
design = "designs/smc_engine.json"

[files]
synth = "build/synth/smc_engine/smc_engine.v"
def = "build/engine/final/smc_engine.def"
gds = "build/engine/final/smc_engine.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/smc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smc_engine.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/smc_engine.mbist.sdc"]

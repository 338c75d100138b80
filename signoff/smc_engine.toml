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

# Port budgets of the engine, derived from the top's budgets and wiring in
# doc/timing.rst. Core ports take the top's 3.0 ns plus the route from the
# die edge; crossbar-side ports share the register-to-register path through
# the spine with the top.
[[timing.port]]
name = ["core_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["tx_*", "rx_*", "csr_*", "bar_*", "bist_*", "src_core*", "rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.75]
output_ns = [0.0, 4.75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

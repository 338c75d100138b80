{
 "top": "smc_engine",
 "files": [
  "rtl/smc_pkg.sv",
  "rtl/smc_clock_gate.sv",
  "rtl/smc_sram_ptr.sv",
  "rtl/smc_sram_fanout.sv",
  "rtl/smc_ingest.sv",
  "rtl/smc_walker.sv",
  "rtl/smc_skid.sv",
  "rtl/smc_entry_mask.sv",
  "rtl/smc_merge.sv",
  "rtl/smc_expand.sv",
  "rtl/smc_engine_csr.sv",
  "rtl/smc_bist_collar.sv",
  "rtl/smc_engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.5,
   "target_ns": 7.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "smc_engine_tb",
  "files": [
   "model/smc_model_pkg.sv",
   "tb/smc_engine_tb_pkg.sv",
   "tb/smc_engine_tb_bench.sv",
   "tb/smc_engine_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 30,
  "defines": [
   "FUNCTIONAL"
  ],
  "plusargs": [
   "+test=latency",
   "+test=burst",
   "+test=merge",
   "+test=backpressure",
   "+test=csr",
   "+test=expand",
   "+test=bist",
   "+test=reset",
   "+test=random"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/smc_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/engine/config.mk",
  "sdc": [
   "constraints/smc_engine.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

{
 "top": "tororo_smc",
 "files": [
  "build/eco/credit_error/src/rtl/smc_pkg.sv",
  "build/eco/credit_error/src/rtl/smc_clock_gate.sv",
  "build/eco/credit_error/src/rtl/smc_sram_ptr.sv",
  "build/eco/credit_error/src/rtl/smc_sram_fanout.sv",
  "build/eco/credit_error/src/rtl/smc_ingest.sv",
  "build/eco/credit_error/src/rtl/smc_walker.sv",
  "build/eco/credit_error/src/rtl/smc_skid.sv",
  "build/eco/credit_error/src/rtl/smc_entry_mask.sv",
  "build/eco/credit_error/src/rtl/smc_merge.sv",
  "build/eco/credit_error/src/rtl/smc_expand.sv",
  "build/eco/credit_error/src/rtl/smc_engine_csr.sv",
  "build/eco/credit_error/src/rtl/smc_bist_collar.sv",
  "build/eco/credit_error/src/rtl/smc_engine.sv",
  "build/eco/credit_error/src/rtl/smc_reset_sync.sv",
  "build/eco/credit_error/src/rtl/smc_clock_div.sv",
  "build/eco/credit_error/src/rtl/smc_test.sv",
  "build/eco/credit_error/src/rtl/smc_xbar_input.sv",
  "build/eco/credit_error/src/rtl/smc_xbar_output.sv",
  "build/eco/credit_error/src/rtl/smc_xbar.sv",
  "build/eco/credit_error/src/rtl/smc_link.sv",
  "build/eco/credit_error/src/rtl/smc_barrier.sv",
  "build/eco/credit_error/src/rtl/smc_regs.sv",
  "build/eco/credit_error/src/rtl/smc_csr_hub.sv",
  "build/eco/credit_error/src/rtl/smc_mbist.sv",
  "build/eco/credit_error/src/rtl/tororo_smc.sv"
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
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tororo_smc_tb",
  "files": [
   "build/eco/credit_error/src/model/smc_model_pkg.sv",
   "build/eco/credit_error/src/tb/smc_tb_pkg.sv",
   "build/eco/credit_error/src/tb/smc_tb_axi.sv",
   "build/eco/credit_error/src/tb/tororo_smc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "defines": [
   "FUNCTIONAL"
  ],
  "plusargs": [
   "+test=workload",
   "+test=random",
   "+test=merge",
   "+test=backpressure",
   "+test=barrier",
   "+test=regs",
   "+test=reset_core,core_reset_entry",
   "+test=reset_cfg,reset_release",
   "+test=link_reset,credit_error,credit_judged",
   "+test=bist,bist_reset",
   "+test=group_reset",
   "+test=test_mode"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/credit_error/src/model/smc_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "smc_engine"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/tororo_smc.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

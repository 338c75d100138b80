{
 "top": "tororo_smc",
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
  "rtl/smc_engine.sv",
  "rtl/smc_reset_sync.sv",
  "rtl/smc_clock_div.sv",
  "rtl/smc_test.sv",
  "rtl/smc_xbar_input.sv",
  "rtl/smc_xbar_output.sv",
  "rtl/smc_xbar.sv",
  "rtl/smc_link.sv",
  "rtl/smc_barrier.sv",
  "rtl/smc_regs.sv",
  "rtl/smc_csr_hub.sv",
  "rtl/smc_mbist.sv",
  "rtl/tororo_smc.sv"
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
   "model/smc_model_pkg.sv",
   "tb/smc_tb_pkg.sv",
   "tb/smc_tb_axi.sv",
   "tb/tororo_smc_tb.sv"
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
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=link_reset",
   "+test=bist",
   "+test=group_reset",
   "+test=test_mode"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/smc_model_pkg.sv",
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

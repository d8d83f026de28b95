{
 "top": "bd_top",
 "files": [
  "rtl/common/clock_gate.sv",
  "rtl/common/clock_mux.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sync2.sv",
  "rtl/lane/acs.sv",
  "rtl/lane/acs_butterfly.sv",
  "rtl/lane/bd_lane.sv",
  "rtl/lane/crc_check.sv",
  "rtl/lane/derm.sv",
  "rtl/lane/derm_bank.sv",
  "rtl/lane/lane_ctrl.sv",
  "rtl/lane/surv.sv",
  "rtl/lane/survivor_ram.sv",
  "rtl/lane/traceback.sv",
  "rtl/top/apb_regs.sv",
  "rtl/top/bank_ram.sv",
  "rtl/top/bank_slice.sv",
  "rtl/top/bd_top.sv",
  "rtl/top/clk_rst.sv",
  "rtl/top/dci_out.sv",
  "rtl/top/llr_ingress.sv",
  "rtl/top/sched.sv",
  "rtl/top/xbar.sv",
  "rtl/top/xbar_select.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_vit",
   "period_ns": 7.23379,
   "target_ns": 7.23379
  },
  {
   "port": "pclk",
   "period_ns": 25.0,
   "target_ns": 25.0
  },
  {
   "port": "tclk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bd_top_tb",
  "files": [
   "tb/fe_phase.sv",
   "tb/apb_master.sv",
   "tb/llr_source.sv",
   "tb/dci_sink.sv",
   "tb/record_scoreboard.sv",
   "tb/port_rules.sv",
   "tb/dci_encoder.sv",
   "tb/bd_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 8,
  "plusargs": [
   "+test=lanes",
   "+test=normal +realign +gaps=25",
   "+test=rmax_small +capture",
   "+test=code_lengths +ready=random",
   "+test=single_retire +ready=bursts +ready_on=40 +ready_off=1500 +gaps=30",
   "+test=simultaneous",
   "+test=commit_midwindow",
   "+test=reset_core_odd +ready=random",
   "+test=reset_core_even",
   "+test=reset_apb +gaps=20",
   "+test=reset_window",
   "+test=workload"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/bd_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "bd_lane"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/bd_top/config.mk",
  "sdc": [
   "constraints/bd_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_boundary_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

{
 "top": "bifpn_neck",
 "files": [
  "rtl/bifpn_pkg.sv",
  "rtl/bifpn_neck.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/ctrl_regs.sv",
  "rtl/dw_conv.sv",
  "rtl/fin_rx.sv",
  "rtl/fout_tx.sv",
  "rtl/fusion_swish.sv",
  "rtl/mbist_ctrl.sv",
  "rtl/psum_buf.sv",
  "rtl/pw_array.sv",
  "rtl/pw_dot_product.sv",
  "rtl/reg_bank.sv",
  "rtl/requant.sv",
  "rtl/resampler.sv",
  "rtl/reset_sync.sv",
  "rtl/row_sched.sv",
  "rtl/sram_dp_256x32.sv",
  "rtl/sram_sp_1024x64.sv",
  "rtl/sram_sp_512x64.sv",
  "rtl/sync_bit.sv",
  "rtl/wgt_load.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.692,
   "target_ns": 7.692
  },
  {
   "port": "clk_reg",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bifpn_neck_tb",
  "files": [
   "tb/bifpn_neck_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=stalls +seed=2",
   "+test=regs +seed=3",
   "+test=reset_core +seed=4",
   "+test=reset_reg +seed=5",
   "+test=reset_both +seed=6",
   "+test=reset_both +seed=7",
   "+test=mbist +seed=8",
   "+test=tag_error +seed=9",
   "+test=test_mode +seed=10 +short=512",
   "+test=mbist_block +seed=11"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/bifpn_ref.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/bifpn_neck.sdc"
  ]
 },
 "goal": {
  "figure": "bench_layer_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
{
 "top": "bifpn_neck",
 "files": [
  "build/eco/src/rtl/bifpn_pkg.sv",
  "build/eco/src/rtl/bifpn_neck.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/clock_mux.sv",
  "build/eco/src/rtl/ctrl_regs.sv",
  "build/eco/src/rtl/dw_conv.sv",
  "build/eco/src/rtl/fin_rx.sv",
  "build/eco/src/rtl/fout_tx.sv",
  "build/eco/src/rtl/fusion_swish.sv",
  "build/eco/src/rtl/mbist_ctrl.sv",
  "build/eco/src/rtl/psum_buf.sv",
  "build/eco/src/rtl/pw_array.sv",
  "build/eco/src/rtl/pw_dot_product.sv",
  "build/eco/src/rtl/reg_bank.sv",
  "build/eco/src/rtl/requant.sv",
  "build/eco/src/rtl/resampler.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/row_sched.sv",
  "build/eco/src/rtl/sram_dp_256x32.sv",
  "build/eco/src/rtl/sram_sp_1024x64.sv",
  "build/eco/src/rtl/sram_sp_512x64.sv",
  "build/eco/src/rtl/sync_bit.sv",
  "build/eco/src/rtl/wgt_load.sv"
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
   "build/eco/src/tb/bifpn_neck_tb.sv"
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

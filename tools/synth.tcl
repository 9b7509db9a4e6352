# Synthesis of bifpn_neck with gatesyn
# Run from the repository root: gatesyn tools/synth.tcl OUT_DIR RTL_FILES...

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set sram_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

# Libraries
read_liberty $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name $sram_names {
  read_liberty $sram_dir/lib/${name}_slow_1p08V_125C.lib
}
read_lef $cell_dir/lef/sg13g2_tech.lef $cell_dir/lef/sg13g2_stdcell.lef
foreach name $sram_names {
  read_lef $sram_dir/lef/$name.lef
}

# Scan flops are swapped in after the floorplan, so synthesis maps plain flops only.
# Delay cells are kept for hold repair, and clock gates come from the RTL alone.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_dl* sg13g2_antennanp}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Registers keep their names and values for the sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units are built in place, so that cells can be counted by unit; the netlist is written flat
set_keep_hierarchy -in_place {reg_bank ctrl_regs fin_rx wgt_load row_sched pw_array psum_buf requant fout_tx mbist_ctrl}

# Design
read_rtl -top bifpn_neck $rtl_files
read_sdc -read_dir /opt/signoff flow/bifpn_neck.sdc

synthesize -effort medium

# Results
file mkdir $out_dir
write_netlist -flat -paths $out_dir/bifpn_neck.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

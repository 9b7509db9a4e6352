# Picture of a placed or routed layout for the README
# Run: LAYOUT_DEF=build/flow/3_place.def IMAGE=doc/layout.png openroad -exit -no_init scripts/layout_image.tcl

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  if {[file exists $platform_dir/lef/$master.lef]} {
    read_lef $platform_dir/lef/$master.lef
  } else {
    read_lef $sram_dir/lef/$master.lef
  }
}
read_def $::env(LAYOUT_DEF)

# Cells and macros, without the supply grid that would hide them
set options {}
foreach layer {Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
save_image -resolution 5 {*}$options $::env(IMAGE)

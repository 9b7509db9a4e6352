# Closing ECO of bifpn_neck: the last setup misses, timed as sign-off times them
#
# The ECO round (flow/eco.tcl) closes on the flow's own timing, with the kit's
# cell views and one typical extraction. Sign-off reads the same layout with
# the platform's views, the LEF's via resistance and its wire corners, and
# found the registers behind the line-buffer SRAM outputs late (runs/18). This
# stage reads the routed database of the round as sign-off does
# (flow/setup.tcl), clocks the SRAMs whose read paths miss earlier where their
# inputs leave room, gives the registers that still miss setup by less than
# the margin a later clock where the paths they start and hold at their data
# pins leave room (the skew step of the round), repairs hold, and routes again
# only the nets of new and moved cells.

set signoff_timing 1
source flow/setup.tcl
load_routed_stage $build_dir/5_eco.def $build_dir/5_close.start.spef

source flow/eco_steps.tcl
set drc_report $build_dir/reports/5_close.drc.rpt
set skew_prefix close_delay
lassign [eco_slacks before] setup_slack hold_slack

# The flow reads the endpoints that sign-off fails 0.01 to 0.27 ns below
# sign-off in this timing (runs/19), so small margins serve.
set setup_margin 0.05
set hold_margin 0.05

if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
  foreach inst [$block getInsts] {
    if {[string match FILL_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set before [placement_snapshot]
  global_route -start_incremental
  advance_sram_clocks
  eco_slacks "after the SRAM clocks"
  delay_late_captures
  eco_slacks "after the clock chains"
  repair_timing -hold -hold_margin $hold_margin
  legalize_and_route $before
  filler_placement -prefix FILL_ $fill_cells
  connect_supplies
  extract_routed $build_dir/5_close.spef
  eco_slacks after
} else {
  file copy -force $build_dir/reports/5_eco.drc.rpt $drc_report
}
write_route_checks $build_dir/reports/5_close
write_def $build_dir/5_close.def

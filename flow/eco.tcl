# Timing ECO of bifpn_neck on the routed database

source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_route.def
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
extract_parasitics -ext_model_file $rc_rules -allow_connection_faults

proc eco_slacks {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: %s setup %.3f ns, hold %.3f ns" $label $setup $hold]
  list $setup $hold
}
lassign [eco_slacks before] setup_slack hold_slack

# The round runs only where a clean routed layout misses. It frees the filler
# sites, repairs with buffers and sizing, and reroutes the nets that changed.
# A layout that the router left with faults is carried on as it is, because
# its slacks rest on detours and shorts that the next route changes anyway.
set checks [open $build_dir/reports/5_route.checks]
set router_clean [regexp -line {^PASS router_drc:} [read $checks]]
close $checks
if {!$router_clean} {
  puts "eco: router faults left in 5_route.def, no ECO round"
} elseif {$setup_slack < 0.0 || $hold_slack < 0.0} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match FILL_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set before [lmap net [$block getNets] {$net getName}]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin 0.02
  detailed_placement
  global_route -end_incremental
  set route_options {}
  if {[info exists ::env(ROUTE_TIME_LIMIT)] && $::env(ROUTE_TIME_LIMIT) > 0} {
    set route_options [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
  }
  detailed_route -output_drc $build_dir/reports/5_eco.drc.rpt -verbose 1 {*}$route_options
  filler_placement -prefix FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  puts "eco: [expr {[llength [$block getNets]] - [llength $before]}] nets added"
}
write_def $build_dir/5_eco.def

extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
eco_slacks after

# Routing of bifpn_neck on Metal2 to Metal5

source flow/setup.tcl
source flow/spares.tcl
set ::clock_tree_built 1
load_stage $build_dir/4_cts.def
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Spare cells. Once legal, they are held in place, so that later repair and
# legalization leave the groups where coverage put them.
set spares [insert_spare_cells]
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# Global route
# Metal2 carries the cell pins and the SRAM pin escapes, so it gives up the most
# capacity to pin access. Metal5 also holds the SRAM straps of the grid.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_macro_extension 2
# A congested route can be carried on to a dirty layout with ROUTE_ALLOW_CONGESTION=1,
# and a time limit in seconds (ROUTE_TIME_LIMIT) ends detailed routing with faults left.
set allow_congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)}]
set route_options {}
if {[info exists ::env(ROUTE_TIME_LIMIT)] && $::env(ROUTE_TIME_LIMIT) > 0} {
  set route_options [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
}
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/5_route.congestion.rpt -verbose \
  {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]

# A trial run stops here, to judge congestion and timing before detailed routing
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  write_def $build_dir/5_1_global.def
  exit
}

# Repair on global-route parasitics, with 50 ps of hold margin for the extracted wires
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

# Decap, placed before detailed routing so that wires keep their spacing to it.
# It first fills every gap of four sites or more, and is then thinned evenly to
# decap_share of the cell area, which leaves gaps for the buffers of an ECO.
set decap_share 0.06
# The filler step must close every gap, so the narrow ones take fill cells,
# which go again until the final fill after routing.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_area 0.0
set decaps {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match DECAP_* [$inst getName]]} {
    if {[string match sg13g2_decap_* [$master getName]]} {
      lappend decaps $inst
    } else {
      odb::dbInst_destroy $inst
    }
  } elseif {![$master isFiller] && ![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set decap_area 0.0
foreach inst $decaps {
  set master [$inst getMaster]
  set decap_area [expr {$decap_area + [$master getWidth] * double([$master getHeight])}]
}
set keep [expr {min(1.0, $decap_share * $cell_area / $decap_area)}]
set kept 0
set index 0
foreach inst $decaps {
  if {int(($index + 1) * $keep) > int($index * $keep)} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
  incr index
}
puts [format "route: %d of %d decap cells kept" $kept [llength $decaps]]
connect_supplies

# Detailed route
detailed_route -output_drc $build_dir/reports/5_route.drc.rpt -verbose 1 {*}$route_options
filler_placement -prefix FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
set antenna_nets [check_antennas -report_file $build_dir/reports/5_route.antenna.rpt]

# Router faults and antenna nets for the CI gate, in the form of the floorplan check
set report [open $build_dir/reports/5_route.drc.rpt]
set router_faults [regexp -all -line {^violation type:} [read $report]]
close $report
set checks [open $build_dir/reports/5_route.checks w]
puts $checks [format "%s router_drc: %d violations left by detailed routing" \
  [expr {$router_faults == 0 ? "PASS" : "FAIL"}] $router_faults]
puts $checks [format "%s antenna: %d nets break an antenna rule" \
  [expr {$antenna_nets == 0 ? "PASS" : "FAIL"}] $antenna_nets]
puts $checks [expr {$router_faults == 0 && $antenna_nets == 0 ? "PASS routing checks" : "FAIL routing checks"}]
close $checks

write_def $build_dir/5_route.def

extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
report_worst_slack -max
report_worst_slack -min
report_tns

# Timing ECO of bifpn_neck on the routed database

source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_route.def
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
extract_routed $build_dir/5_eco.start.spef

proc eco_slacks {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: %s setup %.3f ns, hold %.3f ns" $label $setup $hold]
  list $setup $hold
}
lassign [eco_slacks before] setup_slack hold_slack

# The sign-off extraction gives the slow corner 12% more wire capacitance than
# the flow's, and the fast corner 12% less, so the round keeps these margins.
set setup_margin 0.15
set hold_margin 0.05

# The round frees the filler sites, repairs with buffers and sizing on the
# extracted wires, and routes again the nets whose cells are new, resized or
# moved. Every other cell is locked while the new ones are legalized.
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match FILL_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }

  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  set legal [expr {![catch {detailed_placement}]}]
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  # Where a new cell finds no gap among the locked ones, its neighbours move too
  if {!$legal} {
    puts "eco: no room for every new cell among the locked ones, so the old cells may move"
    detailed_placement
  }

  set changed 0
  set rerouted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  puts "eco: $changed cells new, resized or moved, $rerouted nets routed again"
  global_route -end_incremental

  detailed_route -output_drc $build_dir/reports/5_eco.drc.rpt -verbose 1 {*}[route_time_options]
  filler_placement -prefix FILL_ $fill_cells
  connect_supplies
  extract_routed $build_dir/5_eco.spef
  eco_slacks after
} else {
  file copy -force $build_dir/reports/5_route.drc.rpt $build_dir/reports/5_eco.drc.rpt
}
write_route_checks $build_dir/reports/5_eco
write_def $build_dir/5_eco.def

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

# SRAM outputs near their load limit. repair_design leaves the nets of macro
# pins alone (runs/14), so these get a buffer beside the pin in the round. The
# flow's extraction reads about 12% under the sign-off's, hence the margin.
set sram_output_limit 0.064
set block [ord::get_db_block]
set sram_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set load [get_property [get_nets -of_objects $pin] capacitance]
    if {$load > 0.85 * $sram_output_limit} {
      lappend sram_outputs $iterm
    }
  }
}
puts "eco: [llength $sram_outputs] SRAM outputs above 85% of their load limit"

# The round frees the filler sites, repairs with buffers and sizing on the
# extracted wires, and routes again the nets whose cells are new, resized or
# moved. With the old cells locked, the repair found no room for its buffers
# and sizes (runs/13), so legalization may move them by a few sites.
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || [llength $sram_outputs] > 0} {
  foreach inst [$block getInsts] {
    if {[string match FILL_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental

  # Earlier repairs string buffers in chains along fanout nets, and a repair on
  # the extracted wires sets such paths apart as out of reach. The buffers on
  # the failing paths are taken out, so that repair_design rebuilds those nets
  # as trees. Their wires are routed again.
  set paths_report $build_dir/reports/5_eco.paths.rpt
  report_checks -path_delay max -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1 > $paths_report
  set handle [open $paths_report]
  set chain [lsort -unique [regexp -all -inline {rebuffer\d+(?=/X )} [read $handle]]]
  close $handle
  set chain_nets {}
  foreach name $chain {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend chain_nets [[$iterm getNet] getName]
      }
    }
  }
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
  }
  foreach net_name [lsort -unique $chain_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $chain] buffers taken off the failing paths"

  set dbu [$block getDefUnits]
  set sram_buffer_count 0
  foreach iterm $sram_outputs {
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_output_buffer_$sram_buffer_count -net_name sram_output_$sram_buffer_count
    incr sram_buffer_count
  }

  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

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

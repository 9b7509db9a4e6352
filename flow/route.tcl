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
# The macro blockages reach one gcell (7.2 um) past each macro edge, about its
# halo, so the channels between macros and the die margin keep their Metal2 to
# Metal4 capacity in global routing, and the guides follow the tracks that
# detailed routing finds there.
set_macro_extension 1
# A congested route can be carried on to a dirty layout with ROUTE_ALLOW_CONGESTION=1,
# and a time limit in seconds (ROUTE_TIME_LIMIT) ends detailed routing with faults left.
set allow_congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)}]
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

# Repair on global-route parasitics, with 50 ps of hold margin for the extracted wires.
# Slew and load are left to the ECO round, which repairs them on extracted wires:
# on global routes repair_design buffers thousands of nets that it judges near
# their limits, and legalizing those buffers in the full rows costs setup.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set placed_before [cell_locations]
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
return_cells_across_macros $placed_before
detailed_placement

# The repaired design is routed globally again from the start, because an
# incremental route that is left with overflow reroutes the nets around it and
# can spread the overflow over the die.
global_route -congestion_report_file $build_dir/reports/5_route.congestion.rpt -verbose \
  {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]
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
set decap_area 0.0
set decaps {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[string match DECAP_* [$inst getName]]} {
    if {[string match sg13g2_decap_* [$master getName]]} {
      lappend decaps $inst
      set decap_area [expr {$decap_area + $area}]
    } else {
      odb::dbInst_destroy $inst
    }
  } elseif {![$master isFiller] && ![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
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

# Supply vias at the macro edges
# Where a TopMetal1 strap crosses a macro edge, an SRAM strap on Metal5 runs under
# it up to the strap's far side, and a rail's via stack beside the macro lands on
# or next to it. Their TopMetal1 vias then overlap or stand too close, and so do
# their Metal5 shapes. Such a rail stack is taken out. The rail keeps its stacks
# under the other straps, and the strap keeps its own via. This is done here, once
# the cells are placed, because the placement's repair weighs the rails' drop.
proc top_via_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal1"} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

set block [ord::get_db_block]
set clearance [expr {round(0.5 * [$block getDefUnits])}]
set strap_via_height [expr {round(2.2 * [$block getDefUnits])}]
set removed_stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set strap_vias {}
  set rail_vias {}
  foreach box [top_via_boxes $net] {
    if {[$box getDY] >= $strap_via_height} {
      lappend strap_vias $box
    } else {
      lappend rail_vias $box
    }
  }
  set doomed {}
  foreach rail $rail_vias {
    foreach strap $strap_vias {
      if {[$rail xMin] < [$strap xMax] + $clearance && [$rail xMax] > [$strap xMin] - $clearance &&
          [$rail yMin] < [$strap yMax] + $clearance && [$rail yMax] > [$strap yMin] - $clearance} {
        lappend doomed [$rail getViaXY]
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [$box getViaXY] in $doomed} {
        odb::dbSBox_destroy $box
      }
    }
  }
  incr removed_stacks [llength $doomed]
}
puts "route: $removed_stacks rail via stacks taken out beside the SRAM straps at macro edges"

# Detailed route
detailed_route -output_drc $build_dir/reports/5_route.drc.rpt -verbose 1 {*}[route_time_options]
filler_placement -prefix FILL_ $fill_cells
connect_supplies
write_route_checks $build_dir/reports/5_route

write_def $build_dir/5_route.def

extract_routed $build_dir/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

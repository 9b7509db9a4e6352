# Libraries, corners and floorplan figures shared by every stage of bifpn_neck

set design bifpn_neck
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $thread_count

# Options that the layout tool adds to OpenROAD's commands, from the tool's own
# folder (PNR_OPTIONS); without them the stages run on OpenROAD's options alone
set route_time_option {}
set extraction_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set rc_rules $platform_dir/IHP_rcx_patterns.rules

# Floorplan figures, derived in doc/floorplan.rst
# The outline is provisional until RTL freeze.
set die_width 3016.0
set die_height 2320.0
set core_margin 10.0
set keepout_size 250.0
set utilization_target 0.62
set macro_column_gap 130.0
set west_channel 20.0
set macro_halo 6.0
set back_to_back_gap 10.0
set weight_channel 60.0
set weight_lower_channel 50.0
set big_channel 60.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer Metal2
set max_signal_layer Metal5

# Scan
set scan_chain_count 8
set scan_flop_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_latch sg13g2_dllrq_1

# Corners. A session that writes one corner's timing view (VIEW_CORNER) loads
# that corner alone.
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corners [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : {slow fast}}]
define_corners {*}$corners
# Sign-off timing. Sign-off times the standard cells with the flow platform's
# Liberty; the kit's own copy, which the stages up to the first ECO round
# read, is a later revision whose tables differ for 11 cells, scan flip-flops
# among them. It also extracts with the technology LEF's via resistance and
# scales wire capacitance by corner (extract_routed). A script that sets
# signoff_timing to 1 before it sources this file times as sign-off does: the
# closing ECO stage, the reports of routed stages, the hand-off views and the
# SRAM pin check (runs/19). Placement, the clock tree, the route and the first
# ECO round keep the kit's views and the typical extraction, on which they
# closed: a route stage on the platform's views ended its repair at global
# route at -1.72 ns over 686 endpoints, against -1.17 ns over 75 with the
# kit's, and a first ECO round timed as sign-off did not route clean in 30
# minutes (runs/19). The SRAMs are timed by the kit's views in both: the
# platform's copies have the same tables, but give the output load limit in
# farads where the library's unit is the picofarad.
set signoff_timing [expr {[info exists ::signoff_timing] && $::signoff_timing}]
set cell_view_dir [expr {$signoff_timing ? "$platform_dir/lib" : "$cell_dir/lib"}]
foreach corner $corners {
  lassign [dict get $corner_libraries $corner] cell_library sram_suffix
  read_liberty -corner $corner $cell_view_dir/$cell_library.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
  }
}

# Layouts
# The flow platform's LEF views are the ones that sign-off reads back, so every
# DEF is written against them. The two-port SRAM has its view in the kit only.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  if {[file exists $platform_dir/lef/$master.lef]} {
    read_lef $platform_dir/lef/$master.lef
  } else {
    read_lef $sram_dir/lef/$master.lef
  }
}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

# Supply pins of cells and SRAMs
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Until the clock tree is built, the SRAM clock pins are timed as if they already
# sat on their own branch, which arrives macro_clock_lead ns ahead of the registers.
set macro_clock_lead 1.3
proc lead_macro_clocks {} {
  set pins {}
  foreach master $::sram_masters {
    foreach pin_name {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
      foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
        set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
        if {[llength $pin]} {
          lappend pins $pin
        }
      }
    }
  }
  set_clock_latency -$::macro_clock_lead $pins
  return [llength $pins]
}

# Layer figures in the database: the technology LEF's, and those of the
# platform's wire estimates (setRC.tcl), which overwrite them (a via then has
# 2 ohm a cut in place of the LEF's 20). The estimates of placement, repair and
# global routing use the second. The extraction reads the database as well;
# under sign-off timing extract_routed puts the LEF's figures back for the time
# of the extraction, as sign-off extracts with them.
proc layer_figures {} {
  set figures {}
  foreach layer [[ord::get_db_tech] getLayers] {
    lappend figures $layer [list [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
  }
  return $figures
}

proc set_layer_figures {figures} {
  foreach {layer values} $figures {
    lassign $values resistance capacitance edge_capacitance
    $layer setResistance $resistance
    $layer setCapacitance $capacitance
    $layer setEdgeCapacitance $edge_capacitance
  }
}

# Reads the database of an earlier stage and its constraints
proc load_stage {def_file} {
  read_def $def_file
  read_sdc flow/bifpn_neck.sdc
  set ::technology_layer_figures [layer_figures]
  source $::platform_dir/setRC.tcl
  set ::estimate_layer_figures [layer_figures]
  set_dont_use $::dont_use_cells
  connect_supplies
}

# Routed stages
# The timer sees extracted wires only once they are read back from SPEF, so every
# routed stage writes its extraction and reads it again. The extraction rules
# give typical wires. Sign-off times the slow corner with maximum RC and the
# fast corner with minimum RC, and its parasitics scale every capacitance by
# 1.12 and 0.88 (the capacitance unit of its slow and fast SPEF, runs/19).
# Under sign-off timing each corner reads a copy of the extraction with that
# unit, SPEF_FILE.CORNER.spef beside the typical file; otherwise every corner
# reads the typical file. The flow's extractor itself gives a net 2% (long
# nets) to 18% (the shortest) more capacitance than sign-off's at the same
# corner (runs/19), which leaves the flow's setup slack on the safe side.
set rc_capacitance_scale {slow 1.12 fast 0.88}
proc scaled_spef {spef_file scale corner_file} {
  set in [open $spef_file]
  set out [open $corner_file w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)$} $line -> value unit]} {
      puts $out [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
      set found 1
      break
    }
    puts $out $line
  }
  if {!$found} {
    close $in
    close $out
    error "extract_routed: no *C_UNIT line in the header of $spef_file"
  }
  fcopy $in $out
  close $in
  close $out
}

proc extract_routed {spef_file} {
  if {!$::signoff_timing} {
    extract_parasitics -ext_model_file $::rc_rules {*}$::extraction_options
    write_spef $spef_file
    read_spef $spef_file
    return
  }
  set_layer_figures $::technology_layer_figures
  extract_parasitics -ext_model_file $::rc_rules {*}$::extraction_options
  set_layer_figures $::estimate_layer_figures
  write_spef $spef_file
  foreach corner $::corners {
    set corner_file [file rootname $spef_file].$corner.spef
    scaled_spef $spef_file [dict get $::rc_capacitance_scale $corner] $corner_file
    read_spef -corner $corner $corner_file
  }
}

# A routed stage with its tree, layers and extraction, for the ECO stages
proc load_routed_stage {def_file spef_file} {
  set ::clock_tree_built 1
  load_stage $def_file
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
  extract_routed $spef_file
}

proc route_time_options {} {
  if {$::route_time_option ne "" && [info exists ::env(ROUTE_TIME_LIMIT)] && $::env(ROUTE_TIME_LIMIT) > 0} {
    return [list $::route_time_option $::env(ROUTE_TIME_LIMIT)]
  }
  return {}
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Cells that a timing repair carries across a macro go back to where they
# stood, with their new size, for legalization to settle. The repair's own
# legalization has carried cells beside an SRAM's pin edge, in rows that were
# full, to the far side of the macro, where their routes came out 600 um long
# (runs/23).
proc cell_locations {} {
  set locations [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  return $locations
}

proc crosses_macro {x0 y0 x1 y1 macro_boxes} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, $length / 2000)}]
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    foreach box $macro_boxes {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        return 1
      }
    }
  }
  return 0
}

proc return_cells_across_macros {locations} {
  set block [ord::get_db_block]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set returned 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [dict get $locations $name] x_before y_before
    lassign [$inst getLocation] x y
    if {($x != $x_before || $y != $y_before) && [crosses_macro $x_before $y_before $x $y $macro_boxes]} {
      $inst setLocation $x_before $y_before
      incr returned
    }
  }
  puts "repair: $returned cells carried across a macro put back"
  return $returned
}

# Cuts the core Metal5 straps of a supply (those of the given width in dbu)
# where they pass a box, with their vias to TopMetal1 inside it, and returns
# the numbers of straps and vias cut
proc cut_core_straps {net_name width left bottom right top} {
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set cut_straps 0
  set cut_vias 0
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal5 && [$box getDY] == $width &&
          [$box yMax] > $bottom && [$box yMin] < $top && [$box xMin] < $right && [$box xMax] > $left} {
        lappend straps $box
      }
    }
    foreach strap $straps {
      set pieces [list [$strap xMin] [expr {min([$strap xMax], $left)}] [expr {max([$strap xMin], $right)}] [$strap xMax]]
      set low [$strap yMin]
      set high [$strap yMax]
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box yMin] >= $low && [$box yMax] <= $high && [$box xMin] >= $left && [$box xMax] <= $right} {
          odb::dbSBox_destroy $box
          incr cut_vias
        }
      }
      odb::dbSBox_destroy $strap
      foreach {piece_left piece_right} $pieces {
        if {$piece_right > $piece_left} {
          odb::dbSBox_create $swire $metal5 $piece_left $low $piece_right $high STRIPE
        }
      }
      incr cut_straps
    }
  }
  return [list $cut_straps $cut_vias]
}

# Router faults and antenna nets of a routed stage for the CI gate, in the form
# of the floorplan check, from STAGE.drc.rpt of its detailed route
proc write_route_checks {stage_base} {
  set antenna_nets [check_antennas -report_file $stage_base.antenna.rpt]
  set report [open $stage_base.drc.rpt]
  set router_faults [regexp -all -line {^violation type:} [read $report]]
  close $report
  set checks [open $stage_base.checks w]
  puts $checks [format "%s router_drc: %d violations left by detailed routing" \
    [expr {$router_faults == 0 ? "PASS" : "FAIL"}] $router_faults]
  puts $checks [format "%s antenna: %d nets break an antenna rule" \
    [expr {$antenna_nets == 0 ? "PASS" : "FAIL"}] $antenna_nets]
  puts $checks [expr {$router_faults == 0 && $antenna_nets == 0 ? "PASS routing checks" : "FAIL routing checks"}]
  close $checks
}

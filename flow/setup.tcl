# Libraries, corners and floorplan figures shared by every stage of bifpn_neck

set design bifpn_neck
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $thread_count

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
foreach corner $corners {
  lassign [dict get $corner_libraries $corner] cell_library sram_suffix
  read_liberty -corner $corner $cell_dir/lib/$cell_library.lib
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

# Reads the database of an earlier stage and its constraints
proc load_stage {def_file} {
  read_def $def_file
  read_sdc flow/bifpn_neck.sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  connect_supplies
}

# Routed stages
# The timer sees extracted wires only once they are read back from SPEF, so every
# routed stage writes its extraction and reads it again.
proc extract_routed {spef_file} {
  extract_parasitics -ext_model_file $::rc_rules -allow_connection_faults
  write_spef $spef_file
  read_spef $spef_file
}

proc route_time_options {} {
  if {[info exists ::env(ROUTE_TIME_LIMIT)] && $::env(ROUTE_TIME_LIMIT) > 0} {
    return [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
  }
  return {}
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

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

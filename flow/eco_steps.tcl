# Steps of the ECO rounds of bifpn_neck on a routed database (flow/eco.tcl,
# flow/close.tcl). Sourced once the stage is loaded and extracted.

proc eco_slacks {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: %s setup %.3f ns, hold %.3f ns" $label $setup $hold]
  list $setup $hold
}

# SRAM outputs near their load limit. repair_design leaves the nets of macro
# pins alone (runs/14), so these get a buffer beside the pin in the round. The
# flow's extraction reads about 12% under the sign-off's, hence the margin.
set sram_output_limit 0.064
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc loaded_sram_outputs {} {
  set outputs {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set net [get_nets -of_objects $pin]
      set load [get_property $net capacitance]
      if {$load <= 0.85 * $::sram_output_limit} {
        continue
      }
      if {[string match sram_output_* [get_full_name $net]]} {
        puts [format "eco: %s/%s already buffered, %.1f fF" [$inst getName] [[$iterm getMTerm] getName] [expr {$load * 1000}]]
        foreach other [[$iterm getNet] getITerms] {
          lassign [$other getAvgXY] found x y
          puts "eco:   [[$other getInst] getName]/[[$other getMTerm] getName] at $x $y"
        }
        continue
      }
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Each buffer takes the row site nearest its pin and is held there while
# legalization moves other cells aside; left to legalization alone, the full
# channels under the SRAM rows put buffers up to 160 um from their pins. Its
# input net is kept from later repairs, since a repair buffer between pin and
# buffer brings the load back (runs/16).
set sram_buffer_count 0

# Sites of the cells that legalization cannot move (spare cells, for one)
proc fixed_sites {} {
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set sites [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [lsearch {FIRM LOCKED FIXED} [$inst getPlacementStatus]] < 0} {
      continue
    }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set sites "[$box yMin] [expr {$x / $site_width}]" 1
    }
  }
  return $sites
}
set taken_sites [fixed_sites]

proc site_near {x y width} {
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set column [expr {int(round(double($x - [$box xMin]) / $site_width))}]
  set span [expr {int(ceil(double($width) / $site_width))}]
  set first_site [expr {[$box xMin] / $site_width}]
  set step 0
  while 1 {
    set start [expr {$column + (($step % 2) ? -($step + 1) / 2 : $step / 2) * $span}]
    set free 1
    for {set site $start} {$site < $start + $span} {incr site} {
      if {[dict exists $::taken_sites "[$box yMin] [expr {$first_site + $site}]"]} {
        set free 0
      }
    }
    if {$free} {
      break
    }
    incr step
  }
  for {set site $start} {$site < $start + $span} {incr site} {
    dict set ::taken_sites "[$box yMin] [expr {$first_site + $site}]" 1
  }
  return [list [expr {[$box xMin] + $start * $site_width}] [$box yMin] [$row getOrient]]
}

proc buffer_sram_outputs {iterms} {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set name sram_output_buffer_$::sram_buffer_count
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -buffer_name $name -net_name sram_output_$::sram_buffer_count
    set_dont_touch [get_nets -of_objects [get_pins $name/A]]
    lassign [site_near $x $y [$master getWidth]] site_x site_y orient
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] ne [$iterm getInst]} {
        set inst [$other getInst]
      }
    }
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    incr ::sram_buffer_count
  }
}

# Buffers held in place for legalization are free again after it
proc release_sram_buffers {} {
  foreach inst [$::block getInsts] {
    if {[string match *sram_output_buffer_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Ports that meet logic. Each such port gets a buffer of its own beside its pin,
# between the port and the rest of its net. Buffers, inverters, delay cells,
# macros, diodes and the data pins of registers on a port's net are not logic,
# while the scan pins of a scan flop, which enter its mux, are.
proc is_logic {master} {
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(buf|clkbuf|inv|dlygate|s?df|dll|dlh|antenna)} [$master getName]]}]
}

proc ports_meeting_logic {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[is_logic [[$iterm getInst] getMaster]] || [lsearch {SCD SCE} [[$iterm getMTerm] getName]] >= 0} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# The port keeps its net, whose name is the port's, so that a written netlist
# has one signal of that name. The rest of the net moves to a new one.
proc buffer_ports_meeting_logic {bterms} {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  foreach bterm $bterms {
    set net [$bterm getNet]
    set inst [odb::dbInst_create $::block $master port_buffer_$count]
    set inner_net [odb::dbNet_create $::block port_net_$count]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $inner_net
    } else {
      [$inst findITerm A] connect $inner_net
      [$inst findITerm X] connect $net
    }
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells port_buffer_$count]
    incr count
  }
  return $count
}

# Cells by name with their place and master, to find what a repair changed
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# Nets of the cells that are new, resized or moved lose their wires, so that
# the incremental route wires them again.
proc reroute_changed {before} {
  set changed 0
  set rerouted 0
  foreach inst [$::block getInsts] {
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
}

# Legalization and the incremental route that close a round; the router's
# faults go to drc_report. With hold_unchanged, the cells that the round did
# not add, resize or move are locked while the new ones are legalized, so
# that no neighbour moves and has its nets routed anew (a rerouted scan net
# came out 2.3 times as long in a trial of the closing ECO, runs/20); should
# the new cells find no room or overlap that way, all are legalized as usual.
set drc_report $build_dir/reports/5_eco.drc.rpt
proc legalize_and_route {before {hold_unchanged 0}} {
  set held {}
  if {$hold_unchanged} {
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
          && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    puts "eco: [llength $held] unchanged cells held in place for legalization"
  }
  set failed [catch {detailed_placement; check_placement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    if {!$hold_unchanged} {
      error $message
    }
    puts "eco: legalization with the unchanged cells held failed ($message); all cells legalized"
    detailed_placement
    check_placement
  }
  release_sram_buffers
  reroute_changed $before
  # An incremental route left with some overflow goes on to detailed routing,
  # as the route stage does; without -allow_congestion it stops the stage.
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::drc_report -verbose 1 {*}[route_time_options]
}

# The fill cells of a routed stage, taken out before cells are added or moved
proc remove_fill_cells {} {
  foreach inst [$::block getInsts] {
    if {[string match FILL_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Antenna repair on the detailed routes: diodes, then detailed routing again,
# up to three rounds. Returns 1 if it changed the layout.
proc repair_routed_antennas {} {
  set nets [check_antennas]
  if {$nets == 0} {
    return 0
  }
  remove_fill_cells
  for {set round 1} {$round <= 3 && $nets > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    check_placement
    detailed_route -output_drc $::drc_report -verbose 1 {*}[route_time_options]
    set nets [check_antennas]
    puts "eco: antenna repair round $round, $nets nets break a rule"
  }
  filler_placement -prefix FILL_ $::fill_cells
  connect_supplies
  return 1
}

# Port registers whose clock comes late. The port budgets are set against
# the mean clock arrival of the port registers, and sign-off holds each of
# them within 0.5 ns of it, so those more than port_skew_aim after the mean
# are clocked from higher up the tree.
set port_skew_aim 0.3
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# Registers that a stream port reaches through buffers and inverters alone
proc registers_behind {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set wanted [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {!$wanted} {
      continue
    }
    if {[regexp {^sg13g2_s?df} $master_name]} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master_name]} {
      if {$direction eq "OUTPUT"} {
        set pin_name A
      } elseif {[string match sg13g2_inv* $master_name]} {
        set pin_name Y
      } else {
        set pin_name X
      }
      lappend found {*}[registers_behind [[$inst findITerm $pin_name] getNet] $direction]
    }
  }
  return $found
}

proc port_registers {} {
  set registers [dict create]
  foreach bterm [$::block getBTerms] {
    if {![regexp {^(fin_t|wgt_t|fout_t)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach inst [registers_behind [$bterm getNet] [$bterm getIoType]] {
      dict set registers [$inst getName] $inst
    }
  }
  return [dict values $registers]
}

# The names of the port registers, as a set
proc port_register_names {} {
  set names [dict create]
  foreach inst [port_registers] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The net above a clock net, if a buffer drives it
proc net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|clkbuf)} [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# Moves a clock input to another net, whose wires are routed again
proc move_clock_input {iterm net} {
  foreach wired [list [$iterm getNet] $net] {
    if {[$wired getWire] ne "NULL"} {
      odb::dbWire_destroy [$wired getWire]
    }
  }
  $iterm disconnect
  $iterm connect $net
}

# A late register takes its clock from the net above its own, or else its
# leaf buffer does, where the fanout limit of 8 allows.
proc bring_port_clocks_forward {} {
  set registers [port_registers]
  set total 0.0
  foreach inst $registers {
    set total [expr {$total + [clock_arrival $inst]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set moved 0
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    for {set step 0} {$step < 6 && [clock_arrival $inst] - $mean > $::port_skew_aim} {incr step} {
      set net [$clock_pin getNet]
      set upper_net [net_above $net]
      if {$upper_net eq "NULL"} {
        break
      }
      if {[load_count $upper_net] < 8} {
        move_clock_input $clock_pin $upper_net
        incr moved
        continue
      }
      set top_net [net_above $upper_net]
      if {$top_net eq "NULL" || [load_count $top_net] >= 8} {
        break
      }
      move_clock_input [[[$net getFirstOutput] getInst] findITerm A] $top_net
      incr moved
    }
    if {[clock_arrival $inst] - $mean > $::port_skew_aim} {
      puts [format "eco: %s still %.3f ns after the mean" [$inst getName] [expr {[clock_arrival $inst] - $mean}]]
    }
  }
  puts [format "eco: %d port registers, mean clock arrival %.3f ns, %d clock inputs moved up the tree" \
    [llength $registers] $mean $moved]
}

# Useful skew. A register that misses setup at its data pin, while the paths
# that it starts have slack, takes its clock later through a short chain of
# buffers behind its leaf net: the chain delays its capture edge by what the
# miss needs, and never by more than the slack of the paths that it starts
# leaves over the setup margin, nor by more than its hold slack at the data pin
# less skew_hold_reserve. Port registers keep their clocks, since the
# port budgets count from their mean arrival. The registers of one leaf net
# that miss share one chain. Hold into these registers is repaired after.
set skew_cell sg13g2_buf_2
set skew_stages_max 16
set skew_hold_reserve 0.2
set skew_stage_delay 0.11
set skew_count 0
set skew_prefix clock_delay
proc setup_slack_from {pin} {
  set paths [find_timing_paths -path_delay max -from $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Registers whose data pin misses setup by less than the margin, worst
# first, each with its setup slack
proc late_registers {} {
  set late {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $::setup_margin] {
    set pin_name [get_full_name [get_property $path endpoint]]
    if {![regexp {^(.*)/D$} $pin_name -> inst_name]} {
      continue
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      continue
    }
    lappend late [list $inst $inst_name [get_property $path slack]]
  }
  return $late
}

proc delay_late_captures {} {
  set keep [port_register_names]
  set groups [dict create]
  set skipped 0
  foreach late [late_registers] {
    lassign $late inst inst_name slack
    if {[dict exists $keep $inst_name]} {
      incr skipped
      continue
    }
    set clock_pin [get_pins $inst_name/CLK]
    set ahead [setup_slack_from $clock_pin]
    if {$ahead eq ""} {
      incr skipped
      continue
    }
    set need [expr {$::setup_margin - $slack}]
    set spare [expr {$ahead - $::setup_margin}]
    # A later capture edge takes as much from hold at the data pin, at the
    # slow corner in full, so hold there bounds the delay too.
    set hold_paths [find_timing_paths -path_delay min -to [get_pins $inst_name/D] -group_path_count 1]
    if {[llength $hold_paths] > 0} {
      set spare [expr {min($spare, [get_property [lindex $hold_paths 0] slack] - $::skew_hold_reserve)}]
    }
    if {$spare < 0.05} {
      incr skipped
      continue
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $inst_name $need $spare]
  }
  set chains 0
  set stages 0
  dict for {leaf members} $groups {
    set need 0.0
    set spare 1e9
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member inst_name member_need member_spare
      set need [expr {max($need, $member_need)}]
      set spare [expr {min($spare, $member_spare)}]
      lappend pins [get_pins $inst_name/CLK]
      set box [[$::block findInst $inst_name] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set delay [expr {min($need + 0.05, $spare)}]
    set x [expr {double($sum_x) / [llength $members] / $::dbu}]
    set y [expr {double($sum_y) / [llength $members] / $::dbu}]
    set first [lindex $pins 0]
    set first_clock [[$::block findInst [lindex $members 0 0]] findITerm CLK]
    set base [get_property $first arrival_max_rise]
    set added 0.0
    for {set stage 0} {$stage < $::skew_stages_max && $added + $::skew_stage_delay <= $delay} {incr stage} {
      set name ${::skew_prefix}_${::skew_count}_$stage
      insert_buffer -load_pins $pins -buffer_cell $::skew_cell -location [list $x $y] \
        -buffer_name $name -net_name $name
      set_dont_touch [get_cells [[[[$first_clock getNet] getFirstOutput] getInst] getName]]
      set added [expr {[get_property $first arrival_max_rise] - $base}]
      incr stages
    }
    if {$stage == 0} {
      puts [format "eco: %d registers of %s miss by up to %.3f ns: left, within a bound of %.3f ns" \
        [llength $members] $leaf $need $spare]
      incr skipped [llength $members]
      continue
    }
    puts [format "eco: %d registers of %s miss by up to %.3f ns: clock later by %.3f ns in %d stages (bound %.3f ns)" \
      [llength $members] $leaf $need $added $stage $spare]
    incr ::skew_count
    incr chains
  }
  puts "eco: $chains clock chains of $stages buffers for useful skew, $skipped late registers left as they are"
}

# Useful skew by leaf, for the closing ECO. A chain in front of a leaf's own
# buffer delays every register of the leaf, and the leaf buffer still drives
# their clock pins beside them. Chains of the round's kind drove the late
# registers of a leaf from one new buffer: its net ran slow edges to five
# registers, and chains of one register each were legalized away from their
# registers where the SRAM outputs crowd the rows, with clock edges up to
# 0.38 ns at slow (runs/20). The delay meets
# the worst need of the leaf's late registers; its bound is the least over
# all the registers of the leaf, each with its bound as above. A leaf with
# loads other than registers, or a port register among them, or a driver
# other than a buffer, keeps its clock.
proc register_bound {inst_name} {
  set ahead [setup_slack_from [get_pins $inst_name/CLK]]
  if {$ahead eq ""} {
    set ahead 1e9
  }
  set bound [expr {$ahead - $::setup_margin}]
  set hold_paths [find_timing_paths -path_delay min -to [get_pins $inst_name/D] -group_path_count 1]
  if {[llength $hold_paths] > 0} {
    set bound [expr {min($bound, [get_property [lindex $hold_paths 0] slack] - $::skew_hold_reserve)}]
  }
  return $bound
}

proc delay_late_leaves {} {
  set keep [port_register_names]
  set needs [dict create]
  set skipped 0
  foreach late [late_registers] {
    lassign $late inst inst_name slack
    set need [expr {$::setup_margin - $slack}]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $needs $leaf] || [dict get $needs $leaf] < $need} {
      dict set needs $leaf $need
    }
  }
  set chains 0
  set stages 0
  dict for {leaf need} $needs {
    set net [$::block findNet $leaf]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|clkbuf)} [[[$driver getInst] getMaster] getName]]} {
      puts [format "eco: leaf %s misses by up to %.3f ns: left, not driven by a buffer" $leaf $need]
      incr skipped
      continue
    }
    set driver_inst [$driver getInst]
    set registers {}
    set foreign 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![regexp {^sg13g2_s?df} [[$load getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"
          || [dict exists $keep [$load getName]]} {
        incr foreign
      } else {
        lappend registers [$load getName]
      }
    }
    if {$foreign > 0 || [llength $registers] == 0} {
      puts [format "eco: leaf %s misses by up to %.3f ns: left, %d of its loads are port registers or no registers" \
        $leaf $need $foreign]
      incr skipped
      continue
    }
    set spare 1e9
    foreach inst_name $registers {
      set spare [expr {min($spare, [register_bound $inst_name])}]
    }
    set first [get_pins [lindex $registers 0]/CLK]
    set base [get_property $first arrival_max_rise]
    set box [$driver_inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set driver_input [get_pins [$driver_inst getName]/A]
    set added 0.0
    for {set stage 0} {$stage < $::skew_stages_max && $added < $need
                       && $added + $::skew_stage_delay <= $spare} {incr stage} {
      set name ${::skew_prefix}_${::skew_count}_$stage
      insert_buffer -load_pins $driver_input -buffer_cell $::skew_cell -location [list $x $y] \
        -buffer_name $name -net_name $name
      [[[[$driver_inst findITerm A] getNet] getFirstOutput] getInst] setDoNotTouch 1
      set added [expr {[get_property $first arrival_max_rise] - $base}]
      incr stages
    }
    if {$stage == 0} {
      puts [format "eco: leaf %s misses by up to %.3f ns: left, within a bound of %.3f ns over its %d registers" \
        $leaf $need $spare [llength $registers]]
      incr skipped
      continue
    }
    puts [format "eco: leaf %s misses by up to %.3f ns: its %d registers clocked later by %.3f ns in %d stages (bound %.3f ns)" \
      $leaf $need [llength $registers] $added $stage $spare]
    incr ::skew_count
    incr chains
  }
  puts "eco: $chains leaves clocked later by chains of $stages buffers, $skipped late leaves left as they are"
}

# SRAM clocks. The registers behind an SRAM output that misses setup start
# paths with little slack (runs/19), so a later capture clock does not serve
# them; the SRAM takes its clock earlier instead, from the net above its leaf,
# which saves the leaf buffer and its wire. Its own input pins lose as much
# setup slack and gain as much hold slack, so an SRAM moves only where the
# setup slack at its inputs exceeds that gain by the setup margin and the
# fanout limit of 8 leaves room on the net above. Every clock pin of the SRAM
# on that leaf moves with it.
proc advance_sram_clocks {} {
  set moved 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set clock_pin [$inst findITerm A_CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set read [setup_slack_from [get_pins $name/A_CLK]]
    if {$read eq "" || $read >= $::setup_margin} {
      continue
    }
    set leaf [$clock_pin getNet]
    set above [net_above $leaf]
    if {$above eq "NULL"} {
      puts "eco: $name reads at $read ns, and its clock leaf has no buffer above"
      continue
    }
    set gain [expr {[get_property [get_pins $name/A_CLK] arrival_max_rise]
      - [get_property [get_pins [[[$leaf getFirstOutput] getInst] getName]/A] arrival_max_rise]}]
    set input_pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set input_paths [find_timing_paths -path_delay max -to $input_pins -group_path_count 1]
    set inputs [expr {[llength $input_paths] ? [get_property [lindex $input_paths 0] slack] : 1e9}]
    set pins {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm getInst] eq $inst && [$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
    if {$inputs - $gain < $::setup_margin || [load_count $above] + [llength $pins] > 8} {
      puts [format "eco: %s reads at %.3f ns; its clock stays (inputs %.3f ns, gain %.3f ns, %d loads above)" \
        $name $read $inputs $gain [load_count $above]]
      continue
    }
    foreach iterm $pins {
      move_clock_input $iterm $above
    }
    puts [format "eco: %s reads at %.3f ns: %d clock pins moved from %s to %s, about %.3f ns earlier (inputs %.3f ns)" \
      $name $read [llength $pins] [$leaf getName] [$above getName] $gain $inputs]
    incr moved
  }
  puts "eco: $moved SRAMs clocked earlier"
}

# Recovery. The core reset reaches its registers through long strings of
# buffers that earlier repairs laid along the fanout, and the far ends miss
# recovery at the sign-off's extraction (runs/17). Reset pins within the setup
# margin of a miss take a buffer of their own, fed from the first buffer of
# their string that has room for one more load; repair_design then buffers the
# new net for slew.
proc tap_late_resets {} {
  set taps [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $::setup_margin] {
    set end_name [get_full_name [get_property $path endpoint]]
    if {![regexp {/RESET_B$} $end_name]} {
      continue
    }
    set tap ""
    foreach point [lrange [get_property $path points] 1 end] {
      set pin_name [get_full_name [get_property $point pin]]
      if {![regexp {^(.*)/X$} $pin_name -> driver_name]} {
        continue
      }
      set driver [$::block findInst $driver_name]
      if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        continue
      }
      set net [[$driver findITerm X] getNet]
      if {[load_count $net] < 7} {
        set tap [$net getName]
        break
      }
    }
    if {$tap eq ""} {
      puts "eco: no tap for $end_name"
      continue
    }
    dict lappend taps $tap $end_name
  }
  set count 0
  dict for {tap pin_names} $taps {
    set pins {}
    set reset_iterms {}
    set old_nets {}
    foreach pin_name $pin_names {
      lappend pins [get_pins $pin_name]
      regexp {^(.*)/RESET_B$} $pin_name -> inst_name
      set iterm [[$::block findInst $inst_name] findITerm RESET_B]
      lappend reset_iterms $iterm
      lappend old_nets [$iterm getNet]
    }
    # The new buffer stands beside the driver of the tap net, so that the tap
    # net takes only a short stub; its own net carries the long way.
    lassign [[[$::block findNet $tap] getFirstOutput] getAvgXY] found x y
    set x [expr {double($x) / $::dbu}]
    set y [expr {double($y) / $::dbu}]
    set name reset_tap_$count
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name $name -net_name $name -load_pins_on_diff_nets
    set buffer [[[lindex $reset_iterms 0] getNet] getFirstOutput]
    set input [[$buffer getInst] findITerm A]
    set tap_net [$::block findNet $tap]
    foreach net [concat $old_nets [list [$input getNet] $tap_net]] {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    $input disconnect
    $input connect $tap_net
    puts "eco: [llength $pins] reset pins fed from $tap by [[$buffer getInst] getName]"
    incr count
  }
  puts "eco: $count reset taps"
}

# Clock edges. Sign-off holds clock pins to 150 ps at the typical corner; the
# flow times the slow one, where edges are about half as slow again. A leaf
# whose register pins are slower than clock_slew_aim there gets a stronger
# driver, and so does the buffer ahead of it if its own input is slow.
set clock_slew_aim 0.2
set stronger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
  sg13g2_buf_8 sg13g2_buf_16]
proc slow_clock_registers {} {
  set registers {}
  foreach inst [$::block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"
        && [get_property [get_pins [$inst getName]/CLK] slew_max_rise] > $::clock_slew_aim} {
      lappend registers $inst
    }
  }
  return $registers
}

proc sharpen_clock_edges {} {
  set resized 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach inst [slow_clock_registers] {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set driver_inst [$driver getInst]
      dict set drivers [$driver_inst getName] $driver_inst
      set input [$driver_inst findITerm A]
      if {$input ne "NULL" && [get_property [get_pins [$driver_inst getName]/A] slew_max_rise] > $::clock_slew_aim} {
        set upper [[$input getNet] getFirstOutput]
        if {$upper ne "NULL"} {
          dict set drivers [[$upper getInst] getName] [$upper getInst]
        }
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    foreach {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if {![dict exists $::stronger $master]} {
        continue
      }
      # The buffers of the useful-skew chains are kept from repairs, not from this
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [get_cells $name] [dict get $::stronger $master]
      $inst setDoNotTouch $kept
      incr resized
    }
  }
  puts "eco: $resized clock buffers made stronger for clock-pin slew"
}

# Input ports. A port register keeps its clock (the port budgets count from
# the mean arrival of the port registers), so a setup miss from an input port
# is mended on its data path: each buffer or inverter there whose output edge
# is slower than input_slew_aim at the slow corner takes the x8 cell of its
# kind. The path from wgt_tdata[1] crossed 1.9 mm through x1 and x2 cells with
# edges up to 0.97 ns (runs/20).
set input_slew_aim 0.25
proc strengthen_input_paths {} {
  set resized 0
  set paths [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 200 \
               -endpoint_path_count 1 -slack_max $::setup_margin]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![regexp {^(.*)/(X|Y)$} [get_full_name $pin] -> inst_name]} {
        continue
      }
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL" || ![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size]} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$size >= 8 || $slew <= $::input_slew_aim} {
        continue
      }
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [get_cells $inst_name] sg13g2_${kind}_8
      $inst setDoNotTouch $kept
      incr resized
    }
  }
  puts "eco: [llength $paths] input paths within the setup margin, $resized of their buffers and inverters made x8"
}

# Room beside a cell. A cell that the closing ECO makes larger takes its
# new sites in its own row: the cells on one side of it shift along the row
# by as much as they must, up to the first free sites or decap cells, so that
# each moves by no more than the growth. Legalization would instead carry a
# neighbour, or the cell, to the nearest free sites: in the rows of the
# fusion and dot-product logic every site is taken, and in trial 21a it moved
# a neighbour of an inverter made x4 by 172 um, which turned a path of the
# dot products from -0.005 to -0.251 ns; trial 21c found no free sites within
# 100 um of the two inverters of hold_x1[9] (runs/21). Decap cells of the
# route stage give way where cells need their sites.
proc is_decap {inst} {
  return [regexp {^sg13g2_decap_} [[$inst getMaster] getName]]
}

# The cells of each row by the row's lower edge, macros in every row that
# they cover, with the span of each row
proc index_rows {} {
  set ::row_spans [dict create]
  set ::row_cells [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict set ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set ::row_cells [$box yMin] {}
  }
  foreach inst [$::block getInsts] {
    if {[string match FILL_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      dict for {y span} $::row_spans {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
          dict lappend ::row_cells $y $inst
        }
      }
    } elseif {[dict exists $::row_cells [$box yMin]]} {
      dict lappend ::row_cells [$box yMin] $inst
    }
  }
}

# The shifts that free the span from start to end of row y for inst, pushing
# the cells beyond it towards direction (1 right, -1 left), as a list of
# {cell x}; none where a cell in the way cannot move or the row ends first
proc row_shifts {y start end inst direction} {
  lassign [dict get $::row_spans $y] row_left row_right
  set cells {}
  foreach other [dict get $::row_cells $y] {
    if {$other ne $inst && ![is_decap $other]} {
      set box [$other getBBox]
      lappend cells [list [$box xMin] [$box xMax] $other]
    }
  }
  set shifts {}
  if {$direction > 0} {
    set edge $end
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell from to other
      if {$to <= $start} {
        continue
      }
      if {$from >= $edge} {
        break
      }
      if {[[$other getMaster] isBlock] || [$other getPlacementStatus] ne "PLACED"} {
        return none
      }
      lappend shifts [list $other $edge]
      set edge [expr {$edge + $to - $from}]
    }
    if {$edge > $row_right} {
      return none
    }
    return $shifts
  }
  set edge $start
  foreach cell [lsort -integer -decreasing -index 1 $cells] {
    lassign $cell from to other
    if {$from >= $end} {
      continue
    }
    if {$to <= $edge} {
      break
    }
    if {[[$other getMaster] isBlock] || [$other getPlacementStatus] ne "PLACED"} {
      return none
    }
    set edge [expr {$edge - ($to - $from)}]
    lappend shifts [list $other $edge]
  }
  if {$edge < $row_left} {
    return none
  }
  return $shifts
}

# Room in its row for inst at width, from old_span ({left y right}, its
# place before): it grows to the right, or keeps its right edge and grows to
# the left, whichever shifts fewer cells, as {x shifts}; "" where neither
# side has room within row_shift_max cells
set row_shift_max 40
proc row_room {inst old_span width} {
  lassign $old_span old_left y old_right
  if {![dict exists $::row_spans $y]} {
    return ""
  }
  set left_start [expr {$old_right - $width}]
  set best ""
  foreach plan [list [list $old_left [row_shifts $y $old_left [expr {$old_left + $width}] $inst 1]] \
                  [list $left_start [row_shifts $y $left_start $old_right $inst -1]]] {
    lassign $plan x shifts
    if {$shifts eq "none" || [llength $shifts] > $::row_shift_max} {
      continue
    }
    if {$best eq "" || [llength $shifts] < [llength [lindex $best 1]]} {
      set best $plan
    }
  }
  return $best
}

# Places inst at x in row y, shifts the cells of the plan, and removes the
# decap cells under their new spans; returns how many decap cells went
proc take_room {inst y x shifts} {
  $inst setLocation $x $y
  set spans [list [list $x [expr {$x + [[$inst getMaster] getWidth]}]]]
  foreach shift $shifts {
    lassign $shift other other_x
    $other setLocation $other_x $y
    lappend spans [list $other_x [expr {$other_x + [[$other getMaster] getWidth]}]]
  }
  set kept {}
  set removed 0
  foreach other [dict get $::row_cells $y] {
    if {[is_decap $other]} {
      set box [$other getBBox]
      set under 0
      foreach span $spans {
        if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
          set under 1
        }
      }
      if {$under} {
        odb::dbInst_destroy $other
        incr removed
        continue
      }
    }
    lappend kept $other
  }
  dict set ::row_cells $y $kept
  return $removed
}

# Late paths between registers. Where the repairs of the earlier stages left
# an x1 or x2 buffer or inverter to drive a long wire, its edge is slow and
# its delay large: the path of the fusion register hold_x1[9] crossed two
# such inverters in 0.70 and 0.65 ns, and sign-off failed it by 0.097 ns
# (runs/20). Each buffer or inverter on a path within the setup margin whose
# output edge is slower than late_slew_aim at the slow corner, and whose
# endpoint is still within the margin, is tried at every larger size of its
# kind up to x8 for which its row makes room (row_room), and keeps the size
# that gives the path's endpoint the most setup slack (the smaller one where
# two lie within late_size_step of each other), provided that this gains at
# least late_size_gain there and does not lower the design's worst setup
# slack. The gain asked is large because every size taken moves cells and
# has their nets routed again; trial 21a took a size for 0.045 ns (runs/21).
# Hold is repaired after, as for the other edits of the round.
set late_slew_aim 0.4
set late_size_step 0.01
set late_size_gain 0.2
proc endpoint_setup_slack {pin} {
  set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    error "endpoint_setup_slack: no path to [get_full_name $pin]"
  }
  return [get_property [lindex $paths 0] slack]
}

proc strengthen_late_paths {} {
  set resized 0
  set tried 0
  set done [dict create]
  index_rows
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
               -slack_max $::setup_margin]
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![regexp {^(.*)/(X|Y)$} [get_full_name $pin] -> inst_name] || [dict exists $done $inst_name]} {
        continue
      }
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL" || ![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size]} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$size >= 8 || $slew <= $::late_slew_aim} {
        continue
      }
      dict set done $inst_name 1
      set base [endpoint_setup_slack $endpoint]
      if {$base >= $::setup_margin} {
        continue
      }
      incr tried
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set cell [get_cells $inst_name]
      set original sg13g2_${kind}_$size
      set worst [sta::worst_slack_cmd max]
      set best $original
      set best_slack $base
      set best_room ""
      set box [$inst getBBox]
      set old_span [list [$box xMin] [$box yMin] [$box xMax]]
      foreach larger {2 4 8} {
        set master [[ord::get_db] findMaster sg13g2_${kind}_$larger]
        set room [row_room $inst $old_span [$master getWidth]]
        if {$larger <= $size || $room eq ""} {
          continue
        }
        replace_cell $cell sg13g2_${kind}_$larger
        set slack [endpoint_setup_slack $endpoint]
        if {$slack > $best_slack + $::late_size_step && [sta::worst_slack_cmd max] >= $worst} {
          set best sg13g2_${kind}_$larger
          set best_slack $slack
          set best_room $room
        }
      }
      if {$best_slack >= $base + $::late_size_gain} {
        replace_cell $cell $best
        lassign $best_room x shifts
        set decaps [take_room $inst [lindex $old_span 1] $x $shifts]
        incr resized
        puts [format "eco: %s (%s, edge %.3f ns) made %s, %d cells shifted, %d decap cells removed: %s from %.3f to %.3f ns" \
                $inst_name $original $slew $best [llength $shifts] $decaps [get_full_name $endpoint] $base $best_slack]
      } else {
        replace_cell $cell $original
      }
      $inst setDoNotTouch $kept
    }
  }
  puts "eco: [llength $paths] paths within the setup margin, $resized of $tried slow buffers and inverters on them made larger"
}

# Holds a placed bifpn_neck and the flow's settings to the floorplan and scan targets.
# Run by OpenROAD: CHECK_DEF=placed.def openroad -exit -no_init scripts/check_floorplan.tcl

source scripts/check_common.tcl

# Outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
verdict outline [expr {abs($width - $die_width) < 0.01 && abs($height - $die_height) < 0.01}] \
  [format "die %.2f x %.2f um, flow setting %.2f x %.2f um" $width $height $die_width $die_height]
verdict aspect [expr {abs($ratio - 1.3) <= 0.013}] [format "width over height %.4f, target 1.3" $ratio]
verdict die_area [expr {$width * $height <= 7.0e6}] [format "%.3f mm2, limit 7 mm2" [expr {$width * $height / 1e6}]]

# Macros: placed, fixed, on the grid, inside the core, apart, pin edge facing a channel
set grid [expr {[$tech getManufacturingGrid]}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 24}] "[llength $macros] macros, 24 expected"
set min_channel 50.0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [overlaps $box [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  # The signal pins lie on the master's lower edge: R0 keeps them south, MX turns them north
  set depth [expr {round($min_channel * $dbu)}]
  switch $orient {
    R0 {
      set front [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    }
    MX {
      set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
    default {
      lappend problems "orientation $orient, only R0 and MX keep the supply pins upright"
      set front {}
    }
  }
  if {[llength $front]} {
    if {[lindex $front 1] < [$core yMin] || [lindex $front 3] > [$core yMax]} {
      lappend problems "pin edge faces the core edge"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps [$other getBBox] {*}$front]} {
        lappend problems "pin edge faces [$other getName] within $min_channel um"
      }
    }
  }
  verdict macro:$name [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "$orient at [um $x] [um $y]"}]
}

# Macro groups: weights north of the array band, line buffers and parameters south of it,
# partial sums on its two edges
proc group_box {pattern} {
  set low 1e12
  set high -1e12
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set low [expr {min($low, [[$inst getBBox] yMin])}]
      set high [expr {max($high, [[$inst getBBox] yMax])}]
    }
  }
  list $low $high
}
lassign [group_box *u_pw_sram*] weight_low weight_high
lassign [group_box u_pw_array.u_psum_buf.*] psum_low psum_high
lassign [group_box u_row_sched.*] line_low line_high
lassign [group_box *u_param_sram*] param_low param_high
verdict macro_groups [expr {$weight_low > $psum_high - 0.5 * ($psum_high - $psum_low) && $line_high < $psum_low + 0.5 * ($psum_high - $psum_low) && $param_high < $psum_low + 0.5 * ($psum_high - $psum_low)}] \
  [format "weights %.0f-%.0f, partial sums %.0f-%.0f, line buffers %.0f-%.0f, parameters %.0f-%.0f um" \
    [um $weight_low] [um $weight_high] [um $psum_low] [um $psum_high] [um $line_low] [um $line_high] [um $param_low] [um $param_high]]

# Keep-out in the north-east corner
set keepout [list [expr {[$die xMax] - round($keepout_size * $dbu)}] [expr {[$die yMax] - round($keepout_size * $dbu)}] [$die xMax] [$die yMax]]
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend intruders [$inst getName]
  }
}
verdict keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] instances in the keep-out [lrange $intruders 0 4]"
set rows_in 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    incr rows_in
  }
}
verdict keepout_rows [expr {$rows_in == 0}] "$rows_in rows reach into the keep-out"
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    set covered 1
  }
}
verdict keepout_placement_blockage $covered "a placement blockage covers the keep-out"
foreach layer_name $signal_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name
        && [$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1]
        && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
      set covered 1
    }
  }
  verdict keepout_obstruction:$layer_name $covered "a routing obstruction covers the keep-out"
}
set wires_in 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $signal_layers && [overlaps $box {*}$keepout]} {
        incr wires_in
      }
    }
  }
}
verdict keepout_supply_wires [expr {$wires_in == 0}] "$wires_in supply shapes on Metal1 to Metal5 in the keep-out"

# Pin sides and layers
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set side_rules {
  fin_* west
  wgt_* west
  fout_* east
  reg_* south
  test_mode south
  scan_* south
  mbist_* south
  clk_* south
  rst_* south
}
set misplaced {}
set bad_layers {}
set unmatched {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $side_rules {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    lappend unmatched $name
    continue
  }
  set side [pin_side $bterm]
  if {$side ne $wanted} {
    lappend misplaced "$name on $side"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        lappend bad_layers $name
      }
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && [llength $unmatched] == 0}] \
  "[llength $misplaced] pins on the wrong side [lrange $misplaced 0 4], [llength $unmatched] without a rule [lrange $unmatched 0 4]"
verdict pin_layers [expr {[llength $bad_layers] == 0}] "[llength $bad_layers] pins off Metal1 to Metal5"

# Routing layers
verdict signal_layers [expr {$max_signal_layer eq "Metal5" && [lindex $signal_layers end] eq "Metal5"}] \
  "flow routes signals on $min_signal_layer to $max_signal_layer"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] ni $signal_layers && ![$shape isVia]} {
      incr high_wires
    }
  }
}
verdict signal_wires [expr {$high_wires == 0}] "$high_wires signal wire shapes above Metal5"

# Utilization: standard cells over the rows left for them
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $row_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= 0.05}] \
  [format "cells %.3f mm2 over rows %.3f mm2 is %.1f%%, target %.0f%% within 5 points" \
    [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}] [expr {100 * $utilization}] [expr {100 * $utilization_target}]]

# Scan chains, traced from scan_in through SCD and Q to scan_out
set scan_masters [dict values $scan_flop_map]
set scan_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_total
  }
}
# Loads of a net, through any buffers and inverters that repair put into it
proc leaf_loads {net} {
  set pins {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach port [$current getBTerms] {
      lappend ports [$port getName]
    }
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
        set out [[$inst findITerm [expr {[string match sg13g2_buf_* $master_name] ? "X" : "Y"}]] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } else {
        lappend pins $pin
      }
    }
  }
  list $pins $ports
}

set lengths {}
set traced 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set length 0
  set ended 0
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  for {set step 0} {$net ne "NULL" && $step < 1000000} {incr step} {
    lassign [leaf_loads $net] pins ports
    set follow ""
    foreach pin $pins {
      set pin_name [[$pin getMTerm] getName]
      set master_name [[[$pin getInst] getMaster] getName]
      if {$pin_name eq "SCD" || ($pin_name eq "D" && $master_name eq $lockup_latch)} {
        set follow $pin
      }
    }
    if {$follow eq ""} {
      set ended [expr {"scan_out\[$index\]" in $ports}]
      break
    }
    set inst [$follow getInst]
    if {[[$follow getMTerm] getName] eq "SCD"} {
      incr length
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  incr traced $length
  verdict scan_chain:$index $ended "$length flops from scan_in\[$index\] to scan_out\[$index\]"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict scan_balance [expr {$longest > 0 && ($longest - $shortest) <= 0.01 * $longest}] \
  "lengths $lengths, spread [expr {$longest - $shortest}] of at most 1% of $longest"
verdict scan_coverage [expr {$traced == $scan_total && $scan_total > 0}] "$traced of $scan_total scan flops on the chains"

puts [expr {$failures ? "FAIL $failures checks failed" : "PASS all floorplan and scan checks"}]
exit [expr {$failures ? 1 : 0}]

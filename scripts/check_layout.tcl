# Holds a routed bifpn_neck to the decap, spare-cell, utilization and keep-out targets.
# Run by OpenROAD: CHECK_DEF=final.def BUILD=build/flow openroad -exit -no_init scripts/check_layout.tcl

source scripts/check_common.tcl

# Cell classes
# Spare cells are named spare_<group>_<index> by the flow, the tie cells of each group
# included. IHP has no tap cells, but a master of class CORE WELLTAP would be left
# out of the counts like the antenna cell.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isCore]} {
    return macro
  }
  if {[string match sg13g2_fill_* $name]} {
    return fill
  }
  if {[string match sg13g2_decap_* $name]} {
    return decap
  }
  if {[string match sg13g2_antenna* $name] || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP}} {
    return physical
  }
  if {[regexp {^spare_(.+)_([0-9]+)$} [$inst getName]]} {
    return spare
  }
  if {[string match sg13g2_tie* $name]} {
    return tie
  }
  return logic
}

set kinds [dict create macro 0 fill 0 decap 0 physical 0 tie 0 spare 0 logic 0]
set areas [dict create macro 0.0 fill 0.0 decap 0.0 physical 0.0 tie 0.0 spare 0.0 logic 0.0]
set spares {}
set counted {}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  set master [$inst getMaster]
  dict incr kinds $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {$kind eq "spare"} {
    lappend spares $inst
  }
  if {$kind in {logic tie}} {
    lappend counted $inst
  }
}

# Decap
set base_area [expr {[dict get $areas logic] + [dict get $areas tie] + [dict get $areas spare] + [dict get $areas physical]}]
set decap_share [expr {$base_area > 0 ? [dict get $areas decap] / $base_area : 0.0}]
verdict decap [expr {$base_area > 0 && $decap_share >= 0.04}] \
  [format "%d decap cells %.4f mm2 over %.4f mm2 of standard cells other than fill and decap (logic, tie, spare and antenna, no SRAMs) is %.2f%%, at least 4%%" \
    [dict get $kinds decap] [expr {[dict get $areas decap] / 1e6}] [expr {$base_area / 1e6}] [expr {100 * $decap_share}]]

# Spare count
set groups [dict create]
set tie_spares 0
foreach inst $spares {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    incr tie_spares
  }
  regexp {^spare_(.+)_([0-9]+)$} [$inst getName] -> group index
  dict lappend groups $group $inst
}
set population [expr {[llength $counted] + [llength $spares]}]
set spare_share [expr {$population > 0 ? [llength $spares] / double($population) : 0.0}]
verdict spare_count [expr {[dict size $groups] > 0 && $spare_share >= 0.01}] \
  [format "%d spare cells (%d of them tie cells) in %d groups of %d standard cells (logic, tie and spare, without fill, decap, antenna and tap cells) is %.2f%%, at least 1%%" \
    [llength $spares] $tie_spares [dict size $groups] $population [expr {100 * $spare_share}]]

# Spare distance: from the centre of every other counted cell to the mean of its
# nearest group's cell centres. Groups are binned by the 250 um reach, so that a
# cell only looks at the bins around it and falls back to all groups when none is near.
set reach 250.0
set centres {}
set bins [dict create]
dict for {group members} $groups {
  set x 0.0
  set y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {$x + [um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    set y [expr {$y + [um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  }
  set centre [list $group [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  lappend centres $centre
  dict lappend bins "[expr {int([lindex $centre 1] / $reach)}] [expr {int([lindex $centre 2] / $reach)}]" $centre
}
proc nearest {x y candidates} {
  set best 1e12
  set best_group ""
  foreach centre $candidates {
    lassign $centre group group_x group_y
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$distance < $best} {
      set best $distance
      set best_group $group
    }
  }
  list $best $best_group
}
set worst 0.0
set worst_detail ""
set beyond 0
if {[llength $centres]} {
  foreach inst $counted {
    set box [$inst getBBox]
    set x [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    set y [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
    set column [expr {int($x / $reach)}]
    set row [expr {int($y / $reach)}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $bins "[expr {$column + $dx}] [expr {$row + $dy}]"]} {
          lappend near {*}[dict get $bins "[expr {$column + $dx}] [expr {$row + $dy}]"]
        }
      }
    }
    lassign [nearest $x $y $near] distance group
    if {$distance > $reach} {
      lassign [nearest $x $y $centres] distance group
      incr beyond
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_detail [format "%s at %.1f %.1f um, group %s" [$inst getName] $x $y $group]
    }
  }
}
if {[llength $centres]} {
  verdict spare_distance [expr {$worst <= $reach}] \
    [format "worst %.1f um from a group centre (%s), %d of %d logic and tie cells beyond %.0f um" \
      $worst $worst_detail $beyond [llength $counted] $reach]
} else {
  verdict spare_distance 0 "no spare group for [llength $counted] logic and tie cells"
}

# Spare inputs: every input on a supply net, or on a net that only tie cells drive
proc net_drivers {net} {
  set drivers {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] in {OUTPUT INOUT}} {
      lappend drivers "[[$pin getInst] getName]/[[$pin getMTerm] getName]:[[[$pin getInst] getMaster] getName]"
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] in {INPUT INOUT}} {
      lappend drivers "port [$port getName]:port"
    }
  }
  return $drivers
}
set inputs 0
set loose {}
foreach inst $spares {
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ni {INPUT INOUT}} {
      continue
    }
    incr inputs
    set name "[$inst getName]/[$mterm getName]"
    set net [$pin getNet]
    if {$net eq "NULL"} {
      lappend loose "$name floating"
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers [net_drivers $net]
    if {[llength $drivers] == 0} {
      lappend loose "$name on undriven [$net getName]"
      continue
    }
    foreach driver $drivers {
      if {![string match sg13g2_tie* [lindex [split $driver :] end]]} {
        lappend loose "$name driven by [lindex [split $driver :] 0]"
        break
      }
    }
  }
}
verdict spare_ties [expr {$inputs > 0 && [llength $loose] == 0}] \
  "[llength $loose] of $inputs spare inputs not on a tie cell or supply [lrange $loose 0 4]"

# Spare list: the flow's list and the layout name the same cells, masters and
# placement points (the lower left corner of the placed cell, in um)
set list_file $build_dir/spare_cells.txt
set mismatches {}
set listed [dict create]
if {![file readable $list_file]} {
  lappend mismatches "no readable $list_file"
} else {
  set handle [open $list_file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
      lappend mismatches "line $number unread"
      continue
    }
    lassign $line name master_name x y
    if {[dict exists $listed $name]} {
      lappend mismatches "$name listed twice"
    }
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend mismatches "$name not in the layout"
      continue
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      lappend mismatches "$name is [[$inst getMaster] getName], listed $master_name"
    }
    set box [$inst getBBox]
    if {abs([um [$box xMin]] - $x) > 0.0005 || abs([um [$box yMin]] - $y) > 0.0005} {
      lappend mismatches [format "%s at %.3f %.3f, listed %s %s" $name [um [$box xMin]] [um [$box yMin]] $x $y]
    }
  }
  close $handle
}
foreach inst $spares {
  if {![dict exists $listed [$inst getName]]} {
    lappend mismatches "[$inst getName] not listed"
  }
}
verdict spare_list [expr {[dict size $listed] > 0 && [llength $mismatches] == 0}] \
  "[dict size $listed] listed, [llength $spares] in the layout, [llength $mismatches] disagreements [lrange $mismatches 0 4]"

# Utilization: standard cells over the rows, as on the floorplan
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$row_area > 0 ? $base_area / $row_area : 0.0}]
verdict utilization [expr {$row_area > 0 && abs($utilization - $utilization_target) <= 0.05}] \
  [format "cells %.3f mm2 (no fill, decap or SRAMs) over rows %.3f mm2 is %.1f%%, target %.0f%% within 5 points" \
    [expr {$base_area / 1e6}] [expr {$row_area / 1e6}] [expr {100 * $utilization}] [expr {100 * $utilization_target}]]

# Keep-out in the north-east corner
set die [$block getDieArea]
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
proc covers {box keepout} {
  expr {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]}
}
set covered 0
foreach blockage [$block getBlockages] {
  if {[covers [$blockage getBBox] $keepout]} {
    set covered 1
  }
}
verdict keepout_placement_blockage $covered "a placement blockage covers the keep-out"
foreach layer_name $signal_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name && [covers $box $keepout]} {
      set covered 1
    }
  }
  verdict keepout_obstruction:$layer_name $covered "a routing obstruction covers the keep-out"
}

# Keep-out wires: a via counts when either of its metal layers is Metal1 to Metal5,
# and is judged by its whole outline.
proc via_layers {via} {
  if {$via eq "NULL"} {
    return {}
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
proc box_overlaps {x1 y1 x2 y2 keepout} {
  expr {$x1 < [lindex $keepout 2] && $x2 > [lindex $keepout 0] && $y1 < [lindex $keepout 3] && $y2 > [lindex $keepout 1]}
}

# Offsets of a wire's patches, in order. The decoder cannot hand them to Tcl, so
# they are read from the wire's own stream: opcode 14 and three operands (11).
proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      set offsets [list [$wire getData $index]]
      for {set operand 1} {$operand <= 3} {incr operand} {
        if {$index + $operand >= $length || ([$wire getOpcode [expr {$index + $operand}]] & 31) != 11} {
          return -code error "patch at $index of [[$wire getNet] getName] not read"
        }
        lappend offsets [$wire getData [expr {$index + $operand}]]
      }
      lappend patches $offsets
      incr index 3
    }
  }
  return $patches
}

# Regular wiring is walked with the wire decoder, since this database has no shape
# iterator in Tcl. A segment is its centre line widened by half the layer's width
# (or its rule's), a via its outline placed at the current point.
proc wire_intrusions {wire keepout} {
  set patches {}
  set patch_count 0
  set found {}
  set unread 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set half 0
  set last {}
  set points [dict create]
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_JUNCTION]} {
      set layer [$decoder getLayer]
      set half [expr {$layer eq "NULL" ? 0 : [$layer getWidth] / 2}]
      set last {}
      if {$op == $::odb::dbWireDecoder_JUNCTION && [dict exists $points [$decoder getJunctionValue]]} {
        set last [dict get $points [$decoder getJunctionValue]]
      }
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
      if {$rule ne "NULL"} {
        set half [expr {max($half, [$rule getWidth] / 2)}]
      }
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set layer [$decoder getLayer]
      lassign [$decoder getPoint] x y
      if {$layer eq "NULL" || ![string is integer -strict $x] || ![string is integer -strict $y]} {
        incr unread
        continue
      }
      lassign [expr {[llength $last] ? $last : [list $x $y]}] from_x from_y
      if {[$layer getName] in $::signal_layers
          && [box_overlaps [expr {min($x, $from_x) - $half}] [expr {min($y, $from_y) - $half}] [expr {max($x, $from_x) + $half}] [expr {max($y, $from_y) + $half}] $keepout]} {
        lappend found [$layer getName]
      }
      set last [list $x $y]
      dict set points [$decoder getJunctionId] $last
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$via eq "NULL" || ![llength $last]} {
        incr unread
        continue
      }
      lassign $last x y
      set box [$via getBBox]
      set layers [via_layers $via]
      if {[in_signal_layers $layers]
          && [box_overlaps [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $keepout]} {
        lappend found [join $layers /]
      }
      dict set points [$decoder getJunctionId] $last
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {$patch_count == 0} {
        set patches [wire_patches $wire]
      }
      set offsets [lindex $patches $patch_count]
      incr patch_count
      if {[llength $offsets] != 4 || ![llength $last] || $layer eq "NULL"} {
        incr unread
        continue
      }
      lassign $last x y
      lassign $offsets x1 y1 x2 y2
      if {[$layer getName] in $::signal_layers
          && [box_overlaps [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}] $keepout]} {
        lappend found [$layer getName]
      }
    }
  }
  if {$patch_count != [llength $patches]} {
    incr unread
  }
  list $found $unread
}
proc sbox_layers {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [via_layers $via]
  }
  list [[$box getTechLayer] getName]
}
proc in_signal_layers {layers} {
  foreach layer $layers {
    if {$layer in $::signal_layers} {
      return 1
    }
  }
  return 0
}
set signal_in {}
set supply_in {}
set unknown 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lassign [wire_intrusions $wire $keepout] found unread
    incr unknown $unread
    foreach layers $found {
      lappend signal_in "[$net getName] $layers"
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layers [sbox_layers $box]
      if {![llength $layers]} {
        incr unknown
      } elseif {[in_signal_layers $layers] && [overlaps $box {*}$keepout]} {
        lappend supply_in "[$net getName] [join $layers /]"
      }
    }
  }
}
verdict keepout_wires [expr {[llength $signal_in] == 0 && [llength $supply_in] == 0 && $unknown == 0}] \
  "[llength $signal_in] regular and [llength $supply_in] special wires or vias on Metal1 to Metal5 in the keep-out [lrange [concat $signal_in $supply_in] 0 4], $unknown wiring items not read"

puts [expr {$failures ? "FAIL $failures checks failed" : "PASS all layout checks"}]
exit [expr {$failures ? 1 : 0}]

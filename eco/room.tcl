# Room in the row
# In rows that are full, legalization finds room for a grown or new cell only
# far away, often on the far side of a macro (runs/23). Here the cell takes the
# place it should have, and its neighbours in the row move aside into the small
# gaps around it, each by at most shift_limit; a decap in the way is taken
# out. Rows up to five above or below are tried too (19 um), which never
# crosses a macro.
set shift_window 80.0
set shift_limit 40.0
set shift_rows {0 1 -1 2 -2 3 -3 4 -4 5 -5}
proc row_segments {} {
  set blockages {}
  foreach blockage [$::block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set segments [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach blockage $blockages {
      lassign $blockage left bottom right top
      if {$bottom >= [$box yMax] || $top <= [$box yMin]} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece low high
        if {$right <= $low || $left >= $high} {
          lappend cut $piece
          continue
        }
        if {$left > $low} {
          lappend cut [list $low [expr {$low + (($left - $low) / $site_width) * $site_width}]]
        }
        if {$right < $high} {
          lappend cut [list [expr {$low + (($right - $low + $site_width - 1) / $site_width) * $site_width}] $high]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece low high
      if {$high > $low} {
        dict lappend segments [$box yMin] [list $low $high [$row getOrient] $site_width]
      }
    }
  }
  return $segments
}

proc row_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [lsearch {NONE UNPLACED} [$inst getPlacementStatus]] >= 0} {
      continue
    }
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  foreach y [dict keys $cells] {
    dict set cells $y [lsort -integer -index 0 [dict get $cells $y]]
  }
  return $cells
}

# The moves that put a cell of width at x into a row whose cells (sorted, the
# cell itself left out) and centres are given: cells in the way are pushed
# outwards as a train. Returns {cost moves decaps}, or {} where a fixed cell or
# the segment's end is met, or a cell would move beyond the limit.
proc push_plan {occupants centres x width low high limit} {
  set moves {}
  set decaps {}
  set cost 0
  set split [expr {[lsearch -bisect -integer $centres [expr {$x + $width / 2}]] + 1}]
  set edge $x
  for {set index [expr {$split - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $occupants $index] xmin xmax inst
    if {$xmax <= $edge} {
      break
    }
    if {[string match DECAP_* [$inst getName]]} {
      lappend decaps $inst
      continue
    }
    set new_x [expr {$edge - ($xmax - $xmin)}]
    if {[$inst getPlacementStatus] ne "PLACED" || $new_x < $low || $xmin - $new_x > $limit} {
      return {}
    }
    lappend moves $inst $new_x
    incr cost [expr {$xmin - $new_x}]
    set edge $new_x
  }
  set edge [expr {$x + $width}]
  for {set index $split} {$index < [llength $occupants]} {incr index} {
    lassign [lindex $occupants $index] xmin xmax inst
    if {$xmin >= $edge} {
      break
    }
    if {[string match DECAP_* [$inst getName]]} {
      lappend decaps $inst
      continue
    }
    set new_right [expr {$edge + $xmax - $xmin}]
    if {[$inst getPlacementStatus] ne "PLACED" || $new_right > $high || $edge - $xmin > $limit} {
      return {}
    }
    lappend moves $inst $edge
    incr cost [expr {$edge - $xmin}]
    set edge $new_right
  }
  return [list $cost $moves $decaps]
}

# Puts each cell at its target {x y}, with room made in the row, and returns
# the number placed so; a cell that finds no room within the window stays
# where it is, for legalization.
proc place_with_room {targets} {
  set segments [row_segments]
  set cells [row_cells]
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set dbu [$::block getDbUnitsPerMicron]
  set window [expr {round($::shift_window * $dbu)}]
  set limit [expr {round($::shift_limit * $dbu)}]
  set placed 0
  set removed 0
  foreach {inst target} $targets {
    lassign $target target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach step $::shift_rows {
      set y [expr {$target_y + $step * $row_height}]
      if {![dict exists $segments $y]} {
        continue
      }
      set occupants {}
      set centres {}
      if {[dict exists $cells $y]} {
        foreach entry [dict get $cells $y] {
          if {[lindex $entry 2] ne $inst} {
            lappend occupants $entry
            lappend centres [expr {([lindex $entry 0] + [lindex $entry 1]) / 2}]
          }
        }
      }
      foreach segment [dict get $segments $y] {
        lassign $segment low high orient site_width
        if {$target_x + $width < $low - $window || $target_x > $high + $window} {
          continue
        }
        set start [expr {$low + (($target_x - $low) / $site_width) * $site_width}]
        for {set offset 0} {$offset <= $window} {incr offset $site_width} {
          if {$best ne "" && [lindex $best 0] <= $offset} {
            break
          }
          foreach x [lsort -unique [list [expr {$start + $offset}] [expr {$start - $offset}]]] {
            if {$x < $low || $x + $width > $high} {
              continue
            }
            set plan [push_plan $occupants $centres $x $width $low $high $limit]
            if {$plan eq ""} {
              continue
            }
            set cost [expr {[lindex $plan 0] + abs($x - $target_x) + abs($y - $target_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $x $y $orient $plan]
            }
          }
        }
      }
    }
    if {$best eq ""} {
      puts "eco: no room near the place of [$inst getName]"
      continue
    }
    lassign $best cost x y orient plan
    lassign [lrange $plan 1 2] moves decaps
    set old_y [[$inst getBBox] yMin]
    foreach {neighbour new_x} $moves {
      $neighbour setLocation $new_x $y
    }
    foreach decap $decaps {
      odb::dbInst_destroy $decap
      incr removed
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    # The rows that changed are read again
    foreach changed [lsort -unique [list $y $old_y]] {
      set entries {}
      foreach entry [expr {[dict exists $cells $changed] ? [dict get $cells $changed] : {}}] {
        set other [lindex $entry 2]
        if {[lsearch -exact $decaps $other] >= 0 || $other eq $inst} {
          continue
        }
        set box [$other getBBox]
        lappend entries [list [$box xMin] [$box xMax] $other]
      }
      if {$changed == $y} {
        lappend entries [list $x [expr {$x + $width}] $inst]
      }
      dict set cells $changed [lsort -integer -index 0 $entries]
    }
    incr placed
  }
  puts "eco: $placed cells placed with room made in their rows, $removed decaps taken out"
  return $placed
}

# Macros, and the places of the pins that a cell serves
proc macro_boxes {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc pin_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] found other_x other_y
      if {!$found} {
        set box [[$other getInst] getBBox]
        set other_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set other_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Centre of the pins of the port that a port buffer serves
proc port_place {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  return {}
}

proc nearest_row_place {x y width} {
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x [$box yMin]]
    }
  }
  return [lrange $best 1 2]
}

# Slew and load over the library limits at macro pins, read from the timer's
# violator report. A macro output gets a buffer after it and a macro input one
# before it, each placed beside the pin with room made in its row. Returns the
# number of buffers.
proc buffer_macro_pins {report_file} {
  report_check_types -max_slew -max_capacitance -violators > $report_file
  set handle [open $report_file]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $handle
  set targets {}
  set count 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
      puts "eco: $name is over its limit and not a macro pin, left as it is"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    if {[$iterm isOutputSignal]} {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location $location \
        -buffer_name macro_output_buffer -net_name macro_output]
    } else {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
        -buffer_name macro_input_buffer -net_name macro_input]
    }
    set inst [$::block findInst [get_full_name $buffer]]
    lappend targets $inst [nearest_row_place $x $y [[$inst getMaster] getWidth]]
    puts "eco: $name gets [$inst getName]"
    incr count
  }
  place_with_room $targets
  return $count
}

# Spare-cell groups of bifpn_neck

# One group: ten gates for metal-only fixes and tie cells for their inputs.
# The kit limits fan-out to 8, so a tie cell holds at most eight inputs.
set spare_group_cells {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_inv_2
  sg13g2_buf_4 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
}
set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8
set spare_reach 250.0
set spare_share 0.01

# Groups are spread by coverage: the core is cut into bins, and a group goes to
# the first bin with logic that no group reaches yet. Groups cover a radius
# below the specification's 250 um, because legalization moves them a little.
proc spare_group_sites {cover_radius bin_size} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set bin [expr {round($bin_size * $dbu)}]
  set columns [expr {([$core xMax] - $x0) / $bin + 1}]
  set rows [expr {([$core yMax] - $y0) / $bin + 1}]

  # Bins that hold logic, with the mean place of their cells
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {($x - $x0) / $bin}] [expr {($y - $y0) / $bin}]]
    if {[dict exists $logic $key]} {
      lassign [dict get $logic $key] count sum_x sum_y
      dict set logic $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    } else {
      dict set logic $key [list 1 $x $y]
    }
  }

  # Serpentine walk over the bins, so that neighbouring groups are close
  set reach [expr {round($cover_radius * $dbu)}]
  set covered {}
  set sites {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set step 0} {$step < $rows} {incr step} {
      set row [expr {$column % 2 ? $rows - 1 - $step : $step}]
      set key [list $column $row]
      if {![dict exists $logic $key] || [dict exists $covered $key]} {
        continue
      }
      lassign [dict get $logic $key] count sum_x sum_y
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      lappend sites [list $x $y]
      dict for {other info} $logic {
        lassign [dict get $logic $other] other_count other_x other_y
        set dx [expr {$other_x / $other_count - $x}]
        set dy [expr {$other_y / $other_count - $y}]
        if {$dx * $dx + $dy * $dy <= double($reach) * $reach} {
          dict set covered $other 1
        }
      }
    }
  }
  return $sites
}

proc insert_spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]

  set instance_count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr instance_count
    }
  }
  set sites [spare_group_sites [expr {$::spare_reach - 50.0}] 25.0]

  # Enough gates in each group for the share of all instances
  set tie_count [expr {int(ceil(2.0 * [llength $::spare_group_cells] / $::spare_tie_fanout))}]
  set group_size [expr {[llength $::spare_group_cells] + $tie_count}]
  set needed [expr {int(ceil($::spare_share * $instance_count))}]
  set copies [expr {int(ceil(double($needed) / ([llength $sites] * $group_size)))}]
  puts "spares: [llength $sites] groups of $copies x $group_size cells for $instance_count instances"

  set spares {}
  set group 0
  foreach site $sites {
    lassign $site x y
    set index 0
    set pins {}
    for {set copy 0} {$copy < $copies} {incr copy} {
      foreach master_name $::spare_group_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            lappend pins $pin
          }
        }
        lappend spares $inst
        incr index
      }
    }

    # Inputs tied low, eight to a tie cell
    set tie_net ""
    set load 0
    foreach pin $pins {
      if {$tie_net eq "" || $load == $::spare_tie_fanout} {
        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] spare_${group}_$index]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block spare_${group}_tie_$index]
        [$tie findITerm L_LO] connect $tie_net
        lappend spares $tie
        incr index
        set load 0
      }
      $pin connect $tie_net
      incr load
    }
    incr group
  }
  connect_supplies

  # Repair and timing steps leave these cells alone
  set_dont_touch [lmap inst $spares {get_cells [$inst getName]}]
  return $spares
}

proc write_spare_list {list_file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set out [open $list_file w]
  puts $out "# Spare cells of bifpn_neck, written by flow/finish.tcl: instance master x_um y_um"
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $out
}

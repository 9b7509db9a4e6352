# Scan insertion for bifpn_neck: flop swap after the floorplan, stitching after global placement

proc scan_port_net {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [scan_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_flop_map $master_name]} {
      continue
    }
    # The scan master has two more pins, so the flop is made anew under its own name
    set scan_master [$db findMaster [dict get $::scan_flop_map $master_name]]
    set name [$inst getName]
    set connections {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$pin getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin_name net} $connections {
      [$inst findITerm $pin_name] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# The clock pin's source: a port, the clock mux, or whatever first is not a
# buffer, inverter or clock gate.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_lgcp* $master_name] || [string match sg13g2_slgcp* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  error "scan: clock path deeper than 64 cells"
}

proc serpentine {keys stripe} {
  set ranked {}
  foreach key $keys {
    lassign $key x y run
    set column [expr {$x / $stripe}]
    lappend ranked [list $column [expr {$column % 2 ? -$y : $y}] $run]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {lindex $item 2}
}

proc instance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

proc add_cell {master_name name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitches the scan flops into chains in placement order. Flops whose output only
# feeds the data input of another flop of the same clock (synchronizer stages,
# pipeline bits) stay next to each other, and no chain ends inside such a run.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set scan_masters [dict values $::scan_flop_map]

  # Scan flops and their clock sources
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      set name [$inst getName]
      dict set flops $name source [clock_source [$inst findITerm CLK]]
      dict set flops $name location [instance_center $inst]
    }
  }
  set sources [lsort -unique [lmap {name info} $flops {dict get $info source}]]
  puts "scan: [dict size $flops] scan flops on clock sources: $sources"
  set core_source clk_core
  if {$core_source ni $sources} {
    error "scan: no flop is clocked from clk_core"
  }

  # Runs of flops joined output to data input
  set next {}
  set previous {}
  foreach {name info} $flops {
    set net [[[$block findInst $name] findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads $pin
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set target [[$load getInst] getName]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $flops $target] || $target eq $name} {
      continue
    }
    if {[dict get $flops $target source] ne [dict get $info source] || [dict exists $previous $target]} {
      continue
    }
    dict set next $name $target
    dict set previous $target $name
  }
  set runs {}
  set seen {}
  foreach {name info} $flops {
    if {[dict exists $previous $name]} {
      continue
    }
    set run [list $name]
    dict set seen $name 1
    while {[dict exists $next [lindex $run end]]} {
      set following [dict get $next [lindex $run end]]
      if {[dict exists $seen $following]} {
        break
      }
      lappend run $following
      dict set seen $following 1
    }
    lappend runs $run
  }
  foreach {name info} $flops {
    if {![dict exists $seen $name]} {
      lappend runs [list $name]
    }
  }

  # Placement order: eight slabs from south to north of equal flop count, and
  # within a slab columns 100 um wide, walked up and down in turn.
  set core_runs {}
  set other_runs {}
  foreach run $runs {
    lassign [dict get $flops [lindex $run 0] location] x y
    set key [list $x $y $run]
    if {[dict get $flops [lindex $run 0] source] eq $core_source} {
      lappend core_runs $key
    } else {
      lappend other_runs $key
    }
  }
  set stripe [expr {100 * $dbu}]
  set flop_total [dict size $flops]
  set slab_size [expr {int(ceil($flop_total / double($::scan_chain_count)))}]
  set ordered {}
  set slab {}
  set slab_count 0
  foreach key [lsort -integer -index 1 $core_runs] {
    lappend slab $key
    incr slab_count [llength [lindex $key 2]]
    if {$slab_count >= $slab_size} {
      lappend ordered {*}[serpentine $slab $stripe]
      set slab {}
      set slab_count 0
    }
  }
  lappend ordered {*}[serpentine $slab $stripe]

  # Flops of other clock sources lead the first chain, behind their own lockup latch
  set sequence {}
  foreach source [lsearch -all -inline -not $sources $core_source] {
    set group {}
    foreach key [lsort -integer -index 0 $other_runs] {
      if {[dict get $flops [lindex $key 2 0] source] eq $source} {
        lappend group [lindex $key 2]
        lappend sequence [lindex $key 2]
      }
    }
    lappend sequence [list "lockup:[lindex $group end end]"]
  }
  lappend sequence {*}$ordered

  # Balanced chains, cut only between runs
  set target [expr {$flop_total / double($::scan_chain_count)}]
  set chains {}
  set chain {}
  set done 0
  foreach run $sequence {
    lappend chain {*}$run
    if {![string match lockup:* [lindex $run 0]]} {
      incr done [llength $run]
    }
    if {[llength $chains] < $::scan_chain_count - 1 && $done >= ([llength $chains] + 1) * $target - 0.5} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  if {[llength $chains] != $::scan_chain_count} {
    error "scan: [llength $chains] chains made, $::scan_chain_count wanted"
  }

  # Wiring
  set tie_high ""
  set lockup_count 0
  set lengths {}
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set chain [lindex $chains $index]
    set net [scan_port_net scan_in\[$index\]]
    set count 0
    foreach element $chain {
      if {[string match lockup:* $element]} {
        set flop [$block findInst [string range $element 7 end]]
        set latch [add_cell $::lockup_latch "scan_lockup_$lockup_count" [$flop getLocation]]
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
        if {$tie_high eq ""} {
          set tie [add_cell sg13g2_tiehi scan_lockup_tie [$flop getLocation]]
          set tie_high [odb::dbNet_create $block scan_lockup_high]
          [$tie findITerm L_HI] connect $tie_high
        }
        [$latch findITerm RESET_B] connect $tie_high
        set net [odb::dbNet_create $block "scan_lockup_${lockup_count}_q"]
        [$latch findITerm Q] connect $net
        incr lockup_count
        continue
      }
      set flop [$block findInst $element]
      [$flop findITerm SCD] connect $net
      set net [output_net $flop]
      incr count
    }

    # The port was tied off in the RTL: its tie cell goes and a buffer drives it
    set port_net [scan_port_net scan_out\[$index\]]
    foreach pin [$port_net getITerms] {
      set driver [$pin getInst]
      $pin disconnect
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        set still_used 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
            set still_used 1
          }
        }
        if {!$still_used} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set last [$block findInst [lindex $chain end]]
    set buffer [add_cell sg13g2_buf_2 "scan_out_buffer_$index" [$last getLocation]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    lappend lengths $count
  }
  puts "scan: chain lengths $lengths"
  return $lengths
}

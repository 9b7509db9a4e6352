# Traces the scan chains of a placed or routed bifpn_neck and holds them to the scan targets.
# Run by OpenROAD: CHECK_DEF=layout.def [CHAIN_FILE=chains.txt] [NETLIST=scan.v] openroad -exit -no_init scripts/scan_chains.tcl

set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "build/scan/chains.txt"}]
source scripts/check_common.tcl

set scan_masters [dict values $scan_flop_map]
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr flop_count
  }
}

# Loads of a net through buffers and inverters, each with the count of inverters passed
proc leaf_loads {net} {
  set pins {}
  set ports {}
  set pending [list $net 0]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending current inversions]
    if {[dict exists $visited [$current getName]]} {
      continue
    }
    dict set visited [$current getName] 1
    foreach port [$current getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend ports [$port getName] $inversions
      }
    }
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
        set out [[$inst findITerm X] getNet]
        set step 0
      } elseif {[string match sg13g2_inv_* $master_name]} {
        set out [[$inst findITerm Y] getNet]
        set step 1
      } else {
        lappend pins $pin $inversions
        continue
      }
      if {$out ne "NULL"} {
        lappend pending $out [expr {$inversions + $step}]
      }
    }
  }
  list $pins $ports
}

# Clock source of a clock pin: a port, the clock mux, or the first cell that is
# not a buffer, inverter or clock gate
proc clock_source {iterm} {
  for {set depth 0} {$depth < 256} {incr depth} {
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
    if {[regexp {^sg13g2_s?lgcp_} $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master_name] || [string match sg13g2_inv_* $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  return deep
}

# Chains, from scan_in through SCD pins and lockup latches to scan_out
set on_chain {}
set chains {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set in_name "scan_in\[$index\]"
  set out_name "scan_out\[$index\]"
  set port [$block findBTerm $in_name]
  set elements {}
  set length 0
  set lockups 0
  set inversions 0
  set problem ""
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  if {$net eq "NULL"} {
    set problem "no net on $in_name"
  }
  set end_ports {}
  while {$problem eq ""} {
    lassign [leaf_loads $net] pins ports
    set follow {}
    foreach {pin passed} $pins {
      set pin_name [[$pin getMTerm] getName]
      set inst [$pin getInst]
      set master_name [[$inst getMaster] getName]
      if {($pin_name eq "SCD" && $master_name in $scan_masters) || ($pin_name eq "D" && $master_name eq $lockup_latch)} {
        lappend follow $inst $passed
      }
    }
    if {[llength $follow] == 0} {
      set end_ports $ports
      break
    }
    if {[llength $follow] > 2} {
      set problem "net [$net getName] feeds [expr {[llength $follow] / 2}] scan inputs"
      break
    }
    lassign $follow inst passed
    set name [$inst getName]
    incr inversions $passed
    if {[dict exists $on_chain $name]} {
      set problem "$name reached again, first on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $index
    if {[[$inst getMaster] getName] eq $lockup_latch} {
      lappend elements lockup $name [clock_source [$inst findITerm GATE_N]] [expr {$inversions % 2}]
      incr lockups
    } else {
      lappend elements flop $name [clock_source [$inst findITerm CLK]] [expr {$inversions % 2}]
      incr length
    }

    # Next net: the output, or the inverted output
    set net [[$inst findITerm Q] getNet]
    set inverted_pin [$inst findITerm Q_N]
    if {$net eq "NULL" && $inverted_pin ne "NULL" && [$inverted_pin getNet] ne "NULL"} {
      set net [$inverted_pin getNet]
      incr inversions
    }
    if {$net eq "NULL"} {
      set problem "$name drives nothing"
    }
  }

  # End at the chain's own port, and at no other scan output
  set ended 0
  if {$problem eq ""} {
    foreach {port_name passed} $end_ports {
      if {$port_name eq $out_name} {
        set ended 1
        incr inversions $passed
      } elseif {[string match scan_out* $port_name]} {
        set problem "the last element also reaches $port_name"
      }
    }
    if {!$ended && $problem eq ""} {
      set last [expr {[llength $elements] ? [lindex $elements end-2] : $in_name}]
      set reached [lmap {port_name passed} $end_ports {set port_name}]
      set problem "trace stops after $last without reaching $out_name (ports reached: [expr {[llength $reached] ? $reached : "none"}])"
    }
  }
  if {$problem ne ""} {
    puts "FAIL scan_chain:$index: $problem"
    incr failures
  }

  # A change of clock source between neighbours needs a lockup latch between them
  set previous_source ""
  set latched 0
  set unlatched 0
  set sources {}
  foreach {kind name source parity} $elements {
    if {$kind eq "lockup"} {
      set latched 1
      continue
    }
    if {$source ni $sources} {
      lappend sources $source
    }
    if {$previous_source ne "" && $source ne $previous_source && !$latched} {
      incr unlatched
      puts "FAIL scan_clock:$index: $name on $source follows a flop on $previous_source with no lockup latch"
    }
    set previous_source $source
    set latched 0
  }
  incr failures [expr {$unlatched > 0}]

  lappend chains [dict create index $index in $in_name out $out_name length $length lockups $lockups \
    inverted [expr {$inversions % 2}] ended $ended sources $sources elements $elements]
  puts [format "chain %d: %d scan flops, %d lockup latches, %s, clocks %s, %s" $index $length $lockups \
    [expr {$inversions % 2 ? "inverting" : "not inverting"}] [join $sources " "] \
    [expr {$ended ? "ends at $out_name" : "open"}]]
}

# Every scan flop on exactly one chain
set stray {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $on_chain [$inst getName]]} {
    lappend stray [$inst getName]
  }
}
set traced [expr {$flop_count - [llength $stray]}]
verdict scan_coverage [expr {[llength $stray] == 0}] \
  "$traced of $flop_count scan flops on a chain[expr {[llength $stray] ? ", first missing: [lrange $stray 0 4]" : ""}]"

# Shift enable on every scan flop, through its buffer tree
set enable_port [$block findBTerm scan_en]
set enabled 0
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
  lassign [leaf_loads [$enable_port getNet]] pins ports
  foreach {pin passed} $pins {
    if {[[$pin getMTerm] getName] eq "SCE" && $passed % 2 == 0
        && [[[$pin getInst] getMaster] getName] in $scan_masters} {
      incr enabled
    }
  }
}
verdict scan_enable [expr {$enabled == $flop_count}] "scan_en reaches SCE of $enabled of $flop_count scan flops"

# Balance: every chain within 1% of the mean length
set lengths [lmap chain $chains {dict get $chain length}]
set mean [expr {[tcl::mathop::+ {*}$lengths] / double($scan_chain_count)}]
set worst 0.0
foreach length $lengths {
  set worst [expr {max($worst, abs($length - $mean) / $mean)}]
}
verdict scan_balance [expr {$worst <= 0.01}] \
  [format "lengths %s, mean %.1f, worst %.3f%% off the mean, limit 1%%" $lengths $mean [expr {100 * $worst}]]

# Chain order for the shift simulation
file mkdir [file dirname $chain_file]
set order [open $chain_file w]
puts $order "# scan chains of [file normalize $::env(CHECK_DEF)], written by scripts/scan_chains.tcl"
puts $order "# chain INDEX IN OUT length FLOPS lockups LATCHES inverted 0|1, then one line per element from scan_in on:"
puts $order "# CHAIN POSITION flop|lockup INSTANCE CLOCK_SOURCE INVERTED_AT_INPUT"
foreach chain $chains {
  dict with chain {
    puts $order "chain $index $in $out length $length lockups $lockups inverted $inverted"
    set position 0
    foreach {kind name source parity} $elements {
      puts $order "$index [incr position] $kind $name $source $parity"
    }
  }
}
close $order
puts "wrote $chain_file"

if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
  puts "wrote $::env(NETLIST)"
}

if {$failures} {
  puts "FAIL scan chains: $failures failed checks"
  exit 1
}
puts "PASS scan chains"

# Setup and hold at the SRAM pins of a routed bifpn_neck, one mode and corner a session
# Run by OpenROAD: CHECK_DEF=final.def SPEF=corner.spef SIGNOFF_MODE=func CORNER=slow \
#   openroad -exit -no_init scripts/macro_pin_timing.tcl

foreach name {CHECK_DEF SPEF SIGNOFF_MODE CORNER} {
  if {![info exists ::env($name)]} {
    puts "ERROR $name is not set"
    exit 2
  }
}
if {![file readable $::env(SPEF)]} {
  puts "ERROR no readable SPEF in SPEF"
  exit 2
}
set ::env(VIEW_CORNER) $::env(CORNER)
set ::clock_tree_built 1
# Timed as sign-off times (flow/setup.tcl)
set ::signoff_timing 1
source scripts/check_common.tcl
read_sdc flow/bifpn_neck.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Data and address pins into the SRAMs, and the registers that their read data reaches
set macro_inputs {}
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set name [[$pin getMTerm] getName]
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} {
      continue
    }
    if {[string match *CLK $name]} {
      lappend macro_clocks [get_pins [$inst getName]/$name]
    } else {
      lappend macro_inputs [get_pins [$inst getName]/$name]
    }
  }
}
if {[llength $macro_inputs] == 0 || [llength $macro_clocks] == 0} {
  puts "ERROR no SRAM pins found"
  exit 2
}

set label "$::env(SIGNOFF_MODE)/$::env(CORNER)"
foreach {direction pins role} [list to $macro_inputs inputs from $macro_clocks outputs] {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -$direction $pins -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      verdict "$check/$role/$label" 0 "no timed path [expr {$direction eq "to" ? "into" : "out of"}] the SRAMs"
      continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set slack [get_property $worst slack]
    set end [get_full_name [get_property $worst endpoint]]
    verdict "$check/$role/$label" [expr {$slack >= 0.0}] [format "worst slack %.3f ns at %s" $slack $end]
  }
}
puts [expr {$failures == 0 ? "PASS macro pin timing" : "FAIL macro pin timing"}]
exit [expr {$failures == 0 ? 0 : 1}]

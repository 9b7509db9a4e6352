# ECO of bifpn_neck on the routed database of the frozen flow
#
# Starts from the closing ECO's database (build/flow/5_close.def) and writes
# ECO_BUILD/5_eco.def, which flow/finish.tcl then fills. Three changes:
# the register port of eco/register_port_ack.patch, no core Metal5 strap
# under a supply tap, and the cells that the frozen flow's repairs left across
# a macro from the pins they serve put back beside them.

set signoff_timing 1
source flow/setup.tcl
set eco_dir [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/eco"}]
file mkdir $eco_dir/reports
load_routed_stage $build_dir/5_close.def $eco_dir/5_eco.start.spef

source flow/eco_steps.tcl
source eco/room.tcl
set drc_report $eco_dir/reports/5_eco.drc.rpt
eco_slacks before
puts "eco: [check_antennas] antenna nets before"

remove_fill_cells
set before [placement_snapshot]
global_route -start_incremental

# Register port
# ack_seen is the acknowledge synchronizer's output: the loads of the second
# delay stage move to it, and both stages go. The scan chain ran from the
# synchronizer through the two stages, so it now runs from the synchronizer
# straight on.
proc net_named {name} {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "eco: no single net $name"
  }
  return $net
}
proc cell_named {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "eco: no single cell $name"
  }
  return $cell
}
set ack_net [net_named u_reg_bank.u_sync_ack.q]
set delay_cells [list [cell_named {u_reg_bank.ack_delay\[0\]$_DFF_PN0_}] [cell_named {u_reg_bank.ack_delay\[1\]$_DFF_PN0_}]]
set delay_nets [list [net_named {u_reg_bank.ack_delay\[0\]}] [net_named {u_reg_bank.ack_delay\[1\]}]]
set moved_loads 0
foreach pin [get_pins -of_objects [lindex $delay_nets 1] -filter "direction == input"] {
  if {[lsearch -exact $delay_cells [get_cells -of_objects $pin]] >= 0} {
    continue
  }
  disconnect_pin [lindex $delay_nets 1] $pin
  connect_pin $ack_net $pin
  incr moved_loads
}
set removed_nets [list [get_full_name $ack_net]]
foreach cell $delay_cells {
  delete_instance $cell
}
foreach net $delay_nets {
  delete_net $net
}
set ack_wire [[$block findNet [get_full_name $ack_net]] getWire]
if {$ack_wire ne "NULL"} {
  odb::dbWire_destroy $ack_wire
}
puts "eco: register port: $moved_loads loads moved to [get_full_name $ack_net], [llength $delay_cells] registers removed"

# Supply straps under the taps
# A tap feeds the TopMetal1 straps below it. A core Metal5 strap of the same
# supply under the tap drew the tap's current straight into itself and the
# short TopMetal1 link above it (76% and 96% of their DC limits, runs/23), so
# its piece under the tap, 10 um beyond either end, and that piece's vias go.
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set tap_margin [expr {round(10.0 * $dbu)}]
set cut_straps 0
set cut_vias 0
foreach net_name {VDD VSS} {
  set taps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal2} {
        lappend taps [list [expr {[$box xMin] - $tap_margin}] [$box yMin] [expr {[$box xMax] + $tap_margin}] [$box yMax]]
      }
    }
  }
  foreach tap $taps {
    lassign [cut_core_straps $net_name [expr {round(1.36 * $dbu)}] {*}$tap] straps vias
    incr cut_straps $straps
    incr cut_vias $vias
  }
}
puts "eco: $cut_straps core Metal5 straps and $cut_vias of their vias cut under the taps"

# Cells across a macro
# The frozen flow's ECO round resized eight cells in the full rows beside the
# pin edges of lb2 and a weight macro, and its legalization carried them to
# the far side of the macro, where one of them set the worst setup path
# (runs/23). They go back to where the route stage had them. New cells of the
# later stages that stand across a macro from the pins that they serve go
# beside those pins, where they stand over 100 um from them. The round also
# left port buffers up to 900 um from their port, one of them on a port path
# that missed its budget (runs/23): those across a macro from their port go
# beside it. SRAM output buffers stay next to their pin.
set far_from_pins [expr {100 * $dbu}]
set route_places [dict create]
set route_def [open $build_dir/5_route.def]
while {[gets $route_def line] >= 0} {
  if {[regexp {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
    dict set route_places [string map {\\ {}} $name] [list $x $y]
  }
}
close $route_def
set boxes [macro_boxes]
set targets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] ne "PLACED"
      || [string match DECAP_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[string match port_buffer_* [$inst getName]]} {
    set port [port_place $inst]
    if {$port ne "" && [crosses_macro $x $y {*}$port $boxes]} {
      set place [nearest_row_place {*}$port [$master getWidth]]
      puts "eco: [$inst getName] from ($x $y) beside its port at ($place)"
      lappend targets $inst $place
    }
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $route_places $name]} {
    lassign [dict get $route_places $name] route_x route_y
    if {($x != $route_x || $y != $route_y) && [crosses_macro $route_x $route_y $x $y $boxes]} {
      puts "eco: [$inst getName] ([$master getName]) back from ($x $y) to ($route_x $route_y)"
      lappend targets $inst [list $route_x $route_y]
    }
    continue
  }
  set centre [pin_centre $inst]
  if {$centre eq "" || [string match sram_output_buffer_* [$inst getName]]
      || abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) < $far_from_pins
      || ![crosses_macro $x $y {*}$centre $boxes]} {
    continue
  }
  set place [nearest_row_place {*}$centre [$master getWidth]]
  puts "eco: [$inst getName] ([$master getName]) from ($x $y) beside its pins at ($place)"
  lappend targets $inst $place
}
place_with_room $targets
check_placement -verbose

# Routing of the changed nets
proc route_changes {before label} {
  reroute_changed $before
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::drc_report -verbose 1 {*}[route_time_options]
  extract_routed $::eco_dir/5_eco.spef
  eco_slacks $label
}
route_changes $before "after the route"

# Slew and load at the macro pins
# Rerouted nets at a few SRAM pins came out over the library's limits (the
# slew at two address inputs of lb2, and in a trial a load of 72.8 fF at a
# 64 fF output, runs/24); each gets a buffer beside the pin, and the nets of
# new and moved cells are routed again.
set_max_transition 100.0 [current_design]
set before [placement_snapshot]
global_route -start_incremental
if {[buffer_macro_pins $eco_dir/reports/5_eco.limits.rpt] > 0} {
  check_placement -verbose
  route_changes $before "after the macro pin buffers"
} else {
  global_route -end_incremental -allow_congestion
}
report_check_types -max_slew -max_capacitance -violators
if {[repair_routed_antennas]} {
  extract_routed $eco_dir/5_eco.spef
  eco_slacks "after the antenna repair"
}
filler_placement -prefix FILL_ $fill_cells
connect_supplies
write_route_checks $eco_dir/reports/5_eco
write_def $eco_dir/5_eco.def

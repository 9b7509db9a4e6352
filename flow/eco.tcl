# Timing ECO of bifpn_neck on the routed database

source flow/setup.tcl
load_routed_stage $build_dir/5_route.def $build_dir/5_eco.start.spef

source flow/eco_steps.tcl
lassign [eco_slacks before] setup_slack hold_slack

# The sign-off extraction gives the slow corner 12% more wire capacitance than
# the flow's, and the fast corner 12% less, so the round runs within these
# margins. Its repair is electrical only. Setup and hold repair here resized
# cells in the full rows beside lb2's pin edge, and their legalization
# carried them across the macro (runs/23), so setup and hold are left to the
# closing ECO, timed as sign-off times, with the unchanged cells held.
set setup_margin 0.15
set hold_margin 0.05

set sram_outputs [loaded_sram_outputs]
puts "eco: [llength $sram_outputs] SRAM outputs above 85% of their load limit"
set logic_ports [ports_meeting_logic]
puts "eco: [llength $logic_ports] ports meet logic without a buffer"

# The round frees the filler sites, repairs with buffers and sizing on the
# extracted wires, and routes again the nets whose cells are new, resized or
# moved. With the old cells locked, the repair found no room for its buffers
# and sizes (runs/13), so legalization may move them by a few sites.
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || [llength $sram_outputs] > 0
    || [llength $logic_ports] > 0} {
  remove_fill_cells
  set before [placement_snapshot]

  global_route -start_incremental

  # Earlier repairs string buffers in chains along fanout nets, and a repair on
  # the extracted wires sets such paths apart as out of reach. The buffers on
  # the failing paths are taken out, so that repair_design rebuilds those nets
  # as trees. Their wires are routed again.
  set paths_report $build_dir/reports/5_eco.paths.rpt
  report_checks -path_delay max -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1 > $paths_report
  set handle [open $paths_report]
  set chain [lsort -unique [regexp -all -inline {rebuffer\d+(?=/X )} [read $handle]]]
  close $handle
  set chain_nets {}
  foreach name $chain {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend chain_nets [[$iterm getNet] getName]
      }
    }
  }
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
  }
  foreach net_name [lsort -unique $chain_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $chain] buffers taken off the failing paths"

  buffer_sram_outputs $sram_outputs
  puts "eco: [buffer_ports_meeting_logic $logic_ports] port buffers"
  bring_port_clocks_forward
  tap_late_resets
  eco_slacks "after the reset taps"
  delay_late_captures
  eco_slacks "after the clock chains"

  repair_design -slew_margin 10 -cap_margin 10
  legalize_and_route $before
  extract_routed $build_dir/5_eco.spef
  eco_slacks "after the first route"

  # A rerouted SRAM output can come out longer than before the round, so the
  # loads are read again on the new wires, and a second short round buffers
  # those still near the limit.
  set sram_outputs [loaded_sram_outputs]
  puts "eco: [llength $sram_outputs] SRAM outputs above 85% of their load limit after the route"
  # Clock edges are read on the routed wires too, since the first round
  # routed the clock nets whose inputs moved.
  set slow_clock_pins [llength [slow_clock_registers]]
  puts "eco: $slow_clock_pins register clock pins slower than [expr {$clock_slew_aim * 1000}] ps after the route"
  if {[llength $sram_outputs] > 0 || $slow_clock_pins > 0} {
    set before [placement_snapshot]
    global_route -start_incremental
    buffer_sram_outputs $sram_outputs
    sharpen_clock_edges
    # Only the new and resized cells move, so that few nets are routed again
    legalize_and_route $before 1
  }
  filler_placement -prefix FILL_ $fill_cells
  connect_supplies
  extract_routed $build_dir/5_eco.spef
  eco_slacks after
  puts "eco: [llength [slow_clock_registers]] register clock pins slower than [expr {$clock_slew_aim * 1000}] ps at the end"
} else {
  file copy -force $build_dir/reports/5_route.drc.rpt $build_dir/reports/5_eco.drc.rpt
}
write_route_checks $build_dir/reports/5_eco
write_def $build_dir/5_eco.def

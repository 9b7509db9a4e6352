# Closing ECO of bifpn_neck: the last setup misses, timed as sign-off times them
#
# The ECO round (flow/eco.tcl) closes on the flow's own timing, with the kit's
# cell views and one typical extraction. Sign-off reads the same layout with
# the platform's views, the LEF's via resistance and its wire corners, and
# found the registers behind the line-buffer SRAM outputs late (runs/18). This
# stage reads the routed database of the round as sign-off does
# (flow/setup.tcl), clocks the SRAMs whose read paths miss earlier where their
# inputs leave room, gives the slow buffers and inverters of late paths the
# size that serves their endpoint best where their row makes room (runs/21),
# clocks the leaves of registers that still miss setup by less than the
# margin later where every register of the leaf leaves room (runs/20), gives
# the clock buffers that drive slow clock edges a stronger cell, and the
# buffers of input-port paths that miss the x8 cell. It repairs
# hold, legalizes the new and changed cells with the others held in place,
# and routes again only the nets of new and moved cells.

# The stage runs in passes (CLOSE_PASS, default 1), each from the database
# of the one before (CLOSE_INPUT, default 5_eco) to its own (CLOSE_OUTPUT,
# default 5_close). The second pass mends what the first one's route moved:
# after the first, the line-buffer SRAM reads of g_lb_big_sram[0] and [1]
# missed by up to 0.024 ns at sign-off, since a clock net that the router
# took up and laid anew brought their capture clock 0.11 ns earlier (runs/21).
set close_pass [expr {[info exists ::env(CLOSE_PASS)] ? $::env(CLOSE_PASS) : 1}]
set close_input [expr {[info exists ::env(CLOSE_INPUT)] ? $::env(CLOSE_INPUT) : "5_eco"}]
set close_output [expr {[info exists ::env(CLOSE_OUTPUT)] ? $::env(CLOSE_OUTPUT) : "5_close"}]

set signoff_timing 1
source flow/setup.tcl
load_routed_stage $build_dir/$close_input.def $build_dir/$close_output.start.spef

source flow/eco_steps.tcl
set drc_report $build_dir/reports/$close_output.drc.rpt
set skew_prefix [expr {$close_pass == 1 ? "close_delay" : "close${close_pass}_delay"}]
lassign [eco_slacks before] setup_slack hold_slack

# Nets that an earlier route laid anew can come out longer than the repair
# before it allowed for, so slew and load are read again on the extracted
# wires, against the cell library's limits as sign-off reads them, at the
# start and the end of the stage. The constraints' tighter transition limit
# serves the stages before. The stage buffers nothing for them: repair_design
# here strung the core reset's nets into chains that missed recovery by 6 ns,
# and legalizing its buffers in the full rows carried cells hundreds of
# microns (runs/23).
set_max_transition 100.0 [current_design]
proc load_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
puts "eco: [load_violations] slew and load violations before"

# The flow reads the endpoints that sign-off fails 0.01 to 0.27 ns below
# sign-off in this timing (runs/19), so small margins serve.
set setup_margin 0.05
set hold_margin 0.05

# A round: the edits, hold repair, legalization and the incremental route of
# the nets of new and moved cells, then the extraction that a further round
# and the end read. One round is run (CLOSE_ROUNDS gives more): a second round
# in a trial took setup from -0.159 to -0.267 ns, since its legalization,
# with no cell held, moved a register 367 um and its scan net was routed
# anew 2.3 times as long (runs/20).
proc close_round {round} {
  set before [placement_snapshot]
  global_route -start_incremental
  if {$round == 1} {
    advance_sram_clocks
    eco_slacks "after the SRAM clocks"
  }
  strengthen_late_paths
  eco_slacks "after the late paths"
  delay_late_leaves
  eco_slacks "after the clock chains"
  sharpen_clock_edges
  strengthen_input_paths
  eco_slacks "after the clock edges and input paths"
  repair_timing -hold -hold_margin $::hold_margin
  legalize_and_route $before 1
  extract_routed $::build_dir/$::close_output.spef
  eco_slacks "after round $round"
}

set close_rounds [expr {[info exists ::env(CLOSE_ROUNDS)] ? $::env(CLOSE_ROUNDS) : 1}]
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
  remove_fill_cells
  for {set round 1} {$round <= $close_rounds} {incr round} {
    close_round $round
    lassign [eco_slacks "round $round done:"] setup_slack hold_slack
    if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
      break
    }
  }
  filler_placement -prefix FILL_ $fill_cells
  connect_supplies
  extract_routed $build_dir/$close_output.spef
  eco_slacks after
  puts "eco: [llength [slow_clock_registers]] register clock pins slower than [expr {$clock_slew_aim * 1000}] ps at the end"
  puts "eco: [load_violations] slew and load violations at the end"
} else {
  file copy -force $build_dir/reports/$close_input.drc.rpt $drc_report
}

# Antennas on the detailed routes: the route stage puts its diodes on the
# global routes, and detailed routes around crowded spots run longer
if {[repair_routed_antennas]} {
  extract_routed $build_dir/$close_output.spef
  eco_slacks "after the antenna repair"
}
write_route_checks $build_dir/reports/$close_output
write_def $build_dir/$close_output.def

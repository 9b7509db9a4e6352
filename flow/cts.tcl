# Clock trees of bifpn_neck: the register tree, and an earlier branch for every SRAM clock pin

source flow/setup.tcl
load_stage $build_dir/3_place.def
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set root_net [[$block findBTerm clk_core] getNet]
set root_location [[$block findBTerm clk_core] getBBox]
set root_x [expr {([$root_location xMin] + [$root_location xMax]) / 2}]
set root_y [expr {[$root_location yMax] + round(20 * $dbu)}]

# SRAM clock pins leave the core clock for a branch of their own
set macro_net [odb::dbNet_create $block clk_core_macro]
$macro_net setSigType CLOCK
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
    set pin [$inst findITerm $pin_name]
    if {$pin ne "NULL" && [$pin getNet] eq $root_net} {
      $pin disconnect
      $pin connect $macro_net
      incr macro_pins
    }
  }
}
puts "cts: $macro_pins SRAM clock pins moved to clk_core_macro"

# Register tree. Leaves take at most eight sinks because the kit limits fan-out to 8.
set_propagated_clock [all_clocks]
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16

# SRAM branch, tapped from the clock port ahead of the register tree
set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_core_macro_tap]
$tap setLocation $root_x $root_y
$tap setPlacementStatus PLACED
[$tap findITerm A] connect $root_net
[$tap findITerm X] connect $macro_net
clock_tree_synthesis -clk_nets clk_core_macro -sink_clustering_size 4 -sink_clustering_max_diameter 400 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
detailed_placement
estimate_parasitics -placement

# Lead of the SRAM branch at the slow corner, measured at the clock pins
proc pin_latency {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "cts: no clk_core arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}
proc macro_latency {} {
  set total 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
      if {[$inst findITerm $pin_name] ne "NULL"} {
        set total [expr {$total + [pin_latency [get_pins [$inst getName]/$pin_name]]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "cts: no SRAM clock pin found"
  }
  expr {$total / $count}
}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
proc macro_lead {} {
  expr {[mean_clock_arrival clk_core slow] - [macro_latency]}
}

# Buffers ahead of the register tree until the SRAM branch leads by the planned time.
# A delay cell that drives the roots of the tree added 0.74 ns in one step, so
# strong buffers are used for finer steps.
# Every load of the clock port but the SRAM tap moves behind the chain, the clock mux
# too, so that the register port domain keeps its place in test mode.
set lead [macro_lead]
puts [format "cts: SRAM branch leads by %.3f ns before delay buffers" $lead]
set delay_count 0
while {$lead < $macro_clock_lead - 0.05 && $delay_count < 12} {
  set delay [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clk_core_delay_$delay_count]
  $delay setLocation [expr {$root_x + ($delay_count + 1) * round(10 * $dbu)}] $root_y
  $delay setPlacementStatus PLACED
  set late_net [odb::dbNet_create $block clk_core_delayed_$delay_count]
  $late_net setSigType CLOCK
  foreach pin [$root_net getITerms] {
    if {[$pin isInputSignal] && [$pin getInst] ne $tap} {
      $pin disconnect
      $pin connect $late_net
    }
  }
  [$delay findITerm A] connect $root_net
  [$delay findITerm X] connect $late_net
  incr delay_count
  detailed_placement
  estimate_parasitics -placement
  set lead [macro_lead]
  puts [format "cts: SRAM branch leads by %.3f ns with %d delay buffers" $lead $delay_count]
}
if {$lead < $macro_clock_lead - 0.05 || $lead > $macro_clock_lead + 0.3} {
  error [format "cts: SRAM branch leads by %.3f ns, planned %.2f ns" $lead $macro_clock_lead]
}

# Port budgets now count from the built tree
read_sdc flow/bifpn_neck.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair. The SRAM data and mask inputs want extra hold margin.
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
write_def $build_dir/4_cts.def

# Timing and congestion of one stage's database in one sign-off mode

set ::SIGNOFF_MODE $::env(REPORT_MODE)
set stage_def $::env(STAGE_DEF)
set stage [file rootname [file tail $stage_def]]
# Routed stages are timed as sign-off times them (flow/setup.tcl)
set signoff_timing [expr {[string index $stage 0] >= 5}]
source flow/setup.tcl
set report_base $build_dir/reports/$stage.$SIGNOFF_MODE

# Stages from the clock tree on (4_cts, 5_route) have propagated clocks
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
load_stage $stage_def
set_routing_layers -signal $min_signal_layer-$max_signal_layer
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  lead_macro_clocks
}
# Routed stages (5_route and later) are extracted, the others estimated
if {[string index $stage 0] >= 5} {
  extract_routed $report_base.spef
} else {
  estimate_parasitics -placement
}

# Timing
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_base.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $report_base.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_base.limits.rpt
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Congestion from a global route that is allowed to overflow
set overflow n/a
if {[info exists ::env(REPORT_CONGESTION)] && $::env(REPORT_CONGESTION)} {
  global_route -allow_congestion -congestion_report_file $report_base.congestion.rpt -verbose
}

set summary [open $report_base.summary w]
puts $summary [format "%s %s setup_slack_ns %.3f setup_tns_ns %.1f hold_slack_ns %.3f" \
  $stage $SIGNOFF_MODE $setup_slack $setup_tns $hold_slack]
close $summary

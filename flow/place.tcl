# Placement of bifpn_neck, with the scan chains stitched in placement order

source flow/setup.tcl
source flow/scan.tcl
load_stage $build_dir/2_floorplan.def
set_routing_layers -signal $min_signal_layer-$max_signal_layer
puts "place: [lead_macro_clocks] SRAM clock pins lead the register clock by $macro_clock_lead ns"

# First placement, then chains by location
global_placement -timing_driven -density 0.70 -random_seed 1
stitch_scan_chains

# The stitched wires and new buffers settle in a second, incremental pass
global_placement -incremental -timing_driven -density 0.70 -random_seed 1
estimate_parasitics -placement

# Electrical repair builds the scan_en and reset trees too. Routed paths come
# out up to 1 ns slower than this estimate (runs/13), so setup repair keeps
# 0.3 ns in hand here and after the clock tree.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.3
detailed_placement

# Legalization in the crowded rows moves cells far enough to leave weak
# drivers on long wires (runs/07), so the repair runs once more on the
# legal placement.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.3
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_def $build_dir/3_place.def

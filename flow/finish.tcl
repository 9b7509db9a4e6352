# Metal fill and the final views of bifpn_neck

source flow/setup.tcl
source flow/spares.tcl
set ::clock_tree_built 1
set stage_def [expr {[info exists ::env(STAGE_DEF)] ? $::env(STAGE_DEF) : "$build_dir/5_route.def"}]
load_stage $stage_def
set_propagated_clock [all_clocks]

# Metal fill by our rules in flow/fill.json
# density_fill ignores the routing blockages of the keep-out, so the die is
# filled as two rectangles that leave it out, west of it over the whole height
# and below it. They keep 1 um from the keep-out and 0.5 um from the die edge.
# The fill reaches into the core margin, since Metal2 needs that area.
set fill_rules flow/fill.json
set edge_clearance 0.5
set keepout_clearance 1.0
set fill_left $edge_clearance
set fill_bottom $edge_clearance
set fill_right [expr {$die_width - $edge_clearance}]
set fill_top [expr {$die_height - $edge_clearance}]
set keepout_left [expr {$die_width - $keepout_size - $keepout_clearance}]
set keepout_bottom [expr {$die_height - $keepout_size - $keepout_clearance}]
density_fill -rules $fill_rules -area [list $fill_left $fill_bottom $keepout_left $fill_top]
density_fill -rules $fill_rules -area [list $keepout_left $fill_bottom $fill_right $keepout_bottom]
write_def $build_dir/6_final.def

# The spare-cell list of the hand-off, from the final placement
write_spare_list $build_dir/spare_cells.txt

# Netlist without supplies, for simulation, equivalence and the views
write_verilog $build_dir/6_final.v

# Metal fill and the final views of bifpn_neck

source flow/setup.tcl
source flow/spares.tcl
set ::clock_tree_built 1
set stage_def [expr {[info exists ::env(STAGE_DEF)] ? $::env(STAGE_DEF) : "$build_dir/5_route.def"}]
load_stage $stage_def
set_propagated_clock [all_clocks]

# Metal fill by the platform's rules, around the keep-out, which must stay free
# of Metal1 to Metal5. The core is filled as two rectangles: west of the
# keep-out over the whole height, and below it.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDefUnits]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set keepout_left [expr {$die_width - $keepout_size}]
set keepout_bottom [expr {$die_height - $keepout_size}]
set fill_rules $platform_dir/fill.json
density_fill -rules $fill_rules -area [list $core_left $core_bottom $keepout_left $core_top]
density_fill -rules $fill_rules -area [list $keepout_left $core_bottom $core_right $keepout_bottom]
write_def $build_dir/6_final.def

# The spare-cell list of the hand-off, from the final placement
write_spare_list $build_dir/spare_cells.txt

# Netlist without supplies, for simulation, equivalence and the views
write_verilog $build_dir/6_final.v

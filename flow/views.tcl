# Hand-off views of bifpn_neck at one corner (VIEW_CORNER)
#
# Each corner's timing model is written in a session that loads that corner
# alone, because with two corners loaded the fast model was given the slow
# clock-to-output times. Each session writes the typical parasitics and its
# corner's scaled copy (flow/setup.tcl); the slow one also writes the
# abstract, the netlist and the constraints.

set signoff_timing 1
source flow/setup.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
load_stage $build_dir/6_final.def
set_propagated_clock [all_clocks]
set view_dir $build_dir/views
file mkdir $view_dir
extract_routed $view_dir/$design.spef
write_timing_model -library_name ${design}_$corner -corner $corner $view_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  write_sdc $view_dir/$design.sdc
}

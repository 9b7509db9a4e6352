# Hand-off views of bifpn_neck in one sign-off mode at one corner (VIEW_MODE, VIEW_CORNER)
#
# Each corner's timing model is written in a session that loads that corner
# alone, because with two corners loaded the fast model was given the slow
# clock-to-output times. The constraints are read in the session's mode, so
# that every model and SDC describes a mode that sign-off judges. The func
# sessions extract the layout and write the mode-independent views (abstract
# and netlist); the other modes read the same extraction back.

set ::SIGNOFF_MODE $::env(VIEW_MODE)
set signoff_timing 1
source flow/setup.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
load_stage $build_dir/6_final.def
set_propagated_clock [all_clocks]
set view_dir $build_dir/views
file mkdir $view_dir

# Parasitics
set spef_file $view_dir/$design.spef
if {$SIGNOFF_MODE eq "func"} {
  extract_routed $spef_file
} else {
  read_spef -corner $corner [file rootname $spef_file].$corner.spef
}

set view_name ${design}_${SIGNOFF_MODE}_$corner
write_timing_model -library_name $view_name -corner $corner $view_dir/$view_name.lib

if {$corner eq "slow"} {
  write_sdc $view_dir/${design}_$SIGNOFF_MODE.sdc
  if {$SIGNOFF_MODE eq "func"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog $view_dir/$design.v
  }
}

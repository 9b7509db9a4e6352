# Floorplan of bifpn_neck: outline, macro groups, keep-out, pins, scan flops and grid

source flow/setup.tcl
source flow/scan.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc flow/bifpn_neck.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Outline
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site CoreSite

# The kit's own track pitches miss the cell pins, so every signal layer gets
# the cell grid (0.48 um across, 0.42 um along the rows).
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# Macro groups, found by master and instance name
proc find_macros {master_name pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != $count} {
    error "floorplan: expected $count $master_name macros matching $pattern, found [llength $found]"
  }
  return $found
}

set single_512 RM_IHPSG13_1P_512x64_c2_bm_bist
set single_1024 RM_IHPSG13_1P_1024x64_c2_bm_bist
set two_port RM_IHPSG13_2P_256x32_c2_bm_bist
set weight_macros [find_macros $single_512 *u_pw_sram* 8]
set param_macros [find_macros $single_512 *u_param_sram* 2]
set line_macros [find_macros $single_512 u_row_sched.* 6]
set line_big_macros [find_macros $single_1024 u_row_sched.* 2]
set psum_macros [find_macros $two_port u_pw_array.u_psum_buf.* 6]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
lassign [master_size $single_512] macro_width single_height
lassign [master_size $single_1024] - big_height
lassign [master_size $two_port] - psum_height

# Every macro has its pins on its lower edge. R0 faces them south and MX north,
# so each pair of rows faces one channel.
proc snap {value step origin} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}
proc put_macro {name x y orientation} {
  set x [snap $x $::site_width $::core_left]
  set y [snap $y $::row_height $::core_bottom]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$::block findInst $name] setPlacementStatus FIRM
}
# The first column stands west_channel in from the core edge. Nets between the
# two front-end channels pass the lb2 row there as well as in the first vertical
# channel, and the die margin alone is too narrow for them.
proc column_x {index} {
  expr {$::core_left + $::west_channel + $index * ($::macro_width + $::macro_column_gap)}
}

# Northern group: pointwise weights, wgt_load between the first two rows. The
# third row faces the read channel and takes one partial-sum macro beside pw6 and pw7.
set north_first [expr {$core_top - $single_height}]
set north_second [expr {$north_first - $weight_channel - $single_height}]
set north_third [expr {$north_second - $back_to_back_gap - $single_height}]
foreach index {0 1 2} {
  put_macro [lindex $weight_macros $index] [column_x $index] $north_first R0
  put_macro [lindex $weight_macros [expr {$index + 3}]] [column_x $index] $north_second MX
}
foreach index {0 1} {
  put_macro [lindex $weight_macros [expr {$index + 6}]] [column_x $index] $north_third R0
}
put_macro [lindex $psum_macros 5] [column_x 2] $north_third R0

# Southern group: line buffers and parameters in three rows. The two window
# buffers (lb0, lb1) face the lower front-end channel, and the four store buffers
# (lb2 to lb5) face the upper one, where the resampler writes them. The third
# column stacks both 1024x64 macros and prm0, with short channels between them.
set south_first $core_bottom
set south_second [expr {$south_first + $big_height + $big_channel}]
set south_third [expr {$south_second + $big_height + $big_channel}]
foreach index {0 1} {
  put_macro [lindex $line_macros $index] [column_x $index] $south_first MX
  put_macro [lindex $line_macros [expr {$index + 2}]] [column_x $index] $south_second MX
  put_macro [lindex $line_macros [expr {$index + 4}]] [column_x $index] $south_third R0
}
put_macro [lindex $line_big_macros 0] [column_x 2] $south_first MX
put_macro [lindex $line_big_macros 1] [column_x 2] $south_second R0
put_macro [lindex $param_macros 0] [column_x 2] $south_third R0

# Central band: the array between the partial-sum rows, with prm1 in the lower row
set psum_upper [expr {$north_third - $weight_lower_channel - $psum_height}]
set psum_lower [expr {$south_third + $single_height + $back_to_back_gap}]
foreach index {0 1 2} {
  put_macro [lindex $psum_macros $index] [column_x $index] $psum_upper R0
}
foreach index {0 1} {
  put_macro [lindex $psum_macros [expr {$index + 3}]] [column_x $index] $psum_lower MX
}
put_macro [lindex $param_macros 1] [column_x 2] $psum_lower MX
set band_bottom [expr {$psum_lower + $single_height}]
set band_top $psum_upper
if {$band_top - $band_bottom < 100.0} {
  error "floorplan: the array band is [expr {$band_top - $band_bottom}] um high"
}
puts "floorplan: array band [format %.1f $band_bottom] to [format %.1f $band_top] um"

# Rows stop short of the macros and fill the channels between macro columns
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# The vertical channels carry the front end across the lb2 row and the array's
# wires across the second and third weight rows and the upper partial-sum row.
# Where they pass these rows they are kept free of cells, since cell pins there
# would take the tracks that the crossing wires need.
foreach index {1 2} {
  set gap_left [expr {[column_x $index] - $macro_column_gap}]
  set gap_right [column_x $index]
  foreach {low high} [list $south_second [expr {$south_second + $single_height}] \
      $psum_upper [expr {$north_second + $single_height}]] {
    odb::dbBlockage_create $block [expr {round($gap_left * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round($gap_right * $dbu)}] [expr {round($high * $dbu)}]
  }
}

# The wgt_load channel carries the read data of six weight macros east. Global
# placement is kept out of it but for its west end, where wgt_load itself sits
# by the wgt_ pins, so the channel's tracks stay free for those wires. The
# blockage is soft, so repair may still put buffers there.
set channel_bottom [expr {$north_second + $single_height}]
set wgt_load_length 400.0
set soft [odb::dbBlockage_create $block [expr {round(($core_left + $wgt_load_length) * $dbu)}] \
  [expr {round($channel_bottom * $dbu)}] [expr {round(([column_x 2] + $macro_width) * $dbu)}] \
  [expr {round($north_first * $dbu)}]]
$soft setSoft

# Read channel under the third weight row: placement kept out, as in the wgt_load channel
set read_soft [odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] \
  [expr {round(($north_third - $weight_lower_channel) * $dbu)}] [expr {round(([column_x 2] + $macro_width) * $dbu)}] \
  [expr {round($north_third * $dbu)}]]
$read_soft setSoft

# Keep-out in the north-east corner: no rows, no cells and no wires on Metal1 to Metal5
set keepout_left [expr {$die_width - $keepout_size}]
set keepout_bottom [expr {$die_height - $keepout_size}]
set keepout_box [list [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_box 1] || [$box xMax] <= [lindex $keepout_box 0]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set site_count [expr {([lindex $keepout_box 0] - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$site_count > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
      $site_count [$site getWidth]
  }
}
odb::dbBlockage_create $block {*}$keepout_box
set tech [ord::get_db_tech]
foreach layer $signal_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# Pins
# Stream pins sit where their channel meets the edge: weights at the weight channel,
# features in at the upper front-end channel, features out at the height of the band.
# The register port, test pins, clocks and resets enter south of the east logic.
set east_logic_left [expr {[column_x 2] + $macro_width + $macro_halo}]
proc edge_span {low high} {
  format "%.2f-%.2f" $low $high
}
set_io_pin_constraint -region left:[edge_span [expr {$north_second + $single_height}] $north_first] \
  -pin_names [get_ports wgt_*]
set_io_pin_constraint -region left:[edge_span [expr {$south_second + $single_height}] $south_third] \
  -pin_names [get_ports fin_*]
set_io_pin_constraint -region right:[edge_span $band_bottom $band_top] -pin_names [get_ports fout_*]
set south_pins [get_ports {reg_* test_mode scan_* mbist_* clk_core clk_reg rst_core_n rst_reg_n}]
set_io_pin_constraint -region bottom:[edge_span $east_logic_left $core_right] -pin_names $south_pins
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Scan flops go in before the grid, since the swap needs unplaced neighbours only
swap_scan_flops

source flow/pdn.tcl

write_def $build_dir/2_floorplan.def
report_design_area

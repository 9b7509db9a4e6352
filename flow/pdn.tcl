# Power grid of bifpn_neck, sized in doc/floorplan.rst

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Supply taps
# Each supply enters at five TopMetal2 taps, 0.5 mm apart on the horizontal centre
# line of the die (VDD 15 um below it, VSS 15 um above). A tap is 120 um long, so
# that every tap lands on at least two TopMetal1 straps of its own supply. The
# tap centres are the [power.sources] points of signoff/bifpn_neck.toml. The taps
# are drawn before pdngen, which keeps them and joins them to TopMetal1 below,
# and they are the only TopMetal2 of the block.
# The row of taps is shifted 300 um east of the die's centre (x = 808 to 2808 um),
# six strap pitches, so that the last tap stands by the east strip of the
# pointwise array, which Metal5 alone would otherwise feed across 300 um.
set tap_length 120.0
set tap_height 20.0
set tap_pitch 500.0
set tap_shift 300.0
set tap_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach {net_name tap_y} [list VDD [expr {$die_height / 2.0 - 15.0}] VSS [expr {$die_height / 2.0 + 15.0}]] {
  set taps [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach step {-2 -1 0 1 2} {
    set tap_x [expr {$die_width / 2.0 + $tap_shift + $step * $tap_pitch}]
    odb::dbSBox_create $taps $tap_layer [expr {round(($tap_x - $tap_length / 2.0) * $dbu)}] \
      [expr {round(($tap_y - $tap_height / 2.0) * $dbu)}] [expr {round(($tap_x + $tap_length / 2.0) * $dbu)}] \
      [expr {round(($tap_y + $tap_height / 2.0) * $dbu)}] STRIPE
  }
}

# Core grid: Metal1 rails, horizontal Metal5 straps and upright TopMetal1 straps.
# Metal1 and Metal5 both run along the rows, so the rails reach the grid only
# through via stacks to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 is the top signal layer, and the rows under it are about 80% full, so
# the core straps stay few: a VDD and a VSS strap, 1.36 um wide, in the middle
# of two neighbouring rows every 20 rows (75.6 um). Each strap blocks four
# tracks, so the pair takes 8 of every 180 tracks (4.4%), and it keeps 0.9 um
# from the rails' via stacks. Below 1.4 um wide a strap needs only one cut in a
# via, which fits where a strap ends 1.7 um under a TopMetal1 strap beside a
# macro. flow/route.tcl tells the SRAM strap vias by their height of 2.2 um, so
# the core straps must stay narrower than that.
set metal5_width 1.36
set metal5_pitch [expr {20 * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing [expr {$row_height - $metal5_width}] \
  -pitch $metal5_pitch -offset [expr {$row_height / 2.0}]

# The offset keeps every strap clear of the row ends at the macro halos and the
# keep-out, where a strap over a stub of rail gets no via stack.
add_pdn_stripe -grid core -layer TopMetal1 -width 15.0 -spacing 10.0 -pitch 50.0 -offset 41.0

# Each stack blocks Metal2 to Metal5 tracks where it stands, so it is cut to three
# cuts across, which still carries its share at about 60% of the via limit.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins, joined to TopMetal1.
# Where a TopMetal1 strap crosses a macro edge, pdngen still carries the Metal5
# strap under it past the edge, which flow/route.tcl deals with.
# The first strap stands 20 um from the macro's lower edge, and the last at
# least 10 um from its upper edge, so that wires reaching the pins on either
# edge keep a band of free Metal5.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 17.8 -pitch 40.0 -offset 20.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# No core strap crosses the channel between the two 1024x64 macros, whose 700
# pins face it and need all of its Metal5. The strap segments in the channel
# and their vias up to TopMetal1 are taken out once the grid is built.
set channel_left [expr {round(([column_x 2] - $macro_halo) * $dbu)}]
set channel_right [expr {round(([column_x 2] + $macro_width + $macro_halo) * $dbu)}]
set channel_bottom [expr {round(($south_first + $big_height) * $dbu)}]
set channel_top [expr {round($south_second * $dbu)}]
set cut_straps 0
set cut_vias 0
foreach net_name {VDD VSS} {
  lassign [cut_core_straps $net_name [expr {round($metal5_width * $dbu)}] $channel_left $channel_bottom \
    $channel_right $channel_top] straps vias
  incr cut_straps $straps
  incr cut_vias $vias
}
puts "pdn: $cut_straps core straps and $cut_vias of their vias cut at the channel between the 1024x64 macros"

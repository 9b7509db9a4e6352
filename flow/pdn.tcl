# Power grid of bifpn_neck, sized in doc/floorplan.rst

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under upright TopMetal1 straps, and one TopMetal2 strap per
# supply along the horizontal centre line, where the five taps of each supply land.
# Metal1 and Metal5 both run along the rows, so the rails reach the straps above
# them only through TopMetal1.
set center_offset [expr {$die_height / 2.0 - $core_bottom}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 44.0 -pitch 100.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -spacing 10.0 -pitch 1000.0 \
  -offset [expr {$center_offset - 15.0}] -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 17.8 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

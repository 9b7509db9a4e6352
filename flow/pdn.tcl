# Power grid of bifpn_neck, sized in doc/floorplan.rst

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under upright TopMetal1 straps, and TopMetal2 strap pairs
# every 250 um, one of them on the horizontal centre line, where the five taps of
# each supply land. Metal1 and Metal5 both run along the rows, so the rails reach
# the straps above them only through TopMetal1.
set center_offset [expr {$die_height / 2.0 - $core_bottom}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The offset keeps every strap clear of the row ends at the macro halos and the
# keep-out, where a strap over a stub of rail gets no via stack.
add_pdn_stripe -grid core -layer TopMetal1 -width 15.0 -spacing 10.0 -pitch 50.0 -offset 18.0
set top_pitch 250.0
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -spacing 10.0 -pitch $top_pitch \
  -offset [expr {fmod($center_offset - 15.0, $top_pitch)}] -starts_with POWER

# Each stack blocks Metal2 to Metal5 tracks where it stands, so it is cut to three
# cuts across, which still carries its share at about 60% of the via limit.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins, joined to TopMetal1.
# Where a TopMetal1 strap crosses a macro edge, pdngen still carries the Metal5
# strap under it past the edge, which flow/route.tcl deals with.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 17.8 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

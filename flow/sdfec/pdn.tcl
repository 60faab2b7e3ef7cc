set ::env(FROM_STAGE) 1_floorplan
source flow/sdfec/setup.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps fill the three tracks between two held ones: each is centred on a
# track 2 mod 4, and VDD and VSS sit one group of four tracks apart. The grid
# generator counts a strap's offset to its centre line.
set block [ord::get_db_block]
set m7_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]]
set m7_tracks [$m7_grid getGridX]
set m7_width 0.16
set m7_group [expr {4 * 0.064}]
set first_center [expr {[lindex $m7_tracks 2] / 1000.0}]
set core_x [expr {[[$block getCoreArea] xMin] / 1000.0}]
set m7_offset [expr {$first_center - $core_x}]
while {$m7_offset < 0.5} {
  set m7_offset [expr {$m7_offset + $m7_group}]
}

# A tile's current enters its M6 supply pins at the tile's middle, and from
# there runs along M6 to the nearest M7 strap. With a pair every 20 groups
# (5.12 um) those two microns of M6 made most of a 4.5% drop; a pair every
# four groups keeps the run under half a micron.
set m7_pair_groups 4

# cell rails, M7 straps, and M8 and M9 straps with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_group - $m7_width}] \
  -pitch [expr {$m7_pair_groups * $m7_group}] -offset $m7_offset
# With pairs every 20 um the currents of a tile's middle ran up to ten
# microns along M8 to the next M9 strap, and the top still dropped 2.5%.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# the M7 straps drop onto the tiles' M6 supply pins
define_pdn_grid -name tiles -macro -cells sdfec_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# held tracks go in once the straps stand between them, since the grid generator would avoid them
source flow/m7_tracks.tcl

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn

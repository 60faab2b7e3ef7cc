set ::env(FROM_STAGE) 1_floorplan
source flow/sdfec/setup.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps fill the three tracks between two held ones, one strap of the
# least width on each, and VDD and VSS sit one group of four tracks apart. A
# wider strap (the next width is 0.16 um) stands 32 nm from a held track,
# where a chip wire would need 72 nm, so it would spoil the held track. The
# grid generator counts a strap's offset to its centre line.
set block [ord::get_db_block]
set m7_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]]
set m7_tracks [$m7_grid getGridX]
set m7_width 0.032
set m7_group [expr {4 * 0.064}]
set first_center [expr {[lindex $m7_tracks 1] / 1000.0}]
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
# Each strap runs from the core's lower edge to its upper one. Left to the
# grid generator, a strap over a tile ends at the outer edge of its last M8
# strap, where the V7 vias of a strap this narrow have no M7 beyond them (the
# deck asks for 11 nm on two opposite sides), so every strap is drawn anew
# from edge to edge of the core after it. The generator's own extension
# reaches the die's edges, where it adds supply pins on M7.
foreach track {0 1 2} {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_group - $m7_width}] \
    -pitch [expr {$m7_pair_groups * $m7_group}] -offset [expr {$m7_offset + $track * 0.064}]
}
# With pairs every 20 um the currents of a tile's middle ran up to ten
# microns along M8 to the next M9 strap, and the top still dropped 2.5%.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# the M7 straps drop onto the tiles' M6 supply pins
define_pdn_grid -name tiles -macro -cells $tile_cell -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Where the last M8 strap overhangs the core's upper or lower edge (the
# derivative's core ends 0.46 um inside that strap), its V7 arrays reach past
# the core's edge, and such a via has no M7 of its own beyond its cuts. A
# strap under such an array is drawn 11 nm past the array's outer cuts, the
# deck's enclosure. A via whose own M7 encloses its cuts by 11 nm on two
# opposite sides, as the rail vias at the core's edges do, needs nothing, and
# the released outlines have no other, so their straps stay at the core's
# edges.
proc m7_via_reach {block core} {
  set enclosure [expr {round(0.011 * [$block getDbUnitsPerMicron])}]
  set reach [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M7"} {
          set cut_layer V7
        } elseif {[[$via getTopLayer] getName] eq "M7"} {
          set cut_layer V6
        } else {
          continue
        }
        set metal {}
        set cuts {}
        foreach part [$via getBoxes] {
          set layer [[$part getTechLayer] getName]
          if {$layer eq "M7"} {
            set metal [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          } elseif {$layer eq $cut_layer} {
            lappend cuts [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          }
        }
        if {[llength $metal] == 0 || [llength $cuts] == 0} {
          error "pdn: via [$via getName] has no M7 box or no $cut_layer cut"
        }
        set cut_x0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
        set cut_y0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]
        set cut_x1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]
        set cut_y1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]
        lassign $metal metal_x0 metal_y0 metal_x1 metal_y1
        if {($cut_x0 - $metal_x0 >= $enclosure && $metal_x1 - $cut_x1 >= $enclosure) ||
            ($cut_y0 - $metal_y0 >= $enclosure && $metal_y1 - $cut_y1 >= $enclosure)} {
          continue
        }
        lassign [$box getViaXY] x y
        set low [expr {$y + $cut_y0 - $enclosure}]
        set high [expr {$y + $cut_y1 + $enclosure}]
        if {$low >= [$core yMin] && $high <= [$core yMax]} {
          continue
        }
        set low [expr {min($low, [$core yMin])}]
        set high [expr {max($high, [$core yMax])}]
        if {[dict exists $reach $x]} {
          lassign [dict get $reach $x] old_low old_high
          set low [expr {min($low, $old_low)}]
          set high [expr {max($high, $old_high)}]
        }
        dict set reach $x [list $low $high]
      }
    }
  }
  return $reach
}

proc extend_m7_straps_to_core {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [m7_via_reach $block $core]
  set covered [dict create]
  set count 0
  set extended 0
  set beyond 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        incr count
        set low [$core yMin]
        set high [$core yMax]
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[dict exists $reach $center]} {
          lassign [dict get $reach $center] low high
          dict set covered $center 1
          incr beyond
        }
        if {[$box yMin] == $low && [$box yMax] == $high} {
          continue
        }
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $low [$box xMax] $high \
          [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr extended
      }
    }
  }
  if {$count == 0} {
    error "pdn: no M7 strap"
  }
  if {[dict size $covered] != [dict size $reach]} {
    error "pdn: [dict size $reach] via columns on M7 reach past the core, but straps lie under only [dict size $covered]"
  }
  puts "pdn: $extended of $count M7 straps drawn from edge to edge of the core, $beyond of them past it under V7 arrays"
}
extend_m7_straps_to_core

# held tracks go in once the straps stand between them, since the grid generator would avoid them
source flow/m7_tracks.tcl

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn

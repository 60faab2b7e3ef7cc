source flow/sdfec_tile/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.27
set target_utilization 0.53

# area from the netlist
set cell_area 0.0
set scan_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_kept [$inst getName]]} {
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

# spare clusters that placement will add (SPARES)
set spare_area 0.0
if {[env_or SPARES 0]} {
  source flow/spares.tcl
  set spare_area [planned_spare_area [logic_cell_count]]
}

# The routed tile of the first outline held 1.10 times the scan netlist's
# cell area, taps, tree, repair and hold buffers included.
set routed_growth 1.10
set placed_area [expr {$routed_growth * ($cell_area + $scan_area + $spare_area)}]
set core_target [expr {$placed_area / $target_utilization + $memory_area}]
# A speed grade that drops into another grade's slot takes that grade's core
# area (SLOT_CORE_UM2), so that the outline, streets and pins come out the same.
set core_target [env_or SLOT_CORE_UM2 $core_target]

# memory columns, each memory rounded up to whole sites and rows
set ram [$db findMaster fakeram_256x64]
set regfile [$db findMaster fakeregfile_128x64]
set ram_width [snap [expr {[$ram getWidth] / 1000.0}] $site_width]
set regfile_width [snap [expr {[$regfile getWidth] / 1000.0}] $site_width]
# The back-to-back register files stand a site apart: abutted on the site
# grid, their M1 to M3 obstructions would stand 10 nm apart.
set regfile_gap $site_width
set columns_width [expr {2 * $ram_width + 2 * $regfile_width + $regfile_gap}]

# A memory pin is a small M4 square inside the memory's M4 obstruction, so
# the router reaches it along an M4 track alone. Every memory therefore
# stands on a row where its pins meet the tracks, which happens every eight
# rows, and the memories are stacked at that step.
set margin 0.54
set m4_offset 12
set m4_pitch 48
set row_nm [expr {round($row_height * 1000)}]
proc pin_phase {master} {
  global m4_pitch
  set phases {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          lappend phases [expr {(([$box yMin] + [$box yMax]) / 2) % $m4_pitch}]
        }
      }
    }
  }
  set phases [lsort -unique $phases]
  if {[llength $phases] != 1} {
    error "[$master getName]: M4 pins at [llength $phases] phases of the track pitch"
  }
  return [lindex $phases 0]
}
if {[pin_phase $ram] != [pin_phase $regfile]} {
  error "the two memories' pins stand at different phases of the M4 tracks"
}
set first_row 0
while {(round($margin * 1000) + $first_row * $row_nm + [pin_phase $ram] - $m4_offset) % $m4_pitch != 0} {
  incr first_row
  if {$first_row > 64} {
    error "no row puts the memory pins on M4 tracks"
  }
}
set track_rows 1
while {($track_rows * $row_nm) % $m4_pitch != 0} {
  incr track_rows
}
set memory_step [expr {$track_rows * $row_height}]
set first_memory [expr {$first_row * $row_height}]
set ram_height [snap [expr {[$ram getHeight] / 1000.0}] $memory_step]
set regfile_height [snap [expr {[$regfile getHeight] / 1000.0}] $memory_step]
set edge_height [expr {$first_memory + 2 * $ram_height + $regfile_height}]

# the plan's 88 x 143 um keeps the top near 1.2:1, so the core keeps that shape
set aspect [expr {88.0 / 143.0}]
set street [expr {(sqrt($core_target * $aspect) - $columns_width) / 2.0}]
set street [snap $street $site_width]

# An R0 register file's pins are reached by a via from the M5 track at their
# west edge; a track further in would land the via within 0.072 um of the
# file's M4 obstruction. Each street is widened by whole sites until the
# column east of it stands on an M5 track.
set m5_offset 12
set m5_pitch 48
proc on_m5_track {x} {
  global m5_offset m5_pitch
  return [expr {(round($x * 1000) - $m5_offset) % $m5_pitch == 0}]
}
set west_street $street
while {![on_m5_track [expr {$margin + $ram_width + $west_street}]]} {
  set west_street [expr {$west_street + $site_width}]
}
set east_street $street
while {![on_m5_track [expr {$margin + $ram_width + $west_street + 2 * $regfile_width + $regfile_gap + $east_street}]]} {
  set east_street [expr {$east_street + $site_width}]
}
set core_width [expr {$columns_width + $west_street + $east_street}]
set core_height [expr {$core_target / $core_width}]
set core_height [snap $core_height $row_height]
set band [expr {$core_height - $edge_height}]

set core_x $margin
set core_y $margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

file mkdir $out_dir/reports
set handle [open $out_dir/reports/floorplan_sizes.txt w]
foreach {label value} [list \
    cell_area_um2 $cell_area scan_area_um2 $scan_area spare_area_um2 $spare_area placed_area_um2 $placed_area \
    memory_area_um2 $memory_area core_target_um2 $core_target west_street_um $west_street \
    east_street_um $east_street \
    band_um $band core_width_um $core_width core_height_um $core_height \
    core_area_um2 [expr {$core_width * $core_height}] \
    die_width_um $die_width die_height_um $die_height] {
  puts $handle [format "%-18s %10.3f" $label $value]
  puts [format "%-18s %10.3f" $label $value]
}
close $handle

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers

# memory columns, stacked from the south edge with pins onto the streets
set west_x $core_x
set middle_x [expr {$core_x + $ram_width + $west_street}]
set east_x [expr {$middle_x + 2 * $regfile_width + $regfile_gap + $east_street}]

set memory_pattern {u_(chan|ext)[^0-9]{0,3}([0-7])(?![0-9])}
set rams [find_insts fakeram_256x64 $memory_pattern]
set regfiles [find_insts fakeregfile_128x64 $memory_pattern]
if {[llength $rams] != 4 || [llength $regfiles] != 8} {
  error "expected 4 channel and 8 extrinsic memories, found [llength $rams] and [llength $regfiles]"
}
foreach inst [concat $rams $regfiles] {
  regexp $memory_pattern [$inst getName] -> kind index
  if {[info exists memory($kind$index)]} {
    error "two memories match u_$kind\[$index\]"
  }
  set memory($kind$index) $inst
}

proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set base_y [expr {$core_y + $first_memory}]
place_memory $memory(chan0) $west_x $base_y MY
place_memory $memory(chan1) $west_x [expr {$base_y + $ram_height}] MY
place_memory $memory(ext0) [expr {$west_x + $ram_width - $regfile_width}] [expr {$base_y + 2 * $ram_height}] MY
foreach index {1 2 3} {
  set y [expr {$base_y + ($index - 1) * $regfile_height}]
  place_memory $memory(ext$index) $middle_x $y R0
  place_memory $memory(ext[expr {$index + 3}]) [expr {$middle_x + $regfile_width + $regfile_gap}] $y MY
}
place_memory $memory(chan2) $east_x $base_y R0
place_memory $memory(chan3) $east_x [expr {$base_y + $ram_height}] R0
place_memory $memory(ext7) $east_x [expr {$base_y + 2 * $ram_height}] R0

# taps, with rows cut one micron clear of the memories
set halo 1.0
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $cell_vts 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $cell_vts 0]

# street mouths: a thin soft blockage where each street opens into the band
set edge_top [expr {$core_y + $edge_height}]
foreach {street_x width} [list [expr {$west_x + $ram_width}] $west_street \
    [expr {$middle_x + 2 * $regfile_width + $regfile_gap}] $east_street] {
  create_blockage -soft \
    -region [list $street_x [expr {$edge_top - 2.0}] [expr {$street_x + $width}] [expr {$edge_top + 2.0}]]
}

# pins on the spine edge, west to east by interface
set pin_groups {
  control {clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in* scan_out*}
  ring    {ring_in_* ring_out_*}
  load    {in_valid in_ready in_last in_data*}
  unload  {out_valid out_ready out_last out_data*}
}
set pin_spans {control {0.04 0.1} ring {0.1 0.25} load {0.25 0.68} unload {0.68 0.96}}
foreach {group patterns} $pin_groups {
  lassign [dict get $pin_spans $group] from to
  set_io_pin_constraint -pin_names [port_names $patterns] \
    -region top:[format %.3f [expr {$from * $die_width}]]-[format %.3f [expr {$to * $die_width}]]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
# a grade that drops into another grade's slot takes that grade's pins (SLOT_PINS_DEF)
if {[env_or SLOT_PINS_DEF ""] ne ""} {
  source flow/slot_pins.tcl
  copy_slot_pins $::env(SLOT_PINS_DEF)
}

# constraints on the swapped flops' pins drop from this session with the old
# cells; later stages read the constraints afresh
source flow/scan_swap.tcl

save_stage 1_floorplan

source flow/sdfec/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.27

# tiles go on a 0.432 um step in x, common to the sites and the M4 and M5
# tracks, so that every copy sees its pins on the top's tracks
set tile_step 0.432

set tile_master [$db findMaster $tile_cell]
set tile_width [expr {[$tile_master getWidth] / 1000.0}]
set tile_height [expr {[$tile_master getHeight] / 1000.0}]
set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_tile$index]
  if {$inst eq "NULL" || [$inst getMaster] ne $tile_master} {
    error "no tile u_tile$index"
  }
  lappend tiles $inst
}

# area of the top's own cells, with scan flops and a tenth for the tree and repair
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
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
set placed_area [expr {1.1 * ($cell_area + $scan_area + $spare_area)}]

# the spine holds the top's cells at half density under the wires along it:
# the broadcast load bus with the tiles' readies, the eight unload streams and
# the ring, on M4 and M6 at half their tracks
set margin 0.54
set channel [expr {[snap [expr {$tile_width + 6.0}] $tile_step] - $tile_width}]
set row_width [expr {4 * $tile_width + 3 * $channel}]
set spine_wires [expr {66 + 8 + 8 * 35 + 20}]
set spine_tracks_per_um [expr {0.5 * (1.0 / 0.048 + 1.0 / 0.064)}]
set spine_for_wires [expr {$spine_wires / $spine_tracks_per_um}]
set spine_for_cells [expr {$placed_area / 0.5 / $row_width}]
set spine [snap [expr {max(27.0, $spine_for_wires + $spine_for_cells)}] $row_height]
# A speed grade that drops into another grade's slot takes that grade's spine
# (SLOT_SPINE_UM), so that the outline and the tiles' places come out the same.
set spine [env_or SLOT_SPINE_UM $spine]

set core_x $margin
set core_y $margin
set tiles_x [snap [expr {$core_x + 8.0}] $tile_step]
set strip [expr {$tiles_x - $core_x}]
set core_width [expr {$tiles_x - $core_x + $row_width}]
set core_height [expr {2 * $tile_height + $spine}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set south_y $core_y
set spine_y [expr {$south_y + $tile_height}]
set north_y [expr {$spine_y + $spine}]

file mkdir $out_dir/reports
set handle [open $out_dir/reports/floorplan_sizes.txt w]
foreach {label value} [list \
    cell_area_um2 $cell_area scan_area_um2 $scan_area spare_area_um2 $spare_area placed_area_um2 $placed_area \
    tile_width_um $tile_width tile_height_um $tile_height channel_um $channel strip_um $strip \
    spine_for_wires_um $spine_for_wires spine_for_cells_um $spine_for_cells spine_um $spine \
    core_width_um $core_width core_height_um $core_height \
    die_width_um $die_width die_height_um $die_height aspect [expr {$die_width / $die_height}]] {
  puts $handle [format "%-20s %10.3f" $label $value]
  puts [format "%-20s %10.3f" $label $value]
}
close $handle

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers

# tiles: south row at R0, north row mirrored so that every tile faces the spine
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$tiles_x + $index * ($tile_width + $channel)}]
  place_macro -macro_name u_tile$index -location [list $x $south_y] -orientation R0 -exact
  place_macro -macro_name u_tile[expr {$index + 4}] -location [list $x $north_y] -orientation MX -exact
}
foreach inst $tiles {
  $inst setPlacementStatus FIRM
}

# rows stop half a channel beside each tile and a row above it, so the channels carry straps and no cells
tapcell -distance 25 -halo_width_x [expr {$channel / 2 + 0.1}] -halo_width_y $row_height \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $cell_vts 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $cell_vts 0]

# pins: streams at the spine's ends, clocks, resets, ring and scan at the south-west corner
set spine_pins [format "%.3f-%.3f" [expr {$spine_y + 1.0}] [expr {$north_y - 1.0}]]
set_io_pin_constraint -pin_names [port_names {in_valid in_ready in_last in_data*}] \
  -region left:$spine_pins
set_io_pin_constraint -pin_names [port_names {out_valid out_ready out_last out_data*}] \
  -region right:$spine_pins
set_io_pin_constraint \
  -pin_names [port_names {clk rst_n ring_* scan_en test_mode scan_in* scan_out*}] \
  -region left:[format "%.3f-%.3f" [expr {$core_y + 2.0}] [expr {$core_y + 60.0}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
# a grade that drops into another grade's slot takes that grade's pins (SLOT_PINS_DEF)
if {[env_or SLOT_PINS_DEF ""] ne ""} {
  source flow/slot_pins.tcl
  copy_slot_pins $::env(SLOT_PINS_DEF)
}

# constraints on the swapped flops' pins drop from this session with the old
# cells; later stages read the constraints afresh
source flow/scan_swap.tcl

# The reset roots and the top ring node stay at the spine's west end, beside
# the strip; regions follow the swap, which makes the flops anew. The collector
# has no region: held to the spine's east end it missed by 610 ps.
proc keep_in_region {name boxes patterns} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] \
      [expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name: $count instances"
}
# The two boxes meet without overlap: the legalizer's region check fails a
# cell that lies in both.
keep_in_region west_end \
  [list [list $tiles_x $spine_y [expr {$tiles_x + 40.0}] $north_y] \
    [list $core_x $core_y $tiles_x [expr {$core_y + $core_height}]]] \
  {u_core_reset.* u_ring_reset.* u_ring_node.*}

save_stage 1_floorplan

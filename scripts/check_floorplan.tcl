set failures 0
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
# the level names the layout flow's folder (sdfec_tile or sdfec), whatever the cells are called
set tile_cell [expr {[info exists ::env(CHECK_TILE_CELL)] ? $::env(CHECK_TILE_CELL) : "sdfec_tile"}]
set top_cell [expr {[info exists ::env(CHECK_TOP_CELL)] ? $::env(CHECK_TOP_CELL) : "sdfec"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

if {![file exists $def_file]} {
  result 0 input "no placed design at $def_file"
  finish
}

# Targets. The placed tile sits below its routed 53% by the clock tree and
# hold buffers still to come. The top's free area is the spine and the strip,
# sized for wires, so its window is low.
set ring_tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile7 u_tile6 u_tile5 u_tile4}
set top_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend top_chains [list scan_in\[$chain\] scan_out\[$chain\] clk u_tile$chain]
}
lappend top_chains [list {scan_in[8]} {scan_out[8]} ring_clk $ring_tiles]
set limits [dict create \
  sdfec_tile [list top_layer M6 supply_layer M6 utilization {0.42 0.58} halo 1.0 \
    chains {{scan_in[0] scan_out[0] clk {}} {scan_in[1] scan_out[1] ring_clk {}}}] \
  sdfec [list top_layer M7 supply_layer M9 utilization {0.03 0.20} halo 0.0 chains $top_chains]]
set target [dict get $limits $level]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
foreach lef [split [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
set cell [expr {$level eq "sdfec_tile" ? $tile_cell : $top_cell}]
if {[$block getName] ne $cell} {
  result 0 input "design [$block getName] in $def_file, not the level's cell $cell"
  finish
}
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# a macro's corner on the site and row grid of the core
set site [[lindex [$block getRows] 0] getSite]
proc on_rows {box} {
  global core site
  return [expr {([$box xMin] - [$core xMin]) % [$site getWidth] == 0
    && ([$box yMin] - [$core yMin]) % [$site getHeight] == 0}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization: cells and taps over the core less the macros
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
lassign [dict get $target utilization] low high
result [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f%%, %.1f um2 of cells and taps in %.1f um2, window %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] [expr {100 * $low}] [expr {100 * $high}]]

# every cell placed and on the manufacturing grid
set grid [$tech getManufacturingGrid]
set unplaced 0
set off_grid 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    incr off_grid
  }
}
result [expr {$unplaced == 0 && $off_grid == 0}] placement "$unplaced unplaced, $off_grid off the manufacturing grid"

# routing layer limits: signal pins, and supply wires and pins
set top_layer [$tech findLayer [dict get $target top_layer]]
set top_level [$top_layer getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set high_shapes 0
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
        incr high_shapes
      }
    }
  }
}
set setting_file flow/$level/setup.tcl
set layers_set ""
if {[file exists $setting_file]} {
  set handle [open $setting_file]
  regexp -line {^set routing_layers (\S+)} [read $handle] -> layers_set
  close $handle
}
result [expr {$high_shapes == 0 && [lindex [split $layers_set -] end] eq [$top_layer getName]}] routing_layers \
  "flow setting '$layers_set', $high_shapes pin or wire shapes above [$top_layer getName] or [dict get $target supply_layer] for supplies"

# padding: one free site beside every cell of a master with five or more signal pins
source flow/padding.tcl
set padded [dict create]
foreach name $padded_masters {
  dict set padded $name 1
}
set missing {}
foreach inst $cells {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins >= 5 && ![dict exists $padded [$master getName]]} {
    lappend missing [$master getName]
  }
}
set site_width [$site getWidth]
# fill and decap only take up free sites, so a routed layout's fill counts as free
set rows_of [dict create]
foreach inst $cells {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows_of [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set breaches {}
dict for {y entries} $rows_of {
  set entries [lsort -integer -index 0 $entries]
  for {set index 0} {$index < [llength $entries] - 1} {incr index} {
    lassign [lindex $entries $index] left_x right_x left
    lassign [lindex $entries [expr {$index + 1}]] next_x next_right right
    set gap [expr {$next_x - $right_x}]
    set needed 0
    if {[dict exists $padded [[$left getMaster] getName]]} {
      incr needed $site_width
    }
    if {[dict exists $padded [[$right getMaster] getName]]} {
      incr needed $site_width
    }
    if {$needed > 0 && $gap < $site_width} {
      lappend breaches "[$left getName]|[$right getName]"
    }
  }
}
result [expr {[llength $missing] == 0 && [llength $breaches] == 0}] padding \
  "[llength $padded_masters] padded masters, [llength [lsort -unique $missing]] unpadded masters with five or more signal pins, [llength $breaches] padded cells without a free site beside them [lrange $breaches 0 2]"

# signal pins: the tile's on its spine edge, the top's streams at the spine's ends and the rest at the south-west corner
if {$level eq "sdfec_tile"} {
  set spine_low [$die yMax]
  set spine_high [$die yMax]
} else {
  set tile_boxes {}
  foreach inst $macros {
    lappend tile_boxes [$inst getBBox]
  }
  set spine_low [$die yMin]
  set spine_high [$die yMax]
  foreach box $tile_boxes {
    if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set placed_well 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$level eq "sdfec_tile"} {
        set placed_well [expr {[$box yMax] == [$die yMax]}]
      } elseif {[string match in_* $name]} {
        set placed_well [expr {[$box xMin] == [$die xMin] && $y > $spine_low && $y < $spine_high}]
      } elseif {[string match out_* $name]} {
        set placed_well [expr {[$box xMax] == [$die xMax] && $y > $spine_low && $y < $spine_high}]
      } else {
        set placed_well [expr {[$box xMin] == [$die xMin] && $y < $spine_low}]
      }
    }
  }
  if {!$placed_well} {
    lappend misplaced $name
  }
}
result [expr {[llength $misplaced] == 0}] pins "[llength [$block getBTerms]] ports, [llength $misplaced] signal pins off their edge [lrange $misplaced 0 4]"

# tile memories: four columns, stacked from the far edge, pins onto two streets
if {$level eq "sdfec_tile"} {
  set pattern {u_(chan|ext)[^0-9]{0,3}([0-7])(?![0-9])}
  set placed [dict create]
  foreach inst $macros {
    if {[regexp $pattern [$inst getName] -> kind index]} {
      set expected_master [expr {$kind eq "chan" ? "fakeram_256x64" : "fakeregfile_128x64"}]
      if {[[$inst getMaster] getName] eq $expected_master} {
        dict set placed $kind$index $inst
      }
    }
  }
  set columns {
    {west   MY {chan0 chan1 ext0} west}
    {middle R0 {ext1 ext2 ext3} none}
    {back   MY {ext4 ext5 ext6} none}
    {east   R0 {chan2 chan3 ext7} east}
  }
  set problems {}
  if {[dict size $placed] != 12 || [llength $macros] != 12} {
    lappend problems "found [dict size $placed] named memories of [llength $macros] macros"
  }
  set column_edges {}
  foreach column $columns {
    lassign $column name orientation members edge
    set below [$core yMin]
    set faces {}
    foreach member $members {
      if {![dict exists $placed $member]} {
        continue
      }
      set inst [dict get $placed $member]
      set box [$inst getBBox]
      if {[$inst getOrient] ne $orientation} {
        lappend problems "$member is [$inst getOrient], not $orientation"
      }
      if {![on_rows $box]} {
        lappend problems "$member is off the rows"
      }
      # memories stand on rows whose M4 tracks meet their pins, every eight rows (2.16 um)
      if {[$box yMin] < $below || [$box yMin] - $below > 2.2 * $dbu} {
        lappend problems "$member is not stacked at [um $below]"
      }
      set below [$box yMax]
      lappend faces [expr {$orientation eq "MY" ? [$box xMax] : [$box xMin]}]
      if {$edge eq "west" && $member ne "ext0" && [$box xMin] != [$core xMin]} {
        lappend problems "$member is off the west core edge"
      }
      if {$edge eq "east" && $member ne "ext7" && [$box xMax] > [$core xMax]} {
        lappend problems "$member is outside the east core edge"
      }
      if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend problems "$member is not fixed"
      }
    }
    # the pin faces of a column line up on its street
    if {[llength [lsort -unique $faces]] > 1 && [expr {[lindex [lsort -integer $faces] end] - [lindex [lsort -integer $faces] 0]}] > 0.05 * $dbu} {
      lappend problems "$name column pin faces do not line up"
    }
    lappend column_edges [lindex [lsort -integer $faces] 0]
    dict set column_top $name $below
  }
  if {[llength $problems] == 0} {
    lassign $column_edges west_face middle_face back_face east_face
    set west_street [expr {($middle_face - $west_face) / double($dbu)}]
    set east_street [expr {($east_face - $back_face) / double($dbu)}]
    set band [expr {([$core yMax] - [dict get $column_top west]) / double($dbu)}]
    # the outline at 53% gives streets and a band of about 18 um
    foreach {label value low} [list west_street $west_street 15.0 east_street $east_street 15.0 band $band 15.0] {
      if {$value < $low} {
        lappend problems "$label [format %.1f $value] um, under $low"
      }
    }
    set detail [format "streets %.1f and %.1f um, band %.1f um" $west_street $east_street $band]
  } else {
    set detail [join [lrange $problems 0 5] {; }]
  }
  result [expr {[llength $problems] == 0}] memories $detail
}

# top tiles: two rows of four facing the spine, with narrow channels and a west strip
if {$level eq "sdfec"} {
  set problems {}
  set boxes {}
  for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_tile$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $tile_cell} {
      lappend problems "no tile u_tile$index"
      continue
    }
    set box [$inst getBBox]
    lappend boxes $box
    set north [expr {$index >= 4}]
    set orientation [expr {$north ? "MX" : "R0"}]
    if {[$inst getOrient] ne $orientation} {
      lappend problems "u_tile$index is [$inst getOrient], not $orientation"
    }
    if {![on_rows $box]} {
      lappend problems "u_tile$index is off the rows"
    }
    if {!$north && [$box yMin] != [$core yMin] || $north && [$box yMax] != [$core yMax]} {
      lappend problems "u_tile$index is not on its row's core edge"
    }
  }
  if {[llength $problems] == 0} {
    foreach row {{0 1 2 3} {4 5 6 7}} {
      foreach left [lrange $row 0 2] right [lrange $row 1 3] {
        set channel [expr {([[lindex $boxes $right] xMin] - [[lindex $boxes $left] xMax]) / double($dbu)}]
        if {$channel < 5.9 || $channel > 12.0} {
          lappend problems "channel u_tile$left to u_tile$right [format %.2f $channel] um"
        }
      }
    }
    for {set index 0} {$index < 4} {incr index} {
      if {[[lindex $boxes $index] xMin] != [[lindex $boxes [expr {$index + 4}]] xMin]} {
        lappend problems "u_tile$index and u_tile[expr {$index + 4}] are not in one column"
      }
    }
    set strip [expr {([[lindex $boxes 0] xMin] - [$die xMin]) / double($dbu)}]
    set spine [expr {($spine_high - $spine_low) / double($dbu)}]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {$strip < 6.0 || $spine < 20.0 || $spine > 40.0 || $aspect < 1.1 || $aspect > 1.3} {
      lappend problems [format "strip %.1f um, spine %.1f um, aspect %.2f" $strip $spine $aspect]
    }
    set detail [format "strip %.1f um, spine %.1f um, aspect %.3f" $strip $spine $aspect]
  } else {
    set detail [join [lrange $problems 0 5] {; }]
  }
  result [expr {[llength $problems] == 0}] tiles $detail

  # the distributor, the reset roots and the top ring node at the spine's west end
  set west_limit [expr {[[lindex $boxes 0] xMin] + round(45 * $dbu)}]
  set far {}
  set distributor_x 0.0
  set distributor_cells 0
  foreach inst $cells {
    set name [$inst getName]
    set x [[$inst getBBox] xMax]
    if {[regexp {^u_(core_reset|ring_reset|ring_node)\.} $name] && $x > $west_limit} {
      lappend far $name
    }
    if {[string match u_distributor.* $name]} {
      set distributor_x [expr {$distributor_x + $x}]
      incr distributor_cells
    }
  }
  set distributor_x [expr {$distributor_cells > 0 ? $distributor_x / $distributor_cells / $dbu : -1}]
  result [expr {[llength $far] == 0 && $distributor_cells > 0 && $distributor_x < [$die dx] / 4.0 / $dbu}] west_end \
    [format "%d reset or ring node cells east of %.1f um, distributor centred at x = %.1f um" \
      [llength $far] [expr {$west_limit / double($dbu)}] $distributor_x]

  # every fourth M7 track from the die's first is obstructed and clear of supply straps
  set layer [$tech findLayer M7]
  set grid [$block findTrackGrid $layer]
  set half_width [expr {[$layer getWidth] / 2}]
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend obstructions [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set obstructions [lsort -integer -index 0 $obstructions]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set reserved 0
  set open_tracks 0
  set covered_tracks 0
  set index 0
  set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
  foreach x $tracks {
    if {$index % 4 == 0} {
      incr reserved
      set held 0
      foreach entry $obstructions {
        lassign $entry x_min x_max y_min y_max
        if {$x_min <= $x - $half_width && $x_max >= $x + $half_width && $y_min <= [$die yMin] && $y_max >= [$die yMax]} {
          set held 1
          break
        }
      }
      if {!$held} {
        incr open_tracks
      }
      # a chip wire on the track must keep the spacing that the strap's width asks
      foreach strap $straps {
        lassign $strap x_min x_max
        set spacing [$layer getSpacing [expr {$x_max - $x_min}] 0]
        if {$x_min < $x + $half_width + $spacing && $x_max > $x - $half_width - $spacing} {
          incr covered_tracks
          break
        }
      }
    }
    incr index
  }
  result [expr {$reserved > 0 && $open_tracks == 0 && $covered_tracks == 0 && [llength $straps] > 0}] m7_tracks \
    "$reserved held tracks of [llength $tracks], $open_tracks without an obstruction, $covered_tracks under or too near a supply strap, [llength $straps] M7 strap shapes"
}

# keep-outs: no row within the halo of a macro, and soft blockages at the street mouths
set halo [expr {round([dict get $target halo] * $dbu)}]
set close_rows 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo
        && [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      incr close_rows
    }
  }
}
set soft_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft_blockages
  }
}
set blockages_needed [expr {$level eq "sdfec_tile" ? 2 : 0}]
result [expr {$close_rows == 0 && $soft_blockages >= $blockages_needed}] keepouts \
  "$close_rows rows within [um $halo] um of a macro, $soft_blockages soft blockages"

# scan: every flop a scan flop but the synchronizer first stages and the reset synchronizers
set first_stage {\.meta(\\?\[|\$|$)}
set plain {}
set scan_flops [dict create]
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[string match DFF* $name]} {
    set async [expr {[$inst findITerm SETN] ne "NULL" || [$inst findITerm RESETN] ne "NULL"}]
    if {!$async && ![regexp $first_stage [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
}
result [expr {[dict size $scan_flops] > 0 && [llength $plain] == 0}] scan_flops \
  "[dict size $scan_flops] scan flops, [llength $plain] plain flops outside the synchronizers [lrange $plain 0 4]"

# clock root of a pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Next link of a chain from a net, through buffers and inverter pairs that
# repair may have added and through tiles. A link behind an odd number of
# inverters is not one.
proc next_link {net scan_out} {
  global scan_flops
  set pending [list [list $net 0]]
  set seen [dict create]
  set port ""
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$inverted} {
        if {[$iterm isInputSignal] && [regexp {^INV} [[$inst getMaster] getName]]} {
          lappend pending [list [[$inst findITerm Y] getNet] 0]
        }
        continue
      }
      if {$pin eq "SI" && [dict exists $scan_flops [$inst getName]]} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        return [list block $inst "scan_out\[$bit\]"]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [list [[$inst findITerm Y] getNet] 0]
      }
      if {[$iterm isInputSignal] && [regexp {^INV} [[$inst getMaster] getName]]} {
        lappend pending [list [[$inst findITerm Y] getNet] 1]
      }
    }
    if {$inverted} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        set port $scan_out
      }
    }
  }
  if {$port ne ""} {
    return [list port $port]
  }
  return {}
}

# chains, traced from each scan input through SI to QN and through the tiles in order
foreach chain [dict get $target chains] {
  lassign $chain scan_in scan_out clock tiles
  set bterm [$block findBTerm $scan_in]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set wrong_clock 0
  set end ""
  set passed {}
  set ahead_of_tiles 0
  while {$net ne "NULL"} {
    lassign [next_link $net $scan_out] kind object out_pin
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "block"} {
      if {[lsearch -exact $passed [$object getName]] >= 0} {
        break
      }
      lappend passed [$object getName]
      incr ahead_of_tiles $length
      set net [[$object findITerm $out_pin] getNet]
      continue
    }
    if {$kind ne "flop" || [dict get $scan_flops [$object getName]] eq "done"} {
      break
    }
    dict set scan_flops [$object getName] done
    incr length
    if {[clock_root [$object findITerm CLK]] ne $clock} {
      incr wrong_clock
    }
    set net [[$object findITerm QN] getNet]
  }
  # the tiles' scan inputs are driven as in the RTL, so a chain's own flops follow its tiles
  set ok [expr {$length > 0 && $end eq $scan_out && $wrong_clock == 0 && $passed eq $tiles && $ahead_of_tiles == 0}]
  result $ok chain_$scan_in "$length flops and tiles {$passed} to '$end', $wrong_clock not on $clock, $ahead_of_tiles ahead of a tile"
}
if {[llength [dict get $target chains]] > 0} {
  set unchained {}
  dict for {name state} $scan_flops {
    if {$state ne "done"} {
      lappend unchained $name
    }
  }
  result [expr {[llength $unchained] == 0}] chains_complete "[llength $unchained] scan flops on no chain [lrange $unchained 0 4]"

  # scan_en reaches the enables through buffers, none with a large fanout
  set worst_fanout 0
  set direct 0
  set bterm [$block findBTerm scan_en]
  set pending [list [$bterm getNet]]
  set enables 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]]} {
        incr enables
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
    set worst_fanout [expr {max($worst_fanout, $loads)}]
  }
  result [expr {$enables == [dict size $scan_flops] && $worst_fanout <= 40}] scan_enable \
    "$enables of [dict size $scan_flops] enables reached, largest fanout $worst_fanout"
}

finish

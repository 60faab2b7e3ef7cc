set spare_fraction [env_or SPARE_FRACTION 0.01]
# The fraction is of the routed level's logic cells, which the tree, repair
# and hold buffers make SPARE_GROWTH times the synthesized count.
set spare_growth [env_or SPARE_GROWTH 1.0]
set spare_clock [env_or SPARE_CLOCK clk]
set spare_ring_clock [env_or SPARE_RING_CLOCK ring_clk]

# one cluster: kind, cell and count
set spare_kinds {
  inv   INVx2   2
  buf   BUFx4   2
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  ao22  AO22x1  1
  dff   SDFHx1  2
}
set spare_rows 3

proc spare_master {cell} {
  global cell_vts
  set name ${cell}_ASAP7_75t_[lindex $cell_vts 0]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

proc logic_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr count
  }
  return $count
}

proc spare_cluster_size {} {
  global spare_kinds
  set size 0
  foreach {kind cell count} $spare_kinds {
    incr size $count
  }
  return $size
}

proc spare_cluster_count {cells} {
  global spare_fraction spare_growth
  return [expr {int(ceil($spare_fraction * $spare_growth * $cells / [spare_cluster_size]))}]
}

# Area of the clusters and their ties, for the outline. The count is kept
# in the database for placement, which adds buffers before the spares go in.
proc planned_spare_area {cells} {
  global spare_kinds
  set clusters [spare_cluster_count $cells]
  odb::dbIntProperty_create [ord::get_db_block] spare_clusters $clusters
  set area [master_area [spare_master TIELOx1]]
  foreach {kind cell count} $spare_kinds {
    set area [expr {$area + $count * [master_area [spare_master $cell]]}]
  }
  return [expr {$clusters * $area}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# tile: both streets and the band, clear of the memories and the street mouths
proc tile_spare_regions {} {
  set block [ord::get_db_block]
  set clear [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  set core [box_list [$block getCoreArea]]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [box_list [$inst getBBox]]
    }
  }
  set columns {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x1 y1 x2 y2
    if {[llength $columns] > 0} {
      lassign [lindex $columns end] left right top
      if {$x1 < $right + $clear} {
        lset columns end [list $left [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
        continue
      }
    }
    lappend columns [list $x1 $x2 $y2]
  }
  if {[llength $columns] != 3} {
    error "spares: expected three memory columns, found [llength $columns]"
  }
  lassign $core core_x1 core_y1 core_x2 core_y2
  set band_y [tcl::mathfunc::max {*}[lmap column $columns {lindex $column 2}]]
  set regions [list band [list [expr {$core_x1 + $clear}] [expr {$band_y + $clear}] \
    [expr {$core_x2 - $clear}] [expr {$core_y2 - $clear}]]]
  foreach name {west east} left [lrange $columns 0 1] right [lrange $columns 1 2] {
    set top [expr {max([lindex $left 2], [lindex $right 2])}]
    lappend regions $name [list [expr {[lindex $left 1] + $clear}] [expr {$core_y1 + $clear}] \
      [expr {[lindex $right 0] - $clear}] [expr {$top - $clear}]]
  }
  return $regions
}

# The top's spine starts east of the region that holds the reset roots and
# the ring node, because the legalizer keeps every other cell out of it. That
# region's part of the spine takes clusters of its own, which join its group.
proc top_spare_regions {} {
  set block [ord::get_db_block]
  set clear [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  lassign [box_list [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
  set middle [expr {($core_y1 + $core_y2) / 2}]
  set south $core_y1
  set north $core_y2
  set west $core_x2
  set east $core_x1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    if {$y2 < $middle} {
      set south [expr {max($south, $y2)}]
    } else {
      set north [expr {min($north, $y1)}]
    }
    set west [expr {min($west, $x1)}]
    set east [expr {max($east, $x2)}]
  }
  set spine [list [expr {$west + $clear}] [expr {$south + $clear}] [expr {$east - $clear}] [expr {$north - $clear}]]
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lassign [box_list $box] x1 y1 x2 y2
      lassign $spine spine_x1 spine_y1 spine_x2 spine_y2
      if {$x1 <= $spine_x1 && $x2 > $spine_x1 && $y1 < $spine_y2 && $y2 > $spine_y1} {
        lappend regions west [list [expr {max($x1, $west) + $clear}] [expr {max($y1, $south) + $clear}] \
          [expr {$x2 - $clear}] [expr {min($y2, $north) - $clear}]]
        lset spine 0 [expr {$x2 + $clear}]
      }
    }
  }
  if {[lindex $spine 0] >= [lindex $spine 2] || [lindex $spine 1] >= [lindex $spine 3]} {
    error "spares: no spine between the tiles"
  }
  foreach {name box} $regions {
    if {[lindex $box 0] >= [lindex $box 2] || [lindex $box 1] >= [lindex $box 3]} {
      error "spares: no room in the spine's west end"
    }
  }
  return [concat $regions [list spine $spine]]
}

# the group whose region holds the whole box, or ""
proc group_of_box {box} {
  lassign $box x1 y1 x2 y2
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach boundary [$region getBoundaries] {
      lassign [box_list $boundary] left bottom right top
      if {$x1 >= $left && $y1 >= $bottom && $x2 <= $right && $y2 <= $top} {
        return $group
      }
    }
  }
  return ""
}

proc group_bounds {group} {
  if {$group eq ""} {
    return {}
  }
  return [lmap boundary [[$group getRegion] getBoundaries] {box_list $boundary}]
}

# centre of the ring node's cells, and the group that holds them
proc ring_node_place {} {
  set x 0
  set y 0
  set count 0
  set group ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_ring_node* [$inst getName]]} {
      continue
    }
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    incr x [expr {($x1 + $x2) / 2}]
    incr y [expr {($y1 + $y2) / 2}]
    incr count
    if {[$inst getGroup] ne "NULL"} {
      set group [$inst getGroup]
    }
  }
  if {$count == 0} {
    error "spares: no ring node cells (u_ring_node)"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $group]
}

# clusters shared out by area, at least one a region
proc share_clusters {regions clusters} {
  set total 0.0
  foreach {name box} $regions {
    lassign $box x1 y1 x2 y2
    set total [expr {$total + double($x2 - $x1) * ($y2 - $y1)}]
  }
  set shares {}
  set given 0
  set remainders {}
  foreach {name box} $regions {
    lassign $box x1 y1 x2 y2
    set exact [expr {$clusters * double($x2 - $x1) * ($y2 - $y1) / $total}]
    set count [expr {max(1, int($exact))}]
    dict set shares $name $count
    incr given $count
    lappend remainders [list $name [expr {$exact - int($exact)}]]
  }
  foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $clusters} {
      break
    }
    dict incr shares [lindex $entry 0]
    incr given
  }
  return $shares
}

# cluster centres on a grid over the box, rows of the grid centred
proc cluster_centers {box count} {
  lassign $box x1 y1 x2 y2
  set width [expr {double($x2 - $x1)}]
  set height [expr {double($y2 - $y1)}]
  set columns [expr {max(1, min($count, round(sqrt($count * $width / $height))))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set centers {}
  for {set row 0} {$row < $rows} {incr row} {
    set in_row [expr {min($columns, $count - $row * $columns)}]
    set y [expr {round($y1 + ($row + 0.5) * $height / $rows)}]
    for {set column 0} {$column < $in_row} {incr column} {
      lappend centers [list [expr {round($x1 + ($column + 0.5) * $width / $in_row)}] $y]
    }
  }
  return $centers
}

# Rows of one cluster: a padded cell in the middle of each row, a site clear
# of its neighbours, and unpadded cells at both ends, so that the legalizer
# never needs to keep a site beside a spare for a cell that it moves.
proc cluster_layout {insts} {
  global spare_rows padded_masters
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [$site getWidth]
  set padded {}
  set plain {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] in $padded_masters} {
      lappend padded $inst
    } else {
      lappend plain [list $inst [[$inst getMaster] getWidth]]
    }
  }
  set rows {}
  set widths {}
  for {set row 0} {$row < $spare_rows} {incr row} {
    lappend rows [list {} {} {}]
    lappend widths 0
  }
  set index 0
  foreach inst $padded {
    set row [expr {$index % $spare_rows}]
    lset rows $row 1 [concat [lindex $rows $row 1] [list $inst]]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth] + $site_width}]
    incr index
  }
  # widest first, each to the narrowest row, alternating its ends
  foreach entry [lsort -integer -decreasing -index 1 $plain] {
    lassign $entry inst width
    set row 0
    for {set other 1} {$other < $spare_rows} {incr other} {
      if {[lindex $widths $other] < [lindex $widths $row]} {
        set row $other
      }
    }
    set end [expr {[llength [lindex $rows $row 0]] <= [llength [lindex $rows $row 2]] ? 0 : 2}]
    lset rows $row $end [concat [lindex $rows $row $end] [list $inst]]
    lset widths $row [expr {[lindex $widths $row] + $width}]
  }
  # offsets from the row's west end
  set layout {}
  foreach row $rows {
    lassign $row left middle right
    set x 0
    set placed {}
    foreach inst $left {
      lappend placed [list $inst $x]
      incr x [[$inst getMaster] getWidth]
    }
    foreach inst $middle {
      incr x $site_width
      lappend placed [list $inst $x]
      incr x [expr {[[$inst getMaster] getWidth] + $site_width}]
    }
    foreach inst $right {
      lappend placed [list $inst $x]
      incr x [[$inst getMaster] getWidth]
    }
    lappend layout [list $x $placed]
  }
  return $layout
}

# row spans by y, and the spans that fixed cells and blockages take
proc row_spans {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      lappend boxes [box_list [$inst getBBox]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [box_list [$blockage getBBox]]
    }
  }
  set first [$core yMin]
  set taken [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set y [expr {$first + max(0, ($y1 - $first) / $row_height) * $row_height}]
    for {} {$y < $y2} {incr y $row_height} {
      if {$y >= $y1 && [dict exists $spans $y]} {
        dict lappend taken $y [list $x1 $x2]
      }
    }
  }
  return [list $spans $taken]
}

# orientation of the row span that holds x1 to x2 whole and free, or ""
proc free_span {y x1 x2} {
  global row_spans_at row_taken_at
  if {![dict exists $row_spans_at $y]} {
    return ""
  }
  set orient ""
  foreach span [dict get $row_spans_at $y] {
    lassign $span left right row_orient
    if {$x1 >= $left && $x2 <= $right} {
      set orient $row_orient
    }
  }
  if {$orient eq "" || ![dict exists $row_taken_at $y]} {
    return $orient
  }
  foreach span [dict get $row_taken_at $y] {
    lassign $span left right
    if {$x1 < $right && $x2 > $left} {
      return ""
    }
  }
  return $orient
}

# The cluster goes on the free rows nearest its centre, searched outwards a
# row and a few sites at a time, and inside one of the bounds where any are
# given. Its cells are fixed there (FIRM), so the legalizer places the logic
# around them.
proc place_cluster {insts center_x center_y {bounds {}}} {
  global row_spans_at row_taken_at
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set layout [cluster_layout $insts]
  set width [tcl::mathfunc::max {*}[lmap row $layout {lindex $row 0}]]
  set rows [llength $layout]
  set base_x [expr {[$core xMin] + round(($center_x - $width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
  set base_y [expr {[$core yMin] + round(($center_y - $rows * $row_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
  set step [expr {4 * $site_width}]
  for {set ring 0} {$ring < 40} {incr ring} {
    foreach {row_shift x_shift} [search_ring $ring] {
      set x [expr {$base_x + $x_shift * $step}]
      set y [expr {$base_y + $row_shift * $row_height}]
      set orients {}
      foreach row $layout {
        lassign $row row_width
        set row_x [expr {$x + ($width - $row_width) / 2 / $site_width * $site_width}]
        set orient [free_span $y $row_x [expr {$row_x + $row_width}]]
        if {$orient eq ""} {
          break
        }
        lappend orients [list $row_x $y $orient]
        incr y $row_height
      }
      if {[llength $orients] < $rows || ![within_bounds $orients $layout $bounds]} {
        continue
      }
      foreach row $layout place $orients {
        lassign $place row_x row_y orient
        foreach entry [lindex $row 1] {
          lassign $entry inst offset
          $inst setOrient $orient
          $inst setLocation [expr {$row_x + $offset}] $row_y
          $inst setPlacementStatus FIRM
        }
        dict lappend row_taken_at $row_y [list $row_x [expr {$row_x + [lindex $row 0]}]]
      }
      return [list $x [lindex $orients 0 1]]
    }
  }
  error "spares: no free rows near ([expr {$center_x / 1000.0}], [expr {$center_y / 1000.0}])"
}

proc within_bounds {orients layout bounds} {
  if {$bounds eq {}} {
    return 1
  }
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  foreach bound $bounds {
    lassign $bound left bottom right top
    set inside 1
    foreach row $layout place $orients {
      lassign $place row_x row_y
      if {$row_x < $left || $row_x + [lindex $row 0] > $right || $row_y < $bottom || $row_y + $row_height > $top} {
        set inside 0
      }
    }
    if {$inside} {
      return 1
    }
  }
  return 0
}

# shifts at one distance: rows first, then sites
proc search_ring {ring} {
  set shifts {}
  for {set rows 0} {$rows <= $ring} {incr rows} {
    set sites [expr {$ring - $rows}]
    foreach row_shift [lsort -unique [list $rows [expr {-$rows}]]] {
      foreach x_shift [lsort -unique [list $sites [expr {-$sites}]]] {
        lappend shifts $row_shift $x_shift
      }
    }
  }
  return $shifts
}

# one cluster and its tie
proc make_cluster {region index clock_net} {
  global spare_kinds
  set block [ord::get_db_block]
  set prefix spare_${region}_$index
  set tie [odb::dbInst_create $block [spare_master TIELOx1] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set insts [list $tie]
  foreach {kind cell count} $spare_kinds {
    set master [spare_master $cell]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      if {$kind eq "dff"} {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect $clock_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        $inst setDoNotTouch 1
      }
      lappend insts $inst
    }
  }
  # A dont_touch net takes no new pin, so it is set last. Repair then reports
  # each tie as holding too many pins, and leaves it.
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
  return $insts
}

proc clock_port_net {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "spares: no clock net on port $port_name"
  }
  return [$port getNet]
}

# One cluster sits at the ring node with its flops on the ring clock, so that
# stitching puts them on the ring's chain. The rest are shared by area.
proc insert_spares {regions} {
  global out_dir spare_clock spare_ring_clock row_spans_at row_taken_at
  set block [ord::get_db_block]
  set clock_net [clock_port_net $spare_clock]
  set ring_net [clock_port_net $spare_ring_clock]
  set planned [odb::dbIntProperty_find $block spare_clusters]
  if {$planned eq "NULL"} {
    error "spares: the floorplan planned none; lay the level out with SPARES set from its floorplan on"
  }
  set clusters [$planned getValue]
  if {$clusters < [llength $regions] / 2 + 1} {
    error "spares: $clusters clusters planned, fewer than a ring cluster and one a region"
  }
  lassign [row_spans] row_spans_at row_taken_at
  set shares [share_clusters $regions [expr {$clusters - 1}]]

  lassign [ring_node_place] ring_x ring_y ring_group
  set placements [list [list ring 0 $ring_net $ring_x $ring_y $ring_group]]
  foreach {region box} $regions {
    set group [group_of_box $box]
    set index 0
    foreach center [cluster_centers $box [dict get $shares $region]] {
      lappend placements [list $region $index $clock_net {*}$center $group]
      incr index
    }
  }

  set report {}
  foreach placement $placements {
    lassign $placement region index net center_x center_y group
    set insts [make_cluster $region $index $net]
    lassign [place_cluster $insts $center_x $center_y [group_bounds $group]] x y
    if {$group ne ""} {
      foreach inst $insts {
        $group addInst $inst
      }
    }
    lappend report [format "%-6s %2d at %8.3f %8.3f, %d cells, flops on %s%s" $region $index \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $insts] [$net getName] \
      [expr {$group eq "" ? "" : ", in [$group getName]"}]]
  }

  file mkdir $out_dir/reports
  set handle [open $out_dir/reports/spares.txt w]
  puts $handle [format "%d clusters of %d spares and a tie, for %d logic cells" \
    $clusters [spare_cluster_size] [logic_cell_count]]
  puts $handle [join $report \n]
  close $handle
  set summary {ring 1}
  dict for {name count} $shares {
    lappend summary "$name $count"
  }
  puts "spares: $clusters clusters of [spare_cluster_size], [join $summary {, }]"
}

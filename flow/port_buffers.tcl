# Output port buffers next to their pins.
#
# A timing view gives each output the delay of its last cell into the
# port's load and leaves out the wire from that cell to the pin, so the
# port's buffer stands beside its pin. The legalizer may push a buffer away
# from its pin where two buffers want the same sites, or out of a region
# that the buffer is not a member of; this moves each such buffer to the
# nearest free sites beside its pin, joins it to the region at its pin,
# and fixes it there (FIRM) for the later stages, which would otherwise
# pull it back towards its driver.
#
# Free means free of every placed cell with its padding (flow/padding.tcl
# sets padded_masters), of placement blockages and of a region's area for
# a cell outside that region.

proc port_buffer_box_um {box} {
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# the buffer that drives an output port alone, or "" where none does
proc port_output_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex $drivers 0] getInst]
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    return ""
  }
  return $inst
}

# the row levels that a box from y1 to y2 covers
proc port_buffer_levels {levels y1 y2} {
  set found {}
  set index [lsearch -sorted -real -bisect $levels [expr {$y1 - 0.27 + 1e-6}]]
  for {set i [expr {max($index, 0)}]} {$i < [llength $levels]} {incr i} {
    set level [lindex $levels $i]
    if {$level >= $y2 - 1e-6} {
      break
    }
    if {$level + 0.27 > $y1 + 1e-6} {
      lappend found $level
    }
  }
  return $found
}

proc place_output_buffers {{limit 2.0} {reach 30.0}} {
  global padded_masters
  set block [ord::get_db_block]
  set site_width 0.054

  # rows by their lower edge, in um
  set rows {}
  set levels {}
  foreach row [$block getRows] {
    lassign [port_buffer_box_um [$row getBBox]] x1 y1 x2 y2
    lappend rows [list $row $x1 $y1 $x2 $y2]
    lappend levels $y1
  }
  set levels [lsort -real -unique $levels]
  set row_height 0.27

  # occupied spans at each level, padding included, with their owner
  set spans {}
  set boxes_of {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    lassign [port_buffer_box_um [$inst getBBox]] x1 y1 x2 y2
    if {[info exists padded_masters] && [[$inst getMaster] getName] in $padded_masters} {
      set x1 [expr {$x1 - $site_width}]
      set x2 [expr {$x2 + $site_width}]
    }
    dict set boxes_of $inst [list $x1 $y1 $x2 $y2]
    foreach level [port_buffer_levels $levels $y1 $y2] {
      dict lappend spans $level [list $x1 $x2 $inst]
    }
  }
  foreach blockage [$block getBlockages] {
    lassign [port_buffer_box_um [$blockage getBBox]] x1 y1 x2 y2
    foreach level [port_buffer_levels $levels $y1 $y2] {
      dict lappend spans $level [list $x1 $x2 blockage]
    }
  }
  # region boxes with their groups
  set regions {}
  foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [port_buffer_box_um $box]
    }
    lappend regions [list $region $boxes [$region getGroups]]
  }

  set moved 0
  set kept 0
  set failed {}
  set farthest 0.0
  set joined 0
  # how far from a region's edge a pin may lie and still count as at it
  set edge 1.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set inst [port_output_buffer $bterm]
    if {$inst eq ""} {
      continue
    }
    lassign [port_buffer_box_um [$bterm getBBox]] px1 py1 px2 py2
    set px [expr {($px1 + $px2) / 2}]
    set py [expr {($py1 + $py2) / 2}]
    lassign [dict get $boxes_of $inst] ix1 iy1 ix2 iy2
    set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
    set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
    set distance [expr {abs(($ix1 + $ix2) / 2 - $px) + abs(($iy1 + $iy2) / 2 - $py)}]
    set group [$inst getGroup]
    # a buffer whose pin lies at a region's edge joins that region
    if {$group eq "NULL"} {
      foreach region_entry $regions {
        lassign $region_entry region boxes groups
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          if {[llength $groups] > 0 && $group eq "NULL" && $px >= $bx1 - $edge && $px <= $bx2 + $edge
              && $py >= $by1 - $edge && $py <= $by2 + $edge} {
            set group [lindex $groups 0]
            $group addInst $inst
            incr joined
          }
        }
      }
    }
    set best {}
    set best_cost 1e9
    foreach entry $rows {
      lassign $entry row rx1 ry1 rx2 ry2
      if {$ry2 - $ry1 < $height - 1e-6} {
        continue
      }
      set dy [expr {abs(($ry1 + $ry2) / 2 - $py)}]
      if {$dy > $reach || $dy >= $best_cost} {
        continue
      }
      set row_spans {}
      if {[dict exists $spans $ry1]} {
        foreach span [dict get $spans $ry1] {
          if {[lindex $span 2] ne $inst} {
            lappend row_spans [lrange $span 0 1]
          }
        }
      }
      # a region's area is closed to cells outside it, and a member stays inside
      set inside_spans {}
      foreach region_entry $regions {
        lassign $region_entry region boxes groups
        set member [expr {$group ne "NULL" && $group in $groups}]
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          if {$by2 > $ry1 + 1e-6 && $by1 < $ry2 - 1e-6} {
            if {!$member} {
              lappend row_spans [list $bx1 $bx2]
            } elseif {$by1 <= $ry1 + 1e-6 && $by2 >= $ry1 + $height - 1e-6} {
              lappend inside_spans [list $bx1 $bx2]
            }
          }
        }
      }
      if {$group ne "NULL" && [llength $inside_spans] == 0} {
        continue
      }
      set row_spans [lsort -real -index 0 $row_spans]
      set gaps {}
      set start $rx1
      foreach span $row_spans {
        lassign $span sx1 sx2
        if {$sx1 > $start} {
          lappend gaps [list $start [expr {min($sx1, $rx2)}]]
        }
        set start [expr {max($start, $sx2)}]
      }
      if {$start < $rx2} {
        lappend gaps [list $start $rx2]
      }
      set want [expr {$rx1 + round(($px - $width / 2 - $rx1) / $site_width) * $site_width}]
      foreach gap $gaps {
        lassign $gap gx1 gx2
        set first [expr {$rx1 + ceil(($gx1 - $rx1) / $site_width - 1e-6) * $site_width}]
        set last [expr {$rx1 + floor(($gx2 - $width - $rx1) / $site_width + 1e-6) * $site_width}]
        if {$last < $first - 1e-6} {
          continue
        }
        set x [expr {min(max($want, $first), $last)}]
        if {$group ne "NULL"} {
          set inside 0
          foreach span $inside_spans {
            lassign $span bx1 bx2
            if {$x >= $bx1 - 1e-6 && $x + $width <= $bx2 + 1e-6} {
              set inside 1
            }
          }
          if {!$inside} {
            continue
          }
        }
        set cost [expr {abs($x + $width / 2 - $px) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $x $ry1]
        }
      }
    }
    if {$best eq ""} {
      lappend failed [$bterm getName]
      continue
    }
    if {$distance <= $best_cost + $limit} {
      incr kept
      set farthest [expr {max($farthest, $distance)}]
    } else {
      set farthest [expr {max($farthest, $best_cost)}]
      lassign $best row x y
      # out of the spans it held, into the new ones
      foreach level [port_buffer_levels $levels $iy1 $iy2] {
        set kept_spans {}
        foreach span [dict get $spans $level] {
          if {[lindex $span 2] ne $inst} {
            lappend kept_spans $span
          }
        }
        dict set spans $level $kept_spans
      }
      # the orientation first: the location is then the box's lower left
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      set box [$inst getBBox]
      if {[$box xMin] != round($x * 1000) || [$box yMin] != round($y * 1000)} {
        error "port buffers: [$inst getName] landed at [$box xMin] [$box yMin], not at $x $y"
      }
      foreach level [port_buffer_levels $levels $y [expr {$y + $height}]] {
        dict lappend spans $level [list $x [expr {$x + $width}] $inst]
      }
      puts [format "port buffer %s of %s: %.2f um from its pin, moved to %.2f um at (%.3f, %.3f)" \
        [$inst getName] [$bterm getName] $distance $best_cost $x $y]
      incr moved
    }
    $inst setPlacementStatus FIRM
  }
  puts [format "port buffers: %d moved beside their pins, %d already there, %d without a free site; farthest %.2f um from its pin; %d joined the region at their pins" \
    $moved $kept [llength $failed] $farthest $joined]
  if {[llength $failed]} {
    error "port buffers: no free site within $reach um of [join $failed {, }]"
  }
}

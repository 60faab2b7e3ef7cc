source flow/lib.tcl

set ::env(FROM_STAGE) 6_0_released
source flow/sdfec_tile/setup.tcl
source flow/padding.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set edits [env_or ECO_EDITS build/eco/diff/edits.tcl]

# netlist edits from the functional difference
proc eco_add_cell {name master connections} {
  global block db
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: no net $net_name for $name/$pin"
    }
    [$cell findITerm $pin] connect $net
  }
}

proc eco_rewire {inst_name pin net_name} {
  global block
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: no cell $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set removed_places {}
proc eco_remove_cell {inst_name} {
  global block removed_places
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  lappend removed_places [$inst getLocation]
  odb::dbInst_destroy $inst
}

proc eco_remove_net {net_name} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  if {[llength [$net getBTerms]] > 0} {
    error "eco: net $net_name reaches a port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "eco: net $net_name still has a load"
    }
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}

# the released placement, fill apart
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

source $edits
puts "eco: [llength $eco_added_cells] cells added, [llength $removed_places] removed"

# Wires of every net whose pins changed are taken away, and the router
# lays them anew below the clock trunks' layers.
foreach net_name $eco_touched_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no touched net $net_name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# new cells start at the mean of the cells they connect to
proc mean_location {inst placed wide} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 24} {
      if {!$wide} {
        continue
      }
      set pins [lsearch -all -inline -not -exact [lmap pin $pins {expr {[$pin isOutputSignal] ? $pin : ""}}] ""]
    }
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      lassign [dict get $placed [$other_inst getName]] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set waiting $eco_added_cells
for {set pass 0} {$pass < 8 && [llength $waiting] > 0} {incr pass} {
  set next {}
  foreach name $waiting {
    set inst [$block findInst $name]
    set where [mean_location $inst $placed [expr {$pass >= 4}]]
    if {$where eq {}} {
      lappend next $name
      continue
    }
    dict set placed $name $where
  }
  set waiting $next
}
if {[llength $waiting] > 0} {
  error "eco: no place found for $waiting"
}

# Only the new cells move: the rest is locked while the legalizer runs, and
# the fill comes back in the gaps that are left.
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_added_cells [$inst getName]] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
foreach name $eco_added_cells {
  set inst [$block findInst $name]
  $inst setLocation {*}[dict get $placed $name]
  $inst setPlacementStatus PLACED
}
detailed_placement

# The copied cones come from synthesis without buffers. Repair sees only the
# new cells and the nets whose pins changed, since the rest is untouchable.
set open_nets {}
foreach name $eco_touched_nets {
  dict set open_nets $name 1
}
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [env_or SETUP_MARGIN 10]
detailed_placement
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# the change against the released placement
set moved 0
set kept 0
set fill_gone {}
dict for {name record} $released {
  lassign $record master x y status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[string match FILLER_* $name]} {
      lappend fill_gone $name
    }
    continue
  }
  if {[$inst getMaster] ne $master} {
    if {[string match FILLER_* $name]} {
      lappend fill_gone $name
      continue
    }
  }
  if {[$inst getLocation] ne [list $x $y]} {
    incr moved
    puts "eco: $name moved"
  } else {
    incr kept
  }
}
set fill_new 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]] && ![dict exists $released [$inst getName]]} {
    incr fill_new
  }
}
if {$moved > 0} {
  error "eco: $moved cells of the released placement moved"
}

# nets to route: those whose pins changed, and every net of a new cell
set route_nets $open_nets
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] || [string match FILLER_* [$inst getName]]} {
    continue
  }
  lappend added [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set route_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $route_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset route_nets $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $out_dir/6_1_edit.nets w]
puts $handle [join [lsort [dict keys $route_nets]] "\n"]
close $handle
set handle [open $out_dir/6_1_edit.cells w]
puts $handle "added [llength $added]"
puts $handle "added_by_repair [expr {[llength $added] - [llength $eco_added_cells]}]"
puts $handle "removed [llength $removed_places]"
puts $handle "moved $moved"
puts $handle "fill_removed [llength $fill_gone]"
puts $handle "fill_added $fill_new"
puts $handle "fill_removed_names [lsort $fill_gone]"
close $handle
save_stage 6_1_edit

source flow/lib.tcl

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir [env_or LAYOUT_DIR build/eco/pnr/sdfec_tile]
set layers [env_or ECO_LAYERS M2-M4]
set_thread_count [env_or PNR_THREADS 4]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $out_dir/6_1_edit.def

set block [ord::get_db_block]
set handle [open $out_dir/6_1_edit.nets]
set touched [split [string trim [read $handle]] "\n"]
close $handle
set release_file $out_dir/6_2_route.release
set released {}
if {[file exists $release_file]} {
  set handle [open $release_file]
  set released [split [string trim [read $handle]] "\n"]
  close $handle
}
set routed {}
foreach name [concat $touched $released] {
  dict set routed $name 1
}

# Every other net keeps its wires as special wiring, which the router takes
# as fixed shapes and never rips up, so that only the changed nets move.
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin_box [$via getBBox]
      set x [expr {[$shape xMin] - [$origin_box xMin]}]
      set y [expr {[$shape yMin] - [$origin_box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# Where the changed nets can't be routed clean, held nets beside the
# violations that have no wires on the held layers are released for the
# next try.
proc release_neighbours {report file} {
  global block layers released
  set handle [open $report]
  set boxes {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list [expr {$x1 - 0.3}] [expr {$y1 - 0.3}] [expr {$x2 + 0.3}] [expr {$y2 + 0.3}]] {
        expr {round($value * $dbu)}
      }]
    }
  }
  close $handle
  lassign [split $layers -] bottom top
  set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
  set names $released
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![$net isSpecial]} {
      continue
    }
    set near 0
    set high 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$sbox getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
          set high 1
        }
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {[$sbox xMax] >= $x1 && [$sbox xMin] <= $x2 && [$sbox yMax] >= $y1 && [$sbox yMin] <= $y2} {
            set near 1
          }
        }
      }
    }
    if {$near && !$high} {
      lappend names [$net getName]
    }
  }
  set handle [open $file w]
  puts $handle [join [lsort -unique $names] "\n"]
  close $handle
  puts "eco: [expr {[llength [lsort -unique $names]] - [llength $released]}] held nets beside the violations released for the next try"
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    hold_wire $net
    incr held
  }
}
puts "eco: $held nets held, [llength $touched] changed and [llength $released] released to route on $layers"

file mkdir $out_dir/reports
set_routing_layers -signal $layers
global_route -verbose
lassign [split $layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $out_dir/reports/6_2_route.drc.rpt -verbose 1
set violations [drc_report_count $out_dir/reports/6_2_route.drc.rpt]
if {$violations > 0} {
  release_neighbours $out_dir/reports/6_2_route.drc.rpt $release_file.next
  error "eco: $violations routing violations left"
}
write_def $out_dir/6_2_route.def

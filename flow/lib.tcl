proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A few steps have no plain OpenROAD command: keeping single nets to a range
# of layers, and repairing timing on a routed database. The router's own
# commands for them come from the hook file in PNR_HOOKS.
proc keep_net_layers {layers nets} {
  error "keeping [llength $nets] nets to $layers needs the router's hook (PNR_HOOKS)"
}

proc repair_on_routes {setup_margin hold_margin} {
  error "the repair on extracted routes needs the router's hook (PNR_HOOKS)"
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc save_stage {name} {
  global out_dir
  file mkdir $out_dir
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
  puts "stage $name saved"
}

# vt flavours found in a netlist, so that only their views are read
proc netlist_vts {netlist} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set vts {}
  foreach vt {R L SL} {
    if {[regexp "_ASAP7_75t_${vt}\\M" $text]} {
      lappend vts $vt
    }
  }
  if {$vts eq {}} {
    lappend vts R
  }
  return $vts
}

proc read_kit_liberty {vts macros {corners {ss SS ff FF}}} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  define_corners {*}[dict keys $corners]
  foreach {corner tag} $corners {
    foreach vt $vts {
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    # the memories ship a typical view only, derated in the constraints
    foreach macro $macros {
      read_liberty -corner $corner $macro
    }
  }
}

proc find_insts {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [regexp -- $name_pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

proc report_stage {name} {
  global out_dir
  file mkdir $out_dir/reports
  set report $out_dir/reports/$name.timing.rpt
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set handle [open $report w]
  puts $handle [format "setup wns %.1f ps, tns %.1f ps, hold worst slack %.1f ps" $wns $tns $hold]
  close $handle
  report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 40 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  puts [format "%-12s setup wns %.1f tns %.1f hold %.1f" $name $wns $tns $hold]
}

# scan flop for a plain flop master, or "" where the kit has none
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge polarity drive vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc scan_kept {inst_name} {
  global scan_keep
  foreach pattern $scan_keep {
    if {[regexp -- $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Clock nets from the clock ports down to the last buffers above the leaf
# clusters: none of their sinks is a flip-flop or a memory. A partition's
# clock pin ends a trunk without making it a leaf.
proc clock_trunk_nets {ports {partitions {}}} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen [dict create]
  set trunks {}
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    set sinks 0
    set tree_cells {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      incr sinks
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] in $partitions} {
        continue
      }
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        set leaf 1
      } else {
        lappend tree_cells $inst
      }
    }
    if {$sinks > 0 && !$leaf} {
      lappend trunks $net
    }
    foreach inst $tree_cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  return $trunks
}

# Trunks keep to their layers with twice the spacing, and with the wider
# widths given for their layers. ASAP7's width tables allow no wire of twice
# the width: the next ones are 0.12 um on M5 and 0.16 um on M6 and M7.
proc rule_clock_trunks {ports layers widths {partitions {}}} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    if {$widths eq {}} {
      create_ndr -name clock_trunk -spacing *2
    } else {
      create_ndr -name clock_trunk -spacing *2 -width $widths
    }
  }
  set trunks [clock_trunk_nets $ports $partitions]
  foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  keep_net_layers $layers [lmap net $trunks {$net getName}]
  puts "clock trunks: [llength $trunks] nets on $layers with twice the spacing, widths [expr {$widths eq {} ? {least} : $widths}]"
  return $trunks
}

# routing layer names from a range such as M5-M6
proc layer_range {range} {
  lassign [split $range -] first last
  set tech [[ord::get_db] getTech]
  set low [[$tech findLayer $first] getRoutingLevel]
  set high [[$tech findLayer $last] getRoutingLevel]
  set names {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= $high} {
      lappend names [$layer getName]
    }
  }
  return $names
}

# wire segments of a net off the given layers and longer than the limit, in microns
proc off_layer_wires {net layers limit} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set length [expr {(max([$shape getDX], [$shape getDY]) - [$layer getWidth]) / 1000.0}]
    if {[$layer getName] ni $layers && $length > $limit} {
      lappend found [list [$layer getName] $length]
    }
  }
  return $found
}

# A trunk that its wide rule drove off the trunk layers for more than a pin's
# reach is routed again at the least width, until none is left.
proc reroute_trunk_detours {ports range {partitions {}} {limit 0.9} {report ""}} {
  set layers [layer_range $range]
  for {set round 0} {$round < 3} {incr round} {
    set detours {}
    foreach net [clock_trunk_nets $ports $partitions] {
      set wires [off_layer_wires $net $layers $limit]
      if {$wires ne {}} {
        lappend detours $net
        puts "trunk detour: [$net getName] $wires"
      }
    }
    if {$detours eq {}} {
      return
    }
    global_route -start_incremental
    foreach net $detours {
      odb::dbWire_destroy [$net getWire]
      $net setNonDefaultRule NULL
    }
    global_route -end_incremental
    if {$report eq ""} {
      detailed_route -verbose 1
    } else {
      detailed_route -output_drc $report -verbose 1
    }
  }
  error "trunk detours left after three rounds"
}

# a global route to judge congestion at placement; the database is saved before it
proc report_congestion {name} {
  global out_dir
  set_global_routing_layer_adjustment * 0.25
  global_route -allow_congestion -verbose -congestion_report_file $out_dir/reports/$name.congestion.rpt
  report_wire_length -net * -summary > $out_dir/reports/$name.wire_length.rpt
}

# nets that a router's report names, without repeats
proc drc_report_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

proc drc_report_count {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [llength [regexp -all -inline -line {^violation type:} $text]]
}

# Violations that the router leaves stay where its search gave up: the
# nets that it names lose their wires and are routed again from their
# guides, up to three times. A layout with violations left fails the stage.
proc route_until_clean {report} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 3} {incr round} {
    set count [drc_report_count $report]
    if {$count == 0} {
      return
    }
    set nets {}
    foreach name [drc_report_nets $report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    puts "route: $count violations left, [llength $nets] nets routed again: [join [lmap net $nets {$net getName}] {, }]"
    if {$nets eq {}} {
      break
    }
    global_route -start_incremental
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
  }

  # A trunk that keeps a spacing fault with its wide rule after three rounds
  # is routed again at the least width, as a trunk detour is, with its
  # neighbours in the fault.
  for {set round 0} {$round < 2 && [drc_report_count $report] > 0} {incr round} {
    set nets {}
    set narrowed {}
    foreach name [drc_report_nets $report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
        if {[$net getNonDefaultRule] ne "NULL"} {
          lappend narrowed [$net getName]
        }
      }
    }
    if {$narrowed eq {}} {
      break
    }
    puts "route: [drc_report_count $report] violations left, at the least width: [join $narrowed {, }]"
    global_route -start_incremental
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
      $net setNonDefaultRule NULL
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
  }
  set count [drc_report_count $report]
  if {$count > 0} {
    error "route: $count violations left in $report"
  }
}

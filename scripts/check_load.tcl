proc check_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "check: $name is not set"
  }
  return $default
}

proc check_file {path} {
  if {![file isfile $path]} {
    error "check: no file $path"
  }
  return $path
}

set check_corner [check_env CHECK_CORNER]
set check_mode [check_env CHECK_MODE func]
set check_tile_cell [check_env CHECK_TILE_CELL sdfec_tile]
set check_top_cell [check_env CHECK_TOP_CELL sdfec]
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set memory_masters {fakeram_256x64 fakeregfile_128x64}

# libraries of one corner
if {[lsearch {ss tt ff} $check_corner] < 0} {
  error "check: corner $check_corner is not ss, tt or ff"
}
set tag [string toupper $check_corner]
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    set files [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]
    # the newer SIMPLE view exists at FF alone
    set files [lsearch -all -inline -not $files *250407*]
    if {[llength $files] != 1} {
      error "check: expected one $group $vt $tag library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
  read_liberty [check_file $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib]
}
foreach master $memory_masters {
  read_liberty [check_file $kit_dir/lib/NLDM/$master.lib]
}
# the tile's own timing view, for the top alone
if {[info exists ::env(CHECK_TILE_VIEWS)] && $::env(CHECK_TILE_VIEWS) ne ""} {
  read_liberty [check_file $::env(CHECK_TILE_VIEWS)/${check_tile_cell}_$check_corner.lib]
}

# design
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  read_lef [check_file $kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [check_file $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach master $memory_masters {
    read_lef [check_file $kit_dir/lef/$master.lef]
  }
  foreach lef [split [check_env CHECK_LEFS none]] {
    if {$lef ne "none"} {
      read_lef [check_file $lef]
    }
  }
  read_def [check_file $::env(CHECK_DEF)]
  set check_design [[ord::get_db_block] getName]
  set check_flat 0
} elseif {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  read_verilog [check_file $::env(CHECK_NETLIST)]
  set check_design [check_env CHECK_DESIGN]
  link_design $check_design
  set check_flat 0
} else {
  read_verilog [check_file [check_env CHECK_TOP_NETLIST]]
  read_verilog [check_file [check_env CHECK_TILE_NETLIST]]
  link_design $check_top_cell
  set check_design $check_top_cell
  set check_flat 1
}

# constraints, with the clock tree taken as built
set ::clock_tree_built 1
# a speed grade's constraints carry its suffix, such as _1100
set check_grade [expr {[info exists ::env(CHECK_GRADE)] ? $::env(CHECK_GRADE) : ""}]
read_sdc [check_file [check_env CHECK_SDC constraints/$check_design$check_grade.$check_mode.sdc]]
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, which would leave every gated register untimed in shift mode. The
# gates pass the clock whatever test_mode is, so it is left free there.
# A session that writes the constraints out keeps them as they are
# (check_keep_case).
if {$check_mode eq "shift" && !([info exists check_keep_case] && $check_keep_case)} {
  unset_case_analysis [get_ports test_mode]
}

# parasitics
set check_tiles [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $check_tile_cell" *] {get_full_name $cell}]]
if {!$check_flat} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [check_file $::env(CHECK_SPEF)]
    set check_parasitics "from [file tail $::env(CHECK_SPEF)]"
  } elseif {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[info exists ::env(CHECK_WRITE_SPEF)] && $::env(CHECK_WRITE_SPEF) ne ""} {
      estimate_parasitics -placement -spef_file $::env(CHECK_WRITE_SPEF)
    } else {
      estimate_parasitics -placement
    }
    set check_parasitics "estimated from placement"
  } else {
    error "check: a netlist alone needs CHECK_SPEF"
  }
} else {
  if {[llength $check_tiles] == 0} {
    error "check: the top holds no $check_tile_cell"
  }
  # The top's constraints name the top's pins alone, so the tile's own
  # exceptions on internal pins are applied again inside every copy. They
  # come from the tile's mode file and the files that it sources.
  set tile_sdc_files {}
  set pending [list constraints/$check_tile_cell$check_grade.$check_mode.sdc]
  while {[llength $pending] > 0} {
    set path [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$path in $tile_sdc_files} {
      continue
    }
    lappend tile_sdc_files $path
    set handle [open [check_file $path]]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*source .*\[info script\]\]\s+(\S+?)\]\s*$} $line -> name]} {
        lappend pending [file join [file dirname $path] $name]
      }
    }
    close $handle
  }
  set exceptions {}
  foreach path [lsort -unique $tile_sdc_files] {
    set handle [open [check_file $path]]
    foreach line [split [read $handle] \n] {
      if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) .*get_(pins|cells)} $line]
          && ![string match *get_ports* $line]} {
        lappend exceptions $line
      } elseif {[regexp {^set crossing_bound (\S+)$} $line -> bound]} {
        # the tile's bound, which its mode file sets, whatever the top's
        # constraints set (a stand-alone SDC sets none)
        set tile_crossing_bound $bound
      }
    }
    close $handle
  }
  if {![info exists tile_crossing_bound]} {
    error "check: the tile's constraints set no crossing_bound"
  }
  set crossing_bound $tile_crossing_bound
  foreach tile $check_tiles {
    current_instance $tile
    foreach line $exceptions {
      eval $line
    }
    current_instance
  }
  puts "check: [llength $exceptions] exceptions of the tile applied in each of [llength $check_tiles] copies"

  set top_spef [check_env CHECK_TOP_SPEF]
  if {$top_spef eq "none"} {
    set check_parasitics "tiles' own, none for the top"
  } else {
    read_spef [check_file $top_spef]
    set check_parasitics "from SPEF at both levels"
  }
  set tile_spef [check_file [check_env CHECK_TILE_SPEF]]
  foreach tile $check_tiles {
    read_spef -path $tile $tile_spef
  }
}

# a driver with loads but no parasitics means a SPEF that missed its instance
if {$check_parasitics ne "estimated from placement"} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {$check_flat && $top_spef eq "none" && ![regexp {^u_tile\d+/} $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "check: [llength $missing] drivers with loads have no parasitics, such as [lrange $missing 0 4]"
  }
}

puts "check: $check_design, corner $check_corner, mode $check_mode, parasitics $check_parasitics"

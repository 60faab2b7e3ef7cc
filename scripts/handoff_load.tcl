proc handoff_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "handoff: $name is not set"
  }
  return $default
}

proc handoff_file {path} {
  if {![file isfile $path]} {
    error "handoff: no file $path"
  }
  return $path
}

set handoff_corner [handoff_env HANDOFF_CORNER]
set handoff_mode [handoff_env HANDOFF_MODE func]
set handoff_sdc [handoff_env HANDOFF_SDC]
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set memory_masters {fakeram_256x64 fakeregfile_128x64}

# libraries of one corner
if {$handoff_corner ni {ss tt ff}} {
  error "handoff: corner $handoff_corner is none of ss, tt and ff"
}
set tag [string toupper $handoff_corner]
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    set files [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]
    # the newer SIMPLE view exists at FF alone
    set files [lsearch -all -inline -not $files *250407*]
    if {[llength $files] != 1} {
      error "handoff: expected one $group $vt $tag library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
  read_liberty [handoff_file $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib]
}
foreach master $memory_masters {
  read_liberty [handoff_file $kit_dir/lib/NLDM/$master.lib]
}
# the tile's view of the same corner, where the top holds it as a macro
foreach lib [split [handoff_env HANDOFF_LIBS none]] {
  if {$lib ne "none"} {
    read_liberty [handoff_file $lib]
  }
}

# design, from its routed DEF
read_lef [handoff_file $kit_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [handoff_file $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach master $memory_masters {
  read_lef [handoff_file $kit_dir/lef/$master.lef]
}
foreach lef [split [handoff_env HANDOFF_LEFS none]] {
  if {$lef ne "none"} {
    read_lef [handoff_file $lef]
  }
}
read_def [handoff_file [handoff_env HANDOFF_DEF]]
set handoff_design [[ord::get_db_block] getName]
if {$handoff_design ne [handoff_env HANDOFF_DESIGN]} {
  error "handoff: the layout holds $handoff_design, not $::env(HANDOFF_DESIGN)"
}

# constraints as sign-off reads them, with the clock tree taken as built
set ::clock_tree_built 1
read_sdc $handoff_sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, which would leave every gated register untimed in shift mode. The
# gates pass the clock whatever test_mode is, so it is left free for timing.
# The session that writes the constraints out keeps them as they are.
if {$handoff_mode eq "shift" && !([info exists handoff_keep_case] && $handoff_keep_case)} {
  unset_case_analysis [get_ports test_mode]
}

# parasitics
read_spef [handoff_file [handoff_env HANDOFF_SPEF]]

# a driver with loads but no parasitics means a SPEF that missed its instance
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "handoff: [llength $missing] drivers with loads have no parasitics, such as [lrange $missing 0 4]"
}

puts "handoff: $handoff_design, corner $handoff_corner, mode $handoff_mode, constraints $handoff_sdc"

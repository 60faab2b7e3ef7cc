set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(CHECK_DEF)

set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : "turned"}]

# a chain link through an inverter pair loses its second inverter
if {$fault eq "inverter"} {
  set cut ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match INV* [[$inst getMaster] getName]]} {
      continue
    }
    set first_net [[$inst findITerm Y] getNet]
    if {$first_net eq "NULL"} {
      continue
    }
    set scan_inputs {}
    foreach load [$first_net getITerms] {
      set second [$load getInst]
      if {![$load isInputSignal] || ![string match INV* [[$second getMaster] getName]]} {
        continue
      }
      foreach iterm [[[$second findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend scan_inputs $iterm
        }
      }
      if {[llength $scan_inputs] > 0} {
        break
      }
    }
    if {[llength $scan_inputs] > 0} {
      foreach iterm $scan_inputs {
        $iterm disconnect
        $iterm connect $first_net
      }
      set cut [$second getName]
      break
    }
  }
  if {$cut eq ""} {
    puts "floorplan fault: no inverter pair ahead of a scan input"
    exit 1
  }
  puts "floorplan fault: scan input moved ahead of $cut"
  write_def $::env(FAULT_DEF)
  exit 0
}

# turn the first channel memory in place, pins away from its street
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {u_chan[^0-9]{0,3}0(?![0-9])} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    incr turned
  }
}
if {$turned != 1} {
  puts "floorplan fault: found $turned first channel memories"
  exit 1
}
write_def $::env(FAULT_DEF)

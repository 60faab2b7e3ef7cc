set block [ord::get_db_block]
set swapped 0
set inverted 0
set kept {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      lappend kept "[$inst getName] [$master getName]"
    }
    continue
  }
  set name [$inst getName]
  if {[scan_kept $name]} {
    lappend kept "$name [$master getName]"
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]

  foreach {pin net} $connections {
    switch -- $pin {
      Q {
        [$scan findITerm QN] connect $net
      }
      D {
        # a Q flop has only a QN twin: invert its data so that QN keeps the old Q
        if {[$master findMTerm Q] ne "NULL"} {
          set inverter_net [odb::dbNet_create $block "${name}_dn"]
          set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] "${name}_dinv"]
          [$inverter findITerm A] connect $net
          [$inverter findITerm Y] connect $inverter_net
          [$scan findITerm D] connect $inverter_net
          incr inverted
        } else {
          [$scan findITerm D] connect $net
        }
      }
      default {
        [$scan findITerm $pin] connect $net
      }
    }
  }
  odb::dbInst_destroy $inst
  incr swapped
}

file mkdir $out_dir/reports
set handle [open $out_dir/reports/scan_kept.txt w]
puts $handle [join [lsort $kept] \n]
close $handle
puts "scan swap: $swapped flops to scan flops ($inverted through an inverter), [llength $kept] sequential cells kept"

source [file join [file dirname [info script]] check_load.tcl]

set slacks_file [check_env CHECK_SLACKS]
set sdc_file [check_env CHECK_SDC]
set handle [open $slacks_file w]
puts $handle [list sdc $check_mode $check_corner [check_env CHECK_SDC_ROLE] $sdc_file setup [format %.3f [sta::worst_slack -max]] \
  hold [format %.3f [sta::worst_slack -min]] tns [format %.3f [sta::total_negative_slack -max]]]
close $handle

# The SDC of a mode as sign-off reads it, with every computed figure written
# out, so that it stands without the project's scripts.
#
# The layout is loaded as sign-off loads it: one corner (CHECK_CORNER, SS
# or FF, since sign-off times each corner in a session of its own), the
# routed netlist with its SPEF, and at the top the eight tiles flat from
# their own netlist and SPEF. The port budgets then count from the same
# register nearest the mean clock arrival that sign-off takes at that
# corner. Run in sta with the CHECK_* settings of scripts/check_load.tcl.

set check_keep_case 1
source [file join [file dirname [info script]] .. scripts check_load.tcl]

set sdc_out [check_env SDC_OUT]
file mkdir [file dirname $sdc_out]
write_sdc -digits 4 $sdc_out

# The writer names the session corner's library in every driving cell, which
# a session of another corner does not hold, so the cell goes by name alone.
set handle [open $sdc_out]
set text [read $handle]
close $handle
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set handle [open $sdc_out w]
puts -nonewline $handle $text
close $handle
puts "standalone sdc: $sdc_out, $count driving cells by name alone"

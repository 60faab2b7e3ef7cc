# the top of the low-power derivative (release 3.2): the 1.0 GHz grade's
# settings, with the scan inputs' setup cut in func mode
set mode func
set core_period 1000
# the bound of crossings and asynchronous resets: one core period
set crossing_bound 1000
set cut_scan_inputs 1
source [file join [file dirname [info script]] sdfec.common.sdc]

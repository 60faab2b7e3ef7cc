set mode func
set core_period 1000
# the bound of crossings and asynchronous resets: one core period
set crossing_bound 1000
source [file join [file dirname [info script]] sdfec.common.sdc]

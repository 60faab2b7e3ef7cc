# the tile of the low-power derivative (release 3.2) in shift mode
set mode shift
set core_period 10000
# the bound of crossings and asynchronous resets: one functional core period
set crossing_bound 1000
source [file join [file dirname [info script]] sdfec_tile.common.sdc]

# the 1.1 GHz grade of the tile (release 2.0) in scan shift, at 100 MHz as in every grade
set mode shift
set core_period 10000
# the bound of crossings and asynchronous resets: one functional core period
set crossing_bound 909
source [file join [file dirname [info script]] sdfec_tile.common.sdc]

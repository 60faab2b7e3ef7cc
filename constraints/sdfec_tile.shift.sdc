set mode shift
set core_period 10000
source [file join [file dirname [info script]] sdfec_tile.common.sdc]

# the 1.1 GHz grade of the tile (release 2.0): its settings, then the shared constraints
set mode func
set core_period 909
# the bound of crossings and asynchronous resets: one core period
set crossing_bound 909
# the tile's half of the period at each stream port
set func_port_budget 455
source [file join [file dirname [info script]] sdfec_tile.common.sdc]

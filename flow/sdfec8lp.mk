# Layout settings of the low-power derivative (release 3.2), as environment
# assignments for the released layout scripts: release 3.0's, and the clock
# step's hanging of each memory clock gate.
LP_TILE_SETTINGS := $(D8_TILE_SETTINGS) MEMORY_CLOCK_GATES=1
LP_TOP_SETTINGS := $(D8_TOP_SETTINGS)

# Layout settings of the 1.1 GHz grade (release 2.0), as environment
# assignments for the released layout scripts. Each is derived in the
# specification's section on the grade.

# The 1.0 GHz grade's slot: the tile's core area and the top's spine as its
# floorplans computed them, so that both outlines, the streets, the tiles'
# places and the pins come out the same (release 1.1's floorplan sizes
# reports: core_target_um2 12203.508, spine_um 27.000), and its pins, which
# its floorplans fix (GRADE_SLOT_TILE_PINS and GRADE_SLOT_TOP_PINS, the
# release's floorplan DEF files, which the grade's rules name).
GRADE_TILE_SETTINGS := SLOT_CORE_UM2=12203.508 SLOT_PINS_DEF=$(GRADE_SLOT_TILE_PINS)
GRADE_TOP_SETTINGS := SLOT_SPINE_UM=27.0 SLOT_PINS_DEF=$(GRADE_SLOT_TOP_PINS)

# The 1.0 GHz top's repair after the clock tree took buffers out of the
# scan-enable tree and left 43 enables on one buffer, over the floorplan
# check's bound of 40: the grade keeps the tree's nets as stitching builds
# them, 24 enables a buffer.
GRADE_TOP_SETTINGS += KEEP_SCAN_ENABLE_TREE=1

# At 0.909 ns the scan inputs' func-mode paths from the west pins into the
# east column's tiles missed by 9.5 ps on the tile's view (the first layout,
# runs/grade_1100.rst), where the paths out of those tiles had 45 ps or more:
# the two east columns' tiles are clocked one buffer later.
GRADE_TOP_SETTINGS += COLUMN_DELAY=0,0,1,2

# With the collector's out_last qualified by the gated valid, the top's slew
# repair at global route put BUFx2 and BUFx3 buffers on the path from
# scan_in[3] into u_tile3 (-182.5 ps after it, -54.9 ps before), and the
# repair on extracted routes left that end at -122.2 ps (runs/reset_flags.rst):
# the top repairs setup once more after the slew repair.
GRADE_TOP_SETTINGS += SETUP_AFTER_SLEW=1

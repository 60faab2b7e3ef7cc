# Layout settings of the eight-pattern derivative (release 3.0), as
# environment assignments for the released layout scripts. Each is derived
# in the specification's section on the derivative.

# Spare cells, 1% of each level's routed logic cells, counted in the outline
# and placed before stitching. The first routed layouts held 34,925 logic
# cells in the tile for 30,869 synthesized (1.13) and about 8,300 at the top
# for 4,840 (1.71). The growth is rounded up to keep the share above 1% as
# the buffers vary from run to run.
D8_TILE_SETTINGS := SPARES=1 SPARE_FRACTION=0.01 SPARE_GROWTH=1.15
D8_TOP_SETTINGS := SPARES=1 SPARE_FRACTION=0.01 SPARE_GROWTH=1.75

# The first routed tile with spares met hold at FF by 2.7 ps on sign-off's
# extraction, under the 4 to 6 ps by which hold inside a tile reads worse in
# flat timing than alone: the routed tile is repaired to 10 ps of hold in
# place of 5.
D8_TILE_SETTINGS += ROUTED_HOLD_MARGIN=10

# The routed top's repair after the clock tree merged scan-enable nets into
# one of 45 enables, over the floorplan check's bound of 40: as in the
# 1.1 GHz grade, the top keeps the tree's nets as stitching builds them.
D8_TOP_SETTINGS += KEEP_SCAN_ENABLE_TREE=1

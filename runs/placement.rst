Floorplan and placement of both levels
======================================

The tile netlist of commit 807f5c0 (25,201 cells, 6,277 flops) was
floorplanned, given its grid, swapped to scan flops, placed, stitched and
repaired, and the top netlist of the same commit was placed on the abstract
of that tile. Both runs used four threads, and a repeated run gave the same
slack to the picosecond. ``make place-tile place-top`` runs them and
``make check-floorplan`` checks them.

Tile floorplan
--------------

The floorplan script derives the outline from the netlist and writes the
numbers below to ``build/pnr/sdfec_tile/reports/floorplan_sizes.txt``. The
scan term is the area that the swap to ``SDFH`` flops adds. A tenth of the
cell and scan area is left for the clock tree, repair and taps, and five
``BUFx2`` are allowed for each of the 1,448 memory inputs, whose hold
needs about 50 ps at every corner.

.. list-table::
   :header-rows: 1

   * - term
     - value
   * - cell area of the netlist
     - 3,442.7 um2
   * - scan flops over plain flops
     - 457.1 um2
   * - clock tree, repair and taps (10%)
     - 390.0 um2
   * - memory hold buffers (5 x 1,448 x 0.0729 um2)
     - 527.8 um2
   * - area to place
     - 4,817.6 um2
   * - core at 53%, plus 5,056.1 um2 of memories
     - 14,146.0 um2

The core keeps the plan's shape of 88 by 143 um, because that shape puts
the top near 1.2:1. The four memory columns take 50.22 um of width
(two 16.74 um memory columns and two 8.37 um register-file columns, each
rounded up to whole sites), and the streets take the rest.

.. list-table::
   :header-rows: 1

   * - dimension
     - value
   * - core
     - 93.312 x 151.740 um (14,159 um2)
   * - die, with a 0.54 um margin
     - 94.392 x 152.820 um
   * - each street
     - 21.546 um
   * - edge columns and middle columns
     - 118.0 um and 101.25 um, stacked on whole rows from the south edge
   * - decoder band
     - 33.75 um

Rows stop 1.0 um from every memory. Every row piece ends in a tap cell,
so the short rows beside ``u_ext[0]`` and ``u_ext[7]`` are tapped too.

Top floorplan
-------------

The spine is sized for the wires along it and the top's cells. About 358
wires cross it at the collector end (the 66-bit load bus, eight unload
streams of 34 bits and the ring), and M4 and M6 at half their tracks give
18.2 tracks a micron, so the wires need 19.6 um. The top's 988 um2 of cells
(with scan flops and a tenth for the tree and repair) at half density along
the 390 um row add 5.0 um. The sum is under the plan's 27 um, which was
kept.

.. list-table::
   :header-rows: 1

   * - dimension
     - value
   * - tile, from its abstract
     - 94.392 x 152.820 um
   * - west strip
     - 8.208 um
   * - channels
     - 6.264 um (tiles on a 0.432 um step, common to sites and the M4 and M5 tracks)
   * - spine
     - 27.0 um
   * - die
     - 405.972 x 333.720 um, 1.217:1

Every fourth M7 track from the die's first holds an obstruction (1,580 of
6,318 tracks). The M7 straps are 0.16 um wide on tracks 2 mod 4, with VDD
and VSS four tracks apart and a pair every 5.12 um. The first grid put
every strap on a held track, because the grid generator counts a strap's
offset to its centre line. The floorplan check caught it:

::

   FAIL m7_tracks: 1580 held tracks of 6318, 0 without an obstruction, 158 under a supply strap, 158 M7 strap shapes

Street mouths
-------------

The first floorplan kept soft blockages over the whole opening of each
street, 26 um tall, which left 1,100 um2 empty. Global routing after
placement showed no congestion at the mouths. The few overfull edges lie
on M6 beside the pin face of ``u_ext[1]`` to ``u_ext[3]``, about x = 36 to
41 um and y = 42 to 55 um. The blockages were cut to 4 um at each opening
and the target density raised from 0.60 to 0.70.

.. list-table::
   :header-rows: 1

   * - mouth blockage
     - density
     - WNS (ps)
     - overfull gcell edges
     - routing demand (tracks)
   * - 26 um
     - 0.60
     - +42.6
     - 11
     - 355,007
   * - none
     - 0.60
     - +55.4
     - 4
     - 340,872
   * - 4 um
     - 0.60
     - +47.8
     - 54
     - 348,385
   * - 26 um
     - 0.70
     - +59.1
     - 38
     - 348,400
   * - none
     - 0.70
     - +94.0
     - 39
     - 332,179
   * - 4 um (kept)
     - 0.70
     - +63.7
     - 58
     - 333,416

Routing uses about a quarter of the capacity in every case, and under 0.3%
of the die is above 100%, so the spread of the overfull edges is noise.

Results at placement
--------------------

Slack is taken at SS with the func constraints (5% derates, 30 ps setup
uncertainty) and ideal clocks. Hold is at FF before the clock tree, so it
is not repaired yet.

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
     - instances
     - overfull edges
     - run time
   * - tile
     - +63.7
     - 0
     - -9.2
     - 45.7%
     - 29,648
     - 58 (M6)
     - 30 s
   * - top
     - +18.7
     - 0
     - -6.2
     - 5.4%
     - 8,873
     - 2 (M6)
     - 25 s

The tile's utilization is taken over the core less the memories. The clock
tree and the memory hold buffers will take it to about 53%. The top's is
low because its free area is the spine and strip, sized for wires.

The tile's scan chains hold 6,194 flops on ``clk`` and 76 on ``ring_clk``.
The top's eight core chains hold 203 or 204 top flops each before their
tile, and the ring chain holds 94 before it runs through the tiles in ring
order. Seven flops stay plain in each level: the first stages of the three
``sync_2ff`` and the four flops of the two reset synchronizers.

Worst paths
-----------

Tile, all in the decoder core:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - cells
   * - ``u_select.s2_contest[11]`` from ``u_select.beat[2]``
     - +63.7
     - 15
   * - ``u_front.tp_syndrome[250]``
     - +79.8
     -
   * - ``u_decoder[6].term2[3]``
     - +82.8
     -
   * - ``u_front.lrp_list[38]``
     - +89.1
     -

The ``s2_contest`` path leaves ``beat[2]`` through an inverter that drives
17 loads behind a repair buffer, then ten levels of AOI, OAI and NAND
logic. The scan flop's setup time is 62.7 ps at SS.

Top: the three worst endpoints are ``SI`` pins of collector flops, reached
from ``scan_in[3]``, ``scan_in[6]`` and ``scan_in[7]`` at the south-west
corner across the die (+18.7 to +20.4 ps against the 500 ps scan budget
of func mode). The worst path of real logic is the 32-bit counter
``u_top_regs.frames_out`` (+40.8 ps).

Open
----

* The top has no timing view of the tile yet, so paths into and out of the
  tiles are not timed at the top.
* The clock tree is not built, so hold, skew and the trunk layers of
  ``flow/clock_layers.tcl`` are unchecked. A trial tree on this tile put
  trunk guides on M5 and M6, with lower layers at the pins.
* The top's worst paths are scan-in paths that matter only in shift
  mode. Cutting the scan ports in func mode, which the limits allow, would
  show the top's own logic first.
* The RTL is still changing, and each new netlist resizes the tile; the
  top then moves with it.

Pictures: ``placement_tile.png`` and ``placement_top.png`` show the placed
cells and macros of each level.

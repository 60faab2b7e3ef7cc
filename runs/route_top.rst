Clock tree and routing of the top
=================================

The top netlist of commit b04604e was placed, given its clock tree and
routed on the abstract and the three timing views of the routed tile, with
``make route-top gds-top`` on eight threads: about three minutes from the
floorplan, the GDS merge with the tile's GDS another half minute.

Scan outputs
------------

At placement the top missed only on the scan outputs of the eastern tiles
in func mode (``scan_out[3]`` at -63.9 ps). With scan enable held at 0 they
carry no data, so the func constraints of both levels cut the paths to
``scan_out[*]``, which stay timed in shift mode. Placement now closes at
+55 ps, and the worst func path is the top's own logic.

Clock tree
----------

The tiles' clock pins are driven by a trunk of the flow's own, and the
top's registers by a tree that the tree builder starts at the middle of the
spine.

.. list-table::
   :header-rows: 1

   * - stage of the trunk
     - place
   * - ``clk_root``, ``BUFx16f``
     - beside the clock pin at the south-west corner
   * - ``clk_delay0``, ``clk_delay1``, ``BUFx12f``
     - in the west strip
   * - ``clk_strip``
     - where the strip meets the spine
   * - ``clk_spine_1``, ``clk_middle``
     - along the spine to its middle
   * - ``clk_west_half``, ``clk_east_half``
     - midway between columns 0 and 1, and 2 and 3
   * - ``clk_column0`` to ``clk_column3``, ``BUFx12f``
     - in the spine at each column's pins, each driving a south and a north tile

From the middle the two halves and the four taps see the same cells and
wire, so every tile pin sees the arrival of the north-east one: the eight
pins lie within 1 ps of each other. The two buffers at the root delay the
tiles and the top's registers alike (see below). The trunk's nets are
``dont_touch`` and route on M6-M7.

The top's registers branch off at ``clk_middle`` through a chain of
``BUFx12f``. A clock of the flow's own on the chain's output has the tree
builder start there and balance the gated branches against the rest, and
is deleted once the tree stands. Buffers go into the chain until the top's
registers reach the tiles' registers and the boundary latency of the stream
ports.

Five trials led there. The stock tree from the clock pin put the top's
registers 265 to 294 ps from the pin, most of it the wire from the corner
to the spine, which does not shrink at FF as the tiles' trees do, so hold
from tile to top failed by 45 ps at FF. The west-end region of the
placement kept every clock buffer out of the strip: the column 0 tap landed
36 um east of its tiles (135 ps slew at ``u_tile0/clk``) and the ring
node's flops saw 183 ps. The region is dropped once placement is done. A
tree built with ``-clk_nets`` from the chain left the gated branches 70 ps
later than the rest (413 against 480 ps). The first routed top had 12 of
the 171 stream port registers at 438 ps, under the 440 ps that the
interface allows, so the aim rose and the two root buffers went in. That
put them at 485 to 505 ps at SS but 319 to 332 ps at FF, 8 ps under the
FF window's edge, and flat hold from tile to top at FF at +1.3 ps. The
chain was aimed at the latest tile sink, a register file; aimed midway
between the tile's earliest and latest sinks it is one buffer shorter.

Flat clock figures (``make clock-flat``, both levels' netlists and SPEF):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - insertion, latest register or memory
     - 513 ps
     - 330 ps
     - 600 ps at SS
   * - skew across the block
     - 59 ps
     - 39 ps
     - 100 ps
   * - skew within a tile
     - 57 ps
     - 37 ps
     - 80 ps
   * - top registers
     - 464 to 496 ps
     - 307 to 324 ps
     -
   * - stream port registers
     - 469 to 489 ps
     - 309 to 320 ps
     - 500 and 280 ps, each within 60 ps

Routing
-------

The first detailed route of the top did not converge (733 markers after
three rounds, 438 of them against fixed metal, most along the spine's
middle). The trunk then had the tile's wide rule, 0.16 um on M6, and
along the spine it crosses the grid's via stacks at every M7 strap and
every row, between which only a wire of the least width passes. The top's
trunks keep the least width and twice the spacing, and the top routes with
no marker.

Power grid
----------

The first sign-off run read a static drop of 4.49% of VDD and 4.70% of
VSS, against the top's 2%, at ``u_tile4``:

::

   fail drop/VDD: 4.4897 % (at most 2), 31.4 mV at u_tile4 (54.27, 250.743)

The analysis feeds a tile's current into its M6 supply pins at the tile's
middle. The largest current in the top, 7.2 mA, ran along such a pin from
the middle (x = 151.902 in ``u_tile5``) two microns to the nearest M7
strap, and those two microns made most of the drop. The M7 straps, each
0.16 um wide on the three tracks between two held ones, now stand in pairs
every four groups of tracks (1.024 um) instead of every twenty. That left
2.51%, now mostly along M8 to the next M9 strap, up to ten microns away;
with the M8 and M9 pairs every 10 um instead of 20 the drop is 1.29%
(9.0 mV). The denser M7 pattern leaves six of every sixteen M7 tracks to
the router, and the top still routes with no marker.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
   * - placement
     - +55.3
     - 0
     - +17.0
     - 0
     -
   * - clock tree
     - +90.9
     - 0
     - +10.0
     -
     -
   * - global route
     - +61.0
     - 0
     - +9.1
     - 0
     -
   * - detailed route and repair
     - +92.1
     - 0
     - +20.0
     - 0
     - 0

Setup is at SS and hold at FF on the tile's views, in the flow's session.
Global routing left 4 gcell edges over their adjusted capacity, each with
free tracks. The top holds 1,379 hold buffers and 76 clock buffers, nine of
them in the chain to the top's registers.

The project's flat timing (``make flat-timing``) first failed hold at FF by
2.5 ps, from ``out_ready`` to ``u_collector.ev_frame_out``. Read flat, the
top's constraints take the port budgets from the mean clock arrival of all
registers, the tiles' included, which comes about 10 ps before the top's
own, so every input port path loses that much hold. The top's repair round
keeps 15 ps of hold instead of 5, and the worst flat hold is +9.8 ps,
inside the tiles.

Open
----

* The configuration: the equivalence and RTL checks see the tiles' scan
  inputs changed by the stitching (9 of 680 macro inputs), and the reset
  crossing check stops at the raw resets that enter the tiles.

Pictures: ``route_top.png`` shows the routed top without its supply grid.

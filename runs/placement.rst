Floorplan and placement of both levels
======================================

The latest run placed the tile netlist synthesized from commit 972ee24
(four test patterns, 22,095 cells, 5,670 flops) and the top netlist of the
same commit on the abstract and timing views of that tile. Both levels ran
on four threads, and a repeated run gave the same slack to the picosecond.
``make place-tile place-top`` runs them, and ``make check-floorplan`` checks
them. The trials further down were run on earlier netlists, as each
section says.

Tile floorplan
--------------

The floorplan script derives the outline from the netlist and writes the
numbers below to ``build/pnr/sdfec_tile/reports/floorplan_sizes.txt``. The
scan term is the area that the swap to ``SDFH`` flops adds. A tenth of the
cell and scan area is left for the clock tree, repair and taps, and five
``BUFx2`` are allowed for each of the 1,448 memory inputs, whose hold needs
about 50 ps at every corner.

.. list-table::
   :header-rows: 1

   * - term
     - value
   * - cell area of the netlist
     - 3,031.9 um2
   * - scan flops over plain flops
     - 412.8 um2
   * - clock tree, repair and taps (10%)
     - 344.5 um2
   * - memory hold buffers (5 x 1,448 x 0.0729 um2)
     - 527.8 um2
   * - area to place
     - 4,317.0 um2
   * - core at 53%, plus 5,056.1 um2 of memories
     - 13,201.4 um2

The core keeps the plan's shape of 88 by 143 um, because that shape puts
the top near 1.2:1. The four memory columns take 50.22 um of width (two
16.74 um memory columns and two 8.37 um register-file columns, each memory
rounded up to whole sites), and the streets take the rest.

.. list-table::
   :header-rows: 1

   * - dimension
     - value
   * - core
     - 90.180 x 146.610 um (13,221 um2)
   * - die, with a 0.54 um margin
     - 91.260 x 147.690 um
   * - each street
     - 19.98 um
   * - edge columns and middle columns
     - 118.0 um and 101.25 um, stacked on whole rows from the south edge
   * - decoder band
     - 28.62 um

Rows stop 1.0 um from every memory. Every row piece ends in a tap cell, so
the short rows beside ``u_ext[0]`` and ``u_ext[7]`` are tapped too.

Top floorplan
-------------

The spine is sized for the wires along it and the top's cells. About 374
wires cross it at the collector end (the 66-bit load bus with the eight
tiles' readies, eight unload streams of 35 wires and the ring), and M4 and
M6 at half their tracks give 18.2 tracks a micron, so the wires need
20.5 um. The top's 989 um2 of cells (with scan flops and a tenth for the
tree and repair) at half density along the row of tiles add 5.1 um. The sum
is under the plan's 27 um, which was kept.

.. list-table::
   :header-rows: 1

   * - dimension
     - value
   * - tile, from its abstract
     - 91.260 x 147.690 um
   * - west strip, from the core edge
     - 8.100 um
   * - channels
     - 6.372 um (tiles on a 0.432 um step, common to sites and the M4 and M5 tracks)
   * - spine
     - 27.0 um
   * - die
     - 393.336 x 323.460 um, 1.216:1

Every fourth M7 track from the die's first holds an obstruction. The M7
straps are 0.16 um wide on tracks 2 mod 4, with VDD and VSS four tracks
apart and a pair every 5.12 um. The first grid put every strap on a held
track, because the grid generator counts a strap's offset to its centre
line. The floorplan check caught it:

::

   FAIL m7_tracks: 1580 held tracks of 6318, 0 without an obstruction, 158 under a supply strap, 158 M7 strap shapes

The reset synchronizers and the top ring node are held at the spine's west
end by a region. A region for the collector at the spine's east end was
tried and dropped: on the netlist of 807f5c0 the top then missed by 610 ps
(``u_collector.g_node[1].u_skid.in_ready``), with 3.7% of the die above
routing capacity. Left free, the collector spreads over x = 170 to 300 um,
near the tiles that feed it.

Street mouths
-------------

On the netlist of 807f5c0 the first floorplan kept soft blockages over the
whole opening of each street, 26 um tall, which left 1,100 um2 empty.
Global routing after placement showed no congestion at the mouths. The few
overfull edges lie on M6 beside the pin face of ``u_ext[1]`` to
``u_ext[3]``, about x = 35 to 41 um and y = 42 to 55 um, and they are
still there. The blockages were cut to 4 um at each opening.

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

Routing used about a quarter of the capacity in every case, and under 0.3%
of the die was above 100%, so the spread of the overfull edges is noise.

Legalization
------------

On the netlist of 631b555 (eight test patterns, 30,615 cells) detailed
placement at a density of 0.70 took the tile from +95.8 ps after repair to
+33.6 ps. A lower density and a placement improvement pass after
legalization, which keeps the padding, removed the loss.

.. list-table::
   :header-rows: 1

   * - density
     - improvement pass
     - WNS after repair (ps)
     - WNS placed (ps)
   * - 0.70
     - no
     - +95.8
     - +33.6
   * - 0.70
     - yes
     - +95.8
     - +58.4
   * - 0.60
     - no
     - +74.3
     - +67.3
   * - 0.65
     - no
     - +81.5
     - +76.2
   * - 0.65 (kept)
     - yes
     - +81.5
     - +101.9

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
     - +99.8
     - 0
     - -7.8
     - 44.7%
     - 26,133
     - 35 (M6)
     - 23 s
   * - top
     - -63.9
     - -63.9
     - -5.0
     - 5.9%
     - 9,153
     - 0
     - 23 s

The tile's utilization is taken over the core less the memories (3,650 um2
of cells and taps in 8,165 um2). The clock tree and the memory hold buffers
will take it to about 53%. The top's is low because its free area is the
spine and strip, sized for wires. Both placed designs pass the early
sign-off run (constraints and the tap rule).

The tile's scan chains hold 5,587 flops on ``clk`` and 76 on ``ring_clk``.
The top's eight core chains hold 204 top flops each before their tile, and
the ring chain holds 94 before it runs through the tiles in ring order.
Seven flops stay plain in each level: the first stages of the three
``sync_2ff`` and the four flops of the two reset synchronizers.

Worst paths
-----------

Tile, none under +99 ps:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
   * - ``u_counters.frames[31]``, the 32-bit frame counter
     - +99.8
   * - ``u_select.gap[18]``
     - +108.2
   * - ``u_decoder[2].omega[5]`` and ``delta[5]``
     - +121.4
   * - ``u_counters.frame_fails[31]``
     - +123.4

On the netlist of 631b555 the worst tile path ran from
``u_bank_map.read_upper[1]`` through four buffer levels to 89 loads, a
select shared by every lane of the bank rotation. Commit 972ee24 decodes
that select a cycle ahead, one flop per lane, and the path is gone.

Top: the worst endpoints are the scan outputs of the eastern tiles, which
run from the tile's pin at the spine to the south-west corner across the
die, about 420 um (``scan_out[3]`` -63.9 ps, ``scan_out[6]`` +4.8 ps
against the 500 ps scan budget of func mode). They matter only in shift
mode, and they move by tens of picoseconds from run to run with the repair
buffers on those wires: a run that differed only in the grid's vias gave
-2.3 ps. Everything else meets by +38 ps or more. The worst path of the
top's own logic is ``out_valid`` (+55.4 ps), which the collector gates with
the core reset synchronizer's output, so it runs from the spine's west end
to the east edge.

Open
----

* The clock tree is not built, so hold, skew and the trunk layers of
  ``flow/clock_layers.tcl`` are unchecked. A trial tree on the tile put
  trunk guides on M5 and M6, with lower layers at the pins.
* The tile's timing views come from the placed tile with ideal clocks. They
  must be written again from the routed tile.
* Cutting the scan ports in func mode, which the limits allow, would show
  the top's own logic first. Otherwise repair must buffer the 400 um
  scan-out wires.
* Registering ``out_valid`` after its reset gate would remove the top's
  longest path of real logic.

Pictures: ``placement_tile.png`` and ``placement_top.png`` show the placed
cells and macros of each level.

Closure at the frozen outline
=============================

These runs took both levels from the first outline, on which the tile
signed off at 46% utilization and the top stopped on its equivalence
check, to the outline that 53% gives. Each level was built with
``make route-tile views-tile`` and ``make route-top`` on eight threads and
judged with ``signoff run`` on six to eight jobs. The commits are named in
each section.

Tile outline
------------

The first outline was sized from the synthesized netlist with allowances:
a tenth of the cell and scan area for the tree, repair and taps, five
``BUFx2`` at each of the 1,448 memory inputs, a street of at least 19 um and
a band of at least 25 um. The routed tile used far less. It held 3,800 um2
of cells with taps (1,048 hold buffers among them) in 8,263 um2 of free
core, because the memories hang on the register tree and need almost no
hold buffers. The floorplan script now takes the growth that routing
showed, 3,800 / 3,444 = 1.10 of the scan netlist, and has no floors.

.. list-table::
   :header-rows: 1

   * - term
     - first outline
     - frozen outline
   * - cells of the netlist, scan swap
     - 3,030.9 + 412.8 um2
     - 3,030.9 + 412.8 um2
   * - area to place
     - 4,315.9 um2 (allowances)
     - 3,788.1 um2 (x 1.10)
   * - core at 53%, plus 5,056.1 um2 of memories
     - 13,199 um2
     - 12,204 um2
   * - streets, west and east
     - 19.98 and 19.93 um (floor 19)
     - 18.25 and 18.20 um
   * - decoder band
     - 25.11 um (floor 25)
     - 18.36 um
   * - core
     - 90.18 x 147.69 um
     - 86.72 x 140.94 um
   * - die
     - 91.26 x 148.77 um (13,577 um2)
     - 87.80 x 142.02 um (12,470 um2)

The core keeps the plan's shape of 88 by 143 um, so both the streets and
the band give way, by 1.7 um and 6.8 um, and the tile shrinks in both
directions. The memory columns, their orientation and M4 track rows, the
register-file gap, the pins on the spine edge and the padding rule are
unchanged.

The outline was judged at global route before detailed routing. Placement
reached +120.0 ps at SS. Global routing left 10 gcell edges above their
adjusted capacity, each with free tracks, against 13 on the first outline,
so there is no overflow. The band and the street mouths are where padding
pushes density past the average, and the utilization check now reads them
(``make utilization-tile``, cells by their centre, free area less the
memories):

.. list-table::
   :header-rows: 1

   * - region
     - first outline
     - frozen outline
   * - whole tile
     - 46.0%
     - 53.5%
   * - band
     - 44.4%
     - 56.2%
   * - west street
     - 47.0%
     - 54.7%
   * - west mouth (top 10 um)
     - 50.7%
     - 53.7%
   * - east street
     - 49.2%
     - 54.8%
   * - east mouth
     - 48.1%
     - 49.8%

The routed tile (commit fa6ed24) holds 3,835 um2 of cells with 1,293 hold
buffers, and routes with no violation. The picture
``placement_tile.png`` is of the first outline; ``route_tile.png`` shows
the frozen one.

Top from the new tile
---------------------

The top's script reads the tile's abstract, so it followed without change:
channels of 6.37 um, a west strip of 8.1 um and the spine of 27 um, which
the wires along it still need (20.5 um for the wires and 5.3 um for the
top's cells at half density).

.. list-table::
   :header-rows: 1

   * - figure
     - first outline
     - frozen outline
   * - die
     - 393.34 x 325.62 um (128,078 um2)
     - 379.51 x 312.12 um (118,455 um2)
   * - aspect
     - 1.208
     - 1.216
   * - gcell edges over adjusted capacity after repair
     - 4, each with free tracks
     - 236, each with free tracks
   * - router violations after the last route
     - 0
     - 0

Placement reads -76.2 ps at SS on the path from ``scan_in[7]`` into
``u_tile7``, now the first link of its chain, with the clock still ideal
and the tile's pin taking its insertion as a negative latency. The tree
turns it positive, and the routed top holds +57.6 ps at sign-off.

The spine carries the same wires over a row of tiles 3.5% shorter, so its
gcell edges run fuller. Every overfull edge still has free tracks and the
detailed route ended clean, so the spine was kept at 27 um.

Scan chains of the top
----------------------

The RTL feeds each tile's ``scan_in[0]`` from the top's ``scan_in[j]`` and
the ring chain's first tile from ``scan_in[8]``. The stitch used to put the
top's share of flip-flops between the port and the tile, so nine tile
inputs were driven by other logic in the layout than in the RTL, and the
sign-off equivalence and RTL checks failed on them:

::

   FAIL  equiv  ... macro inputs: u_tile0/scan_in[0] ... (9 of 680)

The stitch now leaves the port on the tile, as in the RTL, and starts the
top's share after the tile's scan output, which drives the top's
``scan_out[j]`` in the RTL. Placement had put buffers on that net, and the
stitch follows buffers back to the tile. Only the ``scan_out`` ports,
listed as inserted, are rewired. Both checks then pass (sign-off run
``top_eq`` of commit 0177ad0), and the two pending rows that called this a
limit of the sign-off command were removed: the command was right.

The floorplan check now fails a chain with flip-flops of its own ahead of a
tile, and it failed on the first outline's placed top:

::

   FAIL chain_scan_in[0]: 204 flops and tiles {u_tile0} to 'scan_out[0]', 0 not on clk, 204 ahead of a tile

The new first links run from the south-west pins across the die into each
tile. In shift mode they hold at least +4,519 ps of setup at SS
(``scan_in[3]`` into ``u_tile3``) and +50.4 ps of hold at FF
(``scan_in[0]`` into ``u_tile0``), from flat timing of both routed levels.
That flat check first showed no path from ``scan_in[0]`` to ``scan_in[7]``
at all: the timer passes no clock through a clock gate whose test enable
is held at 1, so 79,352 of 108,289 endpoints went untimed in shift mode.
The check now leaves ``test_mode`` free in shift mode, and 320 endpoints
are untimed (memory pins with no check in that mode).

Hold correlation
----------------

On the first outline the tile's hold at FF read +9.4 ps in the flow and
+2.6 ps at sign-off. The two figures came from different endpoints. Both
were reproduced in OpenSTA, and sign-off's list matched at all 13,019
register and memory endpoints within 0.001 ps. The difference at the
sign-off's worst endpoint, the scan hop into
``u_ext[3].read_data[51]/SI``, splits as below (ps):

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - flow's slack
     - +12.95
   * - clock trunk nets, router's extraction against sign-off's
     - -8.94
   * - other clock nets
     - -0.74
   * - signal nets
     - -0.66
   * - derates on the changed delays
     - -0.27
   * - sign-off's slack
     - +2.60

The clock trunks are routed at 0.12 and 0.16 um under their rule, and the
kit's extraction rules hold only each layer's least width, so both
extractors extrapolate, differently. On the 117 trunk nets the router's
extraction found 1.67 times the capacitance and 0.62 times the resistance
that sign-off's found. The via resistances, which the LEF lacks, add
2.1 ps to sign-off's reading at the same hop. Case analysis, mode,
derates and the libraries add nothing; the repair margin took no part,
because the routed repair saw nothing under its 5 ps and added no buffer.

A margin does not make the repair see this error, because the repair reads
the router's extraction:

.. list-table::
   :header-rows: 1

   * - routed repair margin
     - flow hold
     - hold on sign-off's extraction
     - hold buffers
     - utilization
   * - 5 ps (first outline)
     - +9.4
     - +2.6
     - 1,048
     -
   * - 10 ps (first outline)
     - +10.8
     - +12.1
     - 1,734
     -
   * - 13 ps (first outline)
     - +14.3
     - +12.7
     - 1,829
     -
   * - 18 ps (first outline)
     - +19.1
     - +13.6
     - 2,678
     -
   * - 5 ps (frozen outline)
     - +9.2
     - +7.2
     - 1,293
     - 53.5%
   * - 13 ps (frozen outline)
     - +16.5
     - +8.7
     - 2,038
     - 54.3%

The flow therefore now ends with an extraction as sign-off makes it
(OpenRCX with the kit's via resistances, ``flow/extract.tcl``), which
writes the SPEF that the timing views and the project's checks read, and
reports hold at FF on it. On the frozen tile it reads +7.2 ps, equal to
sign-off's. The routed repair's margin stays at 5 ps in the tile and
15 ps at the top: 13 ps would buy 1.5 ps of hold for 745 buffers and
0.8 points of utilization.

ECO stage
---------

The repair on the routed database moved out of the route scripts into
``flow/sdfec_tile/eco.tcl`` and ``flow/sdfec/eco.tcl``, a make stage of its
own (``5_3_eco``) between detailed routing and the final stage. It takes the
fill out, repairs on extracted wires, lays the fill again and routes once
more. The steps that OpenROAD has no command for (keeping single nets to
a range of layers, and the repair on extracted routes) are procedures that
the router's hook file gives; the flow's scripts keep to OpenROAD's
commands.

Sign-off
--------

The sign-off runs of this closure, by class, before (the first outline,
runs ``signoff_tile.rst`` and ``signoff_top.rst``) and after (release 1.0,
``release_1_0.rst``). No margin was given away: every limit is the locked
one.

.. list-table::
   :header-rows: 1

   * - class
     - before, tile / top
     - after, tile / top
     - cause and fix
   * - outline
     - 13,577 / 128,078 um2, over the goals
     - 12,470 / 118,453 um2
     - outline from the routed tile
   * - utilization (own check)
     - 46.0%, failed
     - 53.5%
     - as above
   * - equivalence and RTL at the top
     - 9 tile scan inputs changed, pending as a tool fault
     - pass
     - chains enter each tile first
   * - setup, SS
     - +151.2 / +102.8 ps
     - +125.5 / +57.6 ps
     - top ECO keeps 25 ps, since the router's extraction reads the far
       trunk's paths about 10 ps fast (+7.1 ps before)
   * - hold, FF
     - +2.6 / +19.0 ps
     - +7.2 / +18.3 ps
     - flow's figure from sign-off's extraction (+7.2 / +18.3 ps predicted)
   * - slew, capacitance, fanout
     - pass
     - pass
     -
   * - routing, DRC
     - 0 / 0
     - 0 / 0
     -
   * - antenna
     - not applicable (no rules in the kit)
     - not applicable
     -
   * - IR drop
     - 0.57% / 1.29%
     - 0.51% / 1.30%
     -
   * - rules (own check)
     - 0 breaches
     - 0 breaches, with a report for each level
     -

After the release, the M7 straps of the top were found too close to the
held tracks for a chip wire (the hand-off abstract showed it, and the
floorplan check now counts it: 1,107 of 1,483 held tracks on the released
top). Straps of the least width on three tracks of each group
(commit 1289806) keep the held tracks clear. That top routes clean, and
sign-off's ir, grid, routing and slack checks passed on it (run
``top_m7``): IR drop 1.36%, setup +65.6 ps, hold +15.9 ps. The narrower
straps raise the drop from 1.30%. That run's routing check took 56 minutes
against 18 on the released top, with other runs sharing the machine.

The full sign-off run of that top then failed DRC::

   FAIL  drc          3 of 4 items passed, 3834 s
           fail rule/V7.M7.EN.1: 41 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The V7 vias that join the M8 straps to a 32 nm M7 strap lack the enclosure
that the deck asks, so the flow went back to the released 0.16 um straps,
and the held tracks beside them stay unusable for chip wires (listed as
open).


Release 1.1: hand-off views and the held M7 tracks
--------------------------------------------------

The model check of the hand-off views failed on the release 1.0 layouts,
and the released top's M7 straps spoiled most of the held M7 tracks for
chip wires. Release 1.1 mends both in the layout, on the same RTL, outline
and constraints. Each figure below is from the layouts of commit 83b9fbf,
built by the release 1.1 run (``release_1_1.rst``) unless a line names
another.

Output buffers at their pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A timing view gives each output the delay of its last cell into the port's
load and leaves out the wire from that cell to the pin. On the release 1.0
top that wire was long on every west-edge output: the port buffers, put at
their pins when the ports were buffered, lay in the west strip, which the
region of the reset and ring-node cells covers, and the legalizer moved
every cell outside the region out of it, 49 to 137 um away, to the spine.
The repair then buffered the long wire back to the pin. The views gave the
clock-to-output of ``ring_out_*``, ``ring_in_ready`` and ``scan_out[*]``
up to 34 ps early at SS. In the tile, the placement improvement had pulled
the ``scan_out[1]`` buffer 13 um from its pin towards its driver (7.4 ps).

``flow/port_buffers.tcl`` now runs after the first legalization at both
levels: each output's buffer takes the nearest free sites to its pin,
padding, blockages and regions kept, joins the region that its pin lies at,
and stays fixed (``FIRM``) for the later stages. The legalizer's region
check failed a cell that lay in both of the west region's overlapping
boxes, so the two boxes now meet without overlap; they cover the same
area. Placement log: 21 of the top's 55 output buffers moved, 1.73 um at
most from their pins; the tile's 47 were all within 1.51 um.

The wire now runs into the buffer, inside the view's arcs, and the views'
clock-to-output differs from flat timing by -0.3 to +1.2 ps at the top and
-0.2 to +0.6 ps in the tile at SS (1.0: -33.6 to +34.2 and -7.4 to +7.5).

Stand-alone SDC
~~~~~~~~~~~~~~~

The stand-alone SDC had been written with the three corners loaded and
the tiles as their views, so the port budgets counted from the register
nearest the mean at all corners over the top's registers alone, while
sign-off takes the register nearest the mean at one corner over every
register, the tiles' too. The top's func setup read 6.4 ps lower with the
written file. The file is now written in OpenSTA from the layout as
sign-off loads it (SS, the tiles flat), and the check times both files on
that layout: they agree at SS in both modes at both levels. At FF the file
keeps the SS register, and the top's worst func setup reads 231.3 ps with
it against 225.6 ps with the project's constraints (hold 4.5 ps with
both), a difference that the check, which compares at SS, does not gate.

M7 straps of the least width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The try with straps of the least width, three on the tracks between two
held ones (commit 1289806), failed sign-off DRC on V7.M7.EN.1. Its grid,
regenerated, showed the cause: the grid generator ends each strap at its
last connection, and over a tile, where no cell rail joins it, that is the
outer edge of the last M8 strap of its net (99 of the 1,477 straps ended
at 306.34 or 309.54 um). The V7 vias there had no M7 beyond them, and a
32 nm strap gives none at its sides, so the deck's 11 nm on two opposite
sides failed. Every M7 strap is now drawn again from the core's lower edge
to its upper one after the grid is built, 2 um past the last via. The
grid generator's own extension reaches the die's edge, where it adds M7
supply pins that the abstract then carries, so the flow does not use it.
With 32 nm straps, every held track keeps the 32 nm spacing that a chip
wire of the least width needs: the floorplan check counts 0 of the 1,483
held tracks too near a strap (1,107 on release 1.0).

Router violations
~~~~~~~~~~~~~~~~~

The tile's route of these layouts ended with one M5 spacing violation on a
clock leaf net, and the ECO stage's route left it too; the stage had
passed over it. The stage now routes the nets that the report names again
from their guides, up to three times, and fails with any violation left (a
report naming a violation on no net of the layout fails it). The violation
cleared on the third round.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, tile / top
     - release 1.1, tile / top
   * - setup, SS
     - +125.5 / +57.6 ps
     - +112.8 / +44.5 ps
   * - hold, FF
     - +7.2 / +18.3 ps
     - +4.5 / +18.8 ps
   * - IR drop
     - 0.51% / 1.30%
     - 0.51% / 1.35%
   * - power, TT
     - 92 / 740 mW
     - 92 / 740 mW
   * - routing, DRC
     - 0 / 0
     - 0 / 0
   * - hand-off model check
     - fail / fail (2 and 118 differences)
     - pass / pass

The tile's setup fell by 12.7 ps and its hold by 2.7 ps with the fixed
port buffers and the reroute; both stay met, and the flow's hold on
sign-off's extraction (+4.5 ps) again equalled sign-off's.

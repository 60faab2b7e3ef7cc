Clock tree and routing of the tile
==================================

The tile netlist of commit b04604e (22,092 cells, 5,670 flops) was taken
from the placement through the clock tree, routing, fill and GDS with
``make route-tile views-tile gds-tile`` on eight threads. The whole run,
floorplan included, takes about three minutes, of which detailed routing
is 82 s. The routed tile signs off (``signoff_tile.rst``).

Clock tree
----------

The twelve memories leave the clock net while the tree is built, because
the tree builder would otherwise give them a macro tree of their own. Each
then gets a ``BUFx6f`` beside its clock pins, fed from the net above the
nearest leaf buffer, so that a memory sees the arrival of the registers
around it. Hanging a memory one level higher, a buffer earlier, saved no
hold buffers: the padding that hold repair adds is on the scan chains (504
of 952 buffers on ``SI`` pins in the first trial), not at the memories.

The trunk, from ``clk`` to the last buffers above the leaf clusters, is
routed on M5 and M6 with a rule of twice the spacing. Twice the width does
not exist on ASAP7: the layers' width tables go from 0.024 to 0.12 um on M5
and from 0.032 to 0.16 um on M6, and a rule of ``*2`` was written as
minimum-width taper over 2,873 um of trunk. The rule takes those next
widths instead. One trunk net came out with 1.008 um of M3 where the wide
wire could not pass a pad. The repair round routes such a net again at the
least width, after which no trunk wire leaves M5-M6 for more than a micron.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion from ``clk``, registers and memories
     - 239 to 296 ps
     - 132 to 168 ps
   * - skew, registers and memories
     - 57 ps
     - 37 ps
   * - clock buffers and inverters
     - 355
     -
   * - trunk nets on M5-M6
     - 110
     -

The insertion is taken with the SDC's ``BUFx4`` driving ``clk``, which
adds about 25 ps. The latest sinks are the register files, whose buffers
drive two clock pins each.

Routing
-------

The first detailed route stopped at once:

::

   [ERROR DRT-0073] No access point for u_ext\[0\].u_macro/rdata_out[0] (fakeregfile_128x64).
   1380 pins have none (...). 1380 pins of blocks lie on no track of their layer

A memory pin is a 24 nm square of M4 inside the memory's M4 obstruction,
so it is reached along an M4 track alone, and the memories stood 12 nm off
the track grid. The floorplan now stacks every memory on a row where its
pins meet the M4 tracks. Rows and tracks meet every eight rows, so the
first memory stands six rows above the core's edge and the memories are
stacked at 43.2 um and 34.56 um. The decoder band is 25.1 um.

Two more faults showed up in turn. The back-to-back register files of the
middle columns, abutted on the site grid, left their M1 to M3 obstructions
10 nm apart (9 spacing markers), so they now stand a site apart. An R0
register file is reached by a via from the M5 track at its pins' west
edge. With the west street one site narrower the nearest track fell inside
the pins, the via's landing came within 0.072 um of the file's obstruction,
and 1,420 markers followed. Each street is now widened by whole sites until
the column east of it stands on an M5 track (19.980 and 19.926 um).

Estimates from ``set_wire_rc`` read hold 22 ps better than extraction. The
flow now sets the kit's extraction rules, from which the estimates foretell
the extraction, and reads the written SPEF back before it reports.

Sign-off trials found three faults that the flow mended. Four ports met
logic with no buffer (``buffer_ports`` at placement). Hold buffers on the
memory address nets, which run to five memories, broke the 320 ps slew
limit by up to 36 ps (``repair_design`` after hold repair, and a repair
round on extracted wires). A memory clock buffer at the end of a row beside
the memory dropped 1.13% of VDD against the tile's 1%; four microns into
the street it sits close to an M5 strap, and the drop is 0.57%.

The repair round takes the fill out, repairs on extracted wires with
``repair_routed_timing``, lays the fill again and routes once more, which
mends whatever the fill touched.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
   * - placement
     - +126.8
     - 0
     - +0.1
     - 0
     -
   * - clock tree
     - +120.6
     - 0
     - +10.0
     -
     -
   * - global route
     - +131.8
     - 0
     - +10.4
     - 0
     -
   * - detailed route and repair
     - +141.0
     - 0
     - +9.4
     - 0
     - 0

Setup is at SS and hold at FF, in the flow's own session with scan enable
and test mode left free, so the scan chains are timed in the same pass.
Global routing left 13 gcell edges over their adjusted capacity, each with
free tracks. The standard-cell area is 3,800 um2 with taps, 1,048 hold
buffers among it.

Open
----

* Utilization is 46.0% of the core less the memories, under the 50 to 56%
  that the project's check asks (``make utilization-tile`` fails). The
  outline was sized for five hold buffers at each memory input, and the
  memories need almost none since they hang on the register tree. The
  height is fixed by the memory columns and the 25 um band, and the streets
  by their 19 um minimum, so only narrower streets (about 16 um) or a
  shorter band would bring the tile to 53%.
* Hold at FF is +2.6 ps at sign-off against +9.4 ps in the flow.
* The floorplan check (``make check-floorplan-tile``) fails on the
  memories: it wants each memory within 0.5 um of the one below it and the
  first at the core's edge, which no placement on both the row grid and the
  M4 tracks can give. The check needs to allow the eight-row step, or to
  test the pins' M4 track phase instead.

Pictures: ``route_tile.png`` shows the routed tile without its supply grid.

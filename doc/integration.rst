Integration notes
=================

Pitanga-SDFEC is delivered as one routed block, ``sdfec``, with its eight
hardened tiles inside, and the chip places sixteen copies of it in the DSP.
These notes give what placing and joining the block needs beyond the port
tables of the interface specification. Figures are from the release 1.1
run (the release 1.1 record) unless a line says otherwise.

Release 1.2 holds the revised tile of register revision 1, an ECO on the
release 1.1 tile. Its outline, pins, abstract, supply grid and clock tree
are those of release 1.1, and the top's layout is unchanged, so every
figure of placement, routing, supply and clocking below holds for both
releases. Its timing views differ from release 1.1's in the tile's
internal paths: the tile's worst setup slack is +76.9 ps at SS (+112.8 ps
in release 1.1), and the minimum period of ``clk`` is given below.

The 1.1 GHz grade (release 2.0) is a new layout of the same revision-1
block at a 0.909 ns core period. It keeps release 1.1's slot: the die, the
tiles' places, every pin's layer, shape and position, the held M7 tracks
and the abstract's size, pins and pin shapes are the same, so the outline
and pin tables below hold for it, and either grade drops into the same
place. Its own figures are in the section The 1.1 GHz grade at the end;
everything else in these notes holds for it unless that section says
otherwise.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 379.512 x 312.120 um (118,455 um2), R0 as delivered
   * - core
     - inset 0.54 um from the die on every side
   * - tiles
     - two rows of four, ``u_tile0`` to ``u_tile3`` along the south edge at
       R0, ``u_tile4`` to ``u_tile7`` along the north edge at MX, each
       87.804 x 142.020 um
   * - spine
     - 27.0 um between the rows, where the top's own logic lies
   * - routing layers
     - M1 to M7 for signals, M8 and M9 for the supply grid

Pins
----

Every signal pin is on M4, on the west or east edge. The stream pins lie
level with the spine, so that the demapper feeds the block from the west
and the framer takes its output on the east. Clocks, resets, the ring and
scan sit together near the south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - y from the die's south edge
   * - west
     - ``in_data[63:0]``, ``in_valid``, ``in_ready``, ``in_last``
     - 148.8 to 158.0 um
   * - west
     - ``clk``, ``ring_clk``
     - 60.4 to 60.5 um
   * - west
     - ``ring_in_*``, ``ring_out_*``, ``rst_n``, ``ring_rst_n``
     - 58.2 to 60.3 um
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 56.3 to 58.1 um
   * - east
     - ``out_data[31:0]``, ``out_valid``, ``out_ready``, ``out_last``
     - 151.6 to 157.0 um
   * - M9 straps
     - ``VDD`` (37 straps), ``VSS`` (38 straps)
     - full height, 1.6 um wide, 10 um pitch

The exact position of each pin is in the abstract (``make handoff``).

Clock
-----

``clk`` is the only clock of the decoding path. The trunk runs from the
pin up the west strip to the spine and splits there, one branch for each
column of tiles, so that every tile sees the arrival of the farthest one.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - insertion from ``clk`` to any register or memory
     - 600 ps
     - 493 ps
     - 333 ps
   * - skew across the block
     - 100 ps
     - 42 ps
     - 35 ps
   * - registers of the stream ports (171)
     - 500 ps at SS and 280 ps at FF, each within 60 ps
     - 463 to 483 ps
     - 302 to 315 ps

The stream ports are budgeted against that boundary latency. The demapper
(west, 400 ps) and the framer (east, 500 ps) must be built for the same
latency at their own port registers, and their clock must reach this
block's ``clk`` pin with no more than the chip tree's skew.

``ring_clk`` is asynchronous to ``clk`` and runs at 100 MHz. It may be
stopped while no packet is in flight.

Resets
------

Both resets are asynchronous active-low inputs. They need no order and may
be asserted at any time. Each is synchronized at the top and again in every
tile, so it must be held for its minimum length whatever the clocks are
doing.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - ready again
   * - ``rst_n``
     - 40 ns, whether ``ring_clk`` runs or is stopped
     - ``in_ready`` high at the 9th rising edge of ``clk`` after release at
       the latest
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``
     - ``ring_in_ready`` high at the 5th rising edge of ``ring_clk`` after
       release at the latest

Register ring
-------------

The ring's host side is a byte-wide valid/ready stream (``ring_in_*``)
with a returned stream that has no ready (``ring_out_*``), both on
``ring_clk``. Inside the block the ring runs from the top node through the
tiles 0, 1, 2, 3, 7, 6, 5 and 4 and back to the top node, which drives
``ring_out``. One packet of six bytes is in flight at a time, and
``ring_in_ready`` stays low from the sixth byte until the packet has come
back. ``ring_out`` has no ready, so the host must take every returned byte
as it comes.

Power
-----

The supplies are ``VDD`` and ``VSS``, fed over M9 straps of 1.6 um at a
10 um pitch, VDD and VSS side by side. M8 straps of the same size run
under them. On M7, the three tracks between two reserved tracks carry
straps of the least width (32 nm), one net to a group of four tracks,
which run from edge to edge of the core and drop onto the tiles' M6
straps. In the eight-pattern derivative the last M8 strap overhangs the
core's north edge, and the VDD straps run on to 11 nm past its vias
(336.347 um, 73 nm inside the die).

Power is given in parts, from the instance report of the power check
(``power/instances.tsv``) of the release 1.1 sign-off runs: the release
runs (``signoff run --release``) on the layouts that ``make signoff`` built
from commit 83b9fbf, tag ``v1.1`` (the release 1.1 record). Both levels
are at TT, 0.7 V, on the bench's workload (``test=workload``, 73.9 us). The
top's report has the eight tiles as macros of no power of their own, so
the block's figures are the top's own cells plus eight times the tile's.

.. list-table::
   :header-rows: 1

   * - part
     - tile
     - block
   * - logic (standard cells)
     - 8.50 mW
     - 72.23 mW (8 x 8.50 in the tiles, 4.23 in the top)
   * - memories, the kit's typical model: 4 x 256 x 64 at 2.83 mW, 8 x
       128 x 64 at 5.51 mW a tile
     - 55.43 mW
     - 443.41 mW
   * - memories, the specification's estimate: 3.0 mW a 256 x 64, 2.0 mW a
       128 x 64
     - 28.00 mW
     - 224.00 mW
   * - sign-off total, logic and both memory figures
     - 91.93 mW
     - 739.64 mW

Sign-off adds the specification's estimate (the tile limits' ``[power]
macro_mw``) to each memory's own power from the kit's model, so its total counts the memories twice: 83.43 of the tile's
91.93 mW and 667.4 of the block's 739.6 mW. That total is not the block's
power. The block draws its logic and one of the two memory figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - the block on the specification's estimate, for the chip's budget
     - 296 mW, 0.42 A on ``VDD`` (estimate)
   * - sixteen blocks in the DSP on the specification's estimate
     - 4.74 W, 6.8 A on ``VDD`` (estimate)
   * - the block on the kit's memory model, for comparison
     - 516 mW, 0.74 A on ``VDD`` (estimate)
   * - static drop inside a tile, from the tile's M6 pins
     - 0.51% (limit 1.0%)
   * - static drop at the top, from the block's M9 pins
     - 1.35% (limit 2.0%)
   * - budget for the chip's grid down to the block's pins
     - 3% of the supply in all, less the block's own

The memories have typical views only, so every memory figure is an
estimate, and the chip's budget takes the specification's estimate until
the memories' own views give their power. The static drop was computed
from the sign-off total, in which the memories count twice, so both drops
are bounds from above for either memory figure and stand as signed off.

Routing over the block
----------------------

The block routes signals on M1 to M7 and keeps M8 and M9 for its supply.
Chip nets may cross the block on M7 along every fourth M7 track, counted
from the die's first M7 track (index 0 mod 4, 1,483 tracks), which hold
obstructions and no wire of the block. Every other M7 track, and M1 to M6,
must stay free of chip wiring, and M8 and M9 hold the block's supply
straps.

Test
----

In shift mode (``scan_en`` and ``test_mode`` high, ``clk`` and ``ring_clk``
at 100 MHz) the block has nine scan chains. Chains 0 to 7 run from
``scan_in[j]`` through tile j (5,587 flip-flops) and then through 204 of the
top's flip-flops to ``scan_out[j]``, 5,791 in all, and invert the shifted
data. Chain 8 runs from ``scan_in[8]`` through the ring flip-flops of the
tiles in ring order (76 each) and then the top node's 94, 702 in all, on
``ring_clk``, and does not invert. The test program takes the lengths and
inversions from the chain map that the layout flow writes
(``reports/scan_chains.txt`` of each level). In func mode ``scan_en`` and
``test_mode`` must be held low.

Hand-off views
--------------

Each level is handed over as the views below, written from its routed
database by ``make handoff`` into ``build/handoff/sdfec_tile/`` and
``build/handoff/sdfec/``. The routed layouts are taken as they stand, so no
layout step is run again. Make variables name other layouts, cells and
output folders, so that a speed grade or the eight-pattern derivative
(cells ``sdfec8_tile`` and ``sdfec8``) is handed over by the same rules
(Project checks, Hand-off check).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - GDS
     - ``NAME.gds``
     - the routed layout with the kit's cells merged in, and at the top the
       tiles' own GDS
   * - abstract
     - ``NAME.lef``
     - outline, signal pins, obstructions by layer, supply pins with their
       straps
   * - timing
     - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - one cell for each corner, in func mode
   * - netlist
     - ``NAME.v``
     - the final netlist, without fill, decap and tap cells
   * - parasitics
     - ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - the final extraction
   * - constraints
     - ``NAME.MODE.CORNER.sdc`` for the modes ``func`` and ``shift`` at
       ``ss``, ``tt`` and ``ff``
     - the constraints of each mode at each corner, written out flat

The figures in this section are from the release 1.1 layouts.

Abstract
~~~~~~~~

The tile's abstract has its 132 signal pins on M5 at the north edge, and
``VDD`` and ``VSS`` as 26 and 27 M6 straps. M1 to M6 and the implant layers
are blocked over the whole tile.

The top's abstract has its 147 signal pins on M4, 112 at the west edge and
35 at the east edge, and ``VDD`` and ``VSS`` as 37 and 38 M9 straps. M1 to
M6, M8 and M9 are blocked over the whole die. M7 is blocked in 1,483 strips
between the tracks that the block keeps free for chip nets (every fourth
M7 track, Pitanga-SDFEC specification, Manufacturing rules). Each of these
tracks is left open by its own width and the 32 nm spacing on either side.

The M7 supply straps have the least width, so a chip wire on an open track
needs only the 32 nm spacing that the abstract leaves, and every one of
the 1,483 open tracks can carry one (the floorplan check counts none too
near a strap). In release 1.0 the straps were 0.16 um wide and stood 32 nm
from 1,107 of the open tracks, where the M7 spacing table asks 72 nm
beside a wire wider than 33 nm.

Timing views
~~~~~~~~~~~~

Every view is written in a session of its own, because with several
corners loaded the fast view takes the slow clock-to-output. The
constraints are the func mode's without ``set_driving_cell``, which would
otherwise count the clock port's driver into every arc. The top's view
reads the tile's view of the same corner for its eight tiles.

.. list-table::
   :header-rows: 1

   * - arc
     - as written
   * - setup and hold at the inputs
     - with the constraints' derates (0.95 early, 1.05 late), without clock
       uncertainty
   * - clock to output
     - without derates, which the design that reads the view applies to
       the instance as cell delays
   * - clock insertion (``max_clock_tree_path``, ``min_clock_tree_path``)
     - without derates, over the clock pins of all registers and memories
   * - ``minimum_period``
     - with the 30 ps setup uncertainty

``scan_en`` and ``test_mode`` have no arcs, since func mode holds them at
0. The resets ``rst_n`` and ``ring_rst_n``, which the constraints bound by
``set_max_delay`` alone, have a recovery arc (``setup_rising``) to the
clock of their synchronizers and no removal arc. The writer leaves out
exceptions that end at a port, so the views time ``scan_out``, which the
func constraints cut. The eight-pattern derivative's func constraints
also cut the setup of the scan inputs' paths, which the writer would
follow. The views are written with that cut lifted (``with_scan_setup``),
so every scan port has the arcs of the released views and the level above
can time its scan paths in shift mode. The stand-alone SDC keeps both
cuts.

The memories have a typical view only, derated by 10% in the constraints.
At SS and FF the minimum period and the latest insertion, which ends at a
memory's clock pin, rest on that view and are estimates.

The writer takes a level's minimum period from the level's own paths. The
top's view leaves out the paths inside its tiles, so its minimum period at
each corner is raised to the tile view's where that is larger. With the
release 1.2 tile this sets the top's clk period to 894.6 ps at SS, 628.0 ps
at TT and 488.7 ps at FF; release 1.1's views are unchanged by it.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

ASAP7 has one extraction rule set (``rcx_patterns.rules``), so the three
SPEF files of a level hold the same extraction. The slow and fast corners
are timed on nominal wires, not on maximum and minimum RC.

The SDC files are written in OpenROAD from the level loaded as sign-off
loads it: one corner, the routed DEF with its SPEF, and the project's
constraints read with the clock tree built and the drivers set. Each mode
and corner is written in a session of its own, because sign-off times each
corner on its own.

The top's files treat the tiles as hard macros. The top is loaded with the
tile's abstract and the tile's timing view of the same corner from this
hand-off, so its files constrain the top's own cells and the tiles' pins,
and name nothing inside a tile. The paths inside the tiles are constrained
by the tile's own files and reach the top through the tile's views.

The project's port budgets count from the register nearest the mean clock
arrival at the corner (``at_mean_arrival``, the sign-off helper). The
database marks the memories and the tiles as blocks, which the helper
leaves out, so that register is a flip-flop of the level itself. Every
file counts its budgets from the level's own clock port instead. The
register's clock arrival at the file's corner is added to each input delay
and taken from each output delay, late for ``-max`` and early for
``-min``, as the timer takes a reference pin. A file therefore holds for
its own corner only. The arrivals in the release 1.1 files, late and early,
are:

.. list-table::
   :header-rows: 1

   * - level, clock, mode
     - SS, ps
     - TT, ps
     - FF, ps
   * - tile, ``clk``, func
     - 235.7 / 195.7
     - 179.4 / 150.5
     - 147.5 / 122.2
   * - tile, ``clk``, shift
     - 244.7 / 211.3
     - 185.0 / 160.3
     - 154.1 / 133.8
   * - tile, ``ring_clk``, both
     - 76.4 / 65.2
     - 56.5 / 48.3
     - 46.4 / 39.9
   * - top, ``clk``, func
     - 475.8 / 405.1
     - 365.2 / 312.1
     - 308.7 / 265.4
   * - top, ``clk``, shift
     - 469.1 / 402.1
     - 369.5 / 318.4
     - 314.6 / 272.2
   * - top, ``ring_clk``, both
     - 212.7 / 184.3
     - 169.3 / 147.3
     - 146.3 / 127.7

Model check
~~~~~~~~~~~

``make handoff-check`` compares each level's views with its routed layout,
and ``make handoff-check-fail`` shows it failing on five bad inputs
(Project checks, Hand-off check). A missing view, a port with no arc, a
line that the check cannot read, or a missing timing run fails the check
as well. On the release 1.1 layouts, beside other sessions' runs, the
check took 18 minutes with the views, most of it in the top's flat timing,
and ``make handoff-check-fail`` 5 minutes after it.

* The GDS, netlist and SPEF files are compared byte for byte with the
  routed layout's.
* The abstract's outline, pins (name, direction, layer, shape, edge) and
  supply shapes are compared with the DEF. Every layer that the layout
  uses must be blocked, and on M7 every shape of the layout must lie in a
  strip or a pin, while the free tracks lie in none.
* Every arc of the SS and FF views is compared with flat timing of the
  routed block in OpenSTA's ``sta``, on the final netlist with its SPEF,
  at the top with the eight tiles flat (``read_spef -path``). The arcs are
  read at 0 ps input slew and at the port's load from the constraints, and
  flat timing is taken as each arc is written (table above). A port whose
  func path the constraints cut and the views time (``scan_out``, and in
  the eight-pattern derivative the setup of ``scan_in``) is timed without
  the cut, and the report names it. The TT view must lie between the FF
  and SS views.
* Each stand-alone SDC, six a level, is timed at its corner beside the
  project's constraints, on the level loaded as the file was written. The
  worst setup and hold slacks must agree over the level, over the paths
  from its inputs and over the paths to its outputs, because the two sets
  of constraints differ at the ports alone. The input figures leave out
  the resets, which no clock launches. A file that still sources a script,
  calls the helper, names a library or a reference pin, or names a pin
  inside a macro fails.

.. list-table:: Tolerance
   :header-rows: 1

   * - item
     - limit
   * - setup, hold, clock to output, minimum period
     - 5 ps where the view is optimistic, 20 ps where it is pessimistic
   * - clock insertion
     - 5 ps either way
   * - worst slacks, stand-alone SDC against the project's, at the
       file's corner
     - 5 ps
   * - pins and obstructions
     - exact

The view minus flat timing came to the figures below, in ps, with the
safe side positive (a larger setup or hold constraint, a later latest
output, an earlier earliest output), on the release 1.1 layouts.

.. list-table::
   :header-rows: 1

   * - level, corner
     - setup
     - hold
     - clock to output
     - insertion (estimate)
     - minimum period (estimate)
   * - tile, SS
     - -0.1 to +0.1
     - -0.1 to +2.5
     - -0.2 to +0.6
     - 0.0 to +0.1
     - 0.0 to +0.7
   * - tile, FF
     - -0.1 to 0.0
     - -0.1 to +1.0
     - -0.1 to +0.4
     - 0.0 to +0.1
     - 0.0 to +0.5
   * - top, SS
     - -2.3 to +0.3
     - -0.1 to +2.8
     - -0.3 to +1.2
     - 0.0 to +2.7
     - -2.1 to 0.0
   * - top, FF
     - -1.1 to +0.2
     - -0.1 to +1.3
     - 0.0 to +0.7
     - 0.0 to +1.4
     - 0.0 to 0.0

Both levels pass the check. Each stand-alone SDC gives the same worst
slacks as the project's constraints at its corner, to 0.1 ps, at the ports
as well as over the level. The top's figures are those of the top with
its tiles as macros:

.. list-table::
   :header-rows: 1

   * - level, mode
     - SS setup / hold, ps
     - TT setup / hold, ps
     - FF setup / hold, ps
   * - tile, func
     - 112.8 / 29.9
     - 249.5 / 18.4
     - 306.8 / 4.5
   * - tile, shift
     - 228.7 / 29.9
     - 475.3 / 18.4
     - 610.7 / 4.5
   * - top, func
     - 45.4 / 44.3
     - 169.7 / 30.6
     - 231.8 / 18.8
   * - top, shift
     - 323.5 / 44.3
     - 548.2 / 30.6
     - 672.9 / 18.8

Timed at FF, the top's func file of SS gives a worst setup slack of
64.7 ps and a worst hold slack of -53.9 ps, against 231.8 ps and 18.8 ps
with the project's constraints, because its budgets count from the SS
arrivals. The tile's shift file of TT with every ``-max`` port delay 50 ps
larger gives worst input and output setup slacks 50.0 ps below the
project's (4,693.9 and 4,765.5 ps against 4,743.9 and 4,815.5 ps) and the
same worst setup slack over the level (475.3 ps), so only the figures at
the ports show it. The check fails on both.

The views' clock-to-output holds only because each output's buffer stands
beside its pin (1.73 um at most at the top, 1.51 um in the tile): a view
gives the delay of the last cell into the port's load and leaves out the
wire from that cell to the pin. On the release 1.0 top, whose west-edge
output buffers lay up to 137 um from their pins, the views gave
clock-to-output up to 34 ps early, and those views are superseded.

The 1.1 GHz grade
-----------------

Figures of the 1.1 GHz grade (release 2.0) are from its sign-off runs with
``--record`` on the layouts of ``make grade`` (the 1.1 GHz grade's run
record) and from ``make grade-checks`` and ``make grade-handoff-check`` on
the same layouts.

``clk`` runs at 0.909 ns (1.1 GHz) in ``func``; ``shift`` and ``ring_clk``
stay at 10 ns, and crossings and the asynchronous resets are bounded by
0.909 ns. The port budgets of the block are those of the 1.0 GHz grade in
ns (400 ps west, 500 ps east, 5 ns on the ring), so the demapper and the
framer keep their budgets and the block takes the shorter period inside.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - insertion from ``clk`` to any register or memory
     - 600 ps
     - 516 ps
     - 344 ps
   * - skew across the block
     - 100 ps
     - 75 ps
     - 54 ps
   * - skew within a tile
     - 80 ps
     - 47 ps
     - 35 ps
   * - registers of the stream ports (171)
     - 500 ps at SS and 280 ps at FF, each within 60 ps
     - 469 to 480 ps
     - 307 to 321 ps

The east tiles are clocked later than the west ones: the third column of
tiles (``u_tile2``, ``u_tile6``) one buffer later and the fourth
(``u_tile3``, ``u_tile7``) two buffers later, which is why the block's skew
is larger than in the 1.0 GHz grade. The boundary latency of the stream
ports is as before.

Power, in the parts of the Power section, from the grade's sign-off runs at
0.909 ns on the same workload:

.. list-table::
   :header-rows: 1

   * - part
     - tile
     - block
   * - logic (standard cells)
     - 9.07 mW
     - 77.17 mW (8 x 9.07 in the tiles, 4.59 in the top)
   * - memories, the kit's typical model: 4 x 256 x 64 at 3.09 mW, 8 x
       128 x 64 at 6.05 mW a tile
     - 60.75 mW
     - 486.0 mW
   * - memories, the specification's estimate at 1.1 GHz: 3.3 mW a
       256 x 64, 2.2 mW a 128 x 64
     - 30.80 mW
     - 246.4 mW
   * - sign-off total, logic and both memory figures
     - 100.62 mW
     - 809.54 mW

On the specification's estimate the block draws about 324 mW (0.46 A on
``VDD``, estimate), and sixteen blocks about 5.18 W (7.4 A, estimate); on
the kit's memory model about 563 mW. The static drop, computed from the
sign-off total in which the memories count twice, is 0.56% inside a tile
(limit 1.0%) and 1.48% at the top (limit 2.0%), bounds from above as
in the 1.0 GHz grade.

The grade's timing views are written from its own layouts with its own
constraints, one corner a session, and its hand-off SDC files state the
0.909 ns period. The minimum period of ``clk`` in the top's views is 845.6 ps
at SS (the tile's, which is larger than the top's own 820.4 ps), 574.4 ps
at TT and 445.8 ps at FF; the model check found every arc of both levels
within its tolerance of flat timing, clock-to-output within -0.3 to
+1.1 ps at SS.

The eight-pattern derivative
----------------------------

The eight-pattern derivative (release 3.0) is handed over as the cells
``sdfec8_tile`` and ``sdfec8``, which a chip library can hold beside the
released ``sdfec_tile`` and ``sdfec``. Its ports, pin order, pin layers,
clock and reset scheme, register ring, power grid and routing rules are
those of the sections above; its outline is its own (the specification,
section The eight-pattern derivative): a tile die of 96.444 x 154.170 um
and a top die of 414.072 x 336.420 um. Figures are from the derivative's
sign-off runs on the layouts of ``make sdfec8`` (the eight-pattern
derivative's run record) and from ``make sdfec8-checks``, ``make spares``
and ``make sdfec8-handoff-check`` on the same layouts.

``clk`` runs at 1.0 ns in ``func``, and ``shift`` and ``ring_clk`` at
10 ns, with the port budgets of release 1.1. The func constraints also
cut the setup of the scan inputs' paths, because ``scan_en`` is held low
there and no register captures a scan input; their hold stays timed. A
chip that times the block in ``func`` from the stand-alone SDC gets the
same cut; the timing views keep the scan inputs' setup arcs for shift
mode (Timing views).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - insertion from ``clk`` to any register or memory
     - 600 ps
     - 506 ps
     - 338 ps
   * - skew across the block
     - 100 ps
     - 39 ps
     - 30 ps
   * - skew within a tile
     - 80 ps
     - 34 ps
     - 26 ps
   * - registers of the stream ports (171)
     - 500 ps at SS and 280 ps at FF, each within 60 ps
     - 471 to 495 ps
     - 313 to 328 ps

Every column of tiles is clocked alike. The minimum period of ``clk`` in
the top's views is 897.3 ps at SS (the top's own, above the tile's
882.9 ps), 612.5 ps at TT and 469.1 ps at FF (the tile's); that of
``ring_clk`` is 843.5 ps at SS.

Power, in the parts of the Power section, from the derivative's sign-off
runs (the tile's release run and the top's recorded run) on the same
workload at TT:

.. list-table::
   :header-rows: 1

   * - part
     - tile
     - block
   * - logic (standard cells), spares included
     - 9.91 mW (spares 0.07 mW)
     - 83.54 mW (8 x 9.91 in the tiles, 4.25 in the top)
   * - memories, the kit's typical model: 4 x 256 x 64 at 2.82 mW, 8 x
       128 x 64 at 5.51 mW a tile
     - 55.41 mW
     - 443.28 mW
   * - memories, the specification's estimate: 3.0 mW a 256 x 64, 2.0 mW a
       128 x 64
     - 28.00 mW
     - 224.00 mW
   * - sign-off total, logic and both memory figures
     - 93.32 mW
     - 750.82 mW

On the specification's estimate the block draws about 308 mW (0.44 A on
``VDD``, estimate), and sixteen blocks about 4.92 W (7.0 A, estimate); on
the kit's memory model about 527 mW. Eight patterns add 1.41 mW of logic
a tile to release 1.2's 8.50 mW. The static drop, computed from the
sign-off total in which the memories count twice, is 0.61% inside a tile
(limit 1.0%) and 1.26% at the top (limit 2.0%), bounds from above as in
release 1.1.

Spare cells
~~~~~~~~~~~

Both levels hold spare cells for fixes in the metal layers alone, named
``spare_REGION_INDEX_KIND_N`` (regions ``west``, ``east``, ``band`` and
``ring`` in the tile; ``spine``, ``west`` and ``ring`` at the top) and
placed in clusters of 13 with a tie cell (``spare_REGION_INDEX_tie``): two
inverters, two buffers, two NAND2, two NOR2, one AOI21, one OAI21, one AO22
and two scan flip-flops. The gates' inputs are tied low by a tie cell of
their cluster, and the gates and ties are ``dont_touch``; the flip-flops have D tied low, take their clock from the
tree (``ring_clk`` in the cluster beside each ring node, ``clk`` in the
others) and stand on the level's scan chains. A fix that takes one moves
only its D: the flip-flop keeps its clock, scan input, scan enable and
place on the chain, and its QN may drive logic besides the next scan
input, so no chain is stitched again (tile register revision 2, in the
section below, takes one so). ``make spares`` counts them on the routed
layouts of release 3.0:

.. list-table::
   :header-rows: 1

   * - level, region
     - clusters
     - spare cells
     - of which flip-flops
   * - tile, west street
     - 9
     - 117
     - 18
   * - tile, east street
     - 8
     - 104
     - 16
   * - tile, decoder band, with the ring node's cluster
     - 11
     - 143
     - 22
   * - tile, all
     - 28
     - 364 (1.01% of 36,006 logic cells)
     - 56 (2 on ``ring_clk``)
   * - top, spine (5), its west end (1) and the ring node (1)
     - 7
     - 91 (1.22% of 7,465 logic cells)
     - 14 (2 on ``ring_clk``)

No logic cell of the tile lies more than 14.3 um from a spare flip-flop,
and none of the top more than 39.7 um. A spare gate's output drives
nothing, so the spares add only their leakage to the power below.

Tile register revision 2 (release 3.1)
--------------------------------------

Release 3.1 replaces the derivative's tile with tile register revision 2
(``STATUS`` bit 1, ``ID`` 0x5DF80201; the interface specification, section
Tile register revision 2), a change in the metal layers of the release 3.0
tile. The tile's outline, pins, LEF (the same pins and obstructions, in
another order), clock tree and base layers are release 3.0's, and the top
is release 3.0's database assembled with the revised tile, so the top's
DEF, netlist, SPEF and SDC files are unchanged. The tile's timing views
differ from release 3.0's by a few picoseconds at the ports, and the SS
view's minimum period of ``clk`` is 893.3 ps against 882.9 ps, because
``ev_frame_fail``, routed again below M5, lengthens the paths into
``FRAME_FAILS``. The change takes ten
spare cells of two clusters, ``west_7`` and ``ring_0``:

.. list-table::
   :header-rows: 1

   * - kind
     - taken
     - left in the tile
   * - INV, NOR2
     - 3 each
     - 53 each
   * - AO22
     - 2
     - 26
   * - AOI21
     - 1
     - 27
   * - scan flip-flop
     - 1 (``spare_west_7_dff_0``, on ``clk``)
     - 55
   * - BUF, NAND2, OAI21
     - 0
     - 56, 56, 28
   * - all
     - 10
     - 354 (0.98% of the logic cells)

The GDS of the revised tile differs from release 3.0's on M2 to M6 and V1
to V5 and on no other layer, so the fix needs those ten masks. The top's
spares are all left. The run record of ECO 2 lists the cells, nets and
masks in full.

Low-power derivative (release 3.2)
----------------------------------

Release 3.2 is tile register revision 2 of the eight-pattern derivative
built anew as ``sdfec8lp_tile`` and ``sdfec8lp``, with every memory clock
pin gated to its accesses (Pitanga-SDFEC specification, The low-power
derivative). It drops into release 3.0's slot: the top's outline (414.072 x
336.420 um), pins, held M7 tracks and supply straps, and the tile's outline
(96.444 x 154.170 um), pins and macro places are release 3.0's, and its
ports and registers are revision 2's, cycle for cycle. The hand-off views
(``make sdfec8lp-handoff``: GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, and SDC of both modes at each corner) take the cells' new names, and
the chip's netlist changes in the two cell names alone.

The clock gates lie inside the tile, so the block still has one clock pin
and one tree. Each memory clock pin hangs on a gate and a clock buffer of
its own, one level above the released memory buffer, and lands within the
registers' spread, so insertion delay, skew and the stream ports' boundary
latency are read at register and memory clock pins alike and meet the
same targets as release 3.0 (the README's targets). Every gate opens on
``test_mode``, so scan shift clocks every memory as before.

Power
~~~~~

A low-power tile (``sdfec8lp_tile``) draws 8.38 mW of logic and 10.64 mW of
memory on the kit's model over the bench's workload, against 9.91 and
55.41 mW in release 3.1, because each memory clock pin runs only in its
accesses. The specification's fixed memory estimate (28.00 mW a tile) does
not depend on activity, so on that estimate, which the chip's budget takes,
the derivative saves its logic alone.

Figures are from the sign-off power runs at TT, 0.7 V, on the bench's
workload (``test=workload``, 73.9 us): the routed tile's run for the tile
(the low-power derivative's run record, section Power of the low-power
tile), and the top's run for the top's own cells. Logic power is computed
from the kit's TT Liberty with the parasitics extracted from the layout.
Activity comes from the workload run of the final netlist without cell
delays, so glitch power is left out. Tile 0's activity stands for every
tile, although tile 0 decodes 6 of the workload's 41 frames and the others
5. The memories have typical views only, so every memory figure is an
estimate: the kit's typical model (1.345 pJ for each rise and fall of a
memory clock pin, 0.129 mW of leakage a macro) and the specification's
fixed estimate (3.0 mW a ``fakeram_256x64``, 2.0 mW a
``fakeregfile_128x64``).

.. list-table::
   :header-rows: 1

   * - part, on the workload
     - tile
     - block
   * - logic (standard cells), spares included
     - 8.38 mW
     - 71.43 mW (8 x 8.38 in the tiles, 4.37 in the top)
   * - memories, the kit's typical model: clock pins 9.02 mW, data pins
       and leakage 1.62 mW a tile
     - 10.64 mW
     - 85.12 mW
   * - memories, the specification's estimate: 3.0 mW a 256 x 64, 2.0 mW a
       128 x 64
     - 28.00 mW
     - 224.00 mW
   * - sign-off total, logic and both memory figures
     - 47.02 mW
     - 380.55 mW

As in release 1.1, the sign-off total counts the memories twice, and the
block draws its logic and one of the two memory figures. On the
specification's estimate that is 295 mW (0.42 A on ``VDD``, estimate)
against 308 mW for release 3.1, and sixteen blocks draw 4.72 W (6.7 A,
estimate). On the kit's memory model the block draws 157 mW. The tile's
limits (55.0 mW, of which 9.0 mW logic) apply to the workload, which keeps
tile 0 busy 60% of the time.

Power at the sustained rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the block's sustained input of 3,600 coded symbols a kcycle, with frames
handed to the tiles in turn, each tile receives a frame of 3,600 symbols
every 8,000 cycles and is busy 7,360 of them (92%). Each memory's duty is
its count of enabled cycles a frame (the specification, section Memory
accesses of a frame) over those 8,000 cycles, and each clock pin draws
2.69 mW at full rate:

.. list-table::
   :header-rows: 1

   * - memory clock pins of a tile
     - enabled a frame
     - duty
     - mW
   * - ``u_chan[b]`` ``clk``, 4 pins
     - 3,600
     - 45.0%
     - 4.84
   * - ``u_ext[m]`` ``rclk``, 4 pins each, m even and odd
     - 1,792, 1,554
     - 22.4%, 19.4%
     - 4.50
   * - ``u_ext[m]`` ``wclk``, 4 pins each, m even and odd
     - 1,800, 1,575
     - 22.5%, 19.7%
     - 4.54
   * - all
     -
     -
     - 13.88

The memories' leakage (1.55 mW) stays, and their data pins (0.08 mW on the
workload) scale with the frames, which gives 15.54 mW a tile on the kit's
model.

The tile's logic is scaled from the workload by what sets the pace of each
cell in the power split. Of its 8.38 mW, 1.47 mW is drawn in every cycle
(the clock pins of the trees, gates and registers on the ungated ``clk`` and
on ``ring_clk``, the leakage and the spare cells), in idle and busy time
alike. 6.58 mW is drawn only while the tile has a frame (the core behind
``u_core_gate``, the memory wrappers' gated registers and the data toggles of
the other units). It is scaled by the frame rate, one frame in 8,000 cycles
against 6 in 73,888, which is a factor of 1.539 and the ratio of the busy
times (92% against 59.8%). The last 0.34 mW follows the beats on the input
spine, which every tile sees (the input skid and the channel write data). It
is scaled by the spine's beats, 0.9 a cycle against the workload's 41 frames
of 900 beats in 73,888 cycles, a factor of 1.802. The logic then draws
1.47 + 6.58 x 1.539 + 0.34 x 1.802 = 12.20 mW a tile.

.. list-table::
   :header-rows: 1

   * - part, every tile busy at the sustained rate
     - tile
     - block
   * - logic (standard cells), spares included
     - 12.20 mW
     - 101.97 mW (8 x 12.20 in the tiles, 4.37 in the top)
   * - memories, the kit's typical model
     - 15.54 mW
     - 124.36 mW
   * - memories, the specification's estimate
     - 28.00 mW
     - 224.00 mW
   * - sign-off total, logic and both memory figures
     - 55.75 mW
     - 450.33 mW

At this rate the block draws about 326 mW on the specification's estimate
(0.47 A on ``VDD``, estimate), and sixteen blocks 5.21 W (7.4 A, estimate).
On the kit's memory model it draws 226 mW. The top's own cells are taken at
their workload figure. The spine carries 1.8 times the workload's beats at
this rate, so the top's registers and combinational cells (2.84 mW on the
workload) can add at most about 2.3 mW.

Reset flags (release 3.3)
-------------------------

Release 3.3 takes ``out_last`` and ``ring_out_first`` low together with
their valid when ``rst_n`` or ``ring_rst_n`` is asserted, also between two
clock edges (interface specification, Decoded output stream and Register
ring). A framer that takes ``out_last`` as a frame strobe may do so at
any instant, and needs no qualifying of its own. The tiles are those of
releases 1.2, 2.0, 3.1 and 3.2, views included. Each top was laid out anew
in its release's outline with the same pins, tile places and held M7
tracks, so the chip's floorplan and netlist do not change, but the tops'
views must be taken anew: ``make eco1-handoff-check``, ``make
grade-handoff-check``, ``make eco2-handoff`` and ``make sdfec8lp-handoff``
write them, and the checks passed on them. The clock of each new top, from
the flat clock check with the tiles' own parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - four-pattern, revision 1
     - 1.1 GHz grade
     - eight-pattern, revision 2
     - low-power
   * - insertion, SS and FF
     - 600 ps
     - 489 and 330 ps
     - 517 and 345 ps
     - 505 and 337 ps
     - 527 and 350 ps
   * - skew across the block, SS and FF
     - 100 ps
     - 42 and 35 ps
     - 75 and 53 ps
     - 35 and 27 ps
     - 73 and 50 ps
   * - skew within a tile, SS
     - 80 ps
     - 39 ps
     - 47 ps
     - 34 ps
     - 53 ps
   * - registers of the stream ports (171), SS
     - 500 ps, within 60 ps
     - 471 to 484 ps
     - 464 to 481 ps
     - 474 to 499 ps
     - 462 to 478 ps
   * - the same, FF
     - 280 ps, within 60 ps
     - 304 to 318 ps
     - 309 to 320 ps
     - 312 to 333 ps
     - 306 to 316 ps

The block's power and the stream ports' budgets are unchanged.

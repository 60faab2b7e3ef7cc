Integration notes
=================

Pitanga-SDFEC is delivered as one routed block, ``sdfec``, with its eight
hardened tiles inside, and the chip places sixteen copies of it in the DSP.
These notes give what placing and joining the block needs beyond the port
tables of the interface specification. Figures are from the release 1.0
run (``runs/release_1_0.rst``) unless a line says otherwise.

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
     - 506 ps
     - 326 ps
   * - skew across the block
     - 100 ps
     - 56 ps
     - 37 ps
   * - registers of the stream ports (171)
     - 500 ps at SS and 280 ps at FF, each within 60 ps
     - 485 to 497 ps
     - 310 to 316 ps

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
     - 40 ns (40 cycles of ``clk``, 4 of ``ring_clk``)
     - ``in_ready`` by the 9th rising edge of ``clk`` after release
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``
     - ``ring_in_ready`` by the 5th rising edge of ``ring_clk``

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
under them, and M7 straps between the reserved tracks drop onto the tiles'
M6 straps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power at TT, 0.7 V, in the workload
     - 740 mW, of which about 670 mW in the 96 memories
   * - current the chip must supply
     - 1.06 A on ``VDD``
   * - static drop inside a tile, from the tile's M6 pins
     - 0.51% (limit 1.0%)
   * - static drop at the top, from the block's M9 pins
     - 1.30% (limit 2.0%)
   * - budget for the chip's grid down to the block's pins
     - 3% of the supply in all, less the block's own

The memories have typical views only, so the power and the drop rest on
the kit's typical memory models and are estimates.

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
layout step is run again, and the whole hand-off takes about half a minute.
``HANDOFF_TILE_PNR``, ``HANDOFF_TOP_PNR`` and ``HANDOFF_DIR`` name other
layout and output folders.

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
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - the constraints of each mode, written out flat

The figures in this section are from the release 1.0 layouts.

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

In release 1.0 the top's 0.16 um M7 supply straps stand 32 nm from the
open tracks beside them, while the M7 spacing table asks 72 nm beside a
wire wider than 33 nm. A chip wire on 1,107 of the 1,483 open tracks would
break that rule, and only 376 tracks can carry one cleanly. The abstract
shows the straps at their real width, so a router that keeps the table
leaves those tracks alone. The top after release 1.0 has straps of the
least width, which keep every open track usable.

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
func constraints cut.

The memories have a typical view only, derated by 10% in the constraints.
At SS and FF the minimum period and the latest insertion, which ends at a
memory's clock pin, rest on that view and are estimates.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

ASAP7 has one extraction rule set (``rcx_patterns.rules``), so the three
SPEF files of a level hold the same extraction. The slow and fast corners
are timed on nominal wires, not on maximum and minimum RC.

The SDC files are written from a session that read the project's
constraints with the tree built and the drivers set, as sign-off reads
them, and with SS, TT and FF loaded. The port budgets therefore count from
the one register nearest the mean clock arrival at all three corners.
Sign-off loads one corner a session and can take another register near
the mean, which moves a port's budget by the few picoseconds between the
two. At SS the standalone files give the same worst setup and hold slacks
as the project's constraints, in both modes and at both levels. The
writer names the slow corner's library in each driving cell, so the name
is dropped and the cell stands by itself, for every corner.

Model check
~~~~~~~~~~~

``make handoff-check`` compares each level's views with its routed layout,
and ``make handoff-check-fail`` shows it failing on the tile's SS view with
one setup arc made 50 ps faster, and on its abstract with one pin moved
1 um along its edge. A missing view, a port with no arc, a line that the
check cannot read, or a missing timing run fails the check as well. The
check takes about ten minutes, most of them in the top's flat timing.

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
  flat timing is taken as each arc is written (table above). The TT view
  must lie between the FF and SS views.
* The standalone SDC of each mode is timed at SS beside the project's
  constraints.

.. list-table:: Tolerance
   :header-rows: 1

   * - item
     - limit
   * - setup, hold, clock to output, minimum period
     - 5 ps where the view is optimistic, 20 ps where it is pessimistic
   * - clock insertion
     - 5 ps either way
   * - worst slacks, standalone SDC against the project's
     - 5 ps
   * - pins and obstructions
     - exact

The view minus flat timing came to the figures below, in ps, with the
safe side positive (a larger setup or hold constraint, a later latest
output, an earlier earliest output), on the release 1.0 layouts.

.. list-table::
   :header-rows: 1

   * - level, corner
     - setup
     - hold
     - clock to output
     - insertion (estimate)
     - minimum period (estimate)
   * - tile, SS
     - -0.1 to +8.6
     - -0.1 to +12.7
     - -7.4 to +7.5
     - 0.0
     - 0.0 to +1.0
   * - tile, FF
     - 0.0 to +4.1
     - 0.0 to +6.6
     - -3.2 to +3.3
     - 0.0
     - 0.0 to +0.2
   * - top, SS
     - -2.1 to +0.3
     - -0.1 to +2.7
     - -33.6 to +34.2
     - 0.0 to +2.2
     - -2.1 to 0.0
   * - top, FF
     - -0.9 to +0.1
     - -0.1 to +1.2
     - -20.5 to +20.7
     - 0.0 to +1.2
     - -0.8 to +0.1

Both levels fail the check, and the views are handed over with these
misses listed. The tile's two misses are the latest outputs of
``scan_out[1]`` at SS, 6.0 and 7.4 ps early, on a port that func mode
cuts. The top has 117 arc misses, every one a clock-to-output that the view
gives earlier than flat timing, and its stand-alone func SDC reads the worst
setup slack 6.4 ps lower than the project's constraints (57.3 against
63.7 ps at SS), because the two sessions take different registers as the
mean clock arrival. The arc shortfall follows the wire from a port's last
buffer to its pin (a correlation of -0.91 over the top's outputs), so the
view leaves out part of the output net. The tile's output buffers stand at
their pins, while several of the top's drive long wires to the west edge.
Until the top's output buffers stand at their pins, the integrator should
take the latest outputs of the top later, and the earliest ones earlier,
by the shortfall below.

.. list-table:: Clock to output of the top, view against flat timing
   :header-rows: 1

   * - ports
     - SS
     - FF
   * - ``in_ready``
     - 16 ps
     - 8 ps
   * - ``out_data[*]``
     - 5 ps
     - within 5 ps
   * - ``ring_in_ready``
     - 26 ps
     - 11 ps
   * - ``ring_out_data[*]``, ``ring_out_first``, ``ring_out_valid``
     - 34 ps
     - 21 ps
   * - ``scan_out[*]``
     - 33 ps
     - 17 ps


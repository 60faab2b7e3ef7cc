Project checks
==============

Pitanga-SDFEC is signed off level by level, and the sign-off run does not
measure everything that the specification asks of the block. The checks
below cover the rest: X after reset, the SLVT share, the floorplan figures,
the manufacturing rules, the clock tree against its budget, the scan chains
and timing across the two levels. Each runs from the project root through a
make target of ``tools/checks.mk``, reads what synthesis and the layout
flow have written under ``build/``, and writes its own results under
``build/checks/``.

A check that cannot read its input fails. A missing file, a line that a
reader does not know, a net without parasitics or a layout with nothing to
judge ends the run with an error, never with a pass.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - measures
     - limit
   * - ``four-state``
     - ``tb/four_state_tb.sv``
     - ``in_ready``, ``out_valid``, ``out_last``, ``ring_in_ready``,
       ``ring_out_valid`` and ``ring_out_first`` of the top's RTL, run from
       X in four states
     - never X or Z once reset has acted
   * - ``slvt``
     - ``scripts/check_slvt.py``
     - SLVT standard cells over all standard cells, by count, in each level
       and in the whole block
     - 35% in each figure
   * - ``utilization``
     - ``scripts/check_utilization.py``
     - tile utilization, and the channels between tiles, die aspect and
       tile orientations at the top
     - 50 to 56% on the routed tile, channels of at most 12 um and an
       aspect of 1.1 to 1.3
   * - ``rules``
     - ``scripts/check_rules.py``
     - cell padding, reserved M7 tracks and clock trunk layers, with a
       report for each level under ``build/checks/rules/``
     - the manufacturing rules of the specification
   * - ``clock``, ``clock-flat``
     - ``scripts/check_clock.tcl``
     - insertion delay and skew of ``clk`` at SS and FF in func, and the
       clock arrival at the stream port registers
     - insertion 600 ps at SS, skew 80 ps in a tile and 100 ps across the
       block, boundary latency 500 ps at SS and 280 ps at FF, each within
       60 ps
   * - ``scan-shift``, ``scan-shift-top``
     - ``tb/scan_shift_tb.sv``
     - length, inversion and contents of every scan chain of the stitched
       tile netlist, and of the top's nine chains through the eight tiles
     - the chain maps that the layout flow writes
   * - ``flat-timing``
     - ``scripts/check_flat_timing.tcl``
     - setup and hold of the whole block read flat, in both modes at SS
       and FF, beside the tile's own figures
     - no negative slack

``checks-fail-once`` runs every check on a bad input and passes only if
each one fails, and fails for the reason expected. The layout readers are
``scripts/check_lefdef.py`` (Python) and ``scripts/check_load.tcl``
(openroad and sta).

Four-state run
--------------

The testbench holds both resets low from time zero for 60 cycles of ``clk``
and six of ``ring_clk``, releases them, idles for 200 cycles with
``in_data`` and ``ring_in_data`` left at X, reads the ``ID`` register of
node 8 over the ring and idles again. The reply must carry status 1 and the
tile ID. The six control outputs are sampled on every falling edge of their
clock from 60 ns to the end of the run. The first four errors of each kind
are printed and the rest counted.

Measures
--------

SLVT share
   Standard cells are the kit's cells less fill, decap and tap cells. A
   cell is SLVT when its name ends in ``_SL``. The whole-block figure counts
   the top's cells and each tile copy found in the top's netlist. Either a
   netlist or a DEF can be read.

Utilization
   Standard-cell area, taps included and fill and decap (LEF class
   ``CORE SPACER``) excluded, over the area of the rows' bounding box less
   the macros' area. A DEF with no routed signal wire is reported only,
   because clock and hold buffers still have to come. The density of the
   band above the memory columns, of the two streets between them and of
   each street's top 10 um is reported beside it, with cells counted by
   their centre, and has no limit.

Outline
   ``u_tile0`` to ``u_tile3`` must be placed at R0 (DEF ``N``) and
   ``u_tile4`` to ``u_tile7`` at MX (DEF ``FS``). The channel between
   neighbours in a row runs from 0 to 12 um, so the order west to east is
   checked too. The spine between the rows is reported without a limit.
   The aspect is the die's width over its height.

Padding
   Every placed instance of a core master with five or more pins whose use
   is not power or ground must have no other standard cell within one site
   (0.054 um) to its left or right in its row. Fill and decap may abut it,
   and taps count as cells.

Reserved M7 tracks
   The tracks are those of the DEF's ``TRACKS X ... LAYER M7``, or else
   the technology LEF's pitch and offset from the die's edge, and the first
   one has index 0. Each track of index 0 mod 4 is taken as a wire of the
   layer's width (32 nm). Any M7 shape of routing, special routing, pins,
   fill or vias that overlaps one fails. Routing blockages are allowed.
   A layout with no M7 shape at all fails, since nothing was judged. In a
   tile, which routes to M6, the part only confirms that there is no M7
   shape.

Clock trunks
   The clock nets are traced from ``clk`` and ``ring_clk`` through every
   cell that is not a flip-flop, a memory or a tile. A trunk net is a clock
   net none of whose sinks is a flip-flop or a memory, so the root net and
   every net down to the last buffer above the leaf clusters, including
   the nets into the tiles' clock pins at the top. The wire length of the
   trunks is reported by layer. A trunk wire segment off M5-M6 in a tile,
   or off M6-M7 at the top, longer than 1 um fails. Shorter ones reach the
   pins. A layout whose trunks have no routed wire fails.

Clock insertion and skew
   The sinks are the rising-edge register and memory clock pins on
   ``clk``. The arrival at each is the late arrival of the rising edge,
   with propagated clocks and the SDC's derates, from one session a corner.
   Skew is the latest arrival less the earliest, within each tile and
   across the block, whether or not the two registers share a path. It is
   therefore larger than the skew that the tree builder reports between
   launching and capturing registers. A layout where more than half the sinks are driven by
   no buffer or inverter has no tree and fails. At the top the registers
   that capture ``in_valid``, ``in_data``, ``in_last`` and ``out_ready``
   and that launch ``out_valid``, ``out_data``, ``out_last`` and
   ``in_ready`` must each lie within 60 ps of the boundary latency. A
   tile's DEF is read in openroad, with its SPEF or with wires estimated
   from placement. ``clock-flat`` reads the whole block as for flat timing.

Scan shift
   The bench drives ``scan_en`` and ``test_mode`` high, both clocks from
   one 100 MHz source, and every other input to a known value. It shifts
   zeros for as many cycles as the netlist has scan flip-flops, plus 16,
   which fixes each chain's steady output and so its inversion, then ones
   until each output turns, which gives its length, then a random pattern
   of the longest length plus 64 bits, each bit checked as it leaves. The
   lengths and inversions must equal the chain map. At the top the bench
   runs the top's netlist with the tile's, and the expected map is the
   top's map with each core chain extended by tile chain 0 and the ring
   chain by eight tile chains 1 (``scripts/check_scan_map.py``). The kit's
   cell models are RVT only, so run-time copies named for LVT and SLVT are
   made under ``build/checks/cells``.

Flat timing
   sta reads both levels' netlists and links the top, reads the top's SPEF
   and the tile's SPEF once for each copy (``read_spef -path``), and reads
   the top's SDC of the mode. The top's SDC names only the top's pins, so
   the tile's own exceptions on internal pins (``set_max_delay``,
   ``set_false_path`` and the like on ``get_pins``) are applied again in
   each copy. The worst setup and hold slack over every timing endpoint
   (register and memory inputs, clock gate enables and outputs) are
   reported for each tile copy and for the top's own endpoints. Beside them
   stand the level's own figures: the tile alone from the same netlist and
   SPEF, and the top alone with the tile's timing view of the corner
   (``sdfec_tile_ss.lib`` or ``sdfec_tile_ff.lib``). A driver with loads
   that the SPEF files left without parasitics fails the run. The timer
   passes no clock through a clock gate whose test enable is held at 1,
   which left 79,352 of 108,289 endpoints untimed in shift mode, so shift
   mode leaves ``test_mode`` free (the gates pass the clock either way) and
   holds only ``scan_en``. The worst path from each scan input is reported
   too, since each runs across the die into its tile.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - failure
   * - four-state
     - a copy of the RTL with the reset of the ring host's returned-byte
       valid removed
     - ``ring_out_valid`` X after the ring reset's release
   * - slvt
     - the tile netlist with every RVT cell renamed SLVT, and the tile
       netlist with a line that is no statement
     - a share over 35%, and an unknown statement
   * - utilization
     - hand-made tops with a 14 um channel, a north tile at R0 and an
       aspect of 1.04, and a routed tile at 62%
     - each outside its limit
   * - rules
     - hand-made tops with a cell abutting a scan flip-flop, a clock wire on
       a reserved M7 track, 20 um of clock trunk on M3, no routed clock wire,
       and a line that is no DEF
     - each part fails on its own fault
   * - clock
     - the placed tile, before its tree
     - no clock tree
   * - scan-shift, scan-shift-top
     - the stitched tile netlist, and the top's, with the first flip-flop's
       scan input tied low
     - the chain never passes a one
   * - check-floorplan (chains)
     - the placed top of the first outline, whose chains ran through the
       top's flip-flops before each tile
     - 204 flip-flops ahead of a tile on each core chain
   * - flat-timing
     - the tile's SPEF with 200 nets left out
     - drivers with loads and no parasitics

The hand-made layouts are written by ``scripts/check_fixtures.py`` under
``build/checks/fixtures``. The top has eight tile outlines from a small LEF,
a clock root, two branch buffers and one leaf cluster in the spine, a power
strap on M7 and a scan flip-flop with fill beside it. Each copy breaks one
rule, and the unbroken top passes every check.

Inputs
------

By default each check takes the last stage that the layout flow has
written under ``build/pnr/<level>/`` (the numbered DEF, netlist and SPEF
files), the tile's abstract ``sdfec_tile.lef`` and the chain map
``reports/scan_chains.txt``. Synthesis netlists stand in for the SLVT share
until the layout has written its own. Each input can be named on the make
command line.

.. list-table::
   :header-rows: 1

   * - variable
     - input
   * - ``CHECKS_TILE_DEF``, ``CHECKS_TOP_DEF``
     - layouts for utilization, rules and clock
   * - ``CHECKS_TILE_LEF``
     - the tile's abstract, for the top's DEF
   * - ``CHECKS_TILE_NETLIST``, ``CHECKS_TOP_NETLIST``
     - netlists for the SLVT share and flat timing
   * - ``CHECKS_TILE_SPEF``, ``CHECKS_TOP_SPEF``
     - parasitics for clock and flat timing
   * - ``CHECKS_TILE_VIEWS``
     - the folder of the tile's timing views, for the top alone
   * - ``CHECKS_SCAN_NETLIST``, ``CHECKS_SCAN_MAP``
     - the stitched tile netlist and its chain map
   * - ``CHECKS_TOP_SCAN_NETLIST``, ``CHECKS_TOP_SCAN_MAP``
     - the stitched top netlist and its chain map
   * - ``CHECKS_TILE_PLACED_DEF``, ``CHECKS_TOP_PLACED_DEF``
     - placed layouts, for the clock check's bad input and for
       ``flat-timing-placed``
   * - ``CHECK_GRADE``
     - a speed grade's constraints suffix, such as ``_1100``: clock and flat
       timing then read ``constraints/LEVEL_1100.MODE.sdc``, and the tile's
       exceptions and crossing bound come from the tile's file of that grade

``flat-timing-placed`` runs flat timing before routing, on the placed
netlists with wires estimated from placement. Its figures show only that
the flow runs end to end, because neither level has a clock tree then.

Slot check
----------

``scripts/check_slot.py`` checks that a speed grade's layout fits another
grade's slot. It compares two routed DEF files of one level item by item:
the die area, every port's layer, shape and place, the track grids, the
hardened tiles' places and orientations, the M7 obstructions of the held
tracks, and, where given, the two LEF abstracts' size and pin shapes. An
item that differs fails with its first differences; a file that can't be
read, or lacks a section that an item needs, stops the check with exit
status 2. ``make grade-slot`` runs it on the 1.1 GHz grade against
release 1.1 at both levels, and ``make grade-slot-fail`` shows it failing
on the grade tile's DEF with one pin moved by 48 nm and on its abstract
with one pin moved along its edge.

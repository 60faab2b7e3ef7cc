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
   * - ``flags-bench``, ``flags-bench-fail``
     - ``tb/sdfec_flags_tb.sv``
     - ``out_last`` against ``out_valid`` while ``rst_n`` falls between two
       edges of ``clk`` on a held last word, and ``ring_out_first`` against
       ``ring_out_valid`` while ``ring_rst_n`` falls on a returned header,
       on the top RTL of the four-pattern block (at 1.0 and 0.909 ns), the
       eight-pattern derivative and the low-power derivative; each fault of
       ``tests/faults/`` (a flag left ungated) on each of them
     - each flag low at every instant at which its valid is low; each fault
       fails with its own message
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
       and FF, beside the tile's own figures, and the worst path from each
       scan input
     - no negative slack, and a timed path from every scan input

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

Scan input paths
   Every scan input must start a timed hold path and a timed setup path,
   or the run fails. A block whose func constraints cut the setup of these
   paths (the eight-pattern derivative) names that mode in
   ``CHECKS_SCAN_SETUP_CUT``, and its setup is then reported as cut beside
   the hold slack. The timer drops a false path whole, so a cut setup path
   cannot be told from a missing one by itself. It is accepted as cut only
   where the same port's hold path is timed, which shows that the path is
   there. A setup path that is timed in a mode named as cut fails, because
   the constraints then differ from what the check was told.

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
   * - flat-timing (scan inputs)
     - the tile in shift mode with the scan inputs' setup named as cut, and
       the tile's func constraints with ``cut_scan_inputs`` set where the
       setup is named as timed
     - a timed setup that should be cut, and no setup path

The hand-made layouts are written by ``scripts/check_fixtures.py`` under
``build/checks/fixtures``. The top has eight tile outlines from a small LEF,
a clock root, two branch buffers and one leaf cluster in the spine, a power
strap on M7 and a scan flip-flop with fill beside it. Each copy breaks one
rule, and the unbroken top passes every check. The tile has 140 rows of
buffers beside one memory, whose column the density report needs, at 53%
in the good copy and 62% in the bad one.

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
   * - ``CHECK_TILE_CELL``, ``CHECK_TOP_CELL``
     - the cells of the tile and the top, ``sdfec_tile`` and ``sdfec`` by
       default, which name the layout folders, the abstract, the timing
       views, the constraints of each level and the reports
   * - ``CHECKS_SYNTH``
     - the synthesis folder whose netlists stand in before layout,
       ``build/synth`` by default
   * - ``CHECKS_SOURCES``
     - a copy of ``rtl/`` and ``tb/`` for the four-state run and its bad
       input, such as the patched sources of register revision 1
   * - ``CHECKS_SCAN_SETUP_CUT``
     - the modes whose constraints cut the setup of the scan inputs' paths

``flat-timing-placed`` runs flat timing before routing, on the placed
netlists with wires estimated from placement. Its figures show only that
the flow runs end to end, because neither level has a clock tree then.

The scripts take the two cell names from the environment
(``CHECK_TILE_CELL`` and ``CHECK_TOP_CELL``), which ``tools/checks.mk``
passes to each of them. The tile's exceptions for flat timing are read
from the tile's mode file (``constraints/CELL.MODE.sdc``) and from every
file that it sources. The floorplan check (``scripts/check_floorplan.tcl``)
takes the level as ``sdfec_tile`` or ``sdfec``, the layout flow's folder
of that level, and the cell names as above. A DEF whose design is not the
level's cell fails it.

Eight-pattern derivative
------------------------

``make sdfec8-checks`` runs the checks, ``clock-flat`` and the floorplan
checks on the routed layouts of the derivative, the cells ``sdfec8_tile``
and ``sdfec8``. It reads the layouts under ``build/sdfec8/pnr/``, the
sources that ``make sdfec8-sources`` writes and the constraints
``constraints/sdfec8_tile.MODE.sdc`` and ``constraints/sdfec8.MODE.sdc``,
and writes its results under ``build/sdfec8/checks/``. Its func
constraints cut the setup of the scan inputs' paths, so flat timing
reports their hold in func mode and their setup as cut, and times both in
shift mode. ``sdfec8-floorplan`` checks both levels routed and must fail
on the routed tile with its first memory turned, as the 1.1 GHz grade's
does. The slot check is the grade's alone.

Spare cells
-----------

The derivative's layouts carry spare cells for fixes in metal alone. The
layout flow adds them after the first global placement, before the chains
are stitched, when its settings hold ``SPARES=1``. A cluster holds two
``INVx2``, two ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, one ``AOI21x1``,
one ``OAI21x1``, one ``AO22x1`` and two ``SDFHx1``, with a ``TIELOx1`` that
ties every input. The gates and ties are dont_touch. The flip-flops are
not, since the clock tree must reach them, and they join the scan chains
like every other register.

The floorplan sizes the clusters on the synthesized cells and counts their
area in the outline. Its count is the synthesized count times
``SPARE_GROWTH`` times ``SPARE_FRACTION``, divided by the 13 spares of a
cluster and rounded up. The growth allows for the tree, repair and hold
buffers that are added after the spares, so that the share holds in the
routed layout. The first routed tile held 34,925 logic cells for 30,869
synthesized (1.13), and the first routed top about 8,300 for 4,840 (1.71).
The settings are rounded up from these to leave room for the buffers to
vary between runs.

.. list-table::
   :header-rows: 1

   * - level
     - ``SPARE_GROWTH``
     - clusters
     - spares
     - share of the first routed layout's logic cells
   * - tile
     - 1.15
     - 28 (ring 1, band 10, west street 9, east street 8)
     - 364
     - 1.04%
   * - top
     - 1.75
     - 7 (ring 1, spine's west end 1, spine 5)
     - 91
     - 1.10%

One cluster of each level is placed at the centre of the ring node
(``u_ring_node``), and its flip-flops are clocked by ``ring_clk``. Stitching
assigns flip-flops to chains by their clock, so these two go onto the ring
chain (chain 1 in the tile, chain 8 at the top). The other clusters are
clocked by ``clk`` and are shared by area over the tile's two streets and
band, and over the top's spine, at least one to a region. The reset roots
and the top ring node are held at the spine's west end by an INCLUSIVE
region, which the legalizer keeps every other cell out of, and the
distributor's input stage is placed just east of it. That part of the
spine is therefore a region of its own, and the clusters placed in it, the
ring cluster among them, are added to the region's group. Every cluster is
fixed where it is put.

``scripts/check_spares.py`` reads a routed DEF and the level's synthesized
netlist, and finds the spares by their names,
``spare_<region>_<cluster>_<kind>_<n>``. It takes each spare's kind from
its master and its region from its centre: in the tile the west and east
streets between the three memory columns and the band above the highest
memory, at the top the spine between the two rows of tiles. A spare
anywhere else is counted under ``other``. It prints the count by kind and
region, and fails where:

- the spares are fewer than 1% of the layout's own logic cells (taps, fill,
  decap and the spares themselves aside). The share of the synthesized
  cells is printed beside it,
- a kind or a region has no spare,
- a logic cell in a region is farther than the reach from every spare
  flip-flop (25 um in the tile, where the clusters stand about 13 um apart
  along the streets, and 50 um at the top, where they stand about 70 um
  apart along the spine),
- an input of a spare gate, or the data input of a spare flip-flop, is on
  no net driven by a tie cell,
- a spare flip-flop's clock does not lead back to ``clk`` or ``ring_clk``
  through buffers, inverters and clock gates, or one of these clocks has
  no spare flip-flop,
- a spare flip-flop's scan input is not driven by a scan flip-flop's
  ``QN``, a scan input port or a tile's scan output, through at most the
  buffers, lockup latches and inverter pairs of repair,
- a spare flip-flop's scan enable does not lead back to the ``scan_en``
  port through the same cells.

The clock item reports how many spare flip-flops are on each clock.

``make spares-tile`` and ``make spares-top`` check the routed layouts under
``build/sdfec8/pnr/`` against the netlists under ``build/sdfec8/synth/``,
and ``SPARES_TILE_DEF``, ``SPARES_TOP_DEF``, ``SPARES_TILE_LEF``,
``SPARES_TILE_NETLIST`` and ``SPARES_TOP_NETLIST`` name other inputs.
``make spares-fail`` must see the check fail on copies of the routed tile,
each for its own reason:

.. list-table::
   :header-rows: 1

   * - copy
     - item
   * - without the second NAND2 and NOR2 of every cluster
     - fraction
   * - without its AO22 spares
     - kinds
   * - without the spares of its band and the ring cluster in it
     - regions
   * - with one cluster left in its west street
     - reach
   * - without the ties of the first cluster of each region
     - ties
   * - without the ring cluster's flip-flops
     - clock
   * - with a spare flip-flop's clock pin off its net
     - clock
   * - with a spare flip-flop's scan input off its net
     - scan
   * - with a spare flip-flop's scan enable off its net
     - enable
   * - with a spare flip-flop's scan input moved onto a logic gate's output
     - scan

The copies are written under ``build/sdfec8/spares/``.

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

Scan inputs in func mode
------------------------

The derivative's func constraints cut the setup of the paths from the scan
inputs, which holds only if no register captures a scan input while
``scan_en`` is low. ``make scan-func`` (``tools/scan_func.mk``) checks this
in simulation. It runs the top testbench on the routed netlists of the top
and the tile, whose chains are stitched, with a new random value on every
scan input at each edge of both clocks and with ``scan_en`` and
``test_mode`` low, and every run must still match the model's expected
output. ``make scan-func-sdfec8`` runs it on the derivative and ``make
scan-func-1100`` on release 2.0. ``make scan-func-fail`` must see the
workload fail on a copy of either level's netlist in which one output
flip-flop takes its scan enable from ``scan_in[0]``. The runs, their times
and their variables are described in Top-level testbench, section "Routed
netlists with random scan inputs". The check is functional and without
delays, so it says nothing about the timing of the scan inputs, and a
register whose state never reaches an output or a register read in these
runs is not covered.

Hand-off check
--------------

``scripts/check_handoff.py`` compares each level's hand-off views with its
routed layout and with timing of that layout. The views, the tolerances and
the figures of the released layouts are in the integration notes (Hand-off
views). ``make handoff-check`` writes the views where they are missing,
then the figures below under ``HANDOFF_DIR/check/``, and checks the tile and
the top. A view that is missing, a file that the check cannot read and a
timing run that is missing or failed each fail the check.

.. list-table::
   :header-rows: 1

   * - figures
     - script
     - content
   * - ``LEVEL_ss.flat``, ``LEVEL_ff.flat``
     - ``scripts/handoff_flat.tcl`` (sta)
     - flat timing of the level in func mode, taken as the views write each
       arc, the top with its tiles flat
   * - ``LEVEL.MODE.CORNER.slacks``
     - ``scripts/handoff_sdc.tcl`` (openroad)
     - worst setup and hold slack over the level, and over the paths from
       its inputs and to its outputs, with the project's constraints and
       with the stand-alone SDC of that mode and corner

Flat timing loads the level as the project's other checks do
(``scripts/check_load.tcl``, Inputs). The stand-alone SDC is written
(``flow/standalone_sdc.tcl``) and timed on the level loaded by
``scripts/handoff_load.tcl``: the kit's libraries of one corner, SS, TT or
FF, the routed DEF with its SPEF and, at the top, the tile's abstract and
view of that corner. A driver with loads and no parasitics stops the run.

The make variables below name the layouts, cells and constraints, so that
a speed grade or a derivative block is checked by the same rules.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - names
   * - ``HANDOFF_TILE_CELL``, ``HANDOFF_TOP_CELL``
     - ``sdfec_tile``, ``sdfec``
     - the levels' cells, which name the views and their folders
   * - ``HANDOFF_TILE_PNR``, ``HANDOFF_TOP_PNR``
     - ``build/pnr/CELL``
     - the routed layouts
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - the views and the check's figures
   * - ``HANDOFF_GRADE``
     - none
     - a speed grade's constraints suffix, such as ``_1100``
   * - ``HANDOFF_TILE_SDC_NAME``, ``HANDOFF_TOP_SDC_NAME``
     - the cell and the grade's suffix
     - the constraints, ``constraints/NAME.MODE.sdc``

The eight-pattern derivative's views are written and checked with::

   make handoff-check HANDOFF_TILE_CELL=sdfec8_tile HANDOFF_TOP_CELL=sdfec8 \
       HANDOFF_TILE_PNR=build/sdfec8/pnr/sdfec8_tile \
       HANDOFF_TOP_PNR=build/sdfec8/pnr/sdfec8 HANDOFF_DIR=build/sdfec8/handoff

``make handoff-check-fail`` runs the check on five bad inputs under
``HANDOFF_DIR/check/fault/`` and passes only if each fails for its own
reason.

.. list-table::
   :header-rows: 1

   * - bad input
     - failure
   * - the tile's SS view with its first setup arc 50 ps smaller
     - ``DIFF setup``
   * - the tile's abstract with its first signal pin moved 1 um along its
       edge
     - ``DIFF pin``
   * - the top's func SDC of SS timed at FF in place of the FF file
     - ``DIFF sdc func at ff: worst setup``
   * - the tile's shift SDC of TT with every ``-max`` port delay 50 ps
       larger (``scripts/handoff_fault.py budget``)
     - ``DIFF sdc shift at tt: worst output setup``
   * - the top's func SDC of FF with one more input delay, counted from a
       register inside ``u_tile0``
     - ``DIFF sdc`` for the reference pin and for the pin inside a macro

Low-power derivative
--------------------

``make sdfec8lp-checks`` runs the checks, ``clock-flat`` and the floorplan
checks on the routed layouts of the low-power derivative, the cells
``sdfec8lp_tile`` and ``sdfec8lp``, under ``build/sdfec8lp/``. Each memory
clock pin hangs on a clock gate of its own, so the clock check takes every
memory clock pin on ``clk`` among its sinks by name, write clocks included,
and fails on one that no clock reaches (``CHECK_MEMORY_CLOCK_PINS=1``). The
nets into the memory gates are clock trunks for the rules check.

``make sdfec8lp-gate-enables`` times the routed tile at SS and requires
every one of the 34 instantiated clock gates (the 20 memory gates, the 12
output-register gates, the counters' and the core's) to meet its enable's
setup at the gate's own clock pin, with a timed path to each.

The model check of the low-power views also runs flat timing at TT
(``HANDOFF_FLAT_CORNERS``) and compares every TT arc with it, as at SS and
FF. A TT arc outside the span from FF to SS is then a note where flat
timing at TT agrees with it, and a difference where no flat figure exists.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - failure
   * - clock (memory clock pins)
     - the routed tile with the write clock pin of ``u_ext[0]`` off its net
     - ``memory clock pins have no clock arrival``
   * - gate enables
     - the tile's func constraints at a period of 800 ps
     - ``misses its setup at the gate``
   * - handoff (TT)
     - the tile's TT view with its first setup arc 50 ps smaller
     - ``DIFF setup tt``
   * - four-state (gates)
     - a copy of the low-power RTL whose channel ``read_done`` has no reset
     - ``enable unknown at a clock edge after reset``
   * - bank map schedule
     - copies of the low-power RTL that read both memories of an extrinsic
       bank, and that read an extrinsic memory in half-iteration 1
     - the address map, half-iteration 1 and per-frame count messages,
       while the bench's outputs still pass

Release notes
=============

Pitanga-SDFEC has eight tagged releases. Releases 1.0 and 1.1 are the
1.0 GHz block of eight tiles and a top, release 1.2 carries the revised tile
of register revision 1, release 2.0 is the 1.1 GHz grade in the same slot,
release 3.0 is the eight-pattern derivative, release 3.1 carries its tile
at register revision 2, release 3.2 is the low-power implementation of
revision 2, and release 3.3 mends two output flags of the top in releases
1.2, 2.0, 3.1 and 3.2.

Reset flags in every build (release 3.3)
----------------------------------------

Release 3.3 is releases 1.2, 2.0, 3.1 and 3.2 with ``out_last`` and
``ring_out_first`` low whenever their valid is low, as the interface
specification states (Decoded output stream, Register ring). Before it, a
core reset asserted between two edges of ``clk`` took ``out_valid`` low at
once while ``out_last`` stayed high until the next edge, and a ring reset
did the same to ``ring_out_first``. The collector's ``out_last`` now
follows the gated ``out_valid``, and the ring host gates ``ring_out_first``
with the ring reset. The change is in the top's RTL alone, which every
build shares. The tiles, the revised tiles of releases 1.2 and 3.1
included, are built again with the DEF and GDS files of their releases,
and each top was laid out anew from synthesis by its released rules. The
1.1 GHz grade's top repairs setup once more at global route, where its
slew repair had left the scan input into ``u_tile3`` 122.2 ps short. The
run record Reset flags holds the runs, the figures before and after and the
checks.

The README's table of targets is release 3.3's. From release 3.3 on,
``make signoff-layouts``, ``make eco1``, ``make
grade``, ``make sdfec8``, ``make eco2`` and ``make sdfec8lp`` build the
mended tops. The tops of the earlier releases rebuild from their tags, and
their tiles from either.

**Release 3.3 is signed off** at the eight levels of releases 1.2, 2.0,
3.1 and 3.2. It is tag ``v3.3``. Each top's figures were recorded first
(``signoff run --record`` on the checks that give them), since the new
layouts moved some by more than 2%. The release runs, one after another,
gave::

   SIGNOFF PASS sdfec_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sdfec_eco1: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS sdfec_tile_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdfec_1100: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sdfec8_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sdfec8_eco2: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS sdfec8lp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdfec8lp: 31 passed; not applicable: frozen, antenna, rebuilt

Each top's run includes the two reset-flag faults, which the bench caught.
A clean clone of d75f823 rebuilt all 24 DEF and GDS files of the eight
levels and of releases 1.1 and 3.0 byte for byte. The levels of releases 1.1 and 3.0, which
make now builds with the mended top on their own tiles, gave SIGNOFF PASS
as well (``sdfec_tile`` 29 and ``sdfec`` 31 passed, ``sdfec8_tile`` 29 and
``sdfec8`` 31 passed). The project
checks of the four new tops passed with their must-fail runs, and CI
passed on a clean clone of 21b89ed (run record Reset flags). Their hand-off
checks' must-fail runs, the power split and second draws of the rule
deck's windows were not run for release 3.3.

The low-power derivative (release 3.2)
--------------------------------------

Release 3.2 is tile register revision 2 of the eight-pattern derivative
built anew from synthesis to GDS as the cells ``sdfec8lp_tile`` and
``sdfec8lp``, in release 3.0's slot. Each memory clock pin has a clock gate
of its own on the enable that the memory samples, each memory wrapper's
output registers load only in the cycle after a read, and the counters sit
behind a gate of their own (Pitanga-SDFEC specification, The low-power
derivative). Every port and register read is revision 2's, cycle for cycle,
and revision 2's locked bench judges it. ``make sdfec8lp`` builds it under
``build/sdfec8lp`` from the patches in ``lowpower/``. The run record of the
low-power derivative holds the power split of release 3.1's tile that chose
the levers, each lever's gain, the layout runs, the equivalence with
revision 2 and the checks. Releases 1.1 to 3.1 stay as released and rebuild
byte for byte.

**The low-power derivative is signed off** at both levels, at its power
goals. It is tag ``v3.2``. From a clean checkout of 1e8feae with an empty
``build/``, ``make sdfec8lp`` built both levels with the same DEF and GDS
files as the recorded sign-off runs, and ``make eco2``, ``make
signoff-layouts``, ``make eco1`` and ``make grade`` then rebuilt releases
3.0, 3.1, 1.1, 1.2 and 2.0 with the DEF and GDS files of their records
(run record of the low-power derivative, section Release 3.2). The release
runs of both levels on that checkout, at the records commit 092de85, gave::

   SIGNOFF PASS sdfec8lp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdfec8lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make sdfec8lp-checks`` (every project check with the flat clock check,
the memory clock pins among its sinks, and the floorplan check on both
routed layouts), the spare and size checks, the equivalence of both levels
with the scan inputs free and of the low-power RTL with revision 2's outside
the memory wrappers and at the top, ``make sdfec8lp-handoff-check``, ``make
scan-func-sdfec8lp`` and ``make sdfec8lp-verify`` passed on the same
checkout, and every must-fail run failed as it should. ``make
sdfec8lp-equivalence-rtl``, the whole tile against revision 2, ends not
equivalent, as listed below. The gate enable check, added after the
records commit, passed on the same layouts, and a clean clone of d4039a2,
whose clock step was only restructured, built both levels with the same DEF
and GDS files. Sign-off's rule deck read 286 of the top's 1,428 windows
and 36 of the tile's 160, and as many again in runs of their own with
``--seed 2``, which passed as well; the windows that neither draw took were
not checked.

Targets and results of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against release 3.1, the tile draws 47.02 mW at TT over the workload (93.32
mW), of which 8.38 mW is logic (9.91 mW), and the block 380.55 mW (750.82
mW), the memories counted twice as sign-off counts them. Figures are from
the sign-off runs of the low-power levels with ``--record`` (at ae79890 and
1a87b54), the rest from ``make sdfec8lp-checks``, ``make sdfec8lp-spares``,
``make sdfec8lp-verify`` and ``make sdfec8lp-handoff-check`` on the same
layouts, which are those of the release runs byte for byte. Release 3.3
keeps the tile and lays out the top anew.

.. csv-table::
   :header: "target", "specified", "measured", "source"
   :widths: 22, 24, 36, 18

   "power at TT over the workload run", "at most 55 mW a tile, 9.0 mW of it
   logic; at most 450 mW the block", "47.02 mW a tile, 8.38 mW logic; 380.55
   mW the block (release 3.1: 93.32, 9.91 and 750.82 mW)", "sign-off power
   and goals"
   "memory clock gates", "each memory clock pin clocked in its accesses
   alone, every memory enable as the address map gives it", "20 gates on
   their ports' enables, 12 on the output registers, one on the counters;
   every enable and address against the address map in each cycle and each
   memory's enabled cycles a frame, on 13 bench runs in both
   simulators", "``make sdfec8lp-verify``"
   "core clock at SS, 0.63 V, 100 C, 5% OCV", "1.0 GHz", "setup slack +113.9
   ps tile, +129.7 ps top on the tile's views, +111.2 ps flat", "sign-off
   slack; flat timing"
   "hold at FF", "met", "+9.1 ps tile, +17.9 ps top, +9.1 ps flat", "sign-off
   slack; flat timing"
   "crossings and asynchronous resets", "bounded by 1.0 ns", "bounded by 1.0 ns
   and met; the scan inputs' setup is cut in ``func`` with its reason, their
   hold timed", "sign-off sdc, exceptions, crossings, slack"
   "shift and ``ring_clk``", "100 MHz", "setup +185.8 ps and hold +9.1 ps flat
   in shift", "flat timing"
   "insertion delay, skew, boundary latency", "600 ps; 100 ps block, 80 ps
   tile; 500 ps SS and 280 ps FF, each within 60 ps", "534 ps SS, 355 ps FF;
   skew 72 ps block, 53 ps tile (SS), memory clock pins included; 464 to 485
   ps SS, 303 to 320 ps FF", "flat clock check"
   "sustained input, frame time", "3,600 a kcycle (29 Gb/s coded at 1.0 GHz),
   at most 8,000 cycles", "3,914 a kcycle (31.3 Gb/s), 7,524 cycles", "bench
   ``workload``"
   "last read to last extrinsic write; Berlekamp-Massey", "at most 50 cycles;
   two cycles an iteration", "45 cycles, fixed by the RTL's latency
   constants; two cycles (pattern decoder unchanged)", "specification, Frame
   schedule"
   "slot", "release 3.0's outlines, pins, macro places and M7 tracks", "tile
   14,895 um2, top 139,526 um2, as release 3.0; the floorplan check passes on
   both routed layouts; no macro moved", "sign-off goals; floorplan and
   utilization checks"
   "cells, tile and top", "about 22,000 and 11,000", "31,003 and 4,845
   synthesized (30,999 and 4,843 without buffers and ties, 1.41 and 0.44
   times the estimates)", "sign-off size; ``make sdfec8lp-size``"
   "tile utilization, routed", "53%", "54.5%", "utilization check"
   "spare cells", "about 1% of each level's cells", "364 in the tile (1.01% of
   its logic cells) and 91 at the top (1.21%), every kind in every region,
   flops on the chains and the tree", "``make sdfec8lp-spares``"
   "SLVT share", "at most 35% of cells", "1.9% tile, 2.7% top, 1.9% all
   levels", "SLVT check"
   "static IR drop", "1.0% tile, 2.0% top", "0.84% tile, 0.63% top", "sign-off
   ir"
   "manufacturing rules, floorplan", "trunks on their layers, padding, free M7
   tracks", "0 breaches at both levels, 275 trunk nets in the tile (the nets
   into the memory gates included) and 62 at the top; scan enable at most 24
   loads a buffer", "rules and floorplan checks"
   "scan", "every register on a chain that shifts", "tile and top chains shift
   in simulation of the routed netlists; the functional workload passes with
   random scan inputs", "scan shift; ``make scan-func-sdfec8lp``"
   "DRC, LVS, router violations", "none", "none at either level", "sign-off
   drc, lvs, routing"
   "equivalence", "the routed levels equal to their RTL", "both equivalent with
   the scan inputs free; the low-power RTL equal to revision 2's outside the
   memory wrappers and at the top (the whole tile is not provable, see
   Open)", "``make sdfec8lp-equivalence-tile sdfec8lp-equivalence-top
   sdfec8lp-equivalence-rtl-logic sdfec8lp-equivalence-rtl-top``"
   "hand-off views against the layout", "within the tolerance of the
   integration notes", "pass at both levels, SDC of both modes at SS, TT and FF
   included, the TT views against flat timing at TT", "``make
   sdfec8lp-handoff-check``"

Tile register revision 2 of the derivative (release 3.1)
--------------------------------------------------------

Release 3.1 is the eight-pattern derivative with its tile at register
revision 2: ``STATUS`` bit 1 holds the failure flag of the tile's last
unloaded frame and the tile's ``ID`` reads 0x5DF80201 (the interface
specification, section Tile register revision 2). The change is made in the
metal layers of release 3.0's routed tile: ten spare cells and three
existing cells change nets, and no cell is added, removed, resized or
moved. The top is release 3.0's database assembled with the revised tile.
``make eco2`` builds it under ``build/eco2`` from the patches in ``eco2/``
and the ECO file ``eco2/eco2_tile.eco``, after release 3.0 where that is
missing. The run record of ECO 2 holds the difference, the spares taken,
the routing, the masks and the checks, and the integration notes its
figures for integration. Releases 1.1, 1.2, 2.0 and 3.0 stay as released
and rebuild byte for byte.

**Tile register revision 2 is signed off** at both levels. It is tag
``v3.1``. From a clean checkout of 7fb1e41 with an empty ``build/``, ``make
eco2`` built release 3.0 with the same DEF and GDS files as recorded and
then the revised tile and the assembled top, the same byte for byte as in
the recorded runs, and ``make signoff-layouts``, ``make eco1`` and ``make
grade`` then rebuilt releases 1.1, 1.2 and 2.0 with the same DEF and GDS
files as recorded (run record of ECO 2, section Release 3.1). The release
runs of both levels on that checkout gave::

   SIGNOFF PASS sdfec8_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sdfec8_eco2: 31 passed; not applicable: antenna, rebuilt, faults

``make eco2-checks`` (every project check with the flat clock check, the
floorplan check on both routed layouts and the spare check of both
levels), the equivalence of both levels with the scan inputs free, ``make
eco2-handoff-check``, ``make eco2-scan-func``, the revision-2 benches and
release 3.0's own bench passed on the same checkout, and the must-fail runs
(a wrong ECO file line, spares misconnected, a scan enable on
``scan_in[0]``, release 3.0's tile against the patched RTL, the hand-off
check's own faults on the derivative's layouts, the benches on release
3.0's RTL and routed tile) failed as they should. Sign-off's rule deck read
286 of the top's 1,428 windows and 36 of the tile's 160, and as many again
in runs of their own with ``--seed 2``, which passed as well; the windows
that neither draw took were not checked. The frozen checks
found no cell added, removed, resized or moved, and 20 nets rerouted in the
tile, whose GDS differs from release 3.0's on M2 to M6 and V1 to V5 alone.

Targets and results of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are from the sign-off runs of revision 2 with ``--record`` on the
layouts of ``make eco2`` (``runs/signoff.csv``), the rest from ``make
eco2-checks``, ``make eco2-spares`` and ``make eco2-handoff-check`` on the
same layouts, which are those of the release runs byte for byte.

.. csv-table::
   :header: "target", "specified", "measured", "source"
   :widths: 22, 24, 36, 18

   "core clock at SS, 0.63 V, 100 C, 5% OCV", "1.0 GHz", "setup slack +115.9 ps
   tile, +102.7 ps top on the tile's views, +91.1 ps flat", "sign-off slack;
   flat timing"
   "hold at FF", "met", "+9.9 ps tile, +18.0 ps top, +9.9 ps flat", "sign-off
   slack; flat timing"
   "crossings and asynchronous resets", "bounded by 1.0 ns", "bounded by 1.0 ns
   and met; the scan inputs' setup is cut in ``func`` with its reason, their
   hold timed", "sign-off sdc, exceptions, crossings, slack"
   "shift and ``ring_clk``", "100 MHz", "setup +182.7 ps and hold +9.9 ps flat
   in shift", "flat timing"
   "insertion delay, skew, boundary latency", "600 ps; 100 ps block, 80 ps
   tile; 500 ps SS and 280 ps FF, each within 60 ps", "506 ps SS, 338 ps FF;
   skew 39 ps block, 34 ps tile (SS), every column of tiles clocked alike; 471
   to 495 ps SS, 313 to 328 ps FF", "flat clock check"
   "sustained input, frame time", "3,600 a kcycle (29 Gb/s coded at 1.0 GHz),
   at most 8,000 cycles", "3,914 a kcycle (31.3 Gb/s), 7,524 cycles", "bench
   ``workload`` on revision 2"
   "last read to last extrinsic write; Berlekamp-Massey", "at most 50 cycles;
   two cycles an iteration", "45 cycles, fixed by the RTL's latency constants
   and asserted in the tile; two cycles (pattern decoder
   unchanged)", "specification, Frame schedule"
   "eighth pattern's gain", "a frame that four patterns leave wrong and eight
   correct", "the frame of ``tests/cases/frames_third_*.hex`` is corrected by
   the derivative and left with 9 words wrong by release 1.2's tile, both
   against the model", "bench ``third_position``"
   "cells, tile and top", "about 22,000 and 11,000", "30,827 and 4,838
   synthesized (30,823 and 4,836 without buffers and ties, 1.40 and 0.44 times
   the estimates)", "sign-off size"
   "outline", "about 1.2:1; tile at most 15,300 um2, top at most 143,000
   um2", "tile 14,869 um2, top 139,302 um2 (1.23:1), channels 6.37
   um", "sign-off goals; utilization check"
   "tile utilization, routed", "53%", "54.0%", "utilization check"
   "spare cells", "about 1% of each level's cells", "354 left in the tile
   after ECO 2 took 10 (0.98% of its logic cells) and 91 at the top (1.22%),
   every kind in every region, flops on the chains and the tree", "``make
   eco2-spares``"
   "SLVT share", "at most 35% of cells", "2.4% tile, 3.2% top, 2.4% all
   levels", "SLVT check"
   "static IR drop", "1.0% tile, 2.0% top", "0.61% tile, 1.26% top", "sign-off
   ir"
   "power, TT, workload", "none", "sign-off's total 93.32 mW a tile
   and 750.82 mW the block, in which the memories count twice, as in release
   3.0", "sign-off power"
   "manufacturing rules, floorplan", "trunks on their layers, padding, free M7
   tracks", "0 breaches at both levels; the floorplan check passes on both
   routed layouts, scan enable at most 24 loads a buffer", "rules and floorplan
   checks"
   "scan", "every register on a chain that shifts", "tile and top chains shift
   in simulation of the routed netlists; the functional workload passes with
   random scan inputs", "scan shift; ``make eco2-scan-func``"
   "DRC, LVS, router violations", "none", "none at either level", "sign-off
   drc, lvs, routing"
   "change in metal alone", "no cell added, removed, resized or moved",
   "none; 20 nets rerouted below M5, masks M2 to M6 and V1 to V5; the top's
   layout is release 3.0's", "sign-off frozen and goals; ``make eco2-masks``"
   "hand-off views against the layout", "within the tolerance of the
   integration notes", "pass at both levels, SDC of both modes at SS, TT and FF
   included; clock-to-output within -0.3 to +1.1 ps of flat timing at
   SS", "``make eco2-handoff-check``"

The eight-pattern derivative (release 3.0)
------------------------------------------

Release 3.0 is the eight-pattern derivative: tile register revision 1 (the
sources that ``make eco1-sources`` writes) at ``TEST_PATTERNS`` = 8, the
Chase front end's eight test patterns from the three least reliable symbols
that the requirements plan, as the cells ``sdfec8_tile`` and ``sdfec8``
with its own outline (a tile of 96.444 x 154.170 um, a top of 414.072 x
336.420 um) and spare cells at both levels for fixes in metal alone. Its
``ID`` registers read 0x5DF80101 (tile) and 0x5DF80000 (top). ``make
sdfec8`` builds it under ``build/sdfec8`` with the released layout scripts,
which take the derivative's cell names, constraints
(``constraints/sdfec8*.sdc``) and settings (``flow/sdfec8.mk``) by their
variables. The specification, section The eight-pattern derivative, derives
its outline and spares, the run record of the eight-pattern derivative holds
its runs and the integration notes its figures for integration. Releases
1.1, 1.2 and 2.0 stay as released and rebuild byte for byte.

**The eight-pattern derivative is signed off** at both levels. It is tag
``v3.0``. From a clean checkout of 39e4a21 with an empty ``build/``,
``make sdfec8`` built the derivative with the same DEF and GDS files as the
recorded runs' layouts, and ``make signoff-layouts``, ``make eco1`` and
``make grade`` then rebuilt releases 1.1, 1.2 and 2.0 with the same DEF and
GDS files, tile and top, as builds of the tags ``v1.1``, ``v1.2`` and
``v2.0`` in checkouts of their own (run record of the eight-pattern
derivative, section Release 3.0). The
release runs of both levels on that checkout gave::

   SIGNOFF PASS sdfec8_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdfec8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make sdfec8-checks`` (every project check with the flat clock check, and
the floorplan check on both routed layouts), ``make spares``, ``make
sdfec8-size``, ``make sdfec8-equivalence-tile sdfec8-equivalence-top``,
``make scan-func-sdfec8`` and ``make sdfec8-handoff-check`` passed on the
same layouts, and the must-fail runs of the first five (a turned memory,
missing or misconnected spares, the 16-pattern tile, a scan enable on
``scan_in[0]`` in the netlists) failed as they should. The hand-off check's
own must-fail cases ran on the release 1.1 layouts (integration notes,
Model check), not on the derivative's.
Sign-off's rule deck reads a draw of windows, not the whole die: 286 of
the top's 1,428 and 36 of the tile's 160 in the release runs, and as many
again in runs of their own with ``--seed 2``, which passed as well; the
windows that neither draw took were not checked.

.. image:: ../runs/sdfec8_top.png
   :width: 320
   :alt: routed top of the eight-pattern derivative with its eight tiles

Targets and results of the eight-pattern derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are from the derivative's sign-off runs with ``--record`` on the
layouts of ``make sdfec8`` (``runs/signoff.csv``, commits db24c0a and
39e4a21), the rest from ``make sdfec8-checks``, ``make spares`` and
``make sdfec8-handoff-check`` on the same layouts. The layouts of the
release runs above are the same files byte for byte.

.. list-table::
   :header-rows: 1

   * - target
     - specified
     - measured
     - source
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 1.0 GHz
     - setup slack +119.5 ps tile, +102.7 ps top on the tile's views,
       +91.1 ps flat
     - sign-off slack; flat timing
   * - hold at FF
     - met
     - +9.9 ps tile, +18.0 ps top, +9.9 ps flat
     - sign-off slack; flat timing
   * - crossings and asynchronous resets
     - bounded by 1.0 ns
     - bounded by 1.0 ns and met; the scan inputs' setup is cut in ``func``
       with its reason, their hold timed
     - sign-off sdc, exceptions, crossings, slack
   * - shift and ``ring_clk``
     - 100 MHz
     - setup +235.3 ps and hold +9.9 ps flat in shift
     - flat timing
   * - insertion delay, skew, boundary latency
     - 600 ps; 100 ps block, 80 ps tile; 500 ps SS and 280 ps FF, each
       within 60 ps
     - 506 ps SS, 338 ps FF; skew 39 ps block, 34 ps tile (SS), every
       column of tiles clocked alike; 471 to 495 ps SS, 313 to 328 ps FF
     - flat clock check
   * - sustained input, frame time
     - 3,600 a kcycle (29 Gb/s coded at 1.0 GHz), at most 8,000 cycles
     - 3,914 a kcycle (31.3 Gb/s), 7,524 cycles
     - bench ``workload`` on the derivative
   * - last read to last extrinsic write; Berlekamp-Massey
     - at most 50 cycles; two cycles an iteration
     - 45 cycles, fixed by the RTL's latency constants and asserted in the
       tile; two cycles (pattern decoder unchanged)
     - specification, Frame schedule
   * - eighth pattern's gain
     - a frame that four patterns leave wrong and eight correct
     - the frame of ``tests/cases/frames_third_*.hex`` is corrected by the
       derivative and left with 9 words wrong by release 1.2's tile, both
       against the model
     - bench ``third_position``
   * - cells, tile and top
     - about 22,000 and 11,000
     - 30,869 and 4,838 synthesized (30,865 and 4,836 without buffers
       and ties, 1.40 and 0.44 times the estimates)
     - sign-off size; ``make sdfec8-size``
   * - outline
     - about 1.2:1; tile at most 15,300 um2, top at most 143,000 um2
     - tile 14,869 um2, top 139,302 um2 (1.23:1), channels 6.37 um
     - sign-off goals; utilization check
   * - tile utilization, routed
     - 53%
     - 54.0%
     - utilization check
   * - spare cells
     - about 1% of each level's cells
     - 364 in the tile (1.01% of its routed logic cells) and 91 at the top
       (1.22%), every kind in every region, flops on the chains and the tree
     - ``make spares``
   * - SLVT share
     - at most 35% of cells
     - 2.4% tile, 3.2% top, 2.4% all levels
     - SLVT check
   * - static IR drop
     - 1.0% tile, 2.0% top
     - 0.61% tile, 1.26% top
     - sign-off ir
   * - power, TT, workload
     - none
     - logic 9.91 mW a tile and 4.25 mW in the top; sign-off's total
       93.32 mW a tile and 750.82 mW the block, in which the memories
       count twice (integration notes, The eight-pattern derivative)
     - sign-off power, instance report
   * - manufacturing rules, floorplan
     - trunks on their layers, padding, free M7 tracks
     - 0 breaches at both levels; the floorplan check passes on both
       routed layouts, scan enable at most 24 loads a buffer
     - rules and floorplan checks
   * - scan
     - every register on a chain that shifts
     - tile and top chains shift in simulation of the routed netlists;
       the functional workload passes with random scan inputs
     - scan shift; ``make scan-func-sdfec8``
   * - DRC, LVS, router violations
     - none
     - none at either level
     - sign-off drc, lvs, routing
   * - hand-off views against the layout
     - within the tolerance of the integration notes
     - pass at both levels, SDC of both modes at SS, TT and FF included;
       clock-to-output within -0.3 to +1.1 ps of flat timing at SS
     - ``make sdfec8-handoff-check``

The 1.1 GHz grade (release 2.0)
-------------------------------

Release 2.0 is the block's 1.1 GHz grade: tile register revision 1 (the
sources that ``make eco1-sources`` writes, ``TEST_PATTERNS`` = 4)
synthesized and laid out anew at a 0.909 ns core period, at both levels,
in the 1.0 GHz grade's slot: the tile's and the top's outlines, pins and
the top's held M7 tracks are those of release 1.1, so either grade drops
into the same place. ``make grade`` builds it under ``build/g1100`` with
the released layout scripts, the grade's constraints
(``constraints/*_1100.*.sdc``) and its settings (``flow/grade_1100.mk``);
the specification, section The 1.1 GHz grade, derives them from the
1.0 GHz layouts timed at 0.909 ns, and the run record of the 1.1 GHz grade
holds the retime and every run. The RTL is revision 1 unchanged. Releases
1.1 and 1.2 stay as released and rebuild byte for byte.

**The 1.1 GHz grade is signed off** at both levels. It is tag ``v2.0``.
From a clean checkout of 9248dd5 with an empty ``build/``, ``make
signoff-layouts`` rebuilt release 1.1 with the same DEF and GDS files as
the tag ``v1.1`` build, and ``make grade`` then built the grade with the
same netlists, DEF, GDS and views as the layouts of its recorded runs.
The checkout was brought to aefdb29 for ``make grade-checks``, to ad610cb
for ``make grade-handoff-check`` and to bf3b47a for the release runs
(commits that touch no layout step: records, checks and CI), which gave::

   SIGNOFF PASS sdfec_tile_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdfec_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make grade-checks`` (every project check, the routed floorplan checks and
the slot check) and ``make grade-handoff-check`` passed on the same
layouts, and ``make eco1`` rebuilt release 1.2 with the same netlist, DEF and GDS
files and the same assembled top as the release 1.2 build.

.. image:: ../runs/grade_1100_top.png
   :width: 320
   :alt: routed top of the 1.1 GHz grade with its eight tiles

Targets and results of the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are from the grade's sign-off runs with ``--record`` on the
layouts of ``make grade`` (``runs/signoff.csv``, commits 64ab32b and
bf3b47a), the rest from ``make grade-checks`` and ``make
grade-handoff-check`` on the same layouts. The layouts of the release runs
above are the same files byte for byte.

.. list-table::
   :header-rows: 1

   * - target
     - specified
     - measured
     - source
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 1.1 GHz (0.909 ns)
     - setup slack +63.6 ps tile, +18.5 ps top on the tile's views, +26.6 ps
       flat (the scan inputs' func paths into the east tiles)
     - sign-off slack; flat timing
   * - hold at FF
     - met
     - +7.9 ps tile, +18.6 ps top, +7.9 ps flat
     - sign-off slack; flat timing
   * - crossings and asynchronous resets
     - bounded by 0.909 ns
     - bounded by 909 ps and met
     - sign-off sdc, slack
   * - shift and ``ring_clk``
     - 100 MHz
     - setup +85.9 ps and hold +7.9 ps flat in shift
     - flat timing
   * - insertion delay, skew, boundary latency
     - 600 ps; 100 ps block, 80 ps tile; 500 ps SS and 280 ps FF, each
       within 60 ps
     - 516 ps SS, 344 ps FF; skew 75 ps block, 47 ps tile (SS); 469 to
       480 ps SS, 307 to 321 ps FF
     - flat clock check
   * - sustained input, frame time
     - 3,600 a kcycle (31.7 Gb/s at 1.1 GHz), at most 8,000 cycles
     - 3,914 a kcycle, 7,524 cycles
     - bench ``workload`` on revision 1
   * - last read to last extrinsic write
     - at most 50 cycles
     - 45 cycles (RTL of revision 1, unchanged)
     - specification, Frame schedule
   * - cells, tile and top
     - about 22,000 and 11,000
     - 22,307 and 4,864 synthesized; 25,207 placed in the tile
     - sign-off size, placement
   * - slot
     - outlines, pins, pin layers, held M7 tracks and the top's abstract
       as in the 1.0 GHz grade
     - equal at both levels (132 tile and 149 top pins, 8 tile places,
       1,483 M7 obstructions, both abstracts)
     - slot check against release 1.1
   * - tile utilization, routed
     - reported against 53%
     - 53.4%
     - utilization check
   * - SLVT share
     - at most 35% of cells
     - 2.3% tile, 6.0% top, 2.4% all levels
     - SLVT check
   * - static IR drop
     - 1.0% tile, 2.0% top
     - 0.56% tile, 1.48% top
     - sign-off ir
   * - power, TT, workload, at 0.909 ns
     - none
     - logic 9.07 mW a tile and 4.59 mW in the top; sign-off's total
       100.62 mW a tile and 809.54 mW the block, in which the memories
       count twice (integration notes, section The 1.1 GHz grade)
     - sign-off power, instance report
   * - manufacturing rules, floorplan
     - trunks on their layers, padding, free M7 tracks
     - 0 breaches at both levels; the floorplan check passes on both
       routed layouts, scan enable at most 24 loads a buffer
     - rules and floorplan checks
   * - DRC, LVS, router violations
     - none
     - none at either level
     - sign-off drc, lvs, routing
   * - hand-off views against the layout
     - within the tolerance of the integration notes
     - pass at both levels, SDC at SS and at FF included; clock-to-output
       within -0.3 to +1.1 ps of flat timing at SS
     - grade hand-off check

Release 1.2
-----------

Release 1.2 is the revised tile of register revision 1 (the interface
specification, section Tile register revision 1) and the top assembled
with it. ``CW_FAILS``, ``FRAME_FAILS`` and ``CORRECTIONS`` hold at all ones
instead of wrapping, and the tile's ``ID`` reads 0x5DFC0101. The change is
a functional ECO on the routed database of the release 1.1 tile: the RTL
and testbench changes stand as patches in ``eco/``, the released files stay
as they are, and ``make eco1`` builds release 1.1 where it is missing and
then the revised tile and the top (run record of ECO 1). 236 cells were added
and 169 removed, no other cell moved or changed size, and 573 nets were
rerouted on M2 to M4. The top's database is the released one.

**Release 1.2 is signed off** at both levels. It is tag ``v1.2``. From a clean
checkout of adbe740 with an empty ``build/``, ``make eco1`` rebuilt
release 1.1 with the same DEF and GDS files as the tag ``v1.1`` build and
then the revised tile and the top. The release runs on that checkout,
brought to 908248e for the tile and to 7324847 for the top (commits that
touch no layout step), gave::

   SIGNOFF PASS sdfec_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sdfec_eco1: 31 passed; not applicable: antenna, rebuilt, faults

``make eco1-checks`` (every project check, the floorplan's and the flat
clock check) and ``make eco1-handoff-check`` passed on the revised
layouts. ``make signoff`` on a clean checkout of 9da676e, whose files that
it reads are those of this release, rebuilt release 1.1 and gave SIGNOFF
PASS at both levels with every project check passing (2 h 3 min).
The run record of ECO 1 holds the change and its runs.

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are from the release runs above, whose figures equal the ones
recorded in ``runs/signoff.csv`` (commits adbe740 and 7324847), the rest
from ``make eco1-checks`` on the revised layouts.
Rows that release 1.2 leaves as release 1.1 has them are not repeated.

.. list-table::
   :header-rows: 1

   * - target
     - specified
     - measured
     - source
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 1.0 GHz
     - setup slack +76.9 ps tile (the ring packet's crossing into the
       counters, 1.0 ns bound), +44.5 ps top, +47.5 ps flat
     - sign-off slack; flat timing
   * - hold at FF
     - met
     - +4.5 ps tile, +18.8 ps top, +4.5 ps flat
     - sign-off slack; flat timing
   * - insertion delay, skew, boundary latency
     - as release 1.1
     - 493 ps SS, 333 ps FF; skew 42 ps block, 39 ps tile; 463 to 483 ps
       SS, 302 to 315 ps FF
     - flat clock check
   * - sustained input, frame time
     - 3,600 a kcycle, at most 8,000 cycles
     - 3,914 a kcycle, 7,524 cycles
     - bench ``workload`` on the patched RTL
   * - cells, tile and top
     - about 22,000 and 11,000
     - 22,166 and 4,840 synthesized; 25,279 placed in the tile
     - sign-off size, placement
   * - tile utilization, routed
     - 53%
     - 53.6%
     - utilization check
   * - SLVT share
     - at most 35% of cells
     - 2.4% tile, 3.9% top, 2.5% all levels
     - SLVT check
   * - static IR drop
     - 1.0% tile, 2.0% top
     - 0.51% tile, 1.35% top
     - sign-off ir
   * - power, TT, workload
     - none
     - logic 8.50 mW a tile; memories as release 1.1; sign-off's total
       91.93 mW a tile, in which the memories count twice
     - sign-off power, instance report
   * - manufacturing rules, floorplan
     - trunks on their layers, padding, free M7 tracks
     - 0 breaches at both levels; floorplan check passes on the routed
       revised tile and the top's placement
     - rules and floorplan checks
   * - DRC, LVS, router violations
     - none
     - none at either level
     - sign-off drc, lvs, routing
   * - change confined
     - ports, pins, outline, clock tree and placement kept; clock trunks'
       layers kept; the top unchanged
     - tile: 169 removed cells and 17 rerouted nets that had wires on M5
       or M6 are the only exceptions; top: no change on any layer
     - sign-off frozen, goals
   * - hand-off views against the layout
     - within the tolerance of the integration notes
     - pass at both levels on the revised views, SDC at SS and at FF
       included; clock-to-output within -0.3 to +1.2 ps of flat timing at SS,
       the top's minimum period +3.4 ps (FF) and +3.9 ps (SS) on the safe side
     - ECO hand-off check

Release 1.1
-----------

**Release 1.1 is signed off**, and its hand-off views pass the model
check. It is tag ``v1.1`` (commit 5401a82). From a clean checkout with an
empty ``build/``, ``make signoff SIGNOFF_ARGS=--record`` on commit 83b9fbf
built both levels from the RTL and ended with every project check passing
and::

   SIGNOFF PASS sdfec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sdfec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs (``signoff run signoff/NAME.toml --release``) on the same
layouts, with the flow of 5401a82, which changes no layout step, gave::

   SIGNOFF PASS sdfec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdfec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff-check`` on the same layouts passed at both levels (0
differences beyond tolerance). ``signoff/pending`` is empty.
The run record of release 1.1 holds the run, and ``runs/signoff.csv``
its figures.

Release 1.1 keeps the RTL, outline and constraints of release 1.0 (tag
``v1.0``, commit 60be91c, run record of release 1.0) and changes the layout
where the hand-off needed it: every output's buffer stands beside its pin,
so the timing views match flat timing within 1.2 ps; the top's M7 straps
have the least width, so all 1,483 held M7 tracks can carry a chip wire;
and the stand-alone SDC is written from the layout as sign-off loads it.

.. image:: ../runs/route_top.png
   :width: 320
   :alt: routed top of release 1.1 with its eight tiles

Targets and results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is from the release 1.1 run: sign-off from its reports, the
rest from ``make checks`` and ``make clock-flat`` on its layouts.

.. list-table::
   :header-rows: 1

   * - target
     - specified
     - measured
     - source
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 1.0 GHz
     - setup slack +112.8 ps tile, +44.5 ps top, +47.5 ps flat
     - sign-off slack; ``make flat-timing``
   * - hold at FF
     - met
     - +4.5 ps tile, +18.8 ps top, +4.5 ps flat
     - sign-off slack; ``make flat-timing``
   * - insertion delay from ``clk``
     - at most 600 ps at SS
     - 493 ps at SS, 333 ps at FF, to every register and memory
     - ``make clock-flat``
   * - skew
     - 100 ps block, 80 ps tile
     - 42 ps block, 39 ps tile alone (SS)
     - ``make clock-flat``, ``make clock``
   * - boundary latency at the stream ports
     - 500 ps SS, 280 ps FF, each within 60 ps
     - 463 to 483 ps SS, 302 to 315 ps FF
     - ``make clock-flat``
   * - sustained input
     - 3.6 symbols a cycle (3,600 a kcycle)
     - 3,914 a kcycle
     - bench ``workload``
   * - frame time of a tile
     - at most 8,000 cycles
     - 7,524 cycles
     - bench ``workload``
   * - last read to last extrinsic write
     - at most 50 cycles
     - 45 cycles, asserted in the tile
     - specification, Micro-architecture
   * - cells, tile and top
     - about 22,000 and 11,000
     - 22,092 and 4,840 synthesized, ``TEST_PATTERNS`` = 4
     - sign-off size
   * - tile utilization, routed
     - 53%
     - 53.6%
     - ``make utilization``
   * - outline
     - tile at most 12,500 um2, top at most 120,000 um2, about 1.2:1
     - tile 87.80 x 142.02 um (12,470 um2), top 379.51 x 312.12 um
       (118,453 um2, 1.216:1), channels 6.37 um
     - sign-off goals, ``make utilization``
   * - SLVT share
     - at most 35% of cells
     - 2.4% tile, 3.9% top, 2.5% all levels
     - ``make slvt``
   * - layers
     - tile M1-M6, top M1-M7, M8-M9 power
     - met
     - sign-off routing
   * - static IR drop
     - 1.0% tile, 2.0% top
     - 0.51% tile, 1.35% top
     - sign-off ir
   * - power, TT, workload
     - none
     - logic 8.5 mW a tile and 72.2 mW the block; memories 28 mW a tile
       and 224 mW the block on the specification's estimate (55.4 and
       443.4 mW on the kit's model), so the block draws about 296 mW
       (estimate); sign-off's 91.9 and 739.6 mW count the memories twice
     - sign-off power, instance report (integration notes, Power)
   * - manufacturing rules
     - trunks on their layers, padding, free M7 tracks
     - 0 breaches at both levels; all 1,483 held M7 tracks clear of the
       straps' spacing
     - ``make rules``, ``make check-floorplan``
   * - DRC, LVS, router violations
     - none
     - none at either level
     - sign-off drc, lvs, routing
   * - hand-off views against the layout
     - within the tolerance of the integration notes
     - pass at both levels; clock-to-output within -0.3 to +1.2 ps of flat
       timing at SS
     - ``make handoff-check``

Open items
----------

* Low-power derivative: the whole tile is not proved equal to revision
  2's RTL. The equivalence checker compares black-box pins in every cycle,
  so the 20 gated memory clock pins differ from the plain clock, and with
  those set aside it found no relation between the output registers, which
  now load only after a read, and revision 2's, which load every cycle.
  ``make sdfec8lp-equivalence-rtl`` stays in and ends not equivalent. The
  tile outside the memory wrappers (the counters' gate taken as an enable)
  and the top are proved, each seen to fail on a faulty copy, and the
  locked bench in both simulators with the bank map's schedule checks
  stands in for the memory wrappers.
* Low-power derivative: six mutants survive that only the locked bench
  could catch. ``read_done`` stuck at 1 (at both levels' draws), its reset
  value inverted, and the counters' gate enable stuck at 1 (twice) open a
  gate more often and change power alone. ``u_counters.write`` stuck at 1
  in the ``BETA`` decode acts only when a counted event meets a held
  ``BETA`` address with other write data, which no run makes. Better tests
  (the data gates' enables against the reads, and a ``BETA`` write followed
  by events with other data on the bus) wait until the bench's lock lifts
  after the release. Both levels pass the mutant bars (90% and 93%).
* Low-power derivative: the unload reads the extrinsic memories again in
  every cycle in which the output stage holds a word, as revision 2 does,
  so a tile whose output is held draws its read clocks at full rate (the
  ``frame_flag`` run made 188,700 such reads against 12,544 first reads).
  Holding the fetch while the output register is full would change only
  ``tile_ctrl``. The workload that sign-off measures holds no output.
* Low-power derivative: holding operands outside their cycles was sized at
  0.26 mW a tile at most and not made.
* Low-power derivative: the spare cells are 1.01% of the tile's logic cells,
  just above the 1% bound, and 1.21% at the top.
* Low-power derivative: the top's TT view has one hold arc outside the span
  from its FF to its SS value by 5.2 ps (``scan_in[0]``, falling; 0.2 ps
  over the span check's tolerance), because the arc adds the port's buffers
  to the tile's own arc, which scale differently. The low-power levels'
  model check compares every TT arc with flat timing at TT, which finds
  153.4 ps against the view's 154.8 ps, and keeps that arc as a note.
  Release 3.3's low-power top has no such arc. Its eight-pattern top at
  revision 2 has one (``scan_in[1]``, 5.0 ps below the span), which flat
  timing at TT confirms (151.5 ps against 153.1 ps), and that level's
  check now compares its TT arcs with flat timing at TT too.
* Release 3.3: the reset-flag bench judges each flag 20 ps after every
  change of the flag, its valid or its reset, and after every clock edge.
  That is exact for the RTL and for netlists without delays; a glitch
  shorter than 20 ps in a timed netlist would go unseen.
* The revised tile's sign-off keeps M5 and M6 except for 17 rerouted nets:
  their pins changed, the router laid them anew below M5, and their old
  wires and vias on M5 and M6 are gone. Nothing was added on those layers,
  and the clock trunks are untouched.
* The revised tile's setup margin is +76.9 ps, against +112.8 ps in
  release 1.1, on the ring packet's crossing into the saturating counters
  (1.0 ns bound). The tile's hold margin stays +4.5 ps.
* The floorplan check fails one item on the routed top, which release 1.1
  and 1.2 share: after routing repair a scan-enable buffer drives 43 loads,
  above the check's bound of 40 (24 at most in the placed top). Sign-off's
  electrical check passes. The top's floorplan is checked on its placed
  layout. The repair that merged the nets is after the clock tree; the
  1.1 GHz grade keeps the tree's nets and passes the check routed (24 at
  most), and releases 1.1 and 1.2 stay as released. Release
  3.3's four-pattern top passes the check routed, with 31 loads at most on
  a scan-enable buffer.
* Releases 1.1, 1.2 and 2.0 were handed over with stand-alone SDC files
  written in OpenSTA with the tiles flat, at SS and FF only, whose tile
  shift file takes a memory's clock pin as its reference. The hand-off
  rules now write six files a level (``func`` and ``shift`` at SS, TT and
  FF) from the level's own clock port with the tiles as blocks, and
  ``make handoff-check`` passed on the release 1.1 layouts with them
  (integration notes, Parasitics and constraints); the tags keep the files
  as released.
* The tile's mutant score was 96.7% and the top's 100% at release 1.1; the
  survivors are explained in the document Top-level testbench.
* The release 2.0 review's survivors: a load buffer's ``out_valid`` stuck at
  1 and the ring node's ``armed`` inverted at two places are now killed by
  the bench runs ``busy_tiles`` and ``reset_short`` on the revision 1 RTL,
  shown by seeded faults (``make bench-faults``). ``reset_short`` holds the
  core reset for 20 ns, below the interface specification's 40 ns minimum,
  because only a reset that short reaches the mutated branch; the
  interface specification lists the outcome. ``tile_ctrl``'s ``writing``
  stuck at 0 and a pattern decoder's ``tracking`` stuck at 1 change no
  output from any reachable state (Top-level testbench, section Mutants
  that no run can catch), so no run can kill them. Release 2.0's bench
  stays as released.
* 1.1 GHz grade: its east columns of tiles are clocked one and two buffers
  later than the west ones, so that the scan inputs' func-mode paths
  across the die meet 0.909 ns; the block's skew is 75 ps at SS, within
  its 100 ps but above the 1.0 GHz grade's 42 ps. The tile's hold margin is
  +7.9 ps. The eight-pattern derivative cuts the setup of these paths in
  ``func`` instead and clocks every column alike.
* Eight-pattern derivative: the mutant runs leave two survivors in the tile
  (a pattern decoder's multiplier ``u_mul3`` with every partial product
  inverted, and ``tile_ctrl``'s ``writing`` stuck at 0) and one at the top
  (a pattern decoder's ``tracking`` stuck at 1). None changes an output
  from a reachable state (Top-level testbench, section Mutants that no
  run can catch), so they stay; both levels pass the mutant bars.
* Eight-pattern derivative: the locked limits give sign-off 44,000 cells a
  tile and 22,000 at the top as the planned size, twice the requirements'
  estimates of 22,000 (which already plan eight patterns) and 11,000, so
  sign-off's size check passes up to 66,000 and 33,000 cells and could not
  fail on any tile the project has built. The locked limits are not the
  project's to change, and a pending row must name a check that fails. The
  project's own size check (``make sdfec8-size``) holds the derivative to
  1.5 times the estimates: 30,865 cells a tile (1.40 times) and 4,836 at
  the top (0.44 times).
* Release 1.0's views, which fail the model check (its top's
  clock-to-output up to 34 ps early), are superseded by release 1.1's.

RTL freeze
----------

The RTL is frozen at commit b04604e. Later RTL changes need a reason from a
report, a review or a failing test. Release 3.3 changed the top's collector
and ring host on the failing runs of the reset-flag bench. The outline is frozen as built in
release 1.0 and kept in release 1.1: a tile die of 87.804 x 142.020 um and a top die of
379.512 x 312.120 um, derived in the specification's floorplan section.
The eight-pattern derivative's sources are written from the frozen RTL of
revision 1 by a script that sets the pattern count, the two cell names and
the ``ID`` values, and its outline is its own (the specification, section
The eight-pattern derivative).

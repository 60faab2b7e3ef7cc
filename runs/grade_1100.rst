The 1.1 GHz grade (release 2.0)
===============================

The 1.1 GHz grade is a new implementation of tile register revision 1 (the
sources that ``make eco1-sources`` writes, ``TEST_PATTERNS`` = 4) at a core
period of 0.909 ns, from synthesis to GDS at both levels, in the 1.0 GHz
grade's slot. Its targets and the settings derived here stand in the
specification, section The 1.1 GHz grade. ``make grade`` builds it
(``build/g1100``) with the released layout scripts, which take the grade's
constraints (``constraints/*_1100.*.sdc``) and settings
(``flow/grade_1100.mk``) by their variables. The tools that run each stage
are listed in ``tools/README.rst``.

Retime of the 1.0 GHz layouts at 0.909 ns
-----------------------------------------

Before anything changed, the routed layouts of release 1.2 (a clean clone
of adbe740 after ``make eco1``) were timed with the grade's constraints
in the project's flat timing (``scripts/check_load.tcl`` with
``CHECK_GRADE=_1100``; sign-off's extraction at both levels), at SS and FF
in both modes: the tile alone, the top alone on the tile's views, and the
top with its eight tiles flat. ``scripts/grade_paths.tcl`` wrote every
endpoint under a slack bound, one path an endpoint, and
``scripts/grade_paths.py`` sorted them by class and split the worst path
of each class into its parts (ps): the launch and capture clock latency,
cell delay (clock to output and logic), wire delay, levels of logic, and
the setup time.

Endpoints that miss (slack under 0)::

   level, corner, mode   class       ends   slack  launch capture  cells  wires lvls setup  worst path
   tile  SS func         crossings      2   -14.1       -       -  844.4   21.1    9  57.7  u_ring_node.packet[1][6] -> u_counters.frame_fails[22]
   tile  SS shift        crossings      2   -14.1       -       -  844.4   21.1    9  57.7  (the same)
   top   SS func         ports          4   -49.6     0.0   216.1 1100.8   53.2    6  -9.3  scan_in[7] -> u_tile7/scan_in[0]
   flat  SS func         ports          4   -43.5     0.0   395.5 1222.7   71.3    8  24.4  scan_in[7] -> u_tile7/u_delay.stages[626]/SI
   flat  SS func         crossings     16   -14.1       -       -  844.4   20.9    9  57.7  u_tile4/u_ring_node.packet[1][6] -> u_tile4/u_counters.frame_fails[22]
   flat  SS shift        crossings     16   -14.1       -       -  844.4   20.9    9  57.7  (the same, in every tile)
   flat  FF func, shift  none           0

A crossing is bounded by one period with ``-ignore_clock_latency``, so
neither clock's latency enters it; its cell part holds the launching
register's clock to output. The port paths' cell part holds the 500 ps
input budget. No path missed hold at FF.

The nearest paths of every class (flat at SS in func, under 60 ps; the
tile and the top alone under 300 ps, where memory output, bank rotation,
the ring and the collector first appear)::

   class             ends  slack  launch capture  cells  wires lvls setup  worst path
   spine fan-out       18   18.2   467.4   395.7  744.5   29.1   15  37.5  u_distributor.u_spine_far.out_data[35] -> u_tile3/u_in_skid.out_data[35]
   counters            96   20.0   465.7   402.7  770.9   21.4    7  57.7  u_tile0/u_ring_node.reg_valid -> u_tile0/u_counters.frame_fails[22]
   pattern decoders   456   21.8   478.6   401.1  790.9    2.5   12  43.8  u_tile4/u_decoder[0].locator[23] -> u_tile4/u_decoder[0].omega[14]
   memory input        80   25.8   465.3   428.5  792.4   26.3    9  50.0  u_tile3/u_ctrl.write_lane[0] -> u_tile3/u_ext[0].u_macro/wmask_in[31]
   tile control        24   42.0   474.4   406.2  779.6    5.0   12  23.6  u_tile0/u_ctrl.phase_cycle[12] -> u_tile0/u_ctrl.access_row[0]
   top registers        2   48.5   472.1   408.7  767.1    1.8   23  42.4  u_top_regs.frames_in[1] -> u_top_regs.frames_in[31]
   chase select        16   48.9   473.3   399.2  775.4    1.3   14  34.5  u_tile4/u_select.best_metric[0] -> u_tile4/u_select.gap[16]
   chase front          8   57.7   473.3   395.7  748.7    4.0   10  47.2  u_tile1/u_front.lrp_list[2] -> u_tile1/u_front.tp_syndrome[102]
   bank rotation (tile)   106  116.5   246.9   202.4  699.2    7.1    8  31.0  u_bank_map.read_column -> u_bank_map.route[29]
   ring (tile)              1  184.8   248.8   196.6  621.5    3.7   10  35.8  u_ctrl.access_row[3] -> u_ring_node.result_data[0]
   collector (top)         27  164.1   471.1   399.9  621.8   23.1   13  38.3  u_core_reset.stages[1] -> u_collector.g_leaf[3].u_skid.in_ready
   memory output            -  over 300 ps in the tile alone

So at 0.909 ns the 1.0 GHz layouts miss on two causes alone: the counters'
crossing from the ring packet, which the 1.0 GHz tile had timed with 76.9 ps
to spare at 1.0 ns and no more, and the scan inputs' func-mode paths from
the west pins across the die into the east tiles, which start from a 500 ps
budget. Every other class keeps 18 ps or more with the 1.0 GHz layout, and
nothing in the RTL needs to change. The settings that follow from this are
in the specification, section The 1.1 GHz grade.

Runs
----

Figures are from the stage reports on the layout estimates or the router's
extraction, unless sign-off is named. All runs are at ``PNR_THREADS=8``.

Synthesis at 0.909 ns (commit 52dd6c5): the tile 22,319 cells (20,217 RVT,
1,306 LVT, 784 SLVT, 3.5%), against 22,166 for revision 1 at 1.0 ns; the
top 4,872 cells (2.4% SLVT).

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - placement
     - tree
     - global route
     - routed
     - what it decided
   * - tile a
     - the released settings and constraints of the grade
     - +114.7 / +1.9
     - +67.7 / +10.0
     - +53.1 / +9.0
     - +62.9 / +7.5
     - timing meets with the 1.0 GHz settings; but the pins that the
       floorplan placed for the grade's netlist differed from the 1.0 GHz
       tile's in 130 of 132 places, so the floorplan takes the 1.0 GHz
       grade's pins (``SLOT_PINS_DEF``)
   * - tile b
     - the 1.0 GHz grade's pins
     - +69.9 / +1.8
     - +50.1 / +10.0
     - +55.7 / +10.2
     - +53.9 / +9.0
     - the grade's tile; sign-off's timing: setup +63.6 ps, hold +7.9 ps
   * - top a
     - the grade's tile; the scan-enable tree kept through repair
     - -89.4 / +19.1
     - -98.0 / +10.2
     - -58.2 / +2.1
     - -9.2 / +20.0
     - misses on ``scan_in[3]`` and ``scan_in[7]`` into the east tiles
       (-9.5 ps alone on sign-off's extraction; +4.2 ps flat); the paths
       out of the east tiles had 45.8 ps or more
   * - top b
     - the fourth column's tiles and the third's one buffer later
       (``COLUMN_DELAY=0,0,1,1``)
     - -89.4 / +19.1
     - -85.1 / +10.2
     - -46.2 / -9.2
     - -0.03 / +17.8
     - one buffer gave 11 ps of the 20 that the fourth column needed
   * - top c
     - ``COLUMN_DELAY=0,0,1,2``
     - -89.4 / +19.1
     - -72.8 / +10.2
     - -44.1 / -0.0
     - +27.5 / +20.0
     - the grade's top

Each cell gives setup / hold worst slack in ps. At placement and before the
tree, the top's worst paths are the scan inputs' into the far tiles, which
the tree and routing repair then mend, as in the 1.0 GHz grade; its global
route reads 40 to 70 ps worse than its routed layout, as the 1.0 GHz top's
did (+7.9 ps there against +50.6 ps routed). The router left no violation
at either level. The global router's congestion report holds 19 entries for
the tile (14 for release 1.1's) and 324 for the top (187).

Tile b and top c were each laid out a second time by ``make grade`` in
the project's build folder and gave the same DEF and GDS byte for byte.

The top's scan-enable tree keeps 24 enables a buffer (the floorplan check on
the routed top: largest fanout 24, against 43 on release 1.1's routed top).

The fixes and the paths behind them
-----------------------------------

* Tile: no setting changed. At 0.909 ns the tile's repair worked on the
  counters' crossing from the first placement, and the routed tile met it
  with the rest: sign-off's worst setup path is inside the tile's own
  logic, +63.6 ps.
* Top, attempt a: the worst paths after routing were the scan inputs of the
  east column, ``scan_in[3]`` to ``u_tile3/scan_in[0]`` (-9.2 ps on the
  router's extraction) and ``scan_in[7]`` (-6.4 ps). The path is the 500 ps
  input budget, the port's buffer and six BUFx12f repeaters across about
  300 um (166 ps together), against the tile's clock pin, which the clock
  reached 261 ps before the top's registers' mean arrival, from which the
  budget counts. Repair had nothing
  more to give: the repeaters were all of the largest drive. The tiles'
  registers were clocked at 451 ps and the top's at 488 ps, and the paths
  out of the east tiles (their ready to the distributor, their data to the
  collector) had 45.8 ps or more. So the east columns are clocked later.
* Top, attempt b: one buffer on the third and fourth column gave 11.4 ps,
  and the fourth column still missed by 0.03 ps.
* Top, attempt c: two buffers on the fourth column and one on the third.
  The scan inputs' paths went to +27.5 ps (router) and +22.1 ps (sign-off's
  extraction alone), +26.6 ps flat; the paths out of the east tiles,
  which lose what the scan inputs gain, kept +198 ps or more at SS (their
  ready to the distributor, after repair) and +58 ps of hold at FF into
  the collector.
  Block skew rose from 42 to 75 ps (limit 100), with the stream ports'
  registers unchanged in their window.

The scan-enable tree was kept from attempt a on (the specification's
section on the grade): on the 1.0 GHz top, repair after the clock tree had
merged two of its nets into one of 43 enables.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz layouts (release 1.2) at 0.909 ns
     - 1.1 GHz grade
   * - tile setup, SS (sign-off's extraction)
     - -14.1 ps (crossing into the counters)
     - +63.6 ps
   * - top setup alone, SS, on the tile's views
     - -49.6 ps (scan inputs)
     - +18.5 ps
   * - flat setup, SS, func
     - -43.5 ps
     - +26.6 ps
   * - hold, FF: tile, top, flat
     - +29.9, +44.3, +29.9 ps (flat checks at 0.909 ns)
     - +7.9, +18.6, +7.9 ps
   * - tile cells synthesized, placed
     - 22,166, 25,279
     - 22,307, 25,207
   * - tile cell area (sign-off)
     - 3,771.7 um2
     - 3,755.3 um2
   * - tile utilization, routed
     - 53.6%
     - 53.4%
   * - top cells synthesized, cell area
     - 4,840, 1,222.3 um2
     - 4,864, 1,185.8 um2
   * - insertion SS, block skew
     - 493 ps, 42 ps
     - 516 ps, 75 ps
   * - static IR drop, tile and top
     - 0.51%, 1.35%
     - 0.56%, 1.48%
   * - logic power a tile, TT
     - 8.50 mW at 1.0 GHz
     - 9.07 mW at 1.1 GHz

The 1.0 GHz column's hold figures are its flat checks at 0.909 ns, which
leave hold as at 1.0 ns; its sign-off hold at 1.0 GHz is +4.5 ps in the tile.

Sign-off
--------

On the layouts of ``make grade`` in the project's build folder, at commits
631b153 (layout) and later commits that touch no layout step::

   signoff run signoff/sdfec_tile_1100.toml -j 6 --record    26 min 2 s
   SIGNOFF PASS sdfec_tile_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/sdfec_1100.toml -j 8 --record         73 min 32 s
   SIGNOFF PASS sdfec_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's mutants left 2 survivors in control logic (``tile_ctrl``'s
``writing`` stuck at 0, a stream skid's ``out_valid`` stuck at 1), the
top's 3 (the ring node's ``armed`` inverted twice, a pattern decoder's
``tracking`` stuck at 1); both levels passed the mutant bars. The bench is
locked for this grade, so no test was added for them; they stand in the
README's open list.

``make grade-checks`` passed (29 minutes in the project's build folder):
four-state, SLVT, utilization, rules, clock at SS and FF on the tile and
flat, scan shift through the tile's two chains and the top's nine, flat
timing in both modes at SS and FF, the floorplan check on both routed
layouts with its fault run, and the slot check against release 1.1 with
its two fault runs. ``make grade-handoff-check`` passed (15 minutes).

What failed on the way
----------------------

* Tile a's pins differed from the 1.0 GHz tile's: the floorplan places
  pins by the netlist, so the grade takes them from release 1.1's
  floorplan.
* The grade's floorplan fault run of the revised tile (one inverter of a
  repair pair removed) had nothing to remove: the grade's chains hold no
  inverter pair. The grade's floorplan check is shown failing on its
  routed tile with a memory turned.
* The grade tile's early sign-off on its synthesized netlist failed its
  exceptions check: the scan outputs' false path matches no path before
  the chains are stitched. CI runs it on the placed tile.
* The first hand-off SDC check at the top stopped (``can't read
  "crossing_bound"``): the stand-alone SDC sets no variable, and the
  tile's bounds, applied again in each tile copy, read it. The flat load
  now takes the bound from the tile's own mode file. A second try stopped
  once with no message while the top's sign-off run held the machine, and
  passed when run again.

Release 2.0
-----------

From a clean clone of 9248dd5 with ``build/`` linked to an empty folder:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - time
     - result
   * - ``make signoff-layouts PNR_THREADS=4``
     - 9248dd5
     - 12 min 21 s
     - release 1.1's synthesized netlists, DEF and GDS of both levels equal
       the tag ``v1.1`` build's byte for byte
   * - ``make grade PNR_THREADS=8``
     - 9248dd5
     - 8 min 43 s
     - the grade's netlists, DEF, GDS and the tile's SS view equal the
       layouts of the recorded runs byte for byte
   * - ``make grade-checks``
     - aefdb29
     - 33 min 31 s
     - pass
   * - ``make grade-handoff-check``
     - aefdb29
     - 25 min 25 s
     - stopped on the crossing bound that a stand-alone SDC does not set
   * - ``make grade-handoff-check``
     - ad610cb
     - 28 min 50 s
     - pass
   * - ``signoff run signoff/sdfec_tile_1100.toml --release -j 8``
     - bf3b47a
     - 22 min 54 s
     - SIGNOFF PASS sdfec_tile_1100: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults
   * - ``signoff run signoff/sdfec_1100.toml --release -j 8``
     - bf3b47a
     - 63 min 15 s
     - SIGNOFF PASS sdfec_1100: 30 passed; not applicable: frozen,
       antenna, rebuilt, faults
   * - ``make eco1 PNR_THREADS=4``
     - bf3b47a
     - 6 min 10 s
     - release 1.2's synthesized tile, DEF and GDS of the revised tile, the
       top's GDS and its assembled database equal the release 1.2 build's

The files that the layouts read are the same at all four commits: from
9248dd5 to bf3b47a the commits change the records, the path report, the
flat load's crossing bound for a stand-alone SDC, the grade's check rules
and CI.

An excerpt of the top's release run (check, items and the time into the
run)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 104 s
   PASS  electrical   13 of 13 items passed, 105 s
   PASS  slack        42 of 42 items passed, 106 s
   PASS  corners      11 of 11 items passed, 112 s
   PASS  crossings    7 of 7 items passed, 162 s
   PASS  rtl          6 of 6 items passed, 218 s
   PASS  grid         7 of 7 items passed, 265 s
   PASS  macros       7 of 7 items passed, 302 s
   PASS  clocks       16 of 16 items passed, 311 s
   PASS  constrained  19 of 19 items passed, 312 s
   PASS  exceptions   3 of 3 items passed, 312 s
   PASS  sdc          23 of 23 items passed, 312 s
   PASS  power        4 of 4 items passed, 330 s
   PASS  bench        14 of 14 items passed, 458 s
   PASS  coverage     3 of 3 items passed, 485 s
   PASS  lvs          7 of 7 items passed, 517 s
   PASS  ir           2 of 2 items passed, 708 s
   PASS  gatesim      20 of 20 items passed, 1117 s
   PASS  routing      6 of 6 items passed, 3512 s
   PASS  drc          3 of 3 items passed, 3769 s
   PASS  mutants      2 of 2 items passed, 3790 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: setup_slack_ns=0.018489 hold_slack_ns=0.018556 power_mw=809.54 synth_cells=4864
   SIGNOFF PASS sdfec_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

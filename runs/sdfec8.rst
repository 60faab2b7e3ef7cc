The eight-pattern derivative (release 3.0)
==========================================

The eight-pattern derivative is tile register revision 1 at
``TEST_PATTERNS`` = 8, as the cells ``sdfec8_tile`` and ``sdfec8``, laid
out at 1.0 GHz with its own outline and spare cells at both levels. Its
targets, outline and plan stand in the specification, section The
eight-pattern derivative. ``make sdfec8`` builds it (``build/sdfec8``) with
the released layout scripts, which take the derivative's cell names,
constraints (``constraints/sdfec8*.sdc``) and settings (``flow/sdfec8.mk``)
by their variables. The tools that run each stage are listed in
``tools/README.rst``.

Synthesis at eight patterns
---------------------------

Both tiles are synthesized with the same script and libraries at 1.0 ns.
The four-pattern tile is release 1.1's (register revision 0, whose
datapath revision 1 keeps), whose outline the released floorplan derived.

.. list-table::
   :header-rows: 1

   * - tile
     - cells
     - registers
     - cell area (um2)
     - scan swap (um2)
     - worst estimate (ps)
   * - four patterns (release 1.1, ``build/synth``)
     - 22,104
     - 5,670
     - 3,031
     - 413
     - -1.1% of the period
   * - eight patterns (``build/sdfec8/synth``)
     - 30,881
     - 6,632
     - 4,054
     - 483
     - -1.2% of the period

The eight patterns add four pattern decoders to each of the row and column
units, a third least reliable position in the Chase front end and four more
candidates in the selector: 40% more cells and 34% more cell area. The
estimate's latest path is the output port ``out_valid`` against its 500 ps
budget. The selector's comparison of eight candidates (``u_select.gap``)
placed with +126 ps, so no RTL change was needed. The top synthesizes to
4,846 cells on the routed tile's view. Without buffers and ties the tile
has 30,865 cells, 1.40 times the requirements' estimate of 22,000
(``make sdfec8-size``).

Outline
-------

The floorplan script derives the outline from the scan netlist as for the
released tile. Its report (``reports/floorplan_sizes.txt``) for the signed
layout::

   cell_area_um2        4053.969
   scan_area_um2         482.963
   spare_area_um2         50.622
   placed_area_um2      5046.309
   memory_area_um2      5056.128
   core_target_um2     14577.465
   west_street_um         22.572
   east_street_um         22.518
   band_um                30.510
   die_width_um           96.444
   die_height_um         154.170

The tile die is 14,869 um2, under the locked ceiling of 15,300, and the
top's floorplan gives 414.07 x 336.42 um (139,302 um2, 1.23:1, ceiling
143,000) with channels of 6.37 um and the released spine of 27 um.

Runs
----

Run a: no spare cells
   Both levels laid out with the derivative's constraints and the released
   settings. The tile placed with +123.9 ps and finished with +119.7 ps
   setup and +8.3 ps hold (4.7 ps at FF on sign-off's extraction). The top
   finished with +68.5 ps and +20.1 ps. The scan inputs' setup cut in
   ``func`` left the top's worst path on the spine's far distributor stage
   (+17.7 ps at global route), and no column of tiles needed a later
   clock. A partial sign-off of the tile (``--only`` the timing groups)
   passed ``sdc``, ``exceptions``, ``constrained``, ``clocks`` and ``slack``
   with the cut.

Run b: first spare cells
   24 clusters of 13 spares in the tile and 4 at the top, sized on the
   synthesized count. The tile's ECO stage stopped with two spacing faults
   between clock nets on M5 and M6, which three reroutes of the three nets
   did not clear::

      violation type: Metal Spacing
        srcs: net:clknet_2_2__f__07401_ net:clknet_leaf_17_clk
        bbox = (37.7560, 70.6240) - (38.3480, 70.6560) on Layer M6

   The nets carry the clock trunks' rule of twice the spacing. The fix: a
   net that keeps a fault after the three rounds is routed again at the
   least width with its neighbours in the fault, as a trunk detour already
   was (``route_until_clean``). The released layouts never reach that step.
   The tile then finished with +118.3 ps and +8.0 ps, but only 2.7 ps of
   hold at FF on sign-off's extraction, under the 4 to 6 ps by which hold
   in a tile reads worse in flat timing. A design review of the plan found
   that the spares came to 0.89% of the routed tile's logic cells and 0.63%
   of the top's, that the top's west end had no spare within 90 um, and
   that no spare flop was on ``ring_clk``.

Run c: spares sized for the routed layouts
   Spares sized from the routed count (growth 1.15 in the tile, 1.75 at the
   top), a cluster in the top's west end and one on ``ring_clk`` beside each
   ring node, and the routed tile repaired to 10 ps of hold in place of 5.
   The tile has 28 clusters (364 spares, 1.01% of its 36,006 routed logic
   cells) and the top 7 (91, 1.23% of 7,410). Both levels routed with no
   violation. The tile finished with +98.2 ps and +14.0 ps (9.9 ps at FF on
   sign-off's extraction) and the top with +140.4 ps and +18.1 ps (18.0 ps
   at FF). The tile's sign-off run passed (``SIGNOFF PASS sdfec8_tile``, 28
   passed). The floorplan check on the routed top failed one item::

      FAIL scan_enable: 1740 of 1740 enables reached, largest fanout 45

   Repair after the clock tree had merged two scan-enable nets of the
   stitched tree into one, as in the 1.0 GHz top of release 1.1.

Run d: signed layout
   The top keeps the scan-enable tree as stitching builds it
   (``KEEP_SCAN_ENABLE_TREE``, as in the 1.1 GHz grade), so repair may size
   its buffers but neither merges nor splits its nets. The tile is run c's,
   rebuilt byte for byte. The top finished with +88.9 ps and +18.1 ps (18.0
   ps at FF), its worst path now the top registers' frame counter, and the
   floorplan check passes on both routed layouts with 24 enables a buffer
   at most.

Run e: the top's north edge
   The first whole sign-off run of the top (on run d's layouts) failed
   two checks. Its crossing search took the scan inputs as asynchronous in
   ``func``, since their setup is cut there, and found them entering the
   tiles' scan inputs::

      fail unlisted/func: 9 crossings with no [[crossing]] entry:
      scan_in[7] (asynchronous) to u_tile7.scan_in[0] (clk), ...

   The top's configuration now lists them as a static crossing in
   ``func``, with the reason and the equivalence proofs that show that no
   register captures a scan input there. Its DRC found V7 cuts without
   M7 enclosure along the die's north edge::

      fail rule/V7.M7.EN.1: 250 of 'Min. enclosure of V7 by M7 on at least
      two opposite sides : 11nm' at (291.02, 336.32) in sdfec8, ...

   The derivative's core ends at 335.88 um, inside the last M8 strap
   (334.74 to 336.34 um), whose V7 arrays reach 336.336 um. The power grid
   script draws each M7 strap from edge to edge of the core, and the via
   has no M7 of its own beyond its cuts, so the upper cuts of the 806
   arrays under that strap had none. The script now draws a strap under
   such an array 11 nm past its outer cut (to 336.347 um). Its first form
   took every via on M7 that reached past the core, and so also moved ten
   straps of the released tops, whose rail vias at the core's edges stand
   27 nm past it; the byte comparison of the released tops showed it. A
   via whose own M7 encloses its cuts by 11 nm on two opposite sides, as
   those rail vias do, is now left out, and the released tops rebuild
   byte for byte. Placement, routing and slack of the top are run d's;
   only the M7 straps of the north edge changed.

.. list-table::
   :header-rows: 1

   * - level, stage
     - run a
     - run b
     - run c
     - run d
     - run e
   * - tile, placement
     - +123.9 / +13.0
     - +79.6 / +1.1
     - +96.8 / +1.3
     - run c's
     - run c's
   * - tile, global route
     - +112.5 / +10.3
     - +102.5 / +9.7
     - +86.2 / +10.2
     - run c's
     - run c's
   * - tile, routed
     - +119.7 / +8.3
     - +118.3 / +8.0
     - +98.2 / +14.0
     - run c's
     - run c's
   * - tile, hold at FF, sign-off's extraction
     - +4.7
     - +2.7
     - +9.9
     - run c's
     - run c's
   * - top, placement
     - +50.1 / +17.1
     - +84.4 / +17.4
     - +133.6 / +17.7
     - +133.6 / +17.7
     - +133.6 / +17.7
   * - top, global route
     - +17.7 / -2.9
     - -34.1 / -4.9
     - +84.7 / -1.6
     - +76.1 / -2.3
     - +76.1 / -2.3
   * - top, routed
     - +68.5 / +20.1
     - +26.8 / +18.4
     - +140.4 / +18.1
     - +88.9 / +18.1
     - +88.9 / +18.1
   * - spares, tile and top
     - none
     - 312 and 52
     - 364 and 91
     - 364 and 91
     - 364 and 91

Slack is setup / hold in ps at SS in ``func``, as the router reports it.
Run b's top was synthesized on run a's tile view, and its global route
lost 92 ps in repair on the spine's far distributor stage
(``u_distributor.u_spine_far.out_data``); run c's top, on its own tile's
view, kept +84.7 ps there. The cause of run b's loss was not isolated.

.. image:: sdfec8_tile.png
   :width: 240
   :alt: routed tile of the eight-pattern derivative

.. image:: sdfec8_top.png
   :width: 420
   :alt: routed top of the eight-pattern derivative

Clock trunk rule
----------------

The ECO stage of either level routes again, for up to three rounds, the
nets that the router's report names, and then takes the trunk rule
(``clock_trunk``) off every net still named and routes it at the least
width and the normal spacing, for up to two more rounds (``route_until_clean``
in ``flow/lib.tcl``, added after run b, whose M6 spacing fault between
``clknet_2_2__f__07401_`` and ``clknet_leaf_17_clk`` it was written for). A
trunk with more than 0.9 um of wire off its layers loses the rule in the
same way (``reroute_trunk_detours``). Neither acted on the signed release
3.0 layouts. The last detailed route of each level's ECO stage left no
violation, so the first round found a clean report, no trunk had a detour,
and the stage logs hold no line of either. Every trunk that was ruled at
global route still carries the rule in the final DEF: 216 nets in the
tile, with 2,002.7 um of M5 at 120 nm and 1,756.1 um of M6 at 160 nm, and
55 at the top, with 1,873.0 um of M6 and 1,065.4 um of M7 at 32 nm. Pieces
of 1.7 um at each level are the router's own taper near pins, on nets that
keep the rule. Run b's fault cannot be traced further, since its report
and layout were not kept and the signed tile has no net of that name.

Of the earlier releases, only release 1.1's tile lost the rule on a trunk,
through the detour reroute: ``clknet_4_2__f_clk``, with 1.632 um of M3 and
0.96 um of M4 off its layers, carries 63.8 um of M5 and 59.1 um of M6 at the
least width, which release 1.2 inherits. The least-width fallback did not
exist before release 3.0. Tile register revision 2 (run record of ECO 2)
routes its changed nets below M5 with every other net held, so its trunks
are release 3.0's.

Sign-off
--------

The tile's sign-off run with ``--record`` (commit db24c0a) was made on run
c's tile, which ``make sdfec8`` rebuilds byte for byte. The top's first
whole run on run d's layouts failed ``crossings`` and ``drc`` (run e) and
``levels``, since that build folder held no run of the tile's own. The
top's recorded run (commit 39e4a21) was made on run e's layouts in a
clean clone of 6a7ffc6, after the tile's release run there; the release
checkout below rebuilt the same layouts byte for byte. Excerpts::

   SIGNOFF PASS sdfec8_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.11945 hold_slack_ns=0.009869 ...
   PASS  mutants      2 of 2 items passed
           note: survivor 0 (all): gf_mul.sv:16: 'a[i] & b[j]' inverted ... u_decoder[4].u_mul3.wide
           note: survivor 18 (all): tile_ctrl.sv:192: u_ctrl.writing stuck at 0 ...

   SIGNOFF PASS sdfec8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  crossings    8 of 8 items passed
           note: listed with a reason, and not verified: other/rst_n, static/scan_in
   PASS  drc          3 of 3 items passed
           note: the deck ran on 286 of the die's 1428 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 108 (control): pattern_decoder.sv:228: u_tile4.u_decoder[3].tracking stuck at 1

The three survivors change no output from a reachable state
(``tb/README.rst``, Mutants that no run can catch). The tile's mutant
score is 93.3% (control 100%) and the top's 100% (control 95.0%).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (four patterns)
     - eight-pattern derivative
   * - tile cells, synthesized
     - 22,166
     - 30,869
   * - tile die
     - 87.804 x 142.020 um (12,470 um2)
     - 96.444 x 154.170 um (14,869 um2)
   * - top die
     - 379.512 x 312.120 um (118,453 um2)
     - 414.072 x 336.420 um (139,302 um2)
   * - setup slack at SS, tile and top
     - +76.9 ps and +44.5 ps
     - +119.5 ps and +102.7 ps
   * - hold slack at FF, tile and top
     - +4.5 ps and +18.8 ps
     - +9.9 ps and +18.0 ps
   * - insertion, skew across the block and in a tile (SS)
     - 493 ps, 42 ps, 39 ps
     - 506 ps, 39 ps, 34 ps
   * - logic power a tile, TT, workload
     - 8.50 mW
     - 9.91 mW
   * - static IR drop, tile and top
     - 0.51% and 1.35%
     - 0.61% and 1.26%
   * - spare cells, tile and top
     - none
     - 364 and 91
   * - third-position frame
     - 9 words wrong, 18 codeword failures
     - corrected

Release 3.0
-----------

A clean clone of 39e4a21 (the layouts' sources are those of 6a7ffc6; the
later commits hold records and notes) with an empty ``build/``, run on
2026-12-25:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make sdfec8 PNR_THREADS=8``
     - 5 min 26 s
     - DEF and GDS of both levels equal those of the recorded runs'
       layouts (SHA-256 below, the same as in the clone of 6a7ffc6 that
       made the top's record)
   * - ``signoff run signoff/sdfec8_tile.toml -j 8 --release``
     - 16 min 27 s
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/sdfec8.toml -j 8 --release``
     - 45 min 26 s
     - SIGNOFF PASS, 30 passed: the recorded run's 29 and ``record``,
       which compared the figures with those of commit 39e4a21
   * - ``make sdfec8-checks``, ``make spares spares-fail sdfec8-size
       sdfec8-size-fail``, ``make sdfec8-equivalence-tile
       sdfec8-equivalence-top sdfec8-equivalence-fail``, ``make
       sdfec8-handoff-check``, ``make scan-func-sdfec8
       scan-func-sdfec8-fail``
     - 52 min 9 s in all, one after another (28 min 38 s
       ``sdfec8-checks``, 17 min 59 s ``sdfec8-handoff-check``)
     - every check passed, and every must-fail run failed as it should:
       the floorplan check on a turned memory, the spare check on ten
       cases (kinds, regions, ties, and spare flops off the clock, the
       chain or the scan-enable tree), the size check on the
       16-pattern tile (47,996 cells, 2.18 times the estimate), the
       equivalence check and the bench on a scan enable put on
       ``scan_in[0]``
   * - ``make signoff-layouts PNR_THREADS=4``, ``make eco1
       PNR_THREADS=4``, ``make grade PNR_THREADS=8``
     - 7 min 13 s, 3 min 53 s and 5 min 54 s
     - the tile's and the top's DEF and GDS of releases 1.1, 1.2 and 2.0
       equal those of builds of the tags ``v1.1``, ``v1.2`` and ``v2.0``
       in clones of their own (``make signoff-layouts PNR_THREADS=4``,
       ``make eco1 PNR_THREADS=4`` and ``make grade PNR_THREADS=8``: 5 min
       50 s, 10 min 18 s and 8 min 48 s, each from an empty ``build/``)
   * - ``signoff run signoff/sdfec8.toml --only drc --seed 2 -j 8``
     - 26 min 2 s
     - ``drc`` passed, 3 of 3 items, on a second draw of 286 of the die's
       1,428 windows (the release run's draw is the default seed's; the
       draws may overlap, so the two runs read at most 572 windows)
   * - ``signoff run signoff/sdfec8_tile.toml --only drc --seed 2 -j 4``
     - 8 min 42 s
     - ``drc`` passed, 3 of 3 items, on a second draw of 36 of the tile
       die's 160 windows (at most 72 of 160 read by the two runs)

SHA-256 of the layouts of that clone (first 16 digits)::

   92ef26eed2355359  pnr/sdfec_tile/6_final.def
   4464faa9af6d36c4  pnr/sdfec_tile/6_final.gds
   7c903a07e235e654  pnr/sdfec/6_final.def
   3377cdc1b20e0d30  pnr/sdfec/6_final.gds
   cc2613f06c793741  eco/pnr/sdfec_tile/6_final.def
   d4618f20be5966f4  eco/pnr/sdfec_tile/6_final.gds
   7c903a07e235e654  eco/pnr/sdfec/6_final.def
   40df720cd8279093  eco/pnr/sdfec/6_final.gds
   ae851ad11132155a  g1100/pnr/sdfec_tile/6_final.def
   a0a213f32ba71bfa  g1100/pnr/sdfec_tile/6_final.gds
   a71709c178a2b1d6  g1100/pnr/sdfec/6_final.def
   4d910ab6ce301dd3  g1100/pnr/sdfec/6_final.gds
   9585cca39d873cf8  sdfec8/pnr/sdfec8_tile/6_final.def
   8b6f97d51492a4ad  sdfec8/pnr/sdfec8_tile/6_final.gds
   2dffc509be6a0cd1  sdfec8/pnr/sdfec8/6_final.def
   006ae70454cb054d  sdfec8/pnr/sdfec8/6_final.gds

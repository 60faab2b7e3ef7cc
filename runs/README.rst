Runs
====

The implementation of ``sdfec_tile`` and ``sdfec`` is recorded here, one row
for each run of a stage. Setup slack is taken at the slow corner and hold
slack at the fast corner, both in func mode. The rows from commit fa6ed24
on are at the outline derived from the routed tile; the top's placement
slack there is its scan inputs' path into the far tiles before the clock
tree exists (``closure.rst``). Overflow is the global
router's, and DRC counts the violations that the detailed router leaves.
From commit 83b9fbf on, overflow counts the tracks over capacity in the
global router's last pass; earlier rows give 0 where no gcell
edge was short of tracks, which holds for the 83b9fbf rows too.
Area is the standard-cell area without the memories or tiles. After
synthesis only the worst slack of the synthesis estimate is known, with
ideal clocks, so the other columns are empty. The rows of eight patterns
are the eight-pattern derivative (``sdfec8_tile`` and ``sdfec8``, with its
spare cells); their synthesis slack is the estimate's worst, at an output
port against its budget, and their placed and routed area is the layout's
design area less the memories or the tiles. The low-power rows are
``sdfec8lp_tile`` and ``sdfec8lp``; their synthesis row gives the synthesized
cell area alone, and their area is given at synthesis and sign-off alone.
The rows marked 3.3 are the tops laid out anew for release 3.3
(``reset_flags.rst``), with their area at sign-off alone. The tools that
run each stage are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - commit
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - tile
     - synthesis
     - 807f5c0
     - +1
     -
     -
     -
     -
     - 3,442.7
   * - top
     - synthesis
     - 807f5c0
     - 0
     -
     -
     -
     -
     - 772.8
   * - tile
     - synthesis
     - 631b555
     - -2
     -
     -
     -
     -
     - 4,026.9
   * - top
     - synthesis
     - 631b555
     - 0
     -
     -
     -
     -
     - 772.8
   * - tile
     - placement
     - f161f29
     - +63.7
     - 0
     - -9.2
     - 58
     -
     - 4,156.4
   * - top
     - placement
     - f161f29
     - +18.7
     - 0
     - -6.2
     - 2
     -
     - 1,049.6
   * - tile
     - placement
     - 3afc0c5
     - +99.8
     - 0
     - -7.8
     - 35
     -
     - 3,650.1
   * - top
     - placement
     - ae68af1
     - -63.9
     - -63.9
     - -5.0
     - 0
     -
     - 1,106.8
   * - tile
     - clock tree
     - eda7490
     - +120.6
     - 0
     - +10.0
     -
     -
     - 3,760
   * - tile
     - routing
     - eda7490
     - +141.0
     - 0
     - +9.4
     - 0
     - 0
     - 3,799.9
   * - tile
     - sign-off
     - eda7490
     - +151.2
     - 0
     - +2.6
     -
     - 0
     - 3,799.9
   * - top
     - clock tree
     - a2bbcc7
     - +90.9
     - 0
     - +10.0
     -
     -
     - 1,127
   * - top
     - routing
     - 07fcae1
     - +92.1
     - 0
     - +20.0
     - 0
     - 0
     - 1,237
   * - top
     - sign-off
     - 07fcae1
     - +102.8
     - 0
     - +19.0
     -
     - 0
     - 1,237
   * - tile
     - placement
     - fa6ed24
     - +120.0
     - 0
     - +2.2
     - 0
     -
     - 3,835
   * - tile
     - routing
     - fa6ed24
     - +112.9
     - 0
     - +9.2
     - 0
     - 0
     - 3,835
   * - tile
     - sign-off
     - c5071a6
     - +125.5
     - 0
     - +7.2
     -
     - 0
     - 3,761.8
   * - top
     - placement
     - 093b0a8
     - -76.2
     - -76.2
     - +19.0
     - 0
     -
     -
   * - top
     - routing
     - 093b0a8
     - +63.0
     - 0
     - +20.0
     - 0
     - 0
     -
   * - top
     - sign-off
     - c5071a6
     - +57.6
     - 0
     - +18.3
     -
     - 0
     - 1,204.1
   * - top
     - routing
     - 1289806
     - +66.0
     - 0
     - +16.0
     - 0
     - 0
     - 
   * - tile
     - placement
     - 83b9fbf
     - +121.8
     - 0
     - +2.3
     - 14
     -
     - 3,835
   * - tile
     - routing
     - 83b9fbf
     - +106.9
     - 0
     - +9.1
     - 11
     - 0
     - 4,011
   * - tile
     - sign-off
     - 83b9fbf
     - +112.8
     - 0
     - +4.5
     -
     - 0
     - 3,766.2
   * - top
     - placement
     - 83b9fbf
     - +10.1
     - 0
     - +19.1
     - 103
     -
     - 1,087
   * - top
     - routing
     - 83b9fbf
     - +50.6
     - 0
     - +20.2
     - 87
     - 0
     - 1,311
   * - top
     - sign-off
     - 83b9fbf
     - +44.5
     - 0
     - +18.8
     -
     - 0
     - 1,222.3
   * - revised tile
     - ECO routing (router's extraction)
     - adbe740
     - +50.1
     - 0
     - +9.1
     - 0
     - 0
     - 3,771.7
   * - revised tile
     - sign-off
     - adbe740
     - +76.9
     - 0
     - +4.5
     -
     - 0
     - 3,771.7
   * - tile 1.1 GHz
     - synthesis
     - 52dd6c5
     - -1,581
     -
     -
     -
     -
     - 2,940.2
   * - top 1.1 GHz
     - synthesis
     - 52dd6c5
     - -211
     -
     -
     -
     -
     - 774.7
   * - tile 1.1 GHz
     - placement
     - 631b153
     - +69.9
     - 0
     - +1.8
     -
     -
     - 3,680
   * - tile 1.1 GHz
     - routing
     - 631b153
     - +53.9
     - 0
     - +9.0
     -
     - 0
     - 3,829
   * - tile 1.1 GHz
     - sign-off
     - 64ab32b
     - +63.6
     - 0
     - +7.9
     -
     - 0
     - 3,755.3
   * - top 1.1 GHz
     - placement
     - 631b153
     - -89.4
     - -199.8
     - +19.1
     -
     -
     - 1,089
   * - top 1.1 GHz
     - routing
     - 631b153
     - +27.5
     - 0
     - +20.0
     -
     - 0
     - 1,275
   * - top 1.1 GHz
     - sign-off
     - bf3b47a
     - +18.5
     - 0
     - +18.6
     -
     - 0
     - 1,185.8
   * - tile 8 patterns
     - synthesis
     - 7c50ac4
     - -12.1
     -
     -
     -
     -
     - 4,054.0
   * - tile 8 patterns
     - placement
     - 56a2638
     - +96.8
     - 0
     - +1.3
     -
     -
     - 4,880
   * - tile 8 patterns
     - routing
     - 56a2638
     - +98.2
     - 0
     - +14.0
     -
     - 0
     - 5,154
   * - tile 8 patterns
     - sign-off
     - db24c0a
     - +119.5
     - 0
     - +9.9
     -
     - 0
     - 5,075.9
   * - top 8 patterns
     - synthesis
     - 7c50ac4
     - -40.7
     -
     -
     -
     -
     - 773.2
   * - top 8 patterns
     - placement
     - 56a2638
     - +133.6
     - 0
     - +17.7
     -
     -
     - 1,121
   * - top 8 patterns
     - routing
     - 56a2638
     - +88.9
     - 0
     - +18.1
     -
     - 0
     - 1,256
   * - tile 8 patterns, revision 2
     - ECO routing (router's extraction)
     - 7fb1e41
     - +78.2
     - 0
     - +14.0
     -
     - 0
     - 5,075.9
   * - tile 8 patterns, revision 2
     - sign-off
     - 7fb1e41
     - +115.9
     - 0
     - +9.9
     -
     - 0
     - 5,075.9
   * - top 8 patterns, revision 2
     - sign-off, release 3.0's database
     - 7fb1e41
     - +102.7
     - 0
     - +18.0
     -
     - 0
     - 1,159.7
   * - tile low-power
     - synthesis
     - 06f27b9
     -
     -
     -
     -
     -
     - 9,023.8
   * - tile low-power
     - placement
     - 06f27b9
     - +54.0
     - 0
     - +0.9
     -
     -
     -
   * - tile low-power
     - global route
     - 06f27b9
     - +95.9
     - 0
     - +10.9
     -
     -
     -
   * - tile low-power
     - routing
     - 06f27b9
     - +100.8
     - 0
     - +14.0
     -
     - 0
     -
   * - tile low-power
     - sign-off
     - ae79890
     - +113.9
     - 0
     - +9.1
     -
     - 0
     - 5,134.5
   * - top low-power
     - placement
     - 06f27b9
     - +36.8
     - 0
     - +17.3
     -
     -
     -
   * - top low-power
     - global route
     - 06f27b9
     - +98.4
     - 0
     - -4.7
     -
     -
     -
   * - top low-power
     - routing
     - 06f27b9
     - +134.0
     - 0
     - +18.2
     -
     - 0
     -
   * - top low-power
     - sign-off
     - 1a87b54
     - +129.7
     - 0
     - +17.9
     -
     - 0
     - 1,204.5
   * - top four-pattern, 3.3
     - global route
     - f3911da
     - +20.9
     - 0
     - +0.2
     - 
     - 
     - 
   * - top four-pattern, 3.3
     - routing
     - f3911da
     - +52.1
     - 0
     - +18.6
     - 
     - 0
     - 
   * - top four-pattern, 3.3
     - sign-off
     - 9fad3e9
     - +46.5
     - 0
     - +18.6
     - 
     - 0
     - 1,225.9
   * - top 1.1 GHz, 3.3
     - global route
     - f3911da
     - -182.5
     - -426.4
     - +3.3
     - 
     - 
     - 
   * - top 1.1 GHz, 3.3
     - routing
     - f3911da
     - -122.2
     - -122.2
     - +18.3
     - 
     - 0
     - 
   * - top 1.1 GHz, 3.3
     - global route
     - 1c8adf3
     - -37.3
     - -73.7
     - +2.1
     - 
     - 
     - 
   * - top 1.1 GHz, 3.3
     - routing
     - 1c8adf3
     - +33.7
     - 0
     - +19.1
     - 
     - 0
     - 
   * - top 1.1 GHz, 3.3
     - sign-off
     - ef0e21d
     - +30.6
     - 0
     - +19.1
     - 
     - 0
     - 1,185.1
   * - top eight patterns, 3.3
     - global route
     - f3911da
     - +35.9
     - 0
     - +0.2
     - 
     - 
     - 
   * - top eight patterns, 3.3
     - routing
     - f3911da
     - +82.4
     - 0
     - +18.2
     - 
     - 0
     - 
   * - top eight patterns, 3.3
     - sign-off
     - 863950a
     - +87.0
     - 0
     - +18.2
     - 
     - 0
     - 1,171.8
   * - top low-power, 3.3
     - global route
     - f3911da
     - +96.7
     - 0
     - -3.9
     - 
     - 
     - 
   * - top low-power, 3.3
     - routing
     - f3911da
     - +121.3
     - 0
     - +18.3
     - 
     - 0
     - 
   * - top low-power, 3.3
     - sign-off
     - 0e34362
     - +133.6
     - 0
     - +18.3
     - 
     - 0
     - 1,159.0

Records of single runs:

* ``synth_test_patterns.rst``: the tile's size at 4, 8 and 16 test patterns.
* ``synth_timing.rst``: the longest paths after synthesis.
* ``placement.rst``: floorplan and placement of both levels.
* ``placement.rst``: floorplan derivation of both levels, results at placement
  and the worst paths.
* ``route_tile.rst`` and ``route_top.rst``: clock trees, routing, fill and
  GDS of each level, with the faults that the first runs met.
* ``signoff_tile.rst`` and ``signoff_top.rst``: the full sign-off runs.
* ``closure.rst``: the outline derived from the routed tile, the top's
  scan order, the hold correlation, the ECO stage, the sign-off by class,
  and the layout changes of release 1.1.
* ``eco1.rst``: the functional ECO of release 1.2 on the released tile.
* ``sdfec8.rst``: the eight-pattern derivative (release 3.0): synthesis at
  eight patterns against four, the outline, its runs with their paths and
  fixes, and its sign-off; the pictures of its routed tile and top are
  ``sdfec8_tile.png`` and ``sdfec8_top.png``, written by ``make sdfec8``
  (``flow/picture.tcl``).
* ``sdfec8_eco2.rst``: tile register revision 2 of the derivative (release
  3.1), a change in metal alone on release 3.0's tile: the difference, the
  spare cells taken, routing, masks, checks and sign-off; the picture of the
  change is ``sdfec8_eco2_change.png``, written by ``make
  build/eco2/pnr/sdfec8_tile/eco2_change.png`` (``flow/picture.tcl``).
* ``sdfec8lp.rst``: the low-power derivative (release 3.2): the power
  split of release 3.1's tile with the workload's memory duties and idle
  shares, each lever's gain, the layout runs, the equivalence with revision
  2 and the schedule checks; the pictures of its routed tile and top are
  ``sdfec8lp_tile.png`` and ``sdfec8lp_top.png``, written by ``make
  sdfec8lp`` (``flow/picture.tcl``).
* ``reset_flags.rst``: release 3.3, ``out_last`` and ``ring_out_first``
  mended in the top of every build: the bench and its faults, the tops laid
  out anew, the 1.1 GHz grade's scan input path, the sign-off runs and
  checks; the picture of the low-power top is ``release_3_3_top.png``,
  written by ``make sdfec8lp`` (``flow/picture.tcl``).
* ``grade_1100.rst``: the 1.1 GHz grade (release 2.0): the retime of the
  1.0 GHz layouts at 0.909 ns, its runs and its sign-off; the pictures of
  its routed tile and top are ``grade_1100_tile.png`` and
  ``grade_1100_top.png``, written by ``make grade`` (``flow/picture.tcl``).
* ``release_1_0.rst``: the release 1.0 run, and ``rules_1_0.rst``: excerpts
  of its rules reports.
* ``release_1_1.rst``: the release 1.1 run, and ``rules_1_1.rst``: excerpts
  of its rules reports.
* ``signoff.csv``: the main figures of the last recorded sign-off runs.

ECO 1: saturating tile counters
===============================

Tile register revision 1 makes ``CW_FAILS``, ``FRAME_FAILS`` and
``CORRECTIONS`` hold at all ones and sets the tile's ``ID`` to 0x5DFC0101
(the interface specification, section Tile register revision 1). It is
made as a functional ECO on the routed database of the release 1.1 tile,
whose RTL, scripts and databases stay as released. The RTL and testbench
changes stand as patches in ``eco/``, which ``make eco1-sources`` applies to
a copy under ``build/eco/src``. The top keeps its database and is assembled
anew with the revised tile's GDS and views.

How the change was made
-----------------------

``make eco1`` builds release 1.1 where it is missing, synthesizes the
patched copy with the release's script and settings, and takes the released
tile through these stages (``build/eco/pnr/sdfec_tile``):

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
   * - difference
     - simulates the routed netlist and the new one on the same random and
       biased values of registers, inputs and memory outputs (8 runs of
       8,192 patterns); registers whose next state differs are the changed
       ones, their fan-in cones are copied from the new netlist except where
       a routed net carries the same function in every run, and what the old
       cones leave without a load is swept
   * - ``6_1_edit``
     - the edits on the released database; new cells start at the mean of
       the cells they connect to and are legalized with every other cell
       locked; repair sizes and buffers the new cells and the changed nets
       alone; fill comes back in the gaps
   * - ``6_2_route``
     - the changed nets on M2 to M4, in a session read from the DEF in which
       every other net is held as fixed wiring
   * - ``6_3_splice``
     - the new wiring put into the edited DEF
   * - ``6_final``
     - the database, netlist and timing on the router's extraction, then
       sign-off's extraction, GDS, LEF and the SS, TT and FF views
       one corner a session

A match of nets by simulation is no proof. The proof is sign-off's
equivalence check, which compares the revised tile's final netlist with the
resynthesized one register by register and passed.

Synthesized difference
----------------------

Counted before the layout run, from the resynthesized netlist (22,166
cells against 22,092) and the released routed netlist:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - registers whose next state changes
     - 97: the 96 bits of the three counters and ``u_ring_node.result_data[8]``,
       which takes bit 8 of the read data (the ``ID``)
   * - cells to add (copied cones)
     - 236, most of them OAI22 (58), INV (23), NOR2 (23), AOI22 (16) and
       NAND2 (15)
   * - cells to remove (dead after the rewiring)
     - 169, most of them OAI22 (62), OAI322 (14) and OAI211 (12)
   * - cells to resize
     - 0
   * - nets reused from the routed netlist
     - 253
   * - nets whose pins change (to route)
     - 552, 236 of them new
   * - nets removed
     - 170

The goals of the revised tile's configuration were set from this count:
cells added at most 260 and nets rerouted at most 795 (10% in hand for
repair and for held neighbours that the router may need), cells removed at
most 169, and nothing of the released placement moved or resized.

Placement, repair and routing
-----------------------------

The 236 new cells moved 1.3 um at most from their starting points, and no
other cell moved. Repair resized 39 of the new cells (27 up, 1 down, 11 to
a faster Vt) and inserted no buffer. The first build had no repair: its
copied cones, which synthesis leaves unbuffered, drove 33 and 37 loads at
245 ps of slew, and the ring packet's crossing into ``CW_FAILS`` missed
its 1.0 ns bound by 9.6 ps on the router's extraction. The fill lost 470 cells where new cells
or changed gaps stand and gained 359.

The first routing try left 11 violations on M2 (end-of-line keep-out and
spacing, metal spacing and one short) where changed nets crowd against
held wires beside the counters. The try names the held nets beside each
violation that have no wire above M4; the second try routed those 21 with
the changed ones and was clean in 2.8 s, with 3,297 um of new wire on M2
to M4. 573 nets were rerouted in all.

.. image:: eco1_change.png
   :width: 240
   :alt: the new cells and rerouted wires of the revised tile

Confinement
-----------

The revised tile's sign-off compares its layout with the released tile's
routed DEF (``[frozen]``). Ports, pins, pin order, outline, clock tree and
placement pass, the placement with the 169 removed cells listed as
exceptions. On M5, V5 and M6, where the clock trunks run, nothing was added;
17 of the rerouted nets had wires there, which the new routing below M5
replaces, and they are listed as exceptions too (for example ``_04261_``,
whose VIA45 and VIA56 are gone). The list is written from the run by
``make eco1-frozen``, and each build checks that the committed list still
matches. Sign-off counted 236 cells added, 169 removed, none resized or
moved, and 727 nets rerouted by its own measure, all within the goals. The
top's sign-off compares its database with the released top:
netlist, placement, base layers, clock tree, ports, pins, pin order,
outline and every layer pass with no exception, and the goals allow no
change.

Before and after
----------------

Release 1.1 figures are from its release runs, the revised tile's from its
sign-off runs of this change (``--only`` runs that together cover every
check, with ``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 tile
     - revised tile
   * - worst setup, SS func (ps)
     - +112.8
     - +76.9, the ring packet's crossing into the counters
   * - worst hold, FF (ps)
     - +4.5
     - +4.5, unchanged path in ``u_bank_map``
   * - synthesized cells
     - 22,092
     - 22,166
   * - placed cells, cell area (um2)
     - 25,212, 3,766.2
     - 25,279, 3,771.7
   * - wire length (um)
     - 179,936
     - 181,127
   * - power at TT (mW), static drop
     - 91.93, 0.51%
     - 91.93, 0.51%
   * - line and branch coverage, mutant score
     - 99.6%, 98.5%, 96.7%
     - 100%, 99.1%, 96.7%

The top's own figures stay as in release 1.1 (setup +44.5 ps, hold
+18.8 ps, static drop 1.35%); its sign-off power rises by 0.01 mW to
739.65 mW with the revised tiles.

Verdicts
--------

The revised tile's and the top's figures were recorded by ``--only`` runs
with ``--record`` in the working build, one for ``function,logic`` and one
for ``timing,layout,decks,project`` at each level, which together cover
every check (``signoff.csv``, adbe740 and 7324847). The release runs were
made on a clean clone of adbe740 after ``make eco1``, brought to 908248e
for the tile and to 7324847 for the top, whose changes touch no layout
step (the top's hand-off views and the records)::

   signoff run signoff/sdfec_tile_eco1.toml --release -j 8     22 min 42 s
   signoff run signoff/sdfec_eco1.toml --release -j 8          1 h 4 min 50 s

::

   SIGNOFF PASS sdfec_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sdfec_eco1: 31 passed; not applicable: antenna, rebuilt, faults

From the tile's release run::

   PASS  frozen       10 of 10 items passed, 198 s
           note: placement: frozen.except allows 169 changes
           note: layer/M5: frozen.except allows 17 changes
           note: layer/V5: frozen.except allows 3 changes
           note: layer/M6: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

In the same clone ``make eco1-checks`` passed (34 min beside the release
run) and ``make eco1-handoff-check`` passed at both levels (26 min), SDC at
FF included. ``make signoff`` on a clean clone of 9da676e rebuilt release
1.1 with the same DEF files as the tag ``v1.1`` build and gave::

   SIGNOFF PASS sdfec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdfec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with every project check passing, in 2 h 3 min 17 s (largest process
7.4 GB). The files that ``make signoff`` reads are the same at 9da676e and
at this release, apart from comments in the stand-alone SDC's script, which
it does not run.

Run times
---------

From a clean clone of adbe740 with ``build/`` linked to an empty folder,
``make eco1`` took 20 min 9 s beside other runs on the machine: 11 minutes
for release 1.1's layouts and views, then 8 min 21 s for the change
(synthesis 13 s, the difference 2 min, the edits 22 s, two routing tries
53 s, splice and database 11 s, GDS, extraction, LEF and the three views
3 min, the top's GDS and database 1 min 50 s). Its DEF, GDS, LEF and
netlist files equal those of the working build byte for byte, and its
release 1.1 DEF and GDS files equal those of the tag ``v1.1`` build.

Tests
-----

The patched top bench adds the run ``+test=saturate``: every tile's
counters are preset by ring writes a few counts below all ones and driven
past them by frames with errors, ``FRAMES`` and the top's counters wrap,
and both ``ID`` values are read. The unit bench ``tile_counters_tb`` hits
a write and a count in the same cycle and every step of one to seven
symbols across all ones. ``make eco1-bench`` runs both on the revised RTL
and ``make eco1-bench-released`` on the released one, where they fail::

   released RTL, saturate: BENCH FAIL saturate (tile 0 CW_FAILS saturated, 52338300): node 1 address 05 reads 000002db, ffffffff expected
   released RTL, tile_counters_tb: ERROR (reset values, 3400): ID reads 5dfc0001, 5dfc0101 expected
   released RTL, tile_counters_tb: ERROR (CW_FAILS counts past all ones, 521400): CW_FAILS reads 00000000, ffffffff expected
   released RTL, tile_counters_tb: BENCH FAIL 902 mismatches

Both targets run in CI, which passed on a clean clone of adbe740 (14 steps,
29 min beside the release runs; ``eco1-bench`` 65 s, ``eco1-bench-released``
71 s).

The released bench still passes on release 1.1 in the release's own
sign-off run.

What failed on the way
----------------------

* The first difference compared two runs of patterns and matched two new
  nets to routed ones that differ only where a counter is near all ones.
  Sign-off's equivalence and RTL checks then failed on
  ``u_counters.frame_fails[2]`` and ``[19]``, and the gate-level saturate
  run read ``FRAME_FAILS`` as 0xFFF7FFFD. Eight runs, with biases drawn for
  each bus, leave no such match, and both checks pass.
* Sign-off refuses a frozen comparison of two files that are byte for byte
  the same, and the top's DEF is the released one. The top's database for
  sign-off is therefore written anew by OpenROAD from the released DEF and
  the revised tile's abstract; the router's own database format is not one
  that OpenROAD reads.
* The project's floorplan check, written for placed layouts, failed on any
  routed tile (fill counted as cells beside padded ones, chains broken at
  the inverter pairs of repair). It now treats fill as free and follows
  inverter pairs, and fails on a routed tile with one inverter of a pair
  left out. On the routed top it still fails one item that release 1.1
  shares: a scan-enable buffer drives 43 loads after routing repair, above
  the check's bound of 40, where the placed top had 24 at most. The top's
  floorplan is therefore checked on its placed DEF, and the routed finding
  is listed as open.
* The hand-off's model check failed on the revised top's FF view::

     DIFF period ff clk rise: view 478.0 ps, flat 485.3 ps, -7.3 ps (optimistic)

  The top's view takes its minimum period from the top's own paths, and
  the revised tile's counters now need more than those (488.7 ps in the
  tile's FF view, 460.5 ps in release 1.1's). The top's views now take the
  larger of their own and the tile's minimum period at each corner;
  release 1.1's views come out unchanged by it.

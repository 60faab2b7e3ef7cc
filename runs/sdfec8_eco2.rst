ECO 2: tile register revision 2 in metal alone
==============================================

Tile register revision 2 gives ``STATUS`` bit 1 the failure flag of the
tile's last unloaded frame and sets the derivative tile's ``ID`` to
0x5DF80201 (the interface specification, section Tile register revision 2).
It is made on the routed database of the release 3.0 tile as a fix in the
metal layers alone: spare cells and existing cells change nets, and no cell
is added, removed, resized or moved, fill included. The top keeps release
3.0's database and is assembled with the revised tile. Releases 1.1 to 3.0
keep their sources, scripts and databases: the RTL and bench changes stand
as patches in ``eco2/``, which ``make eco2-sources`` applies to a copy of
the derivative's sources under ``build/eco2/src``.

The change
----------

``make eco2`` builds release 3.0 where it is missing, synthesizes the
patched copy with the release's script, settings and constraints (the
equivalence reference), and takes release 3.0's routed tile through these
stages (``build/eco2/pnr/sdfec8_tile``):

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
   * - difference
     - simulates the routed netlist and the patched synthesis on the same
       random and biased values of registers, inputs and memory outputs
       (8 runs of 8,192 patterns) and lists the sinks whose next state
       differs, the registers that are new, and the new cones resolved
       against nets of the routed tile of the same function or its
       complement
   * - ECO file check
     - applies the readable ECO file (``eco2/eco2_tile.eco``) to the routed
       netlist and compares all 8,541 sinks with the patched synthesis in
       the same runs, the spare flop taken for the new register included
   * - ``6_1_edit``
     - the ECO file on the database, pin by pin: each line names the pin,
       the net it leaves and the net it joins, and the stage stops where a
       pin is not on the net named
   * - ``6_2_route``
     - the changed nets on M2 to M4, in a session read from the DEF in
       which every other net is held as fixed wiring
   * - ``6_3_splice``, ``6_final``
     - the new wiring put into the edited DEF, then the database, netlist,
       sign-off's extraction, GDS, LEF and the SS, TT and FF views one
       corner a session

The difference found three sinks whose next state changes (``D`` of
``u_ring_node.result_data[1]``, ``[8]`` and ``[9]``, the bits of read data
that ``STATUS`` bit 1 and the ``ID``'s revision reach) and one new register,
``u_counters.frame_failed``. The patched synthesis holds 30,827 cells
as sign-off counts them, against release 3.0's 30,869. Its cones of the four sinks rest on routed
nets but for the new register's own output, and need 11 cells in the form
that synthesis gives them. The ECO file builds them from the spare cells of
two clusters instead:

.. list-table::
   :header-rows: 1

   * - spare cell
     - kind
     - function
   * - ``spare_west_7_dff_0``
     - scan flip-flop
     - ``u_counters.frame_failed``; it keeps its clock, scan input, scan
       enable and place on the chain, and only its D moves
   * - ``spare_west_7_inv_0``
     - INV
     - a frame unloaded this cycle, from its complement
   * - ``spare_west_7_nor2_0``
     - NOR2
     - the flag kept where no frame is unloaded
   * - ``spare_west_7_ao22_0``
     - AO22
     - the next flag, the unloaded frame's failure or the flag kept, and 0
       in core reset
   * - ``spare_ring_0_nor2_0``
     - NOR2
     - the flag where the address is ``STATUS``
   * - ``spare_ring_0_ao22_0``
     - AO22, each AND on one net
     - read data bit 1, revision 1's bit or the flag
   * - ``spare_ring_0_nor2_1``, ``spare_ring_0_inv_0``
     - NOR2, INV
     - read data bit 9, revision 1's bit or the ``ID`` select
   * - ``spare_ring_0_inv_1``, ``spare_ring_0_aoi21_0``
     - INV, AOI21 with both AND inputs on one net
     - read data bit 8, revision 1's bit where the address is not ``ID``

Cluster ``west_7`` (27.4 um, 99.4 um) lies between the frame events and
the core reset's inverters: 28 um from the inverter of the frame event and
14 um from the reset inverter that its AO22 takes. Cluster ``ring_0``
(4.5 um, 125.0 um) stands above the register read multiplexer, 3 um from the
``STATUS`` decode and 23 to 36 um from the read-data inverters whose pins
move. The flag's wire from ``west_7`` to ``ring_0`` runs about 50 um around
the register file ``u_ext[0]``. Three existing cells change an input:
``rebuffer2539``, ``rebuffer2555`` and ``rebuffer2553``, the second or
first inverter of each read-data bit, now take the new bit. In all, 33 pins
move, 9 nets are new and 20 nets change pins; these counts, taken from the
ECO file's check before the layout run, set the goals of the revised tile's
configuration: no cell added, removed, resized or moved, and at most 22
nets rerouted (10% in hand for held neighbours that the router might
release).

Of the nets that carry each function, the ECO file takes one with no wire
on M5 or M6 wherever there is one, so that routing them again below M5
leaves those layers alone. ``ev_frame_fail`` is the exception: the tile
holds it on one net, ``_09668_``, which had 30 shapes on M5 and 12 on M6,
and the unload flags that make it had wires on M5 too.

Routing and masks
-----------------

The held session routed the 20 nets on M2 to M4 with 37,186 nets held, and
was clean after the router's third pass, in 1.8 s: 372 um of new wire, 39 um
on M2, 273 um on M3 and 59 um on M4. No held net was released. The whole
ECO, from the copy of release 3.0's database to the three views, takes
about a minute and a half on eight threads.

``make eco2-masks`` compares the release 3.0 and revision 2 tiles' GDS
layer by layer (XOR of each layer's shapes):

.. list-table::
   :header-rows: 1

   * - layer
     - shapes that differ
   * - M2, V1, V2, M3, V3, M4
     - 346, 77, 156, 410, 120, 192
   * - V4, M5, V5, M6
     - 6, 30, 8, 12, all of ``_09668_``'s old route
   * - every other layer (base layers, M1, M7 and above, pins and labels)
     - 0

The change needs the masks of M2 to M6 and V1 to V5, metal and vias alone.
The clock trunks on M5 and M6 and every other wire on them are as
released.

.. image:: sdfec8_eco2_change.png
   :width: 240
   :alt: the taken spare cells, the rewired cells and the rerouted wires of the revised tile

Confinement
-----------

The revised tile's sign-off compares it with release 3.0's routed DEF
(``[frozen]``): base layers, placement, clock tree, ports, pins, pin order
and outline pass with no exception, and V4, M5, V5 and M6 pass with
``_09668_`` excepted, with the reason given in the configuration. Sign-off
counted 0 cells added, removed, resized or moved and 20 nets rerouted. The
top's sign-off compares its database with release 3.0's top: netlist,
placement, base layers, clock tree, ports, pins, pin order, outline and
every layer pass with no exception, and its goals allow no change. The
top's synthesis from the patched sources, against the revised tile's SS
view, is byte for byte release 3.0's.

The spare check (``make eco2-spares``) reads the revised tile against
release 3.0's:

.. code-block:: text

   kind       west taken/left   east taken/left   band taken/left  other taken/left    total taken/left
   inv                   1/17              0/16              2/20               0/0                3/53
   nor2                  1/17              0/16              2/20               0/0                3/53
   aoi21                  0/9               0/8              1/10               0/0                1/27
   ao22                   1/8               0/8              1/10               0/0                2/26
   dff                   1/17              0/16              0/22               0/0                1/55
   total                4/113             0/104             6/137               0/0              10/354
   PASS left: 354 spares left on their ties, 0 changed
   PASS flops: taken spare flops keep CLK, SI, SE and QN and change D
   NOTE fraction left: 354 spares, 0.98% of 36016 logic cells, the release's bound at layout being 1.00%

The spares left are 0.98% of the tile's logic cells, below the 1% that
release 3.0 was laid out with; the bound applies when a level is laid out,
and an ECO that takes spares leaves fewer.

Checks on the revised layouts
-----------------------------

On the revised tile and the top assembled with it, ``make eco2-checks``
passed in full: flat timing in both modes at SS and FF, the flat clock
check, the floorplan check on both routed layouts (and its must-fail run on
a turned memory), scan shift of both levels' chains, the four-state run of
the patched RTL, utilization (54.0%), the SLVT share, the manufacturing
rules, and the spare check of both levels. ``make
eco2-equivalence-tile eco2-equivalence-top`` proved both levels equal to
the patched RTL with ``scan_en`` and ``test_mode`` at 0 and the scan inputs
free, and ``make eco2-equivalence-fail`` failed as it should on the revised
tile with a scan enable on ``scan_in[0]`` and on release 3.0's tile. ``make
eco2-handoff-check`` passed on the revised views, and the hand-off check's
own must-fail cases (``make eco2-handoff-check-fail``: an arc changed, a pin
moved, SDC files timed at the wrong corner or with the wrong budgets) ran on
the derivative's layouts and failed as they should. ``make eco2-scan-func``
ran the top-level testbench's workload runs, ``frame_flag`` among them, on
the routed netlists with random scan inputs.

The revision-2 benches (``tb/README.rst`` of the patched copy, section Tile
register revision 2) pass on the patched RTL and, for ``workload`` and
``frame_flag``, on release 3.0's routed top around the revised tile's
routed netlist. On release 3.0's RTL and routed tile they fail, for
example::

   ERROR frame_flag (identities, 1798300): node 1 ID reads 5df80101, 5df80201 expected
   ERROR frame_flag (frame 14 let go at tile 2, 30538300): tile 2 STATUS bit 1 after frame 14 reads 0, 1 expected
   ERROR frame_flag (frame 2 let go at tile 2, 52925300): tile 2 STATUS bit 1 in the cycle frame 2 ends reads 0, 1 expected
   ERROR frame_flag (ring reset, 94165300): tile 5 STATUS bit 1 after a ring reset reads 0, 1 expected
   BENCH FAIL frame_flag (core reset, 103905300): 19 mismatches

Sign-off's bench runs are built without the probes that aim a ``STATUS``
read at the cycle in which a tile ends its unload, since sign-off refuses
a bench that reaches inside the design, so that read is checked only by
the project's own targets (``make eco2-bench``, ``make eco2-bench-gate``).
Sign-off runs ``frame_flag`` after ``saturate`` in one run, so that each
level keeps its twelve runs. Release 3.0's bench passes on release 3.0's
RTL unchanged (``make sdfec8-function``).

Before and after
----------------

Release 3.0 figures are from its release runs and checks, revision 2's from
the sign-off runs of this change with ``--record`` and ``make eco2-checks``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - revision 2
   * - worst setup, SS func, sign-off (ps)
     - +119.5 tile, +102.7 top
     - +115.9 tile, +102.7 top
   * - worst hold, FF, sign-off (ps)
     - +9.9 tile, +18.0 top
     - +9.9 tile, +18.0 top
   * - flat timing, setup SS and hold FF in func (ps)
     - +91.1, +9.9
     - +91.1, +9.9
   * - setup SS in shift, flat timing (ps)
     - +235.3
     - +182.7, the crossing from the ring packet into ``result_data[1]``
       through ``ring_0``, against its 1.0 ns bound
   * - worst setup at the router's extraction, tile (ps)
     - +98.2 (``u_front.list_power``)
     - +78.2 (``u_counters.frame_fails``)
   * - synthesized cells (the reference of ``equiv``)
     - 30,869
     - 30,827, the patched synthesis
   * - cell area, tile (um2)
     - 5,075.9
     - 5,075.9
   * - wire length, tile (um)
     - 234,330
     - 234,616
   * - timed endpoints, tile
     - 30,340
     - 30,342
   * - power at TT (mW), static IR drop
     - 93.32 tile, 750.82 top; 0.61% tile, 1.26% top
     - 93.32 tile, 750.82 top; 0.61% tile, 1.26% top
   * - spares left in the tile
     - 364 (1.01%)
     - 354 (0.98%)

At the router's extraction the worst path is now into ``FRAME_FAILS``: its
increment comes from ``ev_frame_fail``, which the change routes again on M2
to M4 with a branch to ``west_7``. Sign-off's extraction gives the tile
+115.9 ps. The top's figures are release 3.0's, since its database is.

What failed on the way
----------------------

* The first form of the ECO file tapped read data bit 8 at the NOR4 that
  makes it. That NOR4 (``NOR4xp25``) drove the 29 um wire to ``ring_0``
  with 428 ps of slew, and the crossing into ``result_data[8]`` kept +40 ps
  of its 1.0 ns bound at the router's extraction. Tapping the bit after its
  first inverter mended it.
* The first choice of nets took, for four functions, nets with wires on M5
  and M6. Routed again below M5, they would have changed those layers on
  six nets; the ECO file now takes another net of the same function where
  the tile has one, and only ``_09668_`` is left.
* With the flag held inverted in the spare flop, and with the spare under
  its own name, the equivalence checker found no relation between the
  registers (exit 2). The flop now holds the flag in true polarity, and the
  checker's copy of the netlist names it as its RTL register. Sign-off's
  equivalence check passed on both forms.
* Sign-off refused the first revision-2 bench: it read two flip-flops of
  every tile by hierarchical name (``bench/inside``, and the power, IR,
  gate-level and mutant runs did not build around a gate-level tile), and
  its run list had 13 runs against at most 12. The probes now sit behind
  ``FLAG_PROBES``, and ``frame_flag`` follows ``saturate`` in one run.
* The top's sign-off first read a copy of release 3.0's DEF, which it
  refused as the frozen start itself. It now reads release 3.0's DEF
  assembled with the revised tile's abstract as a database, as release 1.2
  does.

Release 3.1
-----------

A clean clone of 7fb1e41 with an empty ``build/`` ran the release steps,
one after another but for the checks, which ran beside the sign-off runs:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make eco2 PNR_THREADS=8``
     - 8 min 13 s
     - release 3.0 built with the recorded DEF and GDS of both levels, then
       the revised tile and the assembled top, equal byte for byte to those
       of the sign-off runs
   * - ``signoff run signoff/sdfec8_tile_eco2.toml -j 8 --release``
     - 14 min 58 s
     - SIGNOFF PASS, 30 passed, ``record`` included (figures compared with
       those of 7b75231)
   * - ``signoff run signoff/sdfec8_eco2.toml -j 8 --release``
     - 37 min 39 s
     - SIGNOFF PASS, 31 passed, ``frozen`` (27 items, every layer) and
       ``record`` (figures of 8fa3d79) included
   * - ``make eco2-checks``, ``eco2-spares-fail``, ``eco2-edit-check-fail``,
       ``eco2-masks``, ``eco2-equivalence-tile eco2-equivalence-top
       eco2-equivalence-fail``, ``eco2-handoff-check
       eco2-handoff-check-fail``, ``eco2-scan-func eco2-scan-func-fail``,
       ``eco2-bench eco2-bench-released eco2-bench-gate
       eco2-bench-gate-released``, ``eco2-unit-bench
       eco2-unit-bench-released``, ``sdfec8-function``
     - 56 min 28 s in all, one after another, beside the sign-off runs
       (23 min 11 s ``eco2-checks``, 14 min 21 s ``eco2-handoff-check``)
     - every check passed and every must-fail run failed as it should: a
       wrong line in the ECO file, a spare left moved onto logic, the
       status flop off its chain, release 3.0's tile with no spare taken,
       a turned memory, a scan enable on ``scan_in[0]``, release 3.0's
       tile against the patched RTL, the hand-off check's own faults, and
       the revision-2 benches on release 3.0's RTL and routed tile
   * - ``make signoff-layouts``, ``make eco1``, ``make grade``
       (``PNR_THREADS=8``)
     - 5 min 16 s, 3 min 10 s and 5 min 17 s
     - the tile's and the top's DEF and GDS of releases 1.1, 1.2 and 2.0,
       equal to those recorded for them (run record of the eight-pattern
       derivative, section Release 3.0)

From the release runs' logs::

   PASS  frozen       12 of 12 items passed, 111 s
           note: layer/V4: frozen.except allows 1 changes
           note: layer/M5: frozen.except allows 1 changes
           note: layer/V5: frozen.except allows 1 changes
           note: layer/M6: frozen.except allows 1 changes
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sdfec8_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       27 of 27 items passed, 129 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sdfec8_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off's rule deck read 286 of the top's 1,428 windows and 36 of the
tile's 160 in the release runs, and as many again in runs of their own with
``--seed 2`` (``--only drc``) on the same layouts, which passed as well;
the windows that neither draw took were not checked.

SHA-256 of the layouts of that clone (first 16 digits)::

   9585cca39d873cf8  sdfec8/pnr/sdfec8_tile/6_final.def
   8b6f97d51492a4ad  sdfec8/pnr/sdfec8_tile/6_final.gds
   2dffc509be6a0cd1  sdfec8/pnr/sdfec8/6_final.def
   006ae70454cb054d  sdfec8/pnr/sdfec8/6_final.gds
   9504e65dc06c3178  eco2/pnr/sdfec8_tile/6_final.def
   3893e558598c3c2a  eco2/pnr/sdfec8_tile/6_final.gds
   2dffc509be6a0cd1  eco2/pnr/sdfec8/6_final.def
   7de28bd9bb52b930  eco2/pnr/sdfec8/6_final.gds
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

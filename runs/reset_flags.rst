Reset flags (release 3.3)
=========================

Two output flags of the top could stay high while their valid was already
low. The collector gated ``out_valid`` with the core reset, which is
asserted asynchronously, but drove ``out_last`` from the ungated valid of
its last skid stage, which clears only at the next edge of ``clk``. With the
784th word of a frame held against a low ``out_ready``, a core reset that
fell between two edges took ``out_valid`` low at once, and ``out_last``
stayed high until the next edge. The ring host gated ``ring_out_valid``
with the ring reset in the same way, while ``ring_out_first`` was its
flip-flop alone. Both broke the interface specification (Decoded output
stream, Register ring), since a reset may be asserted at any time.
``out_last`` now follows the gated ``out_valid``, and ``ring_out_first`` is
its flip-flop gated with the ring reset. No flag of the tile goes with a
valid that a reset gates at once: the tile's stream and ring valids are
flip-flops that clear at an edge together with their flags.

The change is in the top's RTL, which every build shares, so the top of
every build was laid out anew by its released rules, and every tile
stayed as it was.

The test
--------

``tb/sdfec_flags_tb.sv`` drives the top from its ports alone. Its run
``out_last`` sends one frame of the all-zero codeword, takes 783 words,
holds the 784th against a low ``out_ready`` and pulls ``rst_n`` low a
quarter period before the next edge of ``clk``. Its run
``ring_out_first`` reads node 0's ``ID`` and pulls ``ring_rst_n`` low a
quarter period after the returned header appears. Each flag is judged
20 ps after every change of its valid, of itself or of its reset, and after
every clock edge, once a reset has been seen at two edges. On the former
RTL both runs fail, in both simulators and on every build::

   BENCH FAIL out_last (core reset, 7525270): out_last 1 while out_valid is 0, 0.020 ns after the reset fell
   BENCH FAIL ring_out_first (ring reset, 985820): ring_out_first 1 while ring_out_valid is 0, 0.020 ns after the reset fell

and both pass on the mended RTL. ``make flags-bench`` runs it on the
four-pattern block (revision 1, at 1.0 and 0.909 ns), the eight-pattern
derivative (revision 2) and the low-power derivative, in both simulators,
and ``make flags-bench-fail`` plants each fault of ``tests/faults/`` (one
flag ungated again) in each of them and requires its own message. The
top configurations run the bench as an extra bench, and list both faults,
with the bench's Verilator run as the command that must catch them. The
locked bench and the four-state run pass on the mended RTL.

The layouts
-----------

``make signoff-layouts``, ``make eco1``, ``make grade``, ``make sdfec8``,
``make eco2`` and ``make sdfec8lp`` rebuilt every level from the mended
sources. Each tile's DEF and GDS equal those recorded for its release
(run record of the low-power derivative, section Release 3.2), the
revised tiles of releases 1.2 and 3.1 included, so their sign-off runs
judge the same layouts again. Every top was laid out anew from synthesis
on. The figures below are sign-off's, from runs with ``--record``:

.. list-table::
   :header-rows: 1

   * - top
     - setup, SS (ps)
     - hold, FF (ps)
     - synthesized cells
     - cell area (um2)
     - wire (um)
     - power (mW)
   * - ``sdfec8lp`` (release 3.2, then 3.3)
     - +129.6, +133.6
     - +17.9, +18.3
     - 4,845, 4,850
     - 1,204.5, 1,159.0
     - 110,727, 108,443
     - 380.55, 380.48
   * - ``sdfec8_eco2`` (release 3.1, then 3.3)
     - +102.7, +87.0
     - +18.0, +18.2
     - 4,838, 4,851
     - 1,159.7, 1,171.8
     - 106,956, 107,062
     - 750.82, 750.84
   * - ``sdfec_1100`` (release 2.0, then 3.3; period 0.909 ns)
     - +18.5, +30.6
     - +18.6, +19.1
     - 4,864, 4,876
     - 1,185.8, 1,185.1
     - 99,357, 98,106
     - 809.54, 809.57
   * - ``sdfec_eco1`` (release 1.2, then 3.3)
     - +44.5, +46.5
     - +18.8, +18.6
     - 4,840, 4,851
     - 1,222.3, 1,225.9
     - 98,909, 98,942
     - 739.65, 739.60

The synthesized tops differ from the released ones by more than the two
gates, since synthesis takes the changed cones anew. The cell area and wire
length moved by more than the record's 2% on the low-power top, so each top
was recorded before its release run.

The 1.1 GHz grade's top
-----------------------

The first layout of the grade's top missed setup by 122.2 ps on the
router's extraction, on one path: ``scan_in[3]`` into ``u_tile3/scan_in[0]``,
the scan input's func-mode path across the die that the grade times at
0.909 ns (run record of the 1.1 GHz grade). Before the repair at global
route it missed by 54.9 ps, as in release 2.0's run (57.9 ps). The repair
there reached -23.2 ps, and then the slew repair put a BUFx2 and two BUFx3
buffers on the path (``load_slew2643``, ``load_slew2644``,
``load_slew2719``) between two BUFx2 of the setup repair, where release
2.0's run had BUFx6f and BUFx12f repeaters, and the path ended global
route at -182.5 ps.
The repair on extracted routes then took that end as too far behind the
others and left it at -122.2 ps::

   scan_in[3] (in)                        985.2
   rebuffer1024/Y (BUFx2_ASAP7_75t_L)    1047.1
   load_slew2643/Y (BUFx3_ASAP7_75t_R)   1109.4
   rebuffer695/Y (BUFx2_ASAP7_75t_SL)    1143.0
   load_slew2719/Y (BUFx2_ASAP7_75t_R)   1193.9
   load_slew2644/Y (BUFx3_ASAP7_75t_R)   1244.4
   rebuffer50/Y (BUFx12f_ASAP7_75t_SL)   1269.9
   u_tile3/scan_in[0] (sdfec_tile)       1277.7 arrival, 1154.0 required

The grade's top now repairs setup once more after the slew repair at
global route (``SETUP_AFTER_SLEW=1`` in ``flow/grade_1100.mk``; the other
tops leave it off and rebuild with the same DEF and GDS). Global route then
ended at -37.3 ps, and the routed top at +33.7 ps on the router's
extraction, with hold at +19.1 ps at FF on sign-off's.

What else failed on the way
---------------------------

* The first record of the four-pattern top at revision 1 ran its power
  check while the revised tile's release run was still going, so the tiles
  counted at their Liberty's figure alone and the block at 4.18 mW. A run
  of the power check alone with ``--record``, after the tile's run, gave
  739.60 mW with each tile at its run's 91.93 mW.
* The hand-off check of the eight-pattern top at revision 2 failed on one
  TT arc: the hold arc of ``scan_in[1]`` (falling) is 153.1 ps, 5.0 ps
  below the span from FF (158.1 ps) to SS (159.5 ps), because the arc adds
  the port's buffers to the tile's own arc, which scale differently. The
  check now judges that level's TT views against flat timing at TT, as it
  does the low-power levels' (since release 3.2), and flat timing at TT
  finds 151.5 ps, within the check's tolerance::

     note: tt scan_in[1] hold fall: 153.1 ps outside ff 158.1 to ss 159.5 ps, and flat timing at tt finds 151.5 ps
     handoff check of sdfec8: PASS, 0 differences beyond tolerance

  The low-power top, whose release 3.2 layout had such an arc, has none.

Sign-off
--------

Each level ran ``signoff run signoff/NAME.toml -j 8 --release`` once,
one after another, in the project's checkout from f3911da on. A top's run
followed its figures' record and its tile's release run. Every run judged
the layouts whose hashes are given below, which a clean clone of d75f823
rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
   * - ``sdfec8lp_tile``
     - SIGNOFF PASS, 29 passed
     - 15 min 16 s
   * - ``sdfec8_tile_eco2``
     - SIGNOFF PASS, 30 passed, ``frozen`` included
     - 12 min 17 s
   * - ``sdfec_tile_1100``
     - SIGNOFF PASS, 29 passed
     - 9 min 40 s
   * - ``sdfec8lp``
     - SIGNOFF PASS, 31 passed, ``faults`` (2 items) and ``record``
       included
     - 37 min 45 s
   * - ``sdfec_tile_eco1``
     - SIGNOFF PASS, 30 passed, ``frozen`` included
     - 9 min 55 s
   * - ``sdfec8_eco2``
     - SIGNOFF PASS, 32 passed, ``frozen`` and ``faults`` included
     - 35 min 16 s
   * - ``sdfec_tile``
     - SIGNOFF PASS, 29 passed
     - 10 min 11 s
   * - ``sdfec8_tile``
     - SIGNOFF PASS, 29 passed
     - 12 min 57 s
   * - ``sdfec_1100``
     - SIGNOFF PASS, 31 passed
     - 30 min 19 s
   * - ``sdfec_eco1``
     - SIGNOFF PASS, 32 passed, ``frozen`` and ``faults`` included
     - 31 min 43 s
   * - ``sdfec``
     - SIGNOFF PASS, 31 passed
     - 30 min 13 s
   * - ``sdfec8``
     - SIGNOFF PASS, 31 passed
     - 34 min 55 s

``sdfec_tile`` with ``sdfec`` and ``sdfec8_tile`` with ``sdfec8`` are the
levels of releases 1.1 and 3.0, which releases 1.2 and 3.1 supersede; make
builds them with the mended top on their own tiles, and they were signed
off as well.

Project checks
--------------

Each check ran on the same layouts, with ``nice`` beside the sign-off
runs:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make sdfec8lp-checks``
     - 20 min 40 s
     - passed: flat timing at SS and FF in both modes (+98.9 ps setup,
       +9.1 ps hold in func), the flat clock check with the memory clock
       pins (527 ps insertion, 73 ps block skew at SS), the gate enables,
       the floorplan checks and their faults
   * - ``make sdfec8lp-equivalence-top sdfec8lp-equivalence-fail
       sdfec8lp-equivalence-rtl-top``
     - 1 min 20 s
     - equivalent, the faulty copies not, and the low-power top RTL equal
       to revision 2's
   * - ``make sdfec8lp-spares sdfec8lp-spares-fail sdfec8lp-size``
     - 44 s
     - 91 spares at the top (1.25% of its logic cells), 4,848 cells at the
       top without buffers and ties; the faults failed
   * - ``make scan-func-sdfec8lp scan-func-sdfec8lp-fail``
     - 1 min 21 s
     - passed; the fault failed
   * - ``make sdfec8lp-handoff-check``
     - 12 min 35 s
     - passed, 0 TT arcs outside the span
   * - ``make eco2-checks``
     - 20 min 45 s
     - passed: flat +71.7 and +9.9 ps, 505 ps insertion, 35 ps skew
   * - ``make eco2-equivalence-top eco2-equivalence-fail``
     - 2 min 35 s
     - equivalent; the faulty copy not
   * - ``make eco2-scan-func eco2-scan-func-fail``
     - 2 min 12 s
     - passed; the fault failed
   * - ``make eco2-handoff-check``
     - 11 min 53 s, then 7 min 51 s
     - failed on the ``scan_in[1]`` TT arc, then passed with flat timing
       at TT
   * - ``make grade-checks``
     - 14 min 16 s
     - passed: flat +36.6 and +7.9 ps, 517 ps insertion, 75 ps skew, the
       slot check and its fault
   * - ``make grade-handoff-check``
     - 7 min 24 s
     - passed
   * - ``make eco1-checks``
     - 14 min 31 s
     - passed: flat +54.6 and +4.5 ps, 489 ps insertion, 42 ps skew
   * - ``make eco1-handoff-check``
     - 7 min 27 s
     - passed
   * - the floorplan check on the routed four-pattern top
     - under 1 min
     - passed, 31 loads at most on a scan-enable buffer
   * - ``make flags-bench flags-bench-fail``
     - 2 min 21 s
     - 16 runs passed, 8 faulted runs failed with their messages

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of 21b89ed
in 19 min 4 s, with the machine shared with the sign-off runs, and on a
clean clone of the records commit a30066e in 13 min 26 s.

SHA-256 of the layouts (first 16 digits), the same in the project's build
and in the clean clone of d75f823::

   2ef10ef2ea772363  sdfec8lp/pnr/sdfec8lp_tile/6_final.def
   e67d443bfa9a6333  sdfec8lp/pnr/sdfec8lp_tile/6_final.gds
   112214067a0ba6a8  sdfec8lp/pnr/sdfec8lp/6_final.def
   43d97a415e3be3c1  sdfec8lp/pnr/sdfec8lp/6_final.gds
   9585cca39d873cf8  sdfec8/pnr/sdfec8_tile/6_final.def
   8b6f97d51492a4ad  sdfec8/pnr/sdfec8_tile/6_final.gds
   fbd9472c297926ef  sdfec8/pnr/sdfec8/6_final.def
   5b551824f4ce1741  sdfec8/pnr/sdfec8/6_final.gds
   9504e65dc06c3178  eco2/pnr/sdfec8_tile/6_final.def
   3893e558598c3c2a  eco2/pnr/sdfec8_tile/6_final.gds
   fbd9472c297926ef  eco2/pnr/sdfec8/6_final.def
   f3c2246c29ef6232  eco2/pnr/sdfec8/6_final.gds
   92ef26eed2355359  pnr/sdfec_tile/6_final.def
   4464faa9af6d36c4  pnr/sdfec_tile/6_final.gds
   e0f083c034c0b440  pnr/sdfec/6_final.def
   0e084c9f29c0d3da  pnr/sdfec/6_final.gds
   cc2613f06c793741  eco/pnr/sdfec_tile/6_final.def
   d4618f20be5966f4  eco/pnr/sdfec_tile/6_final.gds
   e0f083c034c0b440  eco/pnr/sdfec/6_final.def
   0ed6c32480cadd25  eco/pnr/sdfec/6_final.gds
   ae851ad11132155a  g1100/pnr/sdfec_tile/6_final.def
   a0a213f32ba71bfa  g1100/pnr/sdfec_tile/6_final.gds
   028b442cfb92b938  g1100/pnr/sdfec/6_final.def
   ceb4403b1566c864  g1100/pnr/sdfec/6_final.gds

Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below
was shown with a failing case, and the plan was changed as stated. The last
column names the test or run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - In column order with natural column numbering, the four columns of a
       word are read 15 cycles apart, so a read-to-write latency of 30 or 45
       cycles puts a masked write and a read on one extrinsic word in one
       cycle. The memory's result is then undefined for the whole word, and
       15 of 60 columns are corrupted in half-iterations 2, 4 and 6.
     - serious
     - Columns are taken lane first, so a word is read once every 225
       cycles. The extrinsic wrapper asserts that no read and write meet on
       one address.
     - the wrapper assertion in every bench run; the workload and random
       runs at ``TEST_PATTERNS`` = 16 and 8 (``make patterns-bench``)
   * - 2
     - Middle memory columns of four extrinsic memories were 134.4 um tall,
       taller than the tile, and left no band for the decoder core at the
       spine edge.
     - serious
     - Four columns of 117.6, 100.8, 100.8 and 117.6 um (121.0 and
       103.7 um as stacked on the M4 track rows), two streets of about
       18.2 um and a decoder band of about 18.4 um at 53% utilization.
     - the tile floorplan script and the floorplan check in CI, then the
       placed tile's congestion
   * - 3
     - The units need more than 22,000 cells and 2,650 um2 a tile: the delay
       line, the memory output registers, eight decoders with a 15-position
       Chien search and the memory hold buffers alone come to about
       2,800 um2.
     - serious
     - The tile is sized from the synthesized netlist with scan flip-flops
       and the growth that the first routed tile showed (1.10), and checked
       on the routed tile.
     - cell count and area at the first synthesis for ``TEST_PATTERNS`` 4, 8
       and 16, recorded in runs/
   * - 4
     - The ring had no start marker and no ready, so bytes lost around a ring
       reset misframed every later packet, and a data byte could act as a
       header and write anywhere.
     - serious
     - ``ring_in_first`` and ``ring_out_first`` mark the header and every node
       frames on it. ``ring_in_ready`` is low in ring reset and while a packet
       is in flight.
     - bench run ``ring_reset`` (ring reset in mid-packet, then a packet in the
       first cycle after it ends)
   * - 5
     - With the ring running from the last tile straight to ``ring_out``, the
       top node could not tell when a packet had left, and a second packet
       could overwrite the first in a store-and-forward node.
     - serious
     - The ring closes through the top node, which drives ``ring_out`` and
       releases ``ring_in_ready`` after the returned packet's last byte.
     - bench run ``ring`` (back-to-back packets to every node)
   * - 6
     - A registered stream stage with a registered ready loses or repeats
       beats: about seven words are still in flight after ``out_ready`` falls.
     - serious
     - Every registered valid/ready stage in the tile, along the spine and in
       the merge is a two-entry skid buffer.
     - bench runs ``random`` and ``backpressure``, word by word against the
       model
   * - 7
     - Registering every tile port also registered ``scan_en`` and
       ``test_mode``, which as scan cells load chain data in shift.
     - moderate
     - Clocks, resets, ``scan_en``, ``test_mode`` and the scan ports are not
       registered.
     - the scan shift simulation through every chain of the routed tile and
       top (``make scan-shift scan-shift-top``)
   * - 8
     - A padding query that counts only pins of use SIGNAL sees four pins on
       the scan flip-flop, whose clock pin has use CLOCK, so the scan
       flip-flops would get no padding.
     - moderate
     - Every pin that is not a supply counts, the clock included.
     - the padding set-up script, and the rules report (``make rules``), seen
       to fail once on a layout with a padding breach
   * - 9
     - Swapping flip-flops to scan flip-flops after the outline is fixed
       raises the utilization from about 51% to 57%.
     - moderate
     - The outline is derived from the netlist with scan flip-flops.
     - the floorplan check on the placed tile in CI and the utilization
       check on the routed tile (53.6% in release 1.1)
   * - 10
     - An even split of 1.5% IR drop to each level left the top short,
       because the memories alone draw 224 mW on the specification's
       estimate (443 mW on the kit's memory model, 667 mW where sign-off
       adds the two) and the top's M7 straps are cut by the reserved tracks.
     - moderate
     - The drop is shared as 1.0% to the tile and 2.0% to the top.
     - ``signoff run`` ir at each level: 0.51% in the tile and 1.35% at the
       top in release 1.1, on the sign-off total that counts the memories
       twice, so a bound from above
   * - 11
     - A core reset in mid-frame leaves the source sending the old frame's
       tail, so ``in_last`` arrives on beat 400. The plan left the outcome of
       an early or missing ``in_last`` open, and three readings lose or
       shift every later frame.
     - serious
     - A frame with an early or missing ``in_last`` is discarded through its
       ``in_last``, counted in ``FRAMING_ERRORS`` and never output, and the
       next frame goes to the same tile. The distributor and the tile apply
       the same rule.
     - bench runs ``framing`` and ``core_reset``
   * - 12
     - ``ring_in_ready`` fell after the header, so a host that obeys
       valid/ready could not send the other five bytes, and the ring hung.
     - serious
     - ``ring_in_ready`` stays high until the sixth byte has transferred and
       is low from then until the packet's last byte has returned.
     - bench runs ``ring`` and ``ring_reset`` (every byte transfers only with
       valid and ready high)
   * - 13
     - Port budgets referred to a clock that follows this layout's insertion
       delay, so any latency signs off, while neighbours built for a shorter
       latency lose up to 170 ps of output setup and input hold.
     - serious
     - One boundary latency at the stream port registers is agreed with the
       neighbours (500 ps at SS and 280 ps at FF, each within 60 ps) and
       stated in the interface specification and the integration notes.
     - the clock check on the routed top (``make clock-flat``): 463 to
       483 ps at SS and 302 to 315 ps at FF in release 1.1

Eight-pattern derivative
------------------------

The plan of the eight-pattern derivative (Pitanga-SDFEC specification, The
eight-pattern derivative) was read against the requirements in the same
way, together with its constraints, source derivation, layout rules,
floorplan and scan scripts and locked limits. The cases were worked on the
derivative's first synthesis (30,881 cells) and its first floorplan and
routed tile (95.58 x 154.44 um, laid out without spare cells). Where the fix
is not yet decided, the fix column gives the one recommended. The fixes
below were then made, and the rows say how.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 14
     - With its 24 spare clusters (43 um2) in the outline, the floorplan's
       rule gives streets of 22.57 and 22.52 um, a band of 30.24 um and a
       tile of 96.44 x 153.90 um (14,843 um2), and so a top of 414.07 x
       335.88 um (139,079 um2, 1.23:1). The plan states 95.6 x 154.7 um
       (14,790 um2) and about 410 x 337 um (138,000 um2). A street can only
       end on a 0.432 um step, where the site grid meets the M5 tracks, so
       the spares widen each street by one step and take 0.54 um from the
       band. Both levels stay under their ceilings, by 457 um2 and
       3,921 um2, and both ceilings are passed together, between a routed
       growth of 1.15 and 1.16 (1.103 on the first routed tile) or at 50%
       utilization.
     - minor
     - The specification takes its outline figures from each level's
       floorplan report once the spare count is settled (row 15), and
       states the margin to each ceiling.
     - ``reports/floorplan_sizes.txt`` of both levels, the floorplan check,
       and sign-off's die area goals (15,300 and 143,000 um2)
   * - 15
     - The spares are sized at 1% of the synthesized cells, 24 clusters of
       13 (312 spares) for the tile's 30,869 cells and 4 clusters (52) for
       the top's 4,840. The spare check counts them against the routed
       layout's logic cells and asks for 0.9%. The first routed tile holds
       34,925 logic cells (taps, fill and decap aside) and the released top
       8,294, so the spares come to 0.89% in the tile and 0.63% at the top,
       and the check would fail at both levels.
     - moderate
     - The clusters are sized from the routed count, the synthesized count
       times the growth that the first routed layouts showed (1.13 in the
       tile, 1.71 at the top, rounded up to 1.15 and 1.75), and the check
       counts against the routed layout's own logic cells at 1%. The tile
       takes 28 clusters (364 spares) and grows by one row to 96.44 x
       154.17 um (14,869 um2).
     - ``make spares`` (item fraction) on both routed levels, seen to fail
       with too few spares in ``make spares-fail``
   * - 16
     - At the top the clusters are kept out of the region that holds the
       reset roots and the ring node (the strip and 40 um of the spine's
       west end), and the four clusters stand on the spine at x = 96, 186,
       276 and 366 um. The distributor's input stage, the top ring node and
       the reset roots lie about 90 um from the nearest spare, and the
       strip's south end 260 um. A metal-only fix there hangs two wires of
       about 90 um (some 15 fF each at the kit's 0.17 fF a micron) on an x1
       gate, on paths that keep 600 ps of the period inside the block. In
       the tile every point of the band and the streets lies within 27 um of
       a cluster.
     - moderate
     - The west end is a spare region of its own, with its clusters placed
       inside the region and added to its group so that the legalizer keeps
       them there, and the clusters are shared by the logic cells of each
       region. The check's reach item bounds the distance from any logic
       cell to a spare flop (25 um in the tile, 50 um at the top).
     - ``make spares`` (items regions and reach) on both routed levels, seen
       to fail at 92.4 um on the first top and with one cluster left in a
       street in ``make spares-fail``
   * - 17
     - A spare flip-flop with its clock tied, or left off the chains, is
       neither on the tree nor tested. A metal-only fix that takes it must
       reach a clock leaf in metal, on a tree that was not balanced for it,
       and puts an untested flop into the function.
     - moderate
     - As planned, the spare flip-flops take ``clk`` from the port net
       before the tree is built, and stitching takes them into the level's
       core chains. Stitching stops on a scan flip-flop that is on no
       chain's clock. The spare check traces each spare flop's SI to a scan
       flip-flop's output, a scan input or a partition's scan output, and its
       SE to ``scan_en``, through buffers and inverter pairs alone.
     - ``make spares`` (items clock and scan), seen to fail in ``make
       spares-fail`` on a tile with one spare's CLK, SI or SE taken off its
       net and with an SI moved onto a logic net,
       the floorplan check (chains_complete), and ``make scan-shift
       scan-shift-top``
   * - 18
     - Every spare flip-flop is on ``clk``, and each chain holds the flops of
       one clock. A fix in the ring domain that needs a flop (the ring node's
       packet, index and result registers) must move a spare to
       ``ring_clk``, which leaves a ``ring_clk`` flop in a ``clk`` chain that
       then fails to shift, or must take the flop off its chain.
     - minor
     - One cluster at each level has its flops on ``ring_clk``, placed beside
       the ring node and stitched into the ring chain (chain 1 in the tile,
       chain 8 at the top).
     - ``make spares`` (item clock, which counts the flops of each clock and
       fails without one on ``ring_clk``), the floorplan check's chain
       items, and ``make scan-shift scan-shift-top``
   * - 19
     - The layout times and repairs the func constraints alone (with
       ``scan_en`` and ``test_mode`` left free from the tree on), and shift
       is never repaired. A whole false path from the scan inputs in func
       would leave the short path from each scan pin to its first flop
       without hold buffers, and shift at FF, which has the same path with a
       minimum input delay of 0, would fail hold.
     - serious
     - Only the setup of the scan inputs' paths is cut, as planned. On the
       first routed tile the path from ``scan_in[0]`` keeps its two hold
       buffers and meets hold by 19.7 ps at FF in both modes (13.4 ps from
       ``scan_in[1]``). Its setup has no path in func and 4,760 ps of slack
       in shift.
     - ``make flat-timing``, which fails on a scan input with no hold path or
       with a setup path in a mode that cuts it, seen to fail on the whole
       cut, on a cut that is not named and on a timed setup in a mode that
       names the cut (``make flat-timing-cut-fail``), and sign-off's slack
       check in shift at FF
   * - 20
     - The timing views are written from the func constraints, and the
       writer applies an exception that starts at a port, though it leaves
       out those that end at one. Written from the first routed tile with
       the derivative's func constraints, the SS view has only a hold arc at
       ``scan_in[0]`` and ``scan_in[1]``. With the cut cleared the same view
       also has their setup arcs (-23.6 and 36.1 ps). The top reads the
       tile's views in every mode, so the top's shift timing, sign-off's
       included, checks no setup at the sixteen tile scan inputs, and the
       top's own views will hold no setup arc at ``scan_in[8:0]`` for the
       chip's shift timing. The hand-off check still passes, because every
       port keeps an arc.
     - moderate
     - The view session sets ``with_scan_setup``, under which the
       constraints leave the cut out, so that the views carry the scan
       inputs' setup arcs as release 1.1's do, and each level that reads a
       view applies its own cut.
     - ``make handoff-check`` with that item, seen to fail on views written
       with the cut, and ``make flat-timing`` in shift, which times these
       paths flat
   * - 21
     - The plan rests the cut on a bench run that drives random values on the
       scan inputs through a functional workload of the routed netlists,
       without delays. Such a run shows a capture only where the workload
       happens to reach it, and sign-off leaves the proof of a false path to
       the project. The cut is right exactly when the scan inputs reach SI
       pins alone and every SE pin follows ``scan_en`` without inversion,
       and the floorplan check's enable trace counts an inverter as a
       buffer, so it does not show the second.
     - moderate
     - Each routed level is proved equal to its RTL with ``scan_en`` and
       ``test_mode`` held at 0 and the scan inputs left free, which shows
       that no register's next state depends on a scan input in func. The
       equivalence rule takes the derivative's cells, and the top's proof
       compares the tiles at their pins. The random run stays as a
       cross-check.
     - ``make sdfec8-equivalence-tile sdfec8-equivalence-top``, seen to
       fail (no proof) on copies with one output flop's SE on ``scan_in[0]``
       (``make sdfec8-equivalence-fail``), and ``make scan-func-sdfec8``
   * - 22
     - Sign-off reads ``cells`` as the planned size and passes a synthesized
       netlist of up to 1.5 times it, buffers and ties aside. The
       derivative's locked limits state 44,000, twice the requirements'
       estimate of 22,000 cells a tile, which already plans eight patterns,
       so sign-off allows 66,000. The tile passes with 30,865 cells, and the
       16-pattern tile (47,694 cells in the run record Tile size and the
       number of test patterns) would pass as well, so the check cannot fail
       on any tile that the project has built. The top's 22,000 is twice its
       estimate of 11,000 in the same way.
     - moderate
     - The locked limits stay as they are. The project's own size check
       holds the derivative's synthesized netlists to 1.5 times the
       requirements' estimates, 33,000 cells for the tile and 16,500 for the
       top, which the 30,865 and 4,836 cells meet (1.40 and 0.44 times), and
       the 16-pattern tile fails.
     - ``make sdfec8-size``, seen to fail on the 16-pattern tile in ``make
       sdfec8-size-fail``, beside sign-off's size check
   * - 23
     - A frame whose rows each need their third least reliable symbol, with
       three errors a row in columns that hold no other error, is corrected
       by four patterns as well. Its rows fail in half-iteration 1, and each
       column, holding one error, corrects it in half-iteration 2. Twenty
       such frames from the model all decoded to the information at four
       patterns.
     - moderate
     - The test frame is a 3 x 3 grid of errors in which every grid row and
       every grid column holds one second choice at its own third least
       reliable position, behind two weaker correct symbols, and hard errors
       fill the other six cells. Four patterns leave 9 words wrong (18
       codeword failures) and eight decode it, every grid row in
       half-iteration 1 by the third flip alone. The case generator refuses
       a frame that four patterns correct. The run stands in the bench lists
       of the derivative and of releases 1.2 and 2.0, and in ``make
       bench``.
     - bench run ``third_position`` at 4 and 8 patterns, which fails if four
       patterns correct the frame or eight leave a word wrong

Release 3.0 and tile register revision 2
----------------------------------------

Release 3.0's records and layouts were read again before tile register
revision 2 was made, with the ECO's plan of a change in metal alone.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 24
     - The README had grown to 686 lines with three pictures and four
       targets tables, against a short README with one picture and one
       table of targets.
     - minor
     - The README keeps the design, one picture, the releases table, the
       newest release's targets, what is open and how to build; each
       release's own table and notes moved unchanged into the release notes.
     - release notes; a number-by-number comparison of the old README with
       the two documents
   * - 25
     - The ECO stage's fallback routes a clock trunk at the least width,
       without its spacing rule, after three rounds with a fault; whether it
       acted on the signed layouts was not stated.
     - moderate
     - It did not act on release 3.0's layouts: every trunk keeps its rule
       (216 in the tile, 55 at the top), and the stage logs hold no line of
       it. Revision 2 holds the trunks as released.
     - run record of the eight-pattern derivative, section Clock trunk rule;
       ``[frozen]`` of revision 2's tile on M5 and M6
   * - 26
     - The integration notes said that a fix taking a spare flip-flop must
       restitch its chain, which it need not when only D moves.
     - minor
     - Corrected. Revision 2 takes one for its new register, and the flop
       keeps its clock, scan input, enable and place on the chain.
     - ``make eco2-spares`` (``flops``: CLK, SI, SE and QN kept, D moved),
       seen to fail with the flop's SI cut in ``make eco2-spares-fail``

Low-power derivative
--------------------

The plan of the low-power derivative (Pitanga-SDFEC specification, The
low-power derivative) was read against the requirements, the released
project, the kit's memory models and Liberty, and the locked limits, before
any design work. Each finding was checked against the project's scripts and
the kit's files, and the plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 27
     - The wrapper's x1 clock gate alone on a 25 fF memory clock pin gives
       about 357 ps of slew at SS, over the library's 320 ps, on 20 pins a
       tile, and about 184 ps of delay; the layout's ``set_dont_use ICG*``
       keeps any repair from sizing it.
     - serious
     - The clock step puts a ``BUFx6f_ASAP7_75t_SL`` between each memory
       gate and its pins; the RTL keeps the x1 gate.
     - sign-off ``electrical`` (slew) at SS; the flat clock check with the
       memory clock pins among the sinks (``make sdfec8lp-checks``)
   * - 28
     - The released clock step disconnects every memory clock pin and hangs
       it on a buffer from the ungated tree. Reused, it leaves the 20 gates
       driving nothing (the tile back at about 93 mW, the netlist no longer
       the RTL's); switched off, a lone gated pin is clocked about 190 ps
       after the registers.
     - serious
     - With ``MEMORY_CLOCK_GATES`` set, the step takes each memory gate out
       of the tree and hangs it, with its buffer, one level above the
       released buffer's tap. The released levels build as before.
     - equivalence of the routed netlists (``make sdfec8lp-equivalence-tile
       sdfec8lp-equivalence-top``); sign-off ``power``; the flat clock
       check; release 3.0's DEF and GDS rebuilt byte for byte
   * - 29
     - Sign-off averages power over the whole workload run, in which tile 0
       decodes 6 of 41 frames and idles for about 39% of the time, so a
       channel bank is accessed in 29% of the cycles and an extrinsic port
       in about 14%, not 48% and 22%; a 65 mW goal passed with eight gates
       held open.
     - moderate
     - The budget is restated on the run that sign-off measures, and the
       goals are 55 mW a tile with 9.0 mW of logic and 450 mW for the block;
       the power window stays the whole run.
     - sign-off ``power`` and ``goals`` at both levels
   * - 30
     - A gated clock runs only when its enable is set by construction, so an
       assertion inside the gate cannot fail; an extrinsic read enable
       widened to both halves of a bank changes no output and adds only
       about 2.9 mW.
     - moderate
     - The bank map asserts every memory enable and address against the
       address map each cycle, no extrinsic read in half-iteration 1, and
       each memory's enabled cycles a frame against the specification's
       count.
     - the bench on the low-power RTL in both simulators
       (``make sdfec8lp-verify-ci``), seen to fail on a widened read enable
       and on a read in half-iteration 1
   * - 31
     - The four-state testbench watches only the stream and ring ports,
       sends no frame and passes on its own count, so a gate enabled from a
       flop with no reset stays unknown while the run passes.
     - moderate
     - Each gate asserts that its enable is known at every edge once its
       reset has been seen, and the four-state run fails on any assertion or
       error message as well as on a missing PASS.
     - ``make sdfec8lp-four-state``, seen to fail with ``read_done``'s reset
       removed (``make sdfec8lp-four-state-fail``)

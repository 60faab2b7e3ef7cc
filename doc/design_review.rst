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

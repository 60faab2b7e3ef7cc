Tile size and the number of test patterns
=========================================

The complete tile was synthesized at the slow corner for ``TEST_PATTERNS``
of 4, 8 and 16, from the RTL of commit 631b555, whose pattern decoders are
the inverse-free Berlekamp-Massey units with a 15-lane Chien search. Only a
copy of the package under ``build/synth/patternsN/`` differs between the
three runs, and ``make synth-patterns`` repeats them. Cells count every
instance, the 12 memories, clock gates and tie cells included. Areas are
Liberty areas, and the memories take 4,953.4 um2 of them in every run
(their LEF outlines take 5,056 um2).

.. list-table::
   :header-rows: 1

   * - test patterns
     - cells
     - registers
     - clock gates
     - standard cells (um2)
     - with memories (um2)
     - estimated slack (ps)
   * - 4
     - 21,923
     - 5,608
     - 264
     - 3,006.2
     - 7,959.6
     - -3
   * - 8
     - 30,615
     - 6,570
     - 391
     - 4,026.9
     - 8,980.3
     - -2
   * - 16
     - 47,694
     - 8,490
     - 639
     - 6,008.1
     - 10,961.4
     - +1

Four test patterns come nearest the plan's 22,000 cells a tile, 77 below
it. Eight, the value of the design, is 8,615 cells (39%) above it but
within the tile's ceiling of 44,000, and 16 is beyond the ceiling. Going
from 4 to 8 patterns adds 8,692 cells and from 8 to 16 adds 17,079. Of the
added registers, 59% lie in the pattern decoders, one for each pattern,
and the rest in the test-pattern syndromes of ``chase_front`` and in
``chase_select``.

The first synthesis of a complete tile, at commit 807f5c0, had an earlier
decoder. The new one costs 15% more cells at 4 patterns and 31% more at 16:

.. list-table::
   :header-rows: 1

   * - test patterns
     - cells at 807f5c0
     - cells at 631b555
   * - 4
     - 19,087
     - 21,923
   * - 8
     - 25,201
     - 30,615
   * - 16
     - 36,487
     - 47,694

The counts come before the scan flip-flops, the clock tree and hold
buffers. Every register of the RTL is kept, which costs about 5% of the
cells against a synthesis that may merge them. The small misses lie on the
unload stream outputs, where synthesis takes the clock tree's depth out of
the output budget, whereas sign-off counts the budget from the clock
arrival at the registers. They were not mended.

Tile size and the number of test patterns
=========================================

The complete tile was synthesized at the slow corner for ``TEST_PATTERNS``
of 4, 8 and 16, from the RTL of commit 807f5c0. Only a copy of the package
under ``build/synth/patternsN/`` differs between the three runs, and
``make synth-patterns`` repeats them. Cells count every instance, the 12
memories, clock gates and tie cells included. Areas are Liberty areas, and
the memories take 4,953.4 um2 of them in every run (their LEF outlines
take 5,056 um2).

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
     - 19,087
     - 5,487
     - 260
     - 2,717.1
     - 7,670.5
     - -1
   * - 8
     - 25,201
     - 6,277
     - 383
     - 3,442.7
     - 8,396.1
     - +1
   * - 16
     - 36,487
     - 7,853
     - 623
     - 4,809.4
     - 9,762.8
     - -5

Four test patterns come nearest the plan's 22,000 cells a tile, 2,913
below it. Eight, the value of the design, is 3,201 cells (15%) above it,
and 16 is 66% above it. Going from 4 to 8 patterns adds 6,100 cells and
from 8 to 16 adds 11,300. Half of the added registers lie in the pattern
decoders, one for each pattern, and the rest in the test-pattern syndromes
of ``chase_front`` and in ``chase_select``.

The counts come before the scan flip-flops, the clock tree and hold
buffers. Every register of the RTL is kept, which costs about 5% of the
cells against a synthesis that may merge them. The small misses at 4 and
16 patterns lie on the unload stream outputs, where synthesis takes the
clock tree's depth out of the output budget, whereas sign-off counts the
budget from the clock arrival at the registers. They were not mended.

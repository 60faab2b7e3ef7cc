Pitanga-SDFEC specification
===========================

Pitanga-SDFEC is a soft-decision decoder for product frames of the shortened
Reed-Solomon code RS(60,56) over GF(2^8). It is the line-side forward error
correction of a 400G coherent DSP, which carries sixteen of these blocks. The
block takes four soft symbols a cycle, decodes each 60 x 60 frame in six
half-iterations of Chase decoding, and returns the 56 x 56 information
symbols in order. It is built on ASAP7 at 1.0 GHz as two levels: eight copies
of one hardened tile, ``sdfec_tile``, and the top, ``sdfec``, which holds the
distributor, the collector, the top ring node and the reset roots.

The ports, formats, registers and resets are specified in the interface
specification. This document gives the function bit-exactly, the
micro-architecture, the budgets, the clocking and the floorplan. The
reference model in ``model/`` follows this document; where the two differ,
this document is right and the model is mended.

Code and frame
--------------

The field is GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D). The primitive element alpha is 0x02, so
the byte with only bit w set is alpha^w.

The code is RS(255,251) shortened to 60 symbols, with the generator
g(x) = (x + alpha)(x + alpha^2)(x + alpha^3)(x + alpha^4). It corrects two
symbol errors. A codeword of 60 symbols y[0] to y[59] is the polynomial
y(z) = sum of y[k] z^(59-k), so index 0 is the highest power. Indices 0 to 55
carry information and 56 to 59 the parity, which is the remainder of
m(z) z^4 modulo g(z).

A frame is a 60 x 60 array F[r][c] of symbols. Every row and every column is
a codeword. The information is F[r][c] for r and c below 56. The rows 0 to
55 are encoded first, which fills the columns 56 to 59, and then every column
is encoded, which fills the rows 56 to 59. A row codeword has k = c, and a
column codeword has k = r.

Soft input
----------

An input symbol is 16 bits: the hard decision h (bits 7 to 0), the index w
of its least reliable bit (bits 10 to 8) and the reliability q of that bit
(bits 15 to 11, unsigned, 31 most reliable). The second choice of a symbol is
its decision with bit w inverted.

Input combination
-----------------

A half-iteration n (1 to 6) reads each symbol's channel value (h, w, q) and,
from n = 2 on, its extrinsic word (decision d, reliability e, 6 bits). The
combined symbol has a decision x, a reliability c of 6 bits and the same
index w:

* n = 1: x = h and c = q. The extrinsic memory is not read.
* otherwise s = min(63, (a_n * e) >> 3), where a_n is the 4-bit scale of
  half-iteration n (``ALPHA`` register, units of 1/8). Then

  * if d = h: x = h and c = min(63, q + s)
  * if d differs from h and s > q: x = d and c = s - q
  * otherwise: x = h and c = q - s

Chase decoding of one codeword
------------------------------

The number of test patterns T is the parameter ``TEST_PATTERNS`` (4 to 16,
4 in this design). The number of least reliable positions is
P = ceil(log2 T), so 2 for T = 4, 3 for T = 5 to 8 and 4 for T = 9 to 16.

Least reliable positions
   The P positions with the smallest c are taken in order of (c, k), so a
   tie goes to the smaller index. They are p[0] (least reliable) to p[P-1].

Test patterns
   Pattern masks are the numbers 0 to 2^P - 1 sorted by the count of their
   set bits and then by value, and patterns 0 to T-1 are the first T masks.
   For P = 3 the order is 0, 1, 2, 4, 3, 5, 6, 7. Bit i of a mask flips
   position p[i]: the test vector y_m equals x except at flipped positions,
   which take their second choice, x[p[i]] with bit w[p[i]] inverted.

Hard decoding of a pattern
   The syndromes are S_j = y_m(alpha^j) for j = 1 to 4. The Berlekamp-Massey
   algorithm gives the shortest linear feedback shift register that
   generates S_1 to S_4, with length L and connection polynomial
   Lambda(z) = 1 + l1 z + l2 z^2. The pattern decodes when L is at most 2 and
   Lambda has exactly L roots among alpha^-(59-k) for k = 0 to 59. Each root
   gives an error position k with the value
   e_k = Omega(alpha^-(59-k)) / l1, where
   Omega(z) = S_1 + (S_2 + l1 S_1) z is S(z) Lambda(z) modulo z^2 and
   S(z) = S_1 + S_2 z + S_3 z^2 + S_4 z^3. Any scaling of Lambda and Omega by
   the same constant, as an inverse-free Berlekamp-Massey unit gives, leaves
   e_k unchanged. With L = 0 the pattern decodes with no error positions.

Metric
   The metric of a decoding pattern m is the sum of c over its flipped
   positions plus the sum of c over its error positions. A position that is
   both is counted twice. Its change set C_m is the union of both sets of
   positions.

Selection
   The best pattern b is the decoding pattern with the smallest metric, and
   among equal metrics the smallest pattern index. Its decisions are
   D[k] = y_b[k] + e_k at its error positions and y_b[k] elsewhere.

Extrinsic reliability
   For each position k, the competitors are the decoding patterns m other
   than b for which k lies in exactly one of C_m and C_b. If there is a
   competitor, R[k] = min(63, M_c - M_b), with M_c the smallest competitor
   metric. If there is none, R[k] = beta (``BETA`` register, 6 bits).

Failure
   If no pattern decodes, the codeword fails: D[k] = x[k] and R[k] = 0.

Extrinsic word
   The 16-bit word written for each position holds D[k] (bits 7 to 0), R[k]
   (bits 13 to 8), the failure flag of the codeword (bit 14) and 0 (bit 15).

Frame schedule
--------------

A tile decodes one frame at a time, in phases:

.. list-table::
   :header-rows: 1

   * - phase
     - budget (cycles)
     - as built (cycles)
   * - load, 900 beats of 4 symbols into the channel memories
     - 900
     - 901
   * - six half-iterations, 900 read cycles and the drain of each
     - 5,700
     - 5,670 (6 x 945)
   * - unload, 784 words of 4 decisions from the extrinsic memories
     - 784
     - 789
   * - handshakes and turnarounds
     - 100
     - included above
   * - frame time of one tile, first beat to last word
     - 7,484, against 8,000
     - 7,360

The figures as built come from the tile's unit testbench on an idle tile
with no backpressure.

Half-iterations 1, 3 and 5 take the rows in order 0 to 59. Half-iterations
2, 4 and 6 take the columns lane first: 0, 4, 8 to 56, then 1, 5 to 57, then
2, 6 to 58, then 3, 7 to 59. A half-iteration reads one codeword every 15
cycles without a gap, and its last extrinsic write ends before the next
half-iteration reads, because a column needs every row's result. The
decisions of half-iteration 6 are the output. The unload reads them in row
order, rows 0 to 55 and columns 0 to 55.

Every symbol is written exactly D cycles after it was read, with D fixed in
the design and at most 50, the specification's bound from the last symbol
read of a row or column to its last extrinsic write. With frames handed to
the tiles in turn, eight tiles carry 8 x 3,600 symbols in 7,484 cycles, or
3.85 symbols a cycle, against the required 3.6. The input port is then busy
7,200 cycles of each 7,484.

Memories and interleaver
------------------------

A tile holds four channel memories (``u_chan[0]`` to ``u_chan[3]``, 256 x 64
single-port) and eight extrinsic memories (``u_ext[0]`` to ``u_ext[7]``,
128 x 64, one read and one write port). Word (r, C) holds the four symbols of
row r in the columns 4C to 4C+3 (C from 0 to 14), symbol 4C+j in bits 16j+15
to 16j. It lives in logical bank (r + C) mod 4 at address 4r + floor(C/4),
which is at most 239. Channel bank b is ``u_chan[b]``. Extrinsic bank b is
``u_ext[2b]`` for the addresses 0 to 127 and ``u_ext[2b+1]`` for 128 to 255.

Row order reads one word a cycle, from one bank. Column order reads rows 4q
to 4q+3 of one C in cycle q, which lie in four different banks, and takes
lane j = c - 4C from each. This is the block interleaver of Design and
Research of a Wireless Communication System on FPGA, chapter 3, with the
matrix read at full rate in both directions.

Extrinsic writes follow the reads D cycles later at the same addresses. In
column order each write sets one 16-bit lane of a word through the write
mask. A word is read once every 225 cycles in a column half-iteration
(lane-first order), so with D below 225 no extrinsic word is read and written
in the same cycle. The memory's result for such a cycle is undefined for the
whole word, and the extrinsic wrapper asserts that it never happens. With
natural column order the four lanes of a word would be read 15 cycles apart,
and a D of 30 or 45 would collide.

Micro-architecture
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``sdfec_distributor``
     - top
     - checks framing on ``in_last``, broadcasts beats on the pipelined spine bus,
       raises the target tile's load valid and moves to the next tile after a good frame
   * - ``sdfec_collector``
     - top
     - takes whole frames from the tiles in frame order through a pipelined
       eight-way merge and drives the output stream
   * - ``sdfec_top_regs``
     - top
     - the top node's registers and counters
   * - ``sdfec_ring_node``
     - both
     - one node of the register ring, with its crossing into the core domain
   * - ``sdfec_reset_sync``
     - both
     - asynchronous assertion and synchronous release, one per clock domain
   * - ``stream_skid``
     - both
     - two-entry skid buffer for every registered valid/ready stage
   * - ``tile_ctrl``
     - tile
     - frame schedule, half-iteration turnaround, settings latch at the start
       of half-iteration 1
   * - ``tile_bank_map``
     - tile
     - read and write addresses and the rotation between the four logical banks
       and the twelve memories
   * - ``chase_front``
     - tile
     - input combination, syndromes, least reliable search, test-pattern syndromes
       and flip metrics
   * - ``pattern_decoder``
     - tile
     - inverse-free Berlekamp-Massey (two cycles an iteration) and Chien search over
       the 60 positions, 15 a cycle; one for each test pattern
   * - ``chase_select``
     - tile
     - best pattern, Forney values of the best pattern, competitor metrics,
       extrinsic formation and write-back
   * - ``tile_counters``
     - tile
     - the tile node's settings and counters; from tile register revision 1
       the counters other than ``FRAMES`` hold at all ones

The primitives are wrapped: ``sram_sp_256x64`` (kit macro
``fakeram_256x64``), ``sram_1r1w_128x64`` (``fakeregfile_128x64``),
``clock_gate`` (``ICGx1_ASAP7_75t_R``, test enable on ``test_mode``) and
``sync_2ff``.

The top synthesizes to 4,840 cells as sign-off counts them in release 1.1,
1,733 of them flip-flops, against the
first estimate of 11,000. Most of it is buffering: the collector's fifteen
two-entry stages of 33 bits (about 1,050 flip-flops) and the distributor's
input buffer and two spine stages (about 450). The estimate left room for
storage that the design does not need. A tile holds its decoded frame in its
extrinsic memories until the collector has read it, so the top keeps no
frame store and no reorder buffer, and the distributor broadcasts each beat
to every tile on one spine bus with a valid for each tile, so it keeps no
buffer for each tile. Nothing is added to the top to reach the estimate.

Latency from the last read of a codeword to its last write, as built:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - memory read and output register
     - 2
   * - bank rotation, extrinsic scaling and input combination
     - 3
   * - syndromes and least reliable lists closed, test-pattern syndromes
     - 3
   * - Berlekamp-Massey, 4 iterations of 2
     - 8
   * - Omega and the Chien start values
     - 1
   * - Chien search, 15 positions a cycle
     - 4
   * - metrics and selection of the best pattern
     - 4
   * - Forney values, competitors and extrinsic formation
     - 5
   * - 15 write beats and the memory write register
     - 15
   * - total, against 50
     - 45

So D = 45 for every symbol: a codeword's first read comes 22 cycles before
its ``cw_start``, and its first write 23 cycles after. One codeword starts
every 15 cycles, and every pattern decoder finishes a codeword in 13 cycles,
so the decoders need no pipelining between codewords. Combined decisions and
weakest-bit indices wait in a flip-flop delay line from their combination to
their write. The Forney division is needed only for the best pattern,
because the metric does not depend on the error values, so one inverse table
serves the tile. l1 is nonzero for every decoding pattern with L of 1 or 2.
The reliabilities of a codeword are held once in ``chase_select``, which
hands the 15 values of each Chien cycle to every decoder.

The number of test patterns sets the size of the tile. The first synthesis
of the complete tile at the slow corner gave the counts below (every cell,
the 12 memories included, before scan flip-flops, the clock tree and hold
buffers). Four patterns come nearest the planned 22,000 cells a tile, so
``TEST_PATTERNS`` is 4 and two least reliable positions are taken.

.. list-table::
   :header-rows: 1

   * - ``TEST_PATTERNS``
     - cells of the tile
   * - 4
     - 22,095
   * - 8
     - about 31,000
   * - 16
     - about 48,000

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - core
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - ring
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The constraints name the clocks ``clk`` and ``ring_clk``, and the modes
``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1).
Uncertainty is 30 ps for setup and 8 ps for hold in both modes. Targets hold
at SS, 0.63 V, 100 C with 5% on-chip variation, and hold is met at FF too.
The insertion delay from ``clk`` is at most 600 ps. Skew is at most 100 ps
across the block and 80 ps within a tile.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously into its synchronizer and released synchronously, at
the top and in every tile. Other flip-flops reset synchronously from the
synchronizer output, because ASAP7 has no scan flip-flop with an
asynchronous reset, and datapath flip-flops have no reset. The interface
specification gives each reset's minimum length and what it does alone.

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk``. It runs from the top
node through the tiles 0, 1, 2, 3, 7, 6, 5 and 4 and back into the top node,
which drives ``ring_out``. A node stores a whole packet and then forwards
it, and one packet is in flight at a time. Settings and counters live in the
core domain; a node reaches them by a four-phase request and acknowledge
through ``sync_2ff``, with held data that has no reset.

The released tile, release 1.1, has tile register revision 0: its ``ID``
reads 0x5DFC0001, and ``tile_counters`` adds each count to its counter
modulo 2^32, up to four symbols a cycle for ``CORRECTIONS``. Revision 1,
the tile of release 1.2, is an ECO on the release 1.1 tile's layout that
changes ``tile_counters`` alone. Its ``ID`` reads 0x5DFC0101, with the
revision in bits 15 to 8. ``CW_FAILS`` and ``FRAME_FAILS`` count only
below all ones, and ``CORRECTIONS`` takes the 33-bit sum of its value and
the cycle's count, and all ones where the sum's carry is set, so a step of
several symbols that would pass all ones leaves all ones. In both
revisions a ring write sets a counter and wins over a count in the same
cycle, ``FRAMES`` and the top's counters count modulo 2^32, and the top's
``ID`` reads 0x5DFC0000. The model takes the revision as a switch
(``TILE_REVISION``, 0 by default).

Scan
----

Each tile has one core chain and one ring chain. Top chain j (0 to 7) runs
from ``scan_in[j]`` through tile j and then through a share of the top's
core flip-flops to ``scan_out[j]``. Chain 8 is the ring chain: the tiles in
ring order, then the top node's flip-flops. Every tile's scan input is
therefore driven exactly as in the RTL, and stitching rewires only the top's
scan outputs. Flip-flops are
swapped to ``SDFHx*`` after the floorplan and stitched by placement after a
first global placement. Clock gates open on ``test_mode``. No chain ends on a
synchronizer's first stage. ``scan_en``, ``test_mode``, the clocks and the
resets are not registered at the tile ports.

Partitions and floorplan
------------------------

The die is about 1.2:1, with the tiles in two rows of four. South-row tiles
``u_tile0`` to ``u_tile3`` are placed west to east at R0, and north-row
tiles ``u_tile4`` to ``u_tile7`` at MX, so every tile's pins face the
horizontal spine between the rows. Channels between tiles are 6 um (at most
12). A west strip about 8 um wide carries clock, resets, ring and scan from
the south-west pins up to the spine. The distributor sits at the spine's
west end beside the input pins, the collector at its east end beside the
output pins, and the top ring node and reset roots at the west end. With
channels of 6.37 um, a strip of 8.1 um and a spine of 27 um, the die is
379.51 x 312.12 um (118,455 um2, 1.22:1).

Utilization is standard-cell area (taps included, fill and decap excluded)
over core area less macro area, 53% in the routed tile. The macros take
5,056 um2 a tile (4 x 702.2 and 8 x 280.9). The outline is derived from the
synthesized netlist with scan flip-flops and from what routing added to it.
The first routed tile held 3,800 um2 of cells with taps (1,048 hold buffers
among them) against 3,444 um2 in the scan netlist (3,031 um2 of cells and
413 um2 for the swap to scan flip-flops), a growth of 1.10. The core is
therefore 1.10 x 3,444 / 0.53 + 5,056 = 12,204 um2. It keeps the plan's
shape of 88 by 143 um, which holds the top near 1.2:1, so the width sets the
streets and the height sets the band. Rounded to whole sites and rows, with
each street widened until the column east of it stands on an M5 track, the
core is 86.72 x 140.94 um and the die 87.80 x 142.02 um (12,470 um2).

Every memory has its pins on one side (M4, the side that faces west at R0),
so the memories stand in four columns whose pin faces open onto two vertical
streets. From the west: ``u_chan[0]``, ``u_chan[1]`` and ``u_ext[0]`` (MY),
then ``u_ext[1]`` to ``u_ext[3]`` (R0), back to back with ``u_ext[4]`` to
``u_ext[6]`` (MY), then ``u_chan[2]``, ``u_chan[3]`` and ``u_ext[7]`` (R0) on
the east edge. The edge columns are 117.6 um tall and the middle ones
100.8 um, stacked from the tile's far edge. Banks 0 and 1 open onto the west
street and banks 2 and 3 onto the east street, each about 18.2 um wide.
The decoder core lies in a band about 18.4 um deep between the memories and
the spine edge, beside the tile pins, and runs down into the streets.

Tiles route on M1 to M6 and the top on M1 to M7, with M8 and M9 for power
only. The tile grid has M1/M2 rails with M5 and M6 straps, and M5 straps
over the memories. Its supply pins are the M6 straps. The top has M8 and M9
straps, and M7 straps of the least width on the three tracks between two
reserved ones, from edge to edge of the core (past it by 11 nm where an M8
strap's vias reach past the core's edge), that drop onto the tiles' M6.
A wider M7 strap would stand too near the reserved tracks for a chip wire.
Static IR drop is shared as 1.0% to the tile and 2.0% to the top.

Manufacturing rules
-------------------

* Clock trunks, from the root to the last buffer above the leaf clusters,
  are routed on M5-M6 in a tile and M6-M7 at the top.
* Every master with five or more signal pins gets one site of padding on
  each side before every legalization. Every pin that is not a supply
  counts, the clock included, so the scan flip-flops are padded.
* M7 tracks are counted from the die's first M7 track, and every fourth one
  (index 0 mod 4) is held free by routing obstructions, power included.

The 1.1 GHz grade
-----------------

The chip's next bin runs the block at 1.1 GHz. The 1.1 GHz grade (release
2.0) is a new implementation of tile register revision 1, from synthesis to
GDS at both levels, that drops into the 1.0 GHz grade's slot. Its function,
registers and RTL are those of revision 1; only the period and the layout
change.

.. list-table::
   :header-rows: 1

   * - target
     - 1.1 GHz grade
   * - ``clk`` in ``func``
     - 0.909 ns at SS with 5% on-chip variation, 30 ps setup and 8 ps hold
       uncertainty; hold at FF too
   * - ``shift`` and ``ring_clk``
     - 10 ns (100 MHz), as in the 1.0 GHz grade
   * - crossings and asynchronous resets
     - bounded by one ``clk`` period, 0.909 ns
   * - port budgets of the block
     - in ns as in the 1.0 GHz grade: 400 ps at the west stream ports, 500 ps
       at the east ones, 500 ps at the scan ports in ``func``, 5 ns on the ring
       and in ``shift``
   * - clock
     - insertion at most 600 ps; skew at most 100 ps across the block and 80 ps
       in a tile; the stream ports' registers at 500 ps at SS and 280 ps at FF,
       each within 60 ps
   * - throughput and latency
     - 3.6 coded symbols a cycle (31.7 Gb/s at 1.1 GHz), a frame in at most
       8,000 cycles, at most 50 cycles from a codeword's last read to its last
       extrinsic write
   * - layout
     - the layers, the three manufacturing rules, SLVT at most 35% of cells,
       static IR drop 1.0% in a tile and 2.0% at the top
   * - slot
     - the tile's and the top's outlines, pin positions, pin layers and the
       top's held M7 tracks equal the 1.0 GHz grade's, so the top's abstract
       has the same size, pins and pin shapes

For the static drop the memories are estimated at 3.3 mW a 256 x 64 macro and
2.2 mW a 128 x 64 macro, the 1.0 GHz estimates scaled to 1.1 GHz.

The grade's settings are derived from the 1.0 GHz layouts of release 1.2
timed at 0.909 ns (the grade's run record). There the tile alone missed by
14.1 ps on two endpoints, both on the ring packet's crossing into the
saturating counters (nine levels of logic, bounded by one period), and the
top by 49.6 ps alone and 43.5 ps flat, on the scan inputs' func-mode paths
from the west pins into the east tiles. No path missed hold at FF, and no
memory, pattern decoder, bank rotation, spine or collector path missed
setup; the nearest were the spine fan-out into the far tiles (+18.2 ps) and
the counters (+20.0 ps). So the RTL stays as it is, and the settings are:

* Tile port budgets: each side of a registered tile edge keeps half the
  period, 455 ps outside the tile and the rest inside, for the stream ports
  and for the scan ports in ``func``. The ring and ``shift`` keep 5 ns.
* Synthesis maps at 0.909 ns with the 1.0 GHz grade's libraries and order:
  RVT first, then LVT and SLVT, flip-flops RVT. The SLVT share is measured on
  each netlist against the 35% bound.
* Clock: the tile's tree is built as in the 1.0 GHz grade (30 ps skew aim,
  60 ps slew, memories clocked from the level above the leaf buffers). The
  top's trunk aims its registers at 490 ps at SS, as in the 1.0 GHz grade,
  and clocks its two east columns of tiles later, by one buffer for the
  third column and two for the fourth, so that the scan inputs' paths into
  those tiles gain what the paths out of them, which had 45 ps or more to
  spare, lose.
* Repair keeps the 1.0 GHz grade's margins: 10 ps of setup and hold before
  routing, and on the routed tile 10 ps of setup and 5 ps of hold (25 ps and
  15 ps at the top). The tile laid out at 0.909 ns with them met setup
  by 63.6 ps and hold by 7.9 ps at sign-off.
* The top's scan-enable tree stays as stitching builds it, 24 enables a
  buffer: repair may size its buffers but neither merges nor splits its nets.
  In the 1.0 GHz top, repair after the clock tree merged two of them into one
  of 43 enables.
* No macro or pin moves: the tile's memories stand where the 1.0 GHz grade
  puts them, and the floorplans take the 1.0 GHz grade's core area, spine
  and pins.

The tile's utilization is measured on the routed tile and reported against
the 53% above.

The eight-pattern derivative
----------------------------

The eight-pattern derivative (release 3.0) is the tile and top of tile
register revision 1 with ``TEST_PATTERNS`` = 8, so each row and column
decoder flips the three least reliable symbols of a codeword (P = 3) and
tries the eight patterns of the order given under Chase decoding. The
derivative is a block of its own, with the cells ``sdfec8_tile`` and
``sdfec8`` in every view and its own outline, built from synthesis to GDS at
1.0 GHz beside the released block. Its instance names, ports, registers,
ring protocol and frame schedule are those of the released block, and its
``ID`` registers read 0x5DF80101 (tile) and 0x5DF80000 (top). The
derivative's sources are written from revision 1's by a script that sets
the pattern count, renames the two cells and sets the two ``ID`` values.

.. list-table::
   :header-rows: 1

   * - target
     - eight-pattern derivative
   * - ``clk`` in ``func``
     - 1.0 ns at SS with 5% on-chip variation, 30 ps setup and 8 ps hold
       uncertainty; hold at FF too
   * - ``shift`` and ``ring_clk``, crossings and resets
     - as in the 1.0 GHz grade: 10 ns, and bounded by 1.0 ns
   * - port budgets
     - as in the 1.0 GHz grade, except that the setup of the scan inputs'
       paths is cut in ``func`` (below)
   * - clock
     - pin at the south-west corner, insertion at most 600 ps, skew at most
       100 ps across the block and 80 ps in a tile, the stream ports'
       registers at 500 ps at SS and 280 ps at FF, each within 60 ps
   * - throughput and latency
     - 3.6 coded symbols a cycle, a frame in at most 8,000 cycles, at most 50
       cycles from a codeword's last read to its last extrinsic write, two
       cycles a Berlekamp-Massey iteration
   * - layout
     - tiles on M1 to M6 and the top on M1 to M7 (M8 and M9 for power), the
       three manufacturing rules, SLVT at most 35% of cells, static IR drop
       1.0% in a tile and 2.0% at the top, the tile at 53% utilization
   * - spare cells
     - about 1% of each level's cells, spread where the logic is

Each pattern decoder is unchanged, and the pattern decoders work in
parallel, so the schedule, the latency and the throughput of the
four-pattern block hold. The selector compares eight candidates instead of
four.

Outline
~~~~~~~

The outline is derived as the released one was, from the synthesized
eight-pattern netlist with scan flip-flops, and the routed growth of 1.10
that the first routed tile showed. The eight-pattern tile synthesizes to
30,881 cells (6,632 registers), against 22,104 at four patterns, with
4,054 um2 of cells and 483 um2 for the swap to scan flip-flops. With the
spare cells (below, 51 um2) the core is 1.10 x (4,054 + 483 + 51) / 0.53 +
5,056 um2, 14,577 um2. It keeps the released tile's shape, so the
width sets the streets and the height sets the band, and the memory
columns stand as in the released tile. Rounded to whole sites and rows, with
each street widened until the column east of it stands on an M5 track, the
tile's streets grow from about 18.2 to 22.6 um (west) and 22.5 um (east)
and its decoder band from 18.4 to 30.5 um, which takes the eight pattern
decoders of the row and column units and the larger selector. The tile die
is 96.444 x 154.170 um (14,869 um2, under the locked ceiling of
15,300 um2).

The top keeps the released floorplan's rules: tiles in two rows of four,
channels of 6.37 um (at most 12), a west strip of about 8 um and a spine of
27 um for the spine's wires and the top's cells. With the larger tile the
die is 414.072 x 336.420 um (139,302 um2, 1.23:1, under the locked ceiling
of 143,000 um2). The floorplan script's report of the signed layouts gives
these figures (the eight-pattern derivative's run record).

Spare cells
~~~~~~~~~~~

Spare cells let a later fix be made in the metal layers alone. About 1% of
each level's cells are spares, in small clusters spread over the
standard-cell area where the logic is: the tile's band and two streets and
the top's spine. A cluster holds inverters, buffers, NAND2 and NOR2 gates,
AOI21, OAI21 and AO22 gates (the kit has no multiplexer cell) and scan
flip-flops. The spare gates are placed after the first global placement,
with their inputs tied, and are kept through repair. The spare flip-flops
are scan flip-flops with D tied low, clocked from the tree of ``clk``
(one cluster beside each ring node from that of ``ring_clk``) and stitched
into their level's chains like every other register, and they are not
protected from the tree builder, which must reach them. Spare cells are
named ``spare_*`` and counted by kind and region on the routed layouts. They
are counted in the outline above.

Scan inputs in func mode
~~~~~~~~~~~~~~~~~~~~~~~~

In ``func`` mode ``scan_en`` is held low, so no register captures a scan
input, and the derivative cuts the setup of the scan inputs' paths in
``func``. Hold stays timed, because the layout repairs hold on the ``func``
constraints and the short paths from a scan pin to its first scan
flip-flop need that repair for ``shift`` at FF. The scan outputs were
already cut in ``func``. A testbench run on the routed netlists drives
random values on every scan input throughout a functional workload and must
still match the model. With the cut, no column of tiles is clocked later
than the others.

The low-power derivative
------------------------

The low-power derivative (release 3.2) implements tile register revision 2
of the eight-pattern derivative anew, as the cells ``sdfec8lp_tile`` and
``sdfec8lp``, in release 3.0's slot: the tile's outline (96.444 x 154.170
um), pins and macro places, and the top's outline (414.072 x 336.420 um),
pins and held M7 tracks. Every port and register read is that of revision
2, cycle for cycle, so the interface specification holds unchanged, and
the ``ID`` registers read 0x5DF80201 (tile) and 0x5DF80000 (top). Clocks,
modes, port budgets, the manufacturing rules and the IR-drop shares are
those of the eight-pattern derivative. The sources are written from
revision 2's by a script that renames the two cells and then applies the
low-power changes, and the bench is revision 2's with the two cell names.

Clock gates
~~~~~~~~~~~

The kit's memory model charges the same energy at every edge of a memory
clock pin, whether or not the memory is enabled, so each memory clock pin
gets a clock gate of its own in the wrapper. The enable of each gate is the
signal that the memory samples on that pin, so a dropped edge is always one
on which the memory would not have acted. Each wrapper's output register
loads only in the cycle after a read, because the bank map takes read data
in exactly that cycle (the lane registers two cycles after the read
command) and masks every bank that it does not read. Every gate is the
``clock_gate`` wrapper around the library's integrated clock gate, and every
gate opens on ``test_mode``.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enable
     - cycles in which the clock must run
   * - ``u_chan[b].u_macro_gate``
     - channel memory b (``clk``)
     - ``chan_enable[b]``
     - the memory's reads and writes, each with ``ce_in`` set
   * - ``u_ext[m].u_read_gate``
     - extrinsic memory m, read port (``rclk``)
     - ``ext_read_enable[m]``
     - the memory's reads, each with ``ren_in`` set
   * - ``u_ext[m].u_write_gate``
     - extrinsic memory m, write port (``wclk``)
     - ``ext_write_enable[m]``
     - the memory's writes, each with ``wen_in`` set
   * - ``u_chan[b].u_data_gate``
     - the 64 output registers of channel memory b
     - ``read_done``: a read (enable set, write clear) in the cycle before
     - the cycle after a read, the one cycle whose data the bank map uses
   * - ``u_ext[m].u_data_gate``
     - the 64 output registers of extrinsic memory m
     - ``read_done``: a read in the cycle before
     - the cycle after a read
   * - ``u_counters_gate``
     - the counters and settings (``u_counters``, 154 registers)
     - the core reset, a register write, or a counted event (a frame,
       a failed frame or codeword, or corrections)
     - the cycles in which a counter, setting or ``STATUS`` flag can change
   * - ``u_core_gate`` (as in revision 2)
     - the decoder core
     - ``core_enable`` or the core reset
     - the half-iterations, and every cycle of a reset

A memory that is not clocked keeps its last output, where the simulation
model of an edge with no access leaves it undefined. The bank map uses a
bank's data only in the cycle after a read of it, so no port or register
read tells the two apart. ``read_done`` resets with the core reset, so every enable is known
from the first clock edge after the core reset is asserted. Each low-power
gate carries a simulation assertion of that, and the four-state run fails
on its message.

Clock tree for gated memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 3.0 the tree builder left the memory clock pins out and each
memory hung on a buffer of its own from the first level above the leaf
buffers, so that the memories were clocked with the registers that talk to
them. In this derivative each memory clock gate leaves the tree instead,
and after the tree is built it is hung one level higher than that buffer,
for the gate's own delay, on the tap nearest its memory pins. A clock
buffer (``BUFx6f_ASAP7_75t_SL``) sits between the gate and its memory pins,
because the gate's x1 output alone would drive a 25 fF memory pin with
about 357 ps of slew at SS, over the library's 320 ps. The gate and its
buffer are placed in the street beside the pins. The net into each gate
counts as a clock trunk, and skew, insertion delay and hold are read at
register and memory clock pins alike. The gate's enable meets its setup at
the gate's own clock pin.

Memory accesses of a frame
~~~~~~~~~~~~~~~~~~~~~~~~~~

A memory is enabled in exactly the cycles in which the frame schedule
accesses a word that the address map places in it, so its clock gates pass
no other edge. A load beat and a row-order read or write take one word. A
column-order read or write takes the words of rows 4q to 4q+3, one in each
bank. The extrinsic memories are read from half-iteration 2 on and in the
unload, and written in all six half-iterations.

The number of enabled cycles of each memory in a frame follows from the
address map. The 15 words of a row fall four times into three banks and
three times into the fourth, and the rows are spread evenly over the four
residues modulo 4, so a row-order pass over the frame takes 225 words from
every bank. Rows 0 to 31 lie at addresses below 128, in ``u_ext[2b]``, and
rows 32 to 59 above, in ``u_ext[2b+1]``. A row-order pass therefore reads or
writes 120 words of ``u_ext[2b]`` and 105 of ``u_ext[2b+1]``. A column-order
pass accesses every bank in each of its 900 cycles, in ``u_ext[2b]`` while q
runs from 0 to 7 and in ``u_ext[2b+1]`` from 8 to 14, which gives 480 and
420 cycles. The unload reads rows 0 to 55 in columns 0 to 55, 112 words of
``u_ext[2b]`` and 84 of ``u_ext[2b+1]``.

.. list-table::
   :header-rows: 1

   * - memory and port (b from 0 to 3)
     - load
     - half-iterations 1, 3 and 5 (rows)
     - half-iterations 2, 4 and 6 (columns)
     - unload
     - frame
   * - ``u_chan[b]``, read or write
     - 225
     - 3 x 225
     - 3 x 900
     - 0
     - 3,600
   * - ``u_ext[2b]``, read
     - 0
     - 2 x 120
     - 3 x 480
     - 112
     - 1,792
   * - ``u_ext[2b+1]``, read
     - 0
     - 2 x 105
     - 3 x 420
     - 84
     - 1,554
   * - ``u_ext[2b]``, write
     - 0
     - 3 x 120
     - 3 x 480
     - 0
     - 1,800
   * - ``u_ext[2b+1]``, write
     - 0
     - 3 x 105
     - 3 x 420
     - 0
     - 1,575

A frame is counted from its first load beat to the cycle in which the tile
finishes unloading it. A load that a misplaced ``in_last`` ends is not part
of the frame, and the count starts again with the next first beat. A frame
that a core reset cuts short has no count, while a ring reset leaves the
schedule and the count alone. When the output stage cannot take a word,
the unload reads it again together with the reads issued behind it, and
these repeated reads are not counted. The bank map's simulation assertions
check every memory enable and address against the address map in every
cycle, and these counts at the end of every frame.

Power budget of the low-power tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The low-power tile must draw at most 55.0 mW, and its logic at most 9.0 mW,
at TT over the whole ``workload`` run of the top bench, with each memory on
the kit's model plus the fixed estimate, as sign-off counts it. Release 3.1's
tile draws 93.32 mW there, of which 9.91 mW is logic. The budget below is
derived from that tile's power split by part and unit and from the
workload's memory duties and register idle shares (the low-power
derivative's run record, section Power of release 3.1's tile).

The kit's model charges 1.345 pJ for each rise and each fall of a memory
clock pin, so a pin clocked only in its accesses costs 2.69 mW times its
duty. On the workload a channel bank is accessed in 29.2% of the cycles, an
extrinsic read port in 13.6% and a write port in 13.7% on average:

.. list-table::
   :header-rows: 1

   * - memory clock pins
     - release 3.1
     - gated to the accesses
   * - ``u_chan`` ``clk``, 4 pins
     - 10.76 mW
     - 3.15 mW
   * - ``u_ext`` ``rclk``, 8 pins
     - 21.52 mW
     - 2.92 mW
   * - ``u_ext`` ``wclk``, 8 pins
     - 21.52 mW
     - 2.95 mW
   * - all
     - 53.80 mW
     - 9.02 mW

The memories' data pins and leakage (1.61 mW) and the fixed estimate
(28.00 mW) do not change. The levers on the logic are:

.. list-table::
   :header-rows: 1

   * - lever
     - basis in release 3.1
     - saving
   * - memory clock buffers drive the memory gates instead of the pins
     - 0.29 mW, 0.25 mW of it switching into the memory clock pins, which
       the gates then drive only at the access duty; 20 gates add 0.02 mW
     - 0.18 mW
   * - output registers load only in the cycle after a read
     - 736 registers whose clock pins draw 0.89 mW at every edge, loaded
       then at 27.4% (channel, reads alone) and 12.6% to 14.6% (extrinsic)
       of the edges, 0.73 mW; they leave the ungated clock tree, 0.86 mW for
       about 1,390 sinks, 0.2 to 0.35 mW; 12 gates and 12 registers add
       0.03 mW
     - 0.9 to 1.05 mW
   * - ``u_counters`` behind a clock gate
     - 154 registers on the ungated clock, clock pins 0.19 mW, holding at
       97.3% of the edges
     - 0.18 mW, and about 0.09 mW of tree
   * - the smaller ungated groups
     - ``u_bank_map`` (213 registers, 42.3% idle), the ring node's core
       side (38, 100%), the tile's own (68, 56.1%), ``u_ctrl`` (63, 40.2%)
     - up to 0.24 mW

An idle share bounds from above what a gate can take, because its enable
must be known in the cycle before the edge. The registers on the core gate
alone change at 92% to 99% of the core clock's edges, so a further gate there
takes nothing. The skid buffers' data registers hold more often than their
gates close (``u_out_skid`` holds at 93.6% of the edges, and its gates are
open at nearly all of them), but the skid buffer keeps both handshakes out of
its data enables, so they are not counted.

.. list-table::
   :header-rows: 1

   * - part
     - release 3.1
     - low-power tile
   * - memories, the kit's model
     - 55.41 mW
     - 10.63 mW
   * - memories, the fixed estimate
     - 28.00 mW
     - 28.00 mW
   * - logic
     - 9.91 mW
     - 8.8 mW with the memory levers, 8.6 mW with ``u_counters`` gated
       (limit 9.0 mW)
   * - total
     - 93.32 mW
     - 47.4 mW (limit 55.0 mW)

The total has 7.6 mW in hand. The logic has about 0.2 mW in hand with the
memory wrappers' levers alone, less than the spread of the clock tree's
estimate, so ``u_counters`` is put behind a gate as well. The smaller
ungated groups are left on the clock, because each would need an enable
built from several control terms for at most a few tens of microwatts.

The duties are those of the ``workload`` run, which sign-off measures. A run
that keeps the tile busier raises the memory figures in proportion.

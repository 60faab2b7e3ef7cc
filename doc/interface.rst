Pitanga-SDFEC interface specification
=====================================

This document specifies what is seen at the ports and registers of
``sdfec`` and ``sdfec_tile``, fully enough to verify the block from it. The
decoding function itself is given in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south-west corner
     - core clock, 1.0 GHz in func, 100 MHz in shift
   * - ``rst_n``
     - in
     - 1
     - async
     - south-west corner
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - soft input beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - west
     - soft input beat accepted when high with ``in_valid``
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - west
     - four soft symbols, symbol j in bits 16j+15 to 16j
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - west
     - marks the 900th beat of a frame
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - decoded word valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - east
     - decoded word taken when high with ``out_valid``
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - east
     - four information symbols, symbol j in byte j
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - east
     - marks the 784th word of a frame
   * - ``ring_clk``
     - in
     - 1
     -
     - south-west corner
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south-west corner
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south-west corner
     - host byte valid
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - south-west corner
     - host byte accepted when high with ``ring_in_valid``
   * - ``ring_in_first``
     - in
     - 1
     - ``ring_clk``
     - south-west corner
     - marks the header byte of a packet
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - south-west corner
     - packet byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south-west corner
     - returned byte valid (no ready)
   * - ``ring_out_first``
     - out
     - 1
     - ``ring_clk``
     - south-west corner
     - marks the returned header
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - south-west corner
     - returned byte
   * - ``scan_en``
     - in
     - 1
     -
     - south-west corner
     - scan shift enable, 0 in func
   * - ``test_mode``
     - in
     - 1
     -
     - south-west corner
     - opens the clock gates, 0 in func
   * - ``scan_in``
     - in
     - 9
     - ``clk`` (8 is ``ring_clk``)
     - south-west corner
     - scan chain inputs, chains 0 to 7 core, 8 ring
   * - ``scan_out``
     - out
     - 9
     - ``clk`` (8 is ``ring_clk``)
     - south-west corner
     - scan chain outputs

The tile ``sdfec_tile`` has the same names, all on its spine-facing edge:
``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, the load stream ``in_valid``,
``in_ready``, ``in_data[63:0]``, ``in_last``, the unload stream ``out_valid``,
``out_ready``, ``out_data[31:0]``, ``out_last``, the ring link
``ring_in_valid``, ``ring_in_first``, ``ring_in_data[7:0]``,
``ring_out_valid``, ``ring_out_first``, ``ring_out_data[7:0]`` (no ready),
``scan_en``, ``test_mode``, ``scan_in[1:0]`` and ``scan_out[1:0]`` (chain 0
core, chain 1 ring). Until the chains are stitched the scan outputs of the
tile and of the top are 0.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - reference
   * - ``in_*``
     - 400 ps each way
     - mean clock arrival at the block's registers
   * - ``out_*``
     - 500 ps each way
     - mean clock arrival at the block's registers
   * - ``ring_*``
     - 5 ns each way
     - ``ring_clk``
   * - every port in shift
     - 5 ns each way
     - ``clk`` or ``ring_clk``

Outside drivers are ``BUFx4_ASAP7_75t_R``, and loads are 10 fF on ``out_*``
and 5 fF elsewhere. The stream and ring ports of the tile are registered on
both sides of the tile edge, and each side has half the period.

The neighbours and the block agree on one clock latency at the stream port
registers, so that a budget is not met by moving the clock. The boundary
latency is 500 ps at SS with a tolerance of 60 ps, and 280 ps at FF with a
tolerance of 60 ps, measured from ``clk`` to the clock pins of the registers
that capture ``in_*`` and launch ``out_*``.

Soft input stream
-----------------

A beat transfers when ``in_valid`` and ``in_ready`` are both high at a rising
edge of ``clk``. Once ``in_valid`` is high, the source holds ``in_data`` and
``in_last`` until the transfer. A frame is 900 beats in row-major order:
beat 15r + C carries the symbols F[r][4C] to F[r][4C+3], symbol j in bits
16j+15 to 16j. The soft symbol format is hard decision (bits 7 to 0), index
of the least reliable bit (bits 10 to 8) and its reliability (bits 15 to 11,
unsigned, 31 most reliable).

``in_last`` is high on the 900th beat of a frame and on no other. A frame
whose ``in_last`` comes early (on beat 1 to 899) ends on that beat; a frame
whose 900th beat lacks ``in_last`` ends on the next beat that has it. Such a
frame is discarded: it is never decoded or output, it is counted in
``FRAMING_ERRORS`` when its early ``in_last``, or its 900th beat without
``in_last``, transfers, and the next frame goes to the same tile.

Decoded output stream
---------------------

A word transfers when ``out_valid`` and ``out_ready`` are both high. Once
``out_valid`` is high, ``out_data`` and ``out_last`` hold until the
transfer. Each accepted frame returns 784 words, in the order in which the
frames were accepted: word 14r + C holds the decisions for F[r][4C] to
F[r][4C+3] (byte j is column 4C+j), for r from 0 to 55 and C from 0 to 13.
``out_last`` is high on the 784th word and low whenever ``out_valid`` is
low. ``out_ready`` may fall at any time for any number of cycles, and no
word is lost or repeated. ``in_ready`` does not depend on ``in_valid``.

The decisions are those of half-iteration 6 in the specification. A frame
that is decoded gives the same output whatever the timing of the input and
output streams.

Throughput and latency
----------------------

With ``out_ready`` high and the input offered in every cycle, the block
accepts at least 28,800 coded symbols in every 8,000 cycles, and
``in_ready`` is low for at most 158 cycles at a time. A frame's last word
leaves at most 8,000 cycles after its first beat was accepted.
Frames go to the tiles in the order of their index, 0 to 7.

Register ring
-------------

A packet is six bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0, header
     - bits 7 to 4 node count, bit 3 write (1) or read (0), bit 2 zero, bits 1
       and 0 status
   * - 1
     - register address
   * - 2 to 5
     - data bits 7 to 0, 15 to 8, 23 to 16, 31 to 24

The host sends the header with ``ring_in_first`` high and status 0, then the
other five bytes with ``ring_in_first`` low. A byte transfers when
``ring_in_valid`` and ``ring_in_ready`` are both high. ``ring_in_ready`` is
high from the end of reset until the sixth byte of a packet has transferred,
and low from then until the top node has returned that packet's last byte.
``ring_in_ready`` is high at the latest at the 2nd rising edge of
``ring_clk`` after the one at which the last returned byte is valid. A header received while a packet is incomplete starts a new packet,
and the incomplete one is dropped. A byte with ``ring_in_first`` low outside
a packet is dropped. Bit 2 of the header is not used by the nodes and
returns as sent.

Nodes are numbered along the ring: 0 is the top node, then 1 to 8 are tiles
0, 1, 2, 3, 7, 6, 5 and 4. A node that receives a packet with status 0 and
node count 0 executes it and sets the status. A node that receives a packet
with status 0 and a node count above 0 forwards it with the count less 1.
Packets with another status pass unchanged, and the top node does not
execute a packet on its way back, so a packet that no node executed returns
with its count less 9. The packet returns on ``ring_out_*`` as six bytes on
six consecutive cycles of ``ring_clk``, with ``ring_out_first`` on the
header and low whenever ``ring_out_valid`` is low.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - no node executed the packet (node count above 8)
   * - 1
     - done; a read returns the register in bytes 2 to 5, a write returns the
       data as sent
   * - 2
     - the node's core domain was in reset when the node took the
       packet's sixth byte, or had left it less than 1 cycle of ``ring_clk``
       before; nothing was done, and the data returns as sent. A node that
       left the reset more than 2 cycles before executes the packet, and in
       between either can happen
   * - 3
     - unknown address, or a write to a read-only register; nothing was done,
       and the data returns as sent

Status 2 takes precedence over status 3. The registers live in the core domain and are 32 bits. A write takes effect
whole.

Tile registers (nodes 1 to 8)
-----------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x5DFC0001
     - identifies a tile; bits 15 to 8 give its register revision, 0 here
       (revision 1: 0x5DFC0101, see below)
   * - 0x01
     - ``ALPHA``
     - RW
     - 0x00086432
     - extrinsic scales a_2 to a_6, 4 bits each from bit 0 (units of 1/8);
       bits 31 to 20 read 0
   * - 0x02
     - ``BETA``
     - RW
     - 0x00000018
     - reliability where no competitor exists, bits 5 to 0; bits 31 to 6 read 0
   * - 0x03
     - ``STATUS``
     - RO
     - 0
     - bit 0 busy, from the tile's first load beat to its last unloaded
       word, and until a discarded frame's ``in_last``; the load of a frame
       starts only after the tile's previous unload, so busy can read 0
       between two frames. Bits 31 to 1 read 0
   * - 0x04
     - ``FRAMES``
     - RW
     - 0
     - frames unloaded
   * - 0x05
     - ``CW_FAILS``
     - RW
     - 0
     - codewords with no decoding pattern, in every half-iteration
   * - 0x06
     - ``FRAME_FAILS``
     - RW
     - 0
     - unloaded frames with at least one unloaded position (rows and
       columns 0 to 55) whose failure flag is set
   * - 0x07
     - ``CORRECTIONS``
     - RW
     - 0
     - symbols whose written decision differs from the combined decision, in
       every half-iteration

Top registers (node 0)
----------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x5DFC0000
     - identifies the top
   * - 0x01
     - ``FRAMES_IN``
     - RW
     - 0
     - frames accepted with ``in_last`` on their 900th beat
   * - 0x02
     - ``FRAMES_OUT``
     - RW
     - 0
     - frames whose last word was output
   * - 0x03
     - ``FRAMING_ERRORS``
     - RW
     - 0
     - frames discarded for a misplaced ``in_last``

Counters count modulo 2^32, and a write sets them. This holds for every
counter of the released tile (register revision 0, release 1.1) and of the
top; revision 1 changes three tile counters.

Tile register revision 1
------------------------

Revision 1 of the tile registers is the tile of release 1.2, an ECO on the
layout of the release 1.1 tile. The release 1.1 tile stays at revision 0
as the tables above give it. Revision 1 lets a host that polls the counters
about once a second tell a counter that ran past its range from a small
count: at a high input error rate ``CORRECTIONS`` can grow by several
symbols a cycle and would wrap within about a second. Only the rows below
change; every other register, address, access, reset value and request
outcome is that of revision 0.

.. list-table::
   :header-rows: 1

   * - register
     - revision 0 (release 1.1)
     - revision 1 (release 1.2)
   * - ``ID`` reset value
     - 0x5DFC0001
     - 0x5DFC0101 (revision 1 in bits 15 to 8)
   * - ``CW_FAILS``, ``FRAME_FAILS``, ``CORRECTIONS``
     - count modulo 2^32
     - hold at 0xFFFFFFFF: a count that would pass all ones, a step of
       several symbols of ``CORRECTIONS`` included, leaves all ones
   * - ``FRAMES``
     - counts modulo 2^32
     - counts modulo 2^32

In both revisions a write sets a counter, one that holds at all ones
included, and a write wins over a count in the same cycle. A counter of
revision 1 that reads 0xFFFFFFFF stays there until it is written or
reset. The top's registers are the same with either
tile, its ``ID`` (0x5DFC0000) included, and its counters count modulo
2^32.

The eight-pattern derivative
----------------------------

The eight-pattern derivative (release 3.0, cells ``sdfec8_tile`` and
``sdfec8``) has the ports, registers, ring protocol and timing of this
specification with tile register revision 1. Its tiles run eight test
patterns from the three least reliable symbols (``TEST_PATTERNS`` = 8), so
its decoded output can differ from the four-pattern block's on the same
input. Software tells the two blocks apart by the top bits of either ``ID``
register.

.. list-table::
   :header-rows: 1

   * - register
     - four-pattern block (releases 1.1 to 2.0)
     - eight-pattern derivative (release 3.0)
   * - top ``ID``
     - 0x5DFC0000
     - 0x5DF80000
   * - tile ``ID``
     - 0x5DFC0001 (revision 0), 0x5DFC0101 (revision 1)
     - 0x5DF80101 (revision 1); 0x5DF80201 (revision 2, release 3.1)

Bits 15 to 0 keep their meaning: the register revision in bits 15 to 8 and
the node kind in bits 7 to 0 (0 for the top, 1 for a tile).

Tile register revision 2
------------------------

Revision 2 of the tile registers is the derivative's tile of release 3.1,
a change in the metal layers of the release 3.0 tile. The release 3.0
tile stays at revision 1. A host that handles failed frames can compare
``FRAME_FAILS`` with ``FRAMES`` between two polls, but that cannot tell
which frame failed; revision 2 gives the failure flag of the tile's last
unloaded frame, to be read after each frame. Only the rows below change;
every other register, address, access, reset value and request outcome is
that of revision 1, and the top's registers, its ``ID`` (0x5DF80000)
included, are the same with either tile.

.. list-table::
   :header-rows: 1

   * - register
     - revision 1 (release 3.0)
     - revision 2 (release 3.1)
   * - ``ID`` reset value
     - 0x5DF80101
     - 0x5DF80201 (revision 2 in bits 15 to 8)
   * - ``STATUS`` bit 1
     - reads 0
     - the failure flag of the last unloaded frame: set when the tile
       finishes unloading a frame with at least one unloaded position
       (rows and columns 0 to 55) whose failure flag is set (the event that
       counts ``FRAME_FAILS``), cleared when it
       finishes unloading a frame with none (the event that counts
       ``FRAMES`` and not ``FRAME_FAILS``); 0 after reset
   * - ``STATUS`` bits 31 to 2
     - read 0
     - read 0

A core reset (``rst_n``) clears bit 1, in mid-frame too; a ring reset
(``ring_rst_n``) alone leaves it. Bit 1 changes in the cycle after the
one in which the tile finishes unloading the frame, like ``FRAMES`` and
``FRAME_FAILS``: a ring read of ``STATUS`` in the cycle of that event
returns bit 1 as it was before the frame, and a read in any later cycle
returns the new flag. A write to ``STATUS`` returns status 3 and changes
nothing, as in revision 1. The flag does not depend on the counters: a
write to ``FRAMES`` or ``FRAME_FAILS`` leaves it, and it follows the last
frame when ``FRAME_FAILS`` holds at all ones.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves running
   * - ``rst_n``
     - 40 ns, whether ``ring_clk`` runs or is stopped
     - frames in flight, the distributor and collector (both restart at tile
       0), settings and counters in every node
     - the ring; a packet that reaches a node in core reset returns status 2
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``
     - the packet in flight and every node's ring side
     - decoding, settings and counters

While ``rst_n`` is low, ``in_ready`` and ``out_valid`` are low, and
``in_ready`` is high at the 9th rising edge of ``clk`` after ``rst_n`` rises
at the latest. While ``ring_rst_n`` is low, ``ring_in_ready`` and
``ring_out_valid`` are low, and ``ring_in_ready`` is high at the 5th rising
edge of ``ring_clk`` after ``ring_rst_n`` rises at the latest. A beat or byte
offered in the first cycle that ready is high transfers. The resets may be
asserted at any time, together or alone, and need no order.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - extrinsic read and write on one address in one cycle
     - never scheduled; the extrinsic wrapper asserts it
   * - ring write to ``ALPHA`` or ``BETA`` during a frame
     - a tile latches both when it starts half-iteration 1, in the cycle in
       which it takes the frame's last load beat (the 4th rising edge of
       ``clk`` after the one at which that beat transfers at ``in_*``), so
       the frame in decode keeps its values and the next frame takes the new ones; a write
       in the latching cycle takes effect from the next frame
   * - ring write to a counter in the cycle the counter would count
     - the written value wins and that count is lost, in both tile register
       revisions
   * - ring read of a counter in the cycle it counts
     - returns the value before the count
   * - ring read of ``STATUS`` in the cycle in which a tile of register
       revision 2 finishes unloading a frame
     - returns bit 1 as it was before that frame; the next read returns
       the frame's flag
   * - core reset while a packet is being executed at a node
     - status 1 if the access completed before the node saw the reset, else
       status 2; no access completes after ``rst_n`` falls, and in both
       cases the registers take their reset values
   * - core reset shorter than the minimum, down to 20 ns, while a packet
       is being executed at a node
     - the same outcomes: the core side leaves the reset without executing
       a request that the ring side still holds, a write that returns
       status 2 leaves the register at its reset value, and one that returns
       status 1 leaves the reset value or the written one
   * - ring reset while a node's core side is executing
     - the access completes or does not happen; a register never takes part
       of a write
   * - ``in_last`` misplaced after a core reset in mid-frame
     - the tail of the old frame ends at its ``in_last`` and is discarded and
       counted; the next frame goes to tile 0

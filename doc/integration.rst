Integration notes
=================

Pitanga-SDFEC is delivered as one routed block, ``sdfec``, with its eight
hardened tiles inside. The chip integrator places sixteen copies of it in
the DSP. This document gives what the integrator needs beyond the port
tables of the interface specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed block with the tiles merged in
   * - LEF
     - abstract of ``sdfec``: pins, obstructions on M1 to M7, supply pins on M9
   * - Liberty
     - timing views at SS and FF, each written in a session of its own, from
       constraints without the outside driving cell
   * - netlist
     - the final Verilog netlist of each level
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - the constraints of both modes, as the block was signed off

Clock
-----

``clk`` enters at the south-west corner, beside the DSP's clock generator,
and is the only clock of the decoding path. The insertion delay from the
``clk`` pin to any register or memory clock pin is at most 600 ps at SS. Skew
is at most 100 ps across the block and 80 ps within a tile, so the block
meets its neighbours synchronously.

The stream ports are budgeted against an agreed boundary latency: the
registers that capture ``in_*`` and launch ``out_*`` are clocked 500 ps
after ``clk`` at SS and 280 ps after it at FF, each within 60 ps. The
demapper (west, 400 ps budget) and the framer (east, 500 ps budget) must be
built for the same latency at their own port registers.

``ring_clk`` is asynchronous to ``clk`` and runs at 100 MHz. It may be
stopped while no packet is in flight.

Resets
------

Both resets are asynchronous active-low inputs with minimum lengths given
in the interface specification. They need no order. The block synchronizes
each reset at the top and again in every tile, so a reset must be held for
its minimum length even if the clock it resets is running fast.

Power
-----

Supplies are VDD and VSS, fed over M9 straps. The block's static IR drop
budget is 2.0% at the top plus 1.0% inside the tiles, against 3% of the
supply. The estimate uses 3.0 mW for each 256 x 64 memory and 2.0 mW for
each 128 x 64 memory, 224 mW for the 96 memories in all.

Routing over the block
----------------------

The block routes signals on M1 to M7 and uses M8 and M9 for power only.
Every fourth M7 track, counted from the die's first M7 track (index 0 mod
4), is kept free inside the block for chip nets.

Test
----

In shift mode (``scan_en`` and ``test_mode`` high, ``clk`` at 100 MHz) the
block has nine scan chains. Chains 0 to 7 run through a share of the top's
core flip-flops and then tile j, from ``scan_in[j]`` to ``scan_out[j]``.
Chain 8 runs through the ring flip-flops, clocked by ``ring_clk``. The scan
flip-flops of ASAP7 have an inverting output, so a chain may invert the
shifted data; the test program takes the inversion from the chain map that
the flow writes.

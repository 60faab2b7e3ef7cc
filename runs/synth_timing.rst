Longest paths after synthesis
=============================

Both levels were synthesized at the slow corner from commit 631b555 and
meet 1,000 ps by the synthesis estimate of the placed design. Synthesis
spends spare time on area, so most paths end close to the clock, and the
paths below are ranked by how hard they were to meet. The tile was built a
second time at a forced period of 880 ps, which it also met; the paths
that set that limit are those that will bind first in layout.

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - gates
     - slack at 880 ps (ps)
   * - tile
     - ``u_bank_map.read_select``, ``read_column``
     - ``u_bank_map.lane_extrinsic``, ``lane_channel``
     - 7
     - +1
   * - tile
     - ``u_select.forney_l1``
     - ``u_select.inverse``
     - 9
     - +7
   * - tile
     - ``u_decoder[n].hits``
     - a clock gate's enable
     - 10
     - +8
   * - tile
     - ``u_front.lrp_list``
     - ``u_front.list_power``
     - 14
     - +10
   * - top
     - ``u_top_regs.framing_errors[2]``
     - ``u_top_regs.framing_errors[30]``
     - 23
     - +2 at 1,000 ps

The bank map path is short in gates but slow in wire. The two registered
selects ``read_column[1]`` and ``read_select[1]`` drive the multiplexer
selects of the whole rotation, through nets of about 250 loads with a slew
near 440 ps. Copies of these select registers, one for each
bank, would cut that load before layout has to buffer it. The Forney path
is the inverse table behind the ``l1`` register, and the front-end path is
the least reliable search feeding the flip metrics, 14 gates against the
12 to 15 that the pipeline allows for. At the top, the 32-bit event
counters are built as slow incrementers because they meet the clock that
way, and layout may lengthen them.

The stream output paths of the tile (``out_data``, ``out_valid``,
``in_ready``) show the least slack at synthesis, about -2 ps. There
synthesis takes the depth of the clock tree out of the 500 ps output
budget, while sign-off counts the budget from the clock arrival at the
port registers, so these paths are not long.

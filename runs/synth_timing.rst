Longest paths after synthesis
=============================

Both levels were synthesized at the slow corner from commit 807f5c0 and
meet 1,000 ps by the synthesis estimate of the placed design. Synthesis
spends spare time on area, so most paths end close to the clock, and the
list below ranks paths by how hard they were to meet. The tile was built a
second time at a forced period to find the paths that set its limit: it
closed at 880 ps, so the register paths of the tile have about 12% in hand
before layout.

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - gates
     - slack at 1,000 ps (ps)
     - slack at 880 ps (ps)
   * - tile
     - ``u_decoder[n].at``
     - ``u_decoder[n].term1``, ``term2``
     - 12
     - +35
     - +1
   * - tile
     - ``u_front.beat_best``
     - ``u_front.list_power``
     - 13
     - +46
     - +4
   * - tile
     - ``u_ctrl.phase_cycle``
     - ``u_ctrl.write_row``
     - 10
     - +36
     -
   * - tile
     - ``u_ctrl.scale``
     - ``u_front.scaled_s``
     - 12
     - +44
     -
   * - top
     - ``u_top_regs.framing_errors[2]``
     - ``u_top_regs.framing_errors[30]``
     - 23
     - +2
     -

The decoder path is one Berlekamp-Massey step: the discrepancy, a GF(2^8)
multiply and the update of the connection polynomial. The front-end path
compares the least reliable candidates and loads the flip metrics. Both are
near the 12 to 15 cells that the pipeline allows for. At the top, the 32-bit
event counters are built as slow incrementers because they meet the clock
that way, and layout may lengthen them.

The stream output paths of the tile (``out_valid``, ``in_ready``) show the
least slack at synthesis, about 1 ps. There synthesis takes the depth of
the clock tree out of the 500 ps output budget, while sign-off counts the
budget from the clock arrival at the port registers, so these paths are
not long.

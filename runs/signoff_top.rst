Sign-off of the top
===================

``signoff run signoff/sdfec.toml -j 8 --record`` on the routed top
(``route_top.rst``), after the tile's passing run, takes 41.6 minutes and
7.6 GB; DRC is 40 minutes of it. Every check passes but two that the
pending list keeps open and one that fails only on the pending list:

::

   OPEN  equiv        5 of 6 items passed
   OPEN  rtl          5 of 6 items passed
   FAIL  ir           2 of 4 items passed
           fail pending/drop/VDD: nothing fails under the pending row sdfec:ir:drop/VDD: remove the row
   SIGNOFF FAIL sdfec (not signed off): 26 passed; failed: ir; open: equiv, rtl

The static drop is 1.29% (9.0 mV) against the top's 2%, so the two pending
rows for ``ir`` are to be removed, after which the verdict is OPEN. The
``equiv`` and ``rtl`` rows stand for the nine tile scan inputs that the
top's chains feed after stitching.

.. list-table::
   :header-rows: 1

   * - corner
     - setup func (ps)
     - hold func (ps)
     - setup shift (ps)
     - hold shift (ps)
   * - SS
     - +102.8
     - +42.4
     - +366.8
     - +42.4
   * - TT
     - +216.2
     - +29.3
     - +579.4
     - +29.3
   * - FF
     - +275.2
     - +19.0
     - +696.6
     - +19.0

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - mean clock arrival of the top's registers at SS
     - 448 ps
   * - clock skew and slew of the top's registers
     - 26 ps, 37 ps
   * - router violations, DRC markers
     - 0, 0
   * - static drop, VDD
     - 1.29% (limit 2%)
   * - power
     - 738.5 mW, 734.2 of it in the tiles
   * - wire
     - 100,453 um, 67,906 vias

The project's own checks on the same layouts pass for the top: clock
insertion and skew read flat, stream port latency, flat timing in both
modes at SS and FF, the manufacturing rules, the SLVT share, the scan
shift through all nine chains and the outline.

Earlier runs
------------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - failed
   * - 1
     - M7 pairs every 5.12 um, M8 and M9 every 20 um
     - ``ir`` (4.49%), ``crossings`` (raw resets into the tiles), ``equiv``
       and ``rtl`` (tile scan inputs), before the configuration listed them
   * - 2, stopped after ``ir``
     - M7 pairs every 1.024 um
     - ``ir`` (2.51%)
   * - 3
     - M8 and M9 pairs every 10 um
     - ``ir`` on its pending rows only; flat hold at FF then missed by
       2.5 ps, which the final layout mends

Sign-off of the tile
====================

``signoff run signoff/sdfec_tile.toml -j 8 --record`` on the routed tile
(``route_tile.rst``) passes every check that applies, and its figures stand
in ``signoff.csv``. The run takes 16.6 minutes and 6.3 GB.

::

   SIGNOFF PASS sdfec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - corner
     - setup func (ps)
     - hold func (ps)
     - setup shift (ps)
     - hold shift (ps)
   * - SS
     - +151.2
     - +30.8
     - +169.6
     - +30.8
   * - TT
     - +264.2
     - +18.7
     - +424.7
     - +18.7
   * - FF
     - +320.2
     - +2.6
     - +571.0
     - +2.6

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - mean clock arrival at SS, TT, FF
     - 215, 159, 130 ps
   * - clock skew, clock slew at registers
     - 34 ps, 40 ps
   * - router violations, DRC markers
     - 0, 0
   * - static drop, VDD
     - 0.57% (limit 1%)
   * - power
     - 91.8 mW, 83.4 of it in the memories
   * - wire
     - 172,177 um, 236,075 vias

The first full run failed on four checks, three of them the flow's:

::

   fail port_buffers: 4 ports meet logic with no buffer or pad between: out_last, ring_in_valid, ring_rst_n, rst_n
   fail drop/VDD: 1.1349 % (at most 1), 7.94 mV at clkbuf_memory_u_ext_4_u_macro (55.458, 34.29)
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core_reset.stages[1] (clk) to u_ring_node.u_sync_core_reset.meta (ring_clk)

The ports now get buffers at placement and the memory clock buffers stand
four microns into the streets. A trial with ``--only ir,electrical`` then
showed hold buffers breaking the slew limit (``hold2269/Y`` at 351 ps
against 320), which the slew repair after hold padding and the repair round
on extracted wires mended. The crossings failed on the configuration, which
now lists the ring node's synchronizers and held data. The ``record`` item
fails until ``signoff.csv`` holds the tile's row.

Hold at FF, +2.6 ps, is the thinnest margin. It is a scan path; the flow's
own extraction read +9.4 ps on the same layout.

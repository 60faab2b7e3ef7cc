Release 1.1
===========

Release 1.1 is tag ``v1.1``, commit 5401a82. It keeps the RTL, outline and
constraints of release 1.0 and changes the layout where the hand-off
views and the held M7 tracks needed it (``closure.rst``, section Release
1.1): output buffers stand at their pins, the top's M7 straps have the
least width and run from edge to edge of the core, the ECO stage fails on
a router violation that it cannot clear, and the stand-alone SDC is
written from the layout as sign-off loads it.

Its layouts were built from a clean clone of commit 83b9fbf with
``build/`` linked to an empty folder, by one call::

   make signoff SIGNOFF_ARGS=--record

which synthesized both levels, laid out the tile and then the top on eight
threads, ran ``signoff run`` on each level with eight jobs and ``--record``,
and then ``make checks``. The call took 1 h 49 min 42 s of wall time, the
top's routing check alone about 48 minutes of it; the largest process
held 7.4 GB. The figures it recorded were committed as ``signoff.csv``
(5401a82). The clone was then brought to 5401a82, whose changes after
83b9fbf touch no layout step (the tools' README and the record), and the
release runs were made on the same layouts::

   signoff run signoff/sdfec_tile.toml --release -j 8     17 min 13 s
   signoff run signoff/sdfec.toml --release -j 8          66 min 8 s

``make handoff-check`` and ``make handoff-check-fail`` ran on the same
layouts beside the tile's release run, and ``make clock-flat`` on
identical layouts: a layout flow in another checkout of 83b9fbf wrote the
same DEF files byte for byte.

Verdicts
--------

::

   SIGNOFF PASS sdfec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sdfec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sdfec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdfec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first two lines are the recorded run, the last two the release runs,
in which the record check also passed against the figures just written.
``signoff/pending`` was empty.

Project checks
--------------

::

   four_state_tb: PASS (control outputs known from 60 ns)
   sdfec_tile                    615    25212    2.4%  ok
   sdfec                         322     8294    3.9%  ok
   all levels (8 tiles)         5242   209990    2.5%  ok
   utilization 53.6% (target 53%, routed)
   die 379.51 x 312.12 um, aspect 1.216
   rules sdfec_tile: PASS, report .../build/checks/rules/sdfec_tile.rst
   rules sdfec: PASS, report .../build/checks/rules/sdfec.rst
   clock: PASS (sdfec_tile, ss, func)
   clock: PASS (sdfec_tile, ff, func)
   scan_shift_tb: PASS
   scan_shift_tb: PASS
   flat timing: PASS (ss, func, parasitics from SPEF at both levels)
   flat timing: PASS (ff, func, parasitics from SPEF at both levels)
   flat timing: PASS (ss, shift, parasitics from SPEF at both levels)
   flat timing: PASS (ff, shift, parasitics from SPEF at both levels)
   stream port registers 171: min 463.3 mean 475.2 max 482.9 ps, boundary latency 500 +- 60 ps
   clock: PASS (sdfec, ss, func)
   stream port registers 171: min 302.0 mean 308.0 max 314.9 ps, boundary latency 280 +- 60 ps
   clock: PASS (sdfec, ff, func)
   handoff check of sdfec_tile: PASS, 0 differences beyond tolerance
   handoff check of sdfec: PASS, 0 differences beyond tolerance

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdfec_tile``
     - ``sdfec``
   * - cells synthesized, registers
     - 22,092, 5,670
     - 4,840, 1,733
   * - die
     - 87.804 x 142.020 um
     - 379.512 x 312.120 um
   * - standard-cell area
     - 3,766.2 um2
     - 1,222.3 um2
   * - setup slack, SS, func
     - +112.8 ps
     - +44.5 ps
   * - hold slack, FF
     - +4.5 ps
     - +18.8 ps
   * - flat setup at SS, flat hold at FF
     - +47.5 ps, +4.5 ps (worst tile copy, ``u_tile7``)
     - +47.5 ps, +4.5 ps (top's own registers +41.4 ps, +44.3 ps at SS)
   * - clock latency (sign-off), skew
     - 223 ps, 24 ps
     - 441 ps, 24 ps
   * - wire length
     - 179,936 um
     - 98,909 um
   * - power at TT in the workload
     - 91.9 mW
     - 739.6 mW
   * - static IR drop
     - 0.51% (3.6 mV)
     - 1.35% (9.5 mV)
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - line coverage, mutants killed
     - 99.6%, 96.7%
     - 99.6%, 100%

The top synthesizes to 4,840 cells against 4,844 in release 1.0, since
its synthesis reads the tile's new timing view.

What was not run
----------------

* The kit has no antenna rules, so the antenna check is not applicable,
  and ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to
  the cells' pins, and the memories are black boxes taken as their LEF
  pins.
* The DRC deck ran on a sample of each die's 10 um windows (36 of 135 in
  the tile, 244 of 1,216 at the top), as the command does for a die of
  that size.
* The memories have typical Liberty views only. Paths through them, the
  insertion at their clock pins and their power are estimates.
* The model check compares the stand-alone SDC with the project's
  constraints at SS only; at FF the top's worst func setup differs by
  5.7 ps (``closure.rst``).

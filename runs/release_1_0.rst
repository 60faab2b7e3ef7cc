Release 1.0
===========

Release 1.0 is tag ``v1.0``, commit 60be91c. Its layouts were built from a
clean clone of commit c5071a6 with ``build/`` linked to an empty folder,
by one call::

   make signoff SIGNOFF_ARGS=--record

which synthesized both levels, laid out the tile and then the top on eight
threads, ran ``signoff run`` on each level with eight jobs and ``--record``,
and then ``make checks``. The call took 81 min 43 s of wall time (460 min of
CPU). The clone was then brought to 60be91c, whose changes after c5071a6
touch no layout step (the hand-off scripts, the model check, the CI's
early top and the floorplan check's band floor), and the release runs were
made on the same layouts::

   signoff run signoff/sdfec_tile.toml --release -j 8     18 min 52 s
   signoff run signoff/sdfec.toml --release -j 8          39 min 5 s

``make clock-flat`` and ``make handoff`` followed. Memory was not
measured; the machine has 47 GB and was never short.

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
   sdfec_tile                    574    25141    2.3%  ok
   sdfec                         253     8134    3.1%  ok
   all levels (8 tiles)         4845   209262    2.3%  ok
   utilization 53.5% (target 53%, routed)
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
   stream port registers 171: min 484.8 mean 493.1 max 496.8 ps, boundary latency 500 +- 60 ps
   clock: PASS (sdfec, ss, func)
   stream port registers 171: min 320.4 mean 325.3 max 330.9 ps, boundary latency 280 +- 60 ps
   clock: PASS (sdfec, ff, func)

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdfec_tile``
     - ``sdfec``
   * - cells synthesized, registers
     - 22,092, 5,670
     - 4,844, 1,733
   * - die
     - 87.804 x 142.020 um
     - 379.512 x 312.120 um
   * - standard-cell area
     - 3,761.8 um2
     - 1,204.1 um2
   * - setup slack, SS, func
     - +125.5 ps
     - +57.6 ps
   * - hold slack, FF
     - +7.2 ps
     - +18.3 ps
   * - flat setup at SS, flat hold at FF
     - +88.8 ps, +7.2 ps (worst tile copy)
     - +60.0 ps, +7.2 ps
   * - clock latency (sign-off), skew
     - 216 ps, 28 ps
     - 456 ps, 20 ps
   * - wire length
     - 179,557 um
     - 96,416 um
   * - power at TT in the workload
     - 92.0 mW
     - 739.9 mW
   * - static IR drop
     - 0.51% (3.6 mV)
     - 1.30% (9.1 mV)
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - line coverage, mutants killed
     - 99.6%, 96.7%
     - 99.6%, 100%

What was not run
----------------

* The kit has no antenna rules, so the antenna check is not applicable,
  and ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to
  the cells' pins, and the memories are black boxes taken as their LEF
  pins.
* The DRC deck ran on a sample of each die's 10 um windows (36 of 135 in
  the tile, a fifth at the top), as the command does for a die of that
  size.
* The memories have typical Liberty views only. Paths through them, the
  insertion at their clock pins and their power are estimates.
* The top's views fail the project's model check on clock-to-output (see
  the integration notes), which no sign-off check reads.

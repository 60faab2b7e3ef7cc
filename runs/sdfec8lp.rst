Low-power derivative (release 3.2)
==================================

The low-power derivative is tile register revision 2 of the eight-pattern
derivative, as the cells ``sdfec8lp_tile`` and ``sdfec8lp``, with each
memory clock pin gated to its accesses, the memory wrappers' output
registers loaded only in the cycle after a read, and further register groups
behind clock gates where they hold still.

Power of release 3.1's tile
---------------------------

Release 3.1's tile draws 93.32 mW in its sign-off run (``sdfec8_tile_eco2``)
at TT, averaged over the whole ``workload`` run of the top bench, 73,888 ns,
with the activity of ``dut.u_tile0``. From its report:

.. code-block:: text

   "text": "93.32 mW on the run test=workload, mode func, corner TT"
   "power_mw": 93.32165635871061,
   "clock_power_mw": 2.7224502970923936,
   "sequential_power_mw": 5.177001235297352,
   "combinational_power_mw": 2.011954270596878,
   "macro_power_mw": 83.41025055572392,

``make sdfec8lp-power-split`` splits the report's instance power
(``build/signoff/sdfec8_tile_eco2/power/instances.tsv``) by part and by unit
with ``scripts/power_split.py``, against the routed netlist
(``build/eco2/pnr/sdfec8_tile/6_final.v``). It writes the tables and a
summary to ``build/sdfec8lp/power/split_before.*``. Each register is traced
through the clock buffers to the port or gate that clocks it. Registers,
memories and instantiated gates take their unit from their names. An inferred
gate takes the unit of the registers it clocks, which is one unit for each of
the 390. A combinational cell belongs to the unit whose registers, gates or
memories it feeds, and where it feeds several, to the unit that drives it.
The 1,202 cells that neither rule settles (the scan enable and reset trees,
0.24 mW) count as the tile's own.

The kit's memory model charges 1.345 pJ for every rise and every fall of each
memory clock pin, whatever the enables, and 0.13 mW of leakage a macro. The
split takes each clock pin's share from the macro Liberty's energy times the
pin's transitions in sign-off's activity annotation, which toggles every pin
at the full clock (2.69 mW a pin). The rest of each macro's power (its data
pins and leakage) stands apart. Sign-off then adds the specification's fixed
estimate to every macro, 3.0 mW a ``fakeram_256x64`` and 2.0 mW a
``fakeregfile_128x64``. The split adds up to the report's 93.322 mW and its
memories to the report's 83.410 mW. Sign-off's own groups agree with it:
clock 2.722 mW is the clock buffers, memory clock buffers and gates,
combinational 2.012 mW is the combinational cells, and sequential 5.177 mW is
the registers with the spare flip-flops.

.. list-table:: Power by part
   :header-rows: 1

   * - part
     - cells
     - mW
     - share
   * - memory clock pins, ``u_chan`` ``clk``
     - 4
     - 10.760
     - 11.5%
   * - memory clock pins, ``u_ext`` ``rclk``
     - 8
     - 21.520
     - 23.1%
   * - memory clock pins, ``u_ext`` ``wclk``
     - 8
     - 21.520
     - 23.1%
   * - memory data pins and leakage
     - 12
     - 1.611
     - 1.7%
   * - memory estimate (fixed, added by sign-off)
     - 12
     - 28.000
     - 30.0%
   * - clock tree buffers: ``clk`` tree, to the gates and ungated registers
     - 84
     - 0.860
     - 0.9%
   * - clock tree buffers: core clock, below ``u_core_gate``
     - 215
     - 1.037
     - 1.1%
   * - clock tree buffers: below inferred gates, ``ring_clk`` tree
     - 138, 7
     - 0.266, 0.010
     - 0.3%
   * - memory clock buffers (``clkbuf_memory_*``)
     - 12
     - 0.292
     - 0.3%
   * - clock gates: ``u_core_gate``, inferred
     - 1, 390
     - 0.001, 0.255
     - 0.3%
   * - registers on the ungated clock
     - 1,280
     - 1.799
     - 1.9%
   * - registers behind ``u_core_gate`` alone
     - 3,081
     - 2.617
     - 2.8%
   * - registers behind inferred gates on ``clk``, and under the core gate
     - 260, 1,931
     - 0.289, 0.398
     - 0.7%
   * - registers on ``ring_clk``
     - 80
     - 0.010
     - 0.0%
   * - combinational cells
     - 28,527
     - 2.012
     - 2.2%
   * - spare cells (10 of them taken by revision 2)
     - 392
     - 0.066
     - 0.1%
   * - fill, decap and taps
     - 48,937
     - 0
     - 0
   * - total
     -
     - 93.322
     - 100%
   * - logic, the total less the memories
     -
     - 9.911
     - 10.6%

.. list-table:: Logic power by unit (mW); the clock column holds a unit's gates, the buffers below them and its memory clock buffers
   :header-rows: 1

   * - unit
     - clock
     - registers
     - combinational
     - logic
     - memories, kit and estimate
   * - ``u_ctrl``
     - 0.006
     - 0.088
     - 0.048
     - 0.143
     -
   * - ``u_bank_map``
     -
     - 0.315
     - 0.180
     - 0.495
     -
   * - ``u_chan[0]`` to ``[3]``
     - 0.065
     - 0.427
     - 0.094
     - 0.586
     - 11.294 + 12.000
   * - ``u_ext[0]`` to ``[7]``
     - 0.228
     - 0.642
     - 0.045
     - 0.915
     - 44.116 + 16.000
   * - ``u_front``
     - 0.220
     - 0.739
     - 0.307
     - 1.267
     -
   * - ``u_delay``
     -
     - 1.589
     - 0.109
     - 1.698
     -
   * - ``u_decoder[0]`` to ``[7]``
     - 0.129
     - 0.487
     - 0.660
     - 1.277
     -
   * - ``u_select``
     - 0.029
     - 0.199
     - 0.046
     - 0.275
     -
   * - ``u_counters``
     -
     - 0.185
     - 0.001
     - 0.185
     -
   * - ``u_ring_node``
     -
     - 0.054
     - 0.001
     - 0.055
     -
   * - ``u_in_skid``
     - 0.092
     - 0.206
     - 0.274
     - 0.572
     -
   * - ``u_out_skid``
     - 0.044
     - 0.082
     - 0.010
     - 0.135
     -
   * - reset synchronizers
     -
     - 0.003
     -
     - 0.003
     -
   * - the tile's own (``write_lanes``, ``corrections``, ``core_fresh``, shared trees)
     - 0.001
     - 0.095
     - 0.235
     - 0.332
     -
   * - clock trees of ``clk``, the core clock and ``ring_clk``
     - 1.908
     -
     -
     - 1.908
     -
   * - spare cells
     -
     -
     -
     - 0.066
     -
   * - total
     - 2.722
     - 5.112
     - 2.012
     - 9.911
     - 83.410

The kit's model charges 53.80 mW, 58% of the tile, to the memory clock pins,
though a channel bank is accessed in 29% of the cycles and an extrinsic port
in 14% (below). The fixed estimate, 28.00 mW, does not depend on activity, so
no lever reaches it. Of the 9.91 mW of logic, the registers draw 5.11 mW,
3.75 mW of it in their clock pins (0.604 fJ a clock transition of an
``SDFHx1``, the median of the registers whose outputs never toggle, 1.21 uW on
the ungated clock). The clock trees and gates draw 2.72 mW and the
combinational cells 2.01 mW. The largest units are ``u_delay`` (1,716
registers shifting on every core clock edge), ``u_front`` and the eight
pattern decoders, all behind the core gate already.

Memory ports and the core clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sdfec8lp-duty-released`` runs the top bench unchanged on revision 2's
RTL (``build/eco2/src``) in the simulator with ``+test=workload +seed=1
+period_ns=1.0``, from the project's root. A probe of its own
(``scripts/power_probe.sv``), compiled beside the bench and bound into it,
reads ``dut.u_tile0`` by hierarchical reference and counts at every falling
edge of ``clk``, when the registers and enables that the rising edge set have
settled. The run ends after 73,889 cycles (73,888.3 ns, as sign-off's), the
bench passes, and tile 0 unloads 6 frames. The log and tables are in
``build/sdfec8lp/power/duty_released``. A second simulator, with the bench
built as sign-off builds it, gave the same counts but for the run's last
falling edge.

.. list-table:: Enables of the memory ports and of the core gate, revision 2's RTL
   :header-rows: 1

   * - signal
     - cycles
     - share of the run
     - cycles a frame
   * - ``chan_enable[b]``, each of the four banks
     - 21,600
     - 29.2%
     - 3,600
   * - of which writes (``chan_write[b]``)
     - 1,350
     - 1.8%
     - 225
   * - ``ext_read_enable[m]``, m even (addresses 0 to 127)
     - 10,752
     - 14.6%
     - 1,792
   * - ``ext_read_enable[m]``, m odd (addresses 128 to 239)
     - 9,324
     - 12.6%
     - 1,554
   * - ``ext_write_enable[m]``, m even
     - 10,800
     - 14.6%
     - 1,800
   * - ``ext_write_enable[m]``, m odd
     - 9,450
     - 12.8%
     - 1,575
   * - ``u_core_gate`` enable
     - 34,121
     - 46.2%
     - 5,687

A channel bank takes one beat of the load in four and, in a frame's six
half-iterations, a quarter of the row reads and a word in every column read
cycle: 225 + 3 x 225 + 3 x 900 = 3,600 accesses a frame. An extrinsic
memory is read from the second half-iteration on and in the unload, and is
written in all six. The memories of the upper addresses hold 112 of their
128 words, hence their lower duty.

Register groups
~~~~~~~~~~~~~~~

``scripts/power_probe.py`` writes the probe's register groups from the
routed netlist: each register is named by its RTL variable and bit, and
grouped by unit, by its clock and by the inferred gate that clocks it. A
group holds at an edge when none of its registers changed. Its idle share is
the share of ``clk`` edges (``ring_clk`` edges for the ring side) at which it
holds, and for the groups behind the core gate also the share of the core
clock's own edges. Note that an idle share bounds what a gate can save from
above, because a gate needs its enable in the cycle before the edge. The
register ``u_counters.frame_failed`` is a spare flip-flop in release 3.1 and
is left out of its group. The power columns are the split's.

.. list-table:: Register groups of revision 2's RTL on the workload
   :header-rows: 1

   * - group
     - registers
     - clock
     - mW
     - clock pins mW
     - idle, of ``clk`` edges
     - idle, of core edges
   * - ``u_chan[b].read_data``, each
     - 64
     - ungated
     - 0.107
     - 0.077
     - 67.1%
     -
   * - ``u_ext[m].read_data``, each, m even and odd
     - 60
     - ungated
     - 0.080
     - 0.073
     - 81.2%, 83.6%
     -
   * - ``u_counters``
     - 154
     - ungated
     - 0.185
     - 0.186
     - 97.3%
     -
   * - ``u_ring_node``, core side and ring side
     - 38, 78
     - ungated, ``ring_clk``
     - 0.045, 0.010
     - 0.046, 0.009
     - 100%, 92.1%
     -
   * - ``u_bank_map``
     - 213
     - ungated
     - 0.315
     - 0.257
     - 42.3%
     -
   * - ``u_ctrl``
     - 63
     - ungated
     - 0.080
     - 0.076
     - 40.2%
     -
   * - ``u_ctrl``
     - 64
     - inferred gates
     - 0.008
     - 0.003
     - 93.6%
     -
   * - the tile's own
     - 68
     - ungated
     - 0.095
     - 0.082
     - 56.1%
     -
   * - ``u_in_skid``
     - 130
     - inferred gates
     - 0.202
     - 0.155
     - 50.1%
     -
   * - ``u_out_skid``
     - 66
     - inferred gates
     - 0.078
     - 0.080
     - 93.6%
     -
   * - ``u_front``
     - 636
     - core gate
     - 0.538
     - 0.355
     - 55.2%
     - 3.1%
   * - ``u_front``
     - 911
     - inferred gates under the core gate
     - 0.202
     - 0.118
     - 56.1%
     - 4.9%
   * - ``u_delay``
     - 1,716
     - core gate
     - 1.589
     - 0.958
     - 54.2%
     - 0.9%
   * - ``u_decoder[k]``, each
     - 53
     - core gate
     - 0.036 to 0.040
     - 0.030
     - 56.2% to 57.6%
     - 5.1% to 8.1%
   * - ``u_decoder[k]``, each
     - 88
     - inferred gates under the core gate
     - 0.018 to 0.024
     - 0.013
     - 70.8% to 79.7%
     - 36.8% to 56.0%
   * - ``u_select``
     - 305
     - core gate
     - 0.181
     - 0.171
     - 54.6%
     - 1.7%
   * - ``u_select``
     - 316
     - inferred gates under the core gate
     - 0.018
     - 0.011
     - 89.4%
     - 77.1%

.. list-table:: Registers behind inferred gates, each gate's group, by unit
   :header-rows: 1

   * - unit
     - gates
     - registers
     - idle, weighted by registers
     - idle, least and most
   * - ``u_ctrl``
     - 12
     - 64
     - 96.7%
     - 93.7% to 100%
   * - ``u_front``
     - 154
     - 911
     - 94.9%
     - 56.8% to 100%
   * - ``u_decoder[k]``, each
     - 17
     - 88
     - 92.5% to 96.0%
     - 72.6% to 99.6%
   * - ``u_select``
     - 54
     - 316
     - 98.0%
     - 97.2% to 99.5%
   * - ``u_in_skid``
     - 22
     - 130
     - 54.0%
     - 50.7% to 71.4%
   * - ``u_out_skid``
     - 12
     - 66
     - 93.8%
     - 93.7% to 94.0%

The memory output registers load on every edge and draw 1.07 mW, 0.89 mW of
it in their clock pins, though their data is used only after a read: 27.4% of
the cycles in a channel bank (reads, not writes) and 12.6% to 14.6% in an
extrinsic memory. ``u_counters`` holds 97.3% of the time on the ungated
clock. ``u_bank_map``, ``u_ctrl`` and the tile's own registers hold at 40% to
56% of the edges, about as often as the core is stopped (53.8%). Behind the core gate the
registers change at nearly every edge that the gate lets through, so gating
there has nothing left to take. The gates of ``u_out_skid`` are open at
nearly every edge (clock pins 0.080 mW, the full rate for 66 registers) while
the data holds 93.6% of the time, and those of ``u_in_skid`` load the spine's
data at every edge in which the skid entry is empty. The skid buffer keeps
both handshakes out of its data enables by design.

The low-power RTL
~~~~~~~~~~~~~~~~~

``make sdfec8lp-duty-lowpower`` runs the same measurement on the low-power
RTL (``build/sdfec8lp/src``), with the groups from the low-power tile's
routed netlist where it exists and from its synthesis before that. The bench
passes with the same 73,889 cycles and 6 frames, the same port duties, and
each memory gate's enable high exactly as often as its port's:

.. list-table:: Enables of the memory wrappers' gates, low-power RTL
   :header-rows: 1

   * - gate
     - cycles
     - share of the run
     - cycles a frame
   * - ``u_chan[b].u_macro_gate``
     - 21,600
     - 29.2%
     - 3,600
   * - ``u_chan[b].u_data_gate``
     - 20,250
     - 27.4%
     - 3,375
   * - ``u_ext[m].u_read_gate`` and ``u_data_gate``, m even and odd
     - 10,752, 9,324
     - 14.6%, 12.6%
     - 1,792, 1,554
   * - ``u_ext[m].u_write_gate``, m even and odd
     - 10,800, 9,450
     - 14.6%, 12.8%
     - 1,800, 1,575

The output registers then hold at 72.6% of the edges in a channel wrapper and
85.4% and 87.4% in an extrinsic one, against 67.1%, 81.2% and 83.6% in
release 3.1: they change only in the cycle after a read, and each load is one
that the data gate lets through. Every other group holds as in release 3.1.

Checks of the scripts
~~~~~~~~~~~~~~~~~~~~~

``make sdfec8lp-power-fail`` runs the split on five bad inputs, each of which
must fail with its message, and the probe's summary on a log whose run did
not end:

.. code-block:: text

   power: truncated: power_split: build/sdfec8lp/power/fail/truncated.tsv:61502: internal, switching and leakage do not add up to the total
   power: unparsed: power_split: build/sdfec8lp/power/fail/unparsed.tsv:20000: 1 fields, 6 expected: FILLER_384_1194 DECAPx6_ASAP7_75t_R 0.0 0.0 0.0 0.0
   power: stranger: power_split: build/sdfec8lp/power/fail/stranger.tsv: u_front.stray_cell (NAND2xp33_ASAP7_75t_R) is not in build/eco2/pnr/sdfec8_tile/6_final.v
   power: missing: power_split: instance power report build/sdfec8lp/power/fail/absent.tsv: no such file
   power: total: power_split: the instances and the memory estimates add up to 94.322 mW, the report's power_mw is 93.322 mW
   power: probe: power_probe: build/sdfec8lp/power/fail/workload.log: no complete probe report (run, duties and register groups); did the run end?

The truncated report is the first 4,000,000 bytes of the real one, the
unparsed one has a line without tabs, the stranger adds an instance that the
netlist lacks, and the total adds 1 mW to one register. Each exits 1.

Not checked: sign-off's activity comes from a run without cell delays, so
glitch power is in none of these figures. The clock pin figures of the
registers are estimates from the quiet registers of each cell, not from the
Liberty tables. The spare cells that revision 2 took stay with the spares.
The duties and idle shares are those of the ``workload`` run alone.

``make sdfec8lp-power-split-after`` and ``make sdfec8lp-power-compare`` split
the low-power tile's sign-off run in the same way (``LP_POWER_AFTER_RUN``,
by default ``build/signoff/sdfec8lp_tile``) and tabulate it against release
3.1 by part and by unit.

Power of the low-power tile
---------------------------

The routed low-power tile (``build/sdfec8lp/pnr/sdfec8lp_tile/6_final.v``)
draws 47.02 mW at TT over the ``workload`` run, of which 8.38 mW is logic,
against the limits of 55.0 and 9.0 mW. The figures are from its sign-off run
of the power check and the goals alone (``build/signoff/lp_tile_power``),
with the activity of ``dut.u_tile0`` over the same 73,888 ns as release
3.1's run. From its report:

.. code-block:: text

   "text": "47.02 mW on the run test=workload, mode func, corner TT"
   "power_mw": 47.02271165346903,
   "clock_power_mw": 2.215316008886248,
   "sequential_power_mw": 4.212976697851451,
   "combinational_power_mw": 1.9541855408655266,
   "macro_power_mw": 38.64023340586574,
   "text": "8.3825 (at most 9)"

``make sdfec8lp-power-split-after LP_POWER_AFTER_RUN=build/signoff/lp_tile_power``
splits it into ``build/sdfec8lp/power/split_after.*``, and ``make
sdfec8lp-power-compare`` writes the tables below to
``build/sdfec8lp/power/compare.*``, against ``split_before.*`` of release
3.1's run. The split first stopped at ``u_counters``, whose registers are
clocked by an instantiated gate of no known kind. Registers behind such a
gate now form a clock group of their own, and the gate and the buffers below
it take the unit of the registers it clocks. Release 3.1's split is
unchanged by this. The low-power split adds up to the report's 47.023 mW and
its memories to the report's 38.640 mW, and sign-off's groups agree with it
(clock 2.215, sequential 4.213 with the spares, combinational 1.954 mW).

.. list-table:: Power by part, release 3.1's tile and the low-power tile (mW)
   :header-rows: 1

   * - part
     - release 3.1
     - low-power
     - change
   * - memory clock pins (4 ``clk``, 8 ``rclk``, 8 ``wclk``)
     - 53.800
     - 9.018
     - -44.782
   * - memory data pins and leakage
     - 1.611
     - 1.622
     - +0.012
   * - memory estimate (fixed)
     - 28.000
     - 28.000
     - 0
   * - clock tree buffers on the ungated ``clk``
     - 0.860
     - 0.482
     - -0.378
   * - clock tree buffers below ``u_core_gate``
     - 1.037
     - 1.023
     - -0.014
   * - clock tree buffers below the other gates, and the ``ring_clk`` tree
     - 0.276
     - 0.372
     - +0.096
   * - memory clock buffers (12, then 20 behind the memory gates)
     - 0.292
     - 0.054
     - -0.238
   * - clock gates (the 32 memory gates and ``u_counters_gate`` new)
     - 0.256
     - 0.284
     - +0.028
   * - registers on the ungated clock (1,280, then 402)
     - 1.799
     - 0.563
     - -1.236
   * - registers behind the memory data gates (736)
     - 0
     - 0.274
     - +0.274
   * - registers behind ``u_counters_gate`` (155)
     - 0
     - 0.006
     - +0.006
   * - registers behind the core gate and inferred gates, and on ``ring_clk``
     - 3.314
     - 3.306
     - -0.008
   * - combinational cells (28,527, then 28,348)
     - 2.012
     - 1.954
     - -0.058
   * - spare cells
     - 0.066
     - 0.065
     - 0
   * - total
     - 93.322
     - 47.023
     - -46.299
   * - logic, the total less the memories
     - 9.911
     - 8.382
     - -1.529

.. list-table:: Power by unit (mW), memories included in ``u_chan`` and ``u_ext``
   :header-rows: 1

   * - unit
     - release 3.1
     - low-power
     - change
   * - ``u_chan[0]`` to ``[3]``
     - 23.880
     - 15.969
     - -7.911
   * - ``u_ext[0]`` to ``[7]``
     - 61.031
     - 23.192
     - -37.839
   * - ``u_counters``
     - 0.185
     - 0.009
     - -0.176
   * - clock trees of ``clk``, the core clock and ``ring_clk``
     - 1.908
     - 1.511
     - -0.396
   * - ``u_front``, ``u_delay``, ``u_decoder[k]``, ``u_select``
     - 4.517
     - 4.563
     - +0.046
   * - ``u_ctrl``, ``u_bank_map``, the skids, the ring node, the reset
       synchronizers and the tile's own
     - 1.735
     - 1.713
     - -0.022
   * - spare cells
     - 0.066
     - 0.065
     - 0

Each lever's gain is read from the changes by unit and part in
``compare.txt``. The ungated ``clk`` tree fell from 1,393 sinks to 536, and
its 0.378 mW is shared among the levers in proportion to the sinks that each
took off it: 712 for the output registers (736 registers, less 12
``read_done`` flip-flops and 12 data gates), 153 for the counters (154
registers, less one gate), and 8 added by the memory gates (20 gates for 12
buffers). This share is an estimate, because the tree was built again.

.. list-table:: Gains of the levers (mW)
   :header-rows: 1

   * - lever
     - by unit and part
     - gain
     - budget
   * - memory clock gating
     - memory clock pins of ``u_chan`` -7.614, of ``u_ext`` -37.167
       (``rclk`` -18.596, ``wclk`` -18.571)
     - -44.782 of memory
     - -44.78
   * - output registers loaded only after a read, with their gates
     - ``u_chan`` registers -0.267, data gates and the buffers below them
       +0.049; ``u_ext`` registers -0.513, gates and buffers +0.052;
       ``clk`` tree -0.314
     - -0.993
     - -0.9 to -1.05
   * - memory clock buffers behind the gates
     - ``u_chan`` buffers -0.046 and gates +0.004; ``u_ext`` buffers -0.192
       and gates +0.011; ``clk`` tree +0.004
     - -0.220
     - -0.18
   * - ``u_counters_gate``
     - ``u_counters`` registers -0.179, gate and buffers +0.003; ``clk``
       tree -0.068
     - -0.244
     - about -0.27
   * - the rest, the layout's own
     - combinational -0.058 (-0.077 in the memory wrappers' repeaters, which
       the layout built anew), core clock tree -0.014, ``ring_clk`` tree
       -0.004, inferred gates and the buffers below them +0.009, the other
       registers -0.005
     - -0.073
     -

The memory clock pins draw 2.69 mW each at full rate, so 9.018 mW is that
times the access duty of each pin, as the budget has it. The three levers on
the logic take 1.456 mW together, against 1.35 to 1.50 mW in the budget, and
the logic ends 0.62 mW under its limit.

``make sdfec8lp-duty-lowpower`` ran the probe again on the low-power RTL with
its register groups from the routed netlist
(``build/sdfec8lp/power/duty_lowpower/summary.txt``). The bench passes with
73,889 cycles and 6 frames of tile 0, and each gate is enabled in the cycles
below, which equal the counts a frame in the specification, section Memory
accesses of a frame:

.. list-table:: Enables of the clock gates on the workload, low-power RTL
   :header-rows: 1

   * - gate
     - cycles
     - share of the run
     - cycles a frame
   * - ``u_chan[b].u_macro_gate``
     - 21,600
     - 29.2%
     - 3,600
   * - ``u_chan[b].u_data_gate``
     - 20,250
     - 27.4%
     - 3,375
   * - ``u_ext[m].u_read_gate`` and ``u_data_gate``, m even and odd
     - 10,752, 9,324
     - 14.6%, 12.6%
     - 1,792, 1,554
   * - ``u_ext[m].u_write_gate``, m even and odd
     - 10,800, 9,450
     - 14.6%, 12.8%
     - 1,800, 1,575
   * - ``u_counters_gate``
     - 2,118
     - 2.9%
     - 353
   * - ``u_core_gate`` (as in release 3.1)
     - 34,121
     - 46.2%
     - 5,687

``u_counters`` holds at 97.3% of the edges, and its gate is open at 2.9%, so
its 155 registers draw 6 uW where release 3.1's 154 drew 0.185 mW.

The split also sorts the logic by what sets its activity, for figures at
other rates (the last table of ``split_after.txt``). 1.467 mW is drawn in
every cycle (the clock pins on ``clk`` and ``ring_clk``, leakage and the
spares), 6.578 mW only while the tile has a frame, and 0.337 mW with the
beats on the input spine (the input skid and the channel write data),
against 3.191, 6.370 and 0.351 mW in release 3.1.

Operands held outside their accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third lever would hold the memories' addresses, write data and masks
outside their accesses, and the pattern decoders' inputs between codewords.
It is sized from the same run. The split now names the cells that carry each
operand: for the memory pins, the buffers and inverters back from the pins
and the cell that drives them, and for the decoders, the buffers after the
``tp_syndrome`` registers and every cell that computes ``lane_rel`` from
``sym_rel`` and the cycle flags alone. Their internal and switching power is
taken from the report, less the clock pins of any register among them. The
probe counts, for each operand as the tile wires it to the memories and
decoders, its bit toggles, those in the cycles that use it, and the toggles
that a copy loaded only in those cycles would make. Its toggle rates equal those of the same nets in
sign-off's activity (0.2144 a bit a cycle for the channel write data, for
example). A channel address is used in the cycles of its bank's accesses and
extrinsic reads, because the extrinsic read address is the same signal.

.. list-table:: Operands on the workload, low-power tile (``duty_lowpower/summary.txt``)
   :header-rows: 1

   * - operand
     - share of cycles used
     - toggles a bit a cycle
     - toggles outside those cycles
     - saved if held
     - cells, repeaters and drivers, mW
     - saved, mW
   * - ``chan_write_data``, 64 bits to 256 pins
     - 7.3%
     - 0.214
     - 85.2%
     - 85.1%
     - 148 and 64, 0.180 and 0.028
     - 0.177
   * - ``ext_write_data``, 4 x 64 bits to 512 pins
     - 27.4%
     - 0.115
     - 37.6%
     - 37.4%
     - 121 and 256, 0.096 and 0.075
     - 0.064
   * - ``lane_rel``, 90 bits to the 8 decoders
     - 11.7%
     - 0.054
     - 26.3%
     - 36.0%
     - 600, 0.035
     - 0.013
   * - ``chan_address`` and ``ext_write_address``
     - 30.8%, 27.4%
     - 0.079, 0.075
     - 23.1%, 16.9%
     - 2.5%, 1.4%
     - 36 and 23, 0.032 and 0.002
     - 0.001
   * - ``ext_write_mask``
     - 43.9%
     - 0.0007
     - 50.0%
     - 1.4%
     - 55 and 4, 0.001
     - 0
   * - ``tp_syndrome``, 8 x 32 bits
     - 2.9%
     - 0.014
     - 0
     - 0
     - 46 and 256, 0.017
     - 0

Holding every operand would save at most 0.26 mW, 3% of the logic. Taking
the toggles as spread evenly over the cycles, the cells' power times the
share of cycles that do not use them gives 0.39 mW, which overstates it,
because the extrinsic write data and the addresses change mostly in the
cycles that use them. Two thirds of the figure is the channel write data,
which carries the input skid's copy of the spine, and so every tile's
beats, to the 256 data pins of the four channel memories, though the tile
writes in 7.3% of the cycles. The addresses count up from access to access,
so a held address would make nearly the same toggles. The syndromes are
already loaded only as a codeword enters, and ``lane_rel`` is already forced
to zero outside cycles 10 to 13, so the decoders' inputs leave 13 uW.

The lever is not worth an RTL change in this release. Its 0.26 mW is 0.5% of
the tile, the logic is 0.62 mW under its limit and the tile 8.0 mW under its
own, and the one large term would need the channel write data held at the
root of its fan-out, or the skid's data enables tied to its handshake,
which the skid keeps out of them by design. If a later release needs the
margin, that term comes first.

``make sdfec8lp-power-fail`` gained one case, a probe log without its
operand counts, which fails with ``the probe report has no operand counts``,
and all seven cases fail as they must.

Not checked: the share of the ``clk`` tree among the levers is apportioned
by sinks and not measured. The operands' figures count the whole dynamic
power of their driving cells, including loads other than the memory pins and
decoders, so they bound the saving from above. Glitch power is in none of
these figures, as before.

Layout
------

Both levels are built by the released layout scripts with the low-power
cells, folders, constraints and settings (``make sdfec8lp``): release 3.0's
settings, and ``MEMORY_CLOCK_GATES=1`` for the tile's clock step. The
tile's outline, pins and macro places, and the top's outline, pins and held
M7 tracks, come from the same scripts as release 3.0's and are checked by
the floorplan check on both routed layouts. No macro moved: no path report
called for it.

Synthesis gives 31,015 cells in the tile (6,645 registers), against 30,881
in release 3.0, for the 33 clock gates, the 12 ``read_done`` registers and
their enables. The top has 4,853 cells against 4,846.

The clock step takes the 20 memory gates out of the tree and hangs each on
the tap two levels above the leaf clusters nearest its memory pins, with a
``BUFx6f_ASAP7_75t_SL`` between the gate and its pins. The log of the final
tile:

.. code-block:: text

   cts: 20 memory clock gates held out of the tree
   cts: u_chan[0].u_macro_gate.u_icg on clknet_leaf_1_clk, 4.4 um from its nearest load
   cts: u_ext[7].u_write_gate.u_icg on clknet_leaf_0_clk, 33.1 um from its nearest load
   [INFO CTS-0901]  Latency 232.2 - 266.1 ps, skew 33.9 ps, largest slew at a register 61.5 ps, wire 10418 um

The taps lie 4.4 to 33.1 um from the gates. The nets into the gates count
as clock trunks and are routed on M5 and M6, 275 trunk nets against 216 in
release 3.0. ``make sdfec8lp-gate-enables`` times each of the 34
instantiated gates' enables at the gate's own clock pin at SS:

.. code-block:: text

   gate enables: 34 gates, worst setup slack 167.8 ps at u_ext[5].u_read_gate.u_icg/ENA (ss, func)
   gate enables: PASS (sdfec8lp_tile, ss, func)

At a period of 800 ps the same check fails on five gates, the worst
``u_chan[3].u_macro_gate`` by 18.9 ps (``make sdfec8lp-gate-enables-fail``).

.. list-table::
   :header-rows: 1

   * - stage
     - tile setup, hold (ps)
     - top setup, hold (ps)
   * - placement
     - +54.0, +0.9
     - +36.8, +17.3
   * - global route
     - +95.9, +10.9
     - +98.4, -4.7 (repaired in routing)
   * - routed
     - +100.8, +14.0
     - +134.0, +18.2

The first routed tile, with the memory wrappers' gates alone (fa398b6),
passed every sign-off check but the record, at 47.31 mW and 8.68 mW of logic.
The counters' gate took the logic to 8.38 mW (06f27b9), and the layout of
that RTL is the release's. ``make sdfec8`` with the changed clock step built
release 3.0's tile with the recorded DEF and GDS (SHA-256 9585cca39d873cf8
and 8b6f97d51492a4ad).

Equivalence with revision 2
---------------------------

The equivalence checker proved the low-power RTL equal to revision 2's in
two parts (``make sdfec8lp-equivalence-rtl-logic sdfec8lp-equivalence-rtl-top``),
each seen to fail on a faulty copy (``make sdfec8lp-equivalence-rtl-fail``):

* the tile outside the memory wrappers, with the wrappers as black boxes
  compared at their pins, the counters' gate taken as an enable, and
  ``scan_en`` and ``test_mode`` free. The pins that the low-power wrappers
  add (``reset``, ``test_mode``) are left out, and the read-write check's
  reset is compared under its old name. The fault, ``ev_cw_fail_counted``
  left out of the counters' gate enable, differs at ``ring_out_data[0]``.
* the top, with its tiles compared at their pins. The fault, tile 5's
  ``ring_in_first`` taken from ``link_valid[6]``, differs there.

The whole tile cannot be proved (``make sdfec8lp-equivalence-rtl``, a listed
miss, which ends not equivalent). The checker compares black-box pins in
every cycle, so it finds the 20 memory clock pins gated against the plain
clock, and it has no means to take a gated clock on a macro pin as an
enable. With those pins put back on ``clk`` in a copy, the output registers,
which now load only after a read, still differ in value after cycles with
no read, and those values reach macro data pins in cycles in which the
memory ignores them; the checker found no relation between the two designs'
registers, in any of its modes. That the gated memories and output
registers keep every port cycle for cycle as revision 2's rests on the
locked bench with the model, whose memory models leave the output undefined
after an edge with no access, in both simulators, with the bank map's
schedule checks.

Checks of the schedule and the gates
------------------------------------

``make sdfec8lp-verify`` runs 13 runs of the locked bench (``workload``,
``random``, ``frame_flag``, ``core_reset``, ``ring_reset``, ``reset_min``,
``busy_tiles``, ``backpressure``, ``framing``, ``ring``, ``reset_short``,
``saturate``, ``third_position``) on the low-power RTL in both simulators,
each of which must end with BENCH PASS and no assertion or error message,
and the four-state run, which fails on any assertion message as well as on
a missing PASS. The bank map's checks count 41 frames in ``workload``, and
leave out the frames that a core reset cuts short and a load that a
misplaced ``in_last`` ends. The must-fail runs:

.. code-block:: text

   wide read enable (both memories of a bank read): u_ext[1] read enable 1, the address map gives 0 (half-iteration 2, row 0, word 0)
                                                    u_ext[0] read in 3346 cycles of a frame, 1792 expected
   read in half-iteration 1: extrinsic memories read in half-iteration 1 (read enables 00000001, row 0, word 0)
   four-state, read_done without its reset: clock gate four_state_tb.dut.u_tile0.u_chan[3].u_data_gate.enable_known: enable unknown at a clock edge after reset

The widened enable changes no output: each fault's bench run still ends
with BENCH PASS, and fails on the assertions alone.

What failed on the way
----------------------

* The first top sign-off run failed ``design`` (``rtl/tool_switches``): the
  bank map's ``frame_end`` input stood under ``ifndef SYNTHESIS``, so the
  simulators and synthesis read different ports. It is now a plain input
  that only the checks read; the synthesized netlists stayed the same byte
  for byte. The same run failed ``levels``, since the tile's report was
  older than its sources.
* The hand-off check of the top found the TT view's hold arc of
  ``scan_in[0]`` (falling) at 154.8 ps, 5.2 ps below the span from FF
  (160.0 ps) to SS (163.7 ps), with 5.0 ps allowed. The arc sums the clock
  to ``u_tile0``, the tile's own hold arc (86.0 ps at SS, 80.1 ps at TT) and
  the two port buffers (177.0 ps at SS, 132.1 ps at TT), which do not scale
  alike, as the routed top's path report at each corner shows. The
  low-power levels' check compares the TT views with flat timing at TT as
  it does at SS and FF, and a TT arc outside the span then stands as a
  note where flat timing confirms it; a faster TT arc still fails it
  (``make sdfec8lp-handoff-typical-fail``). The top's report:

  .. code-block:: text

     liberty tt: 578 arcs compared with flat timing; view minus flat, safe side positive, in ps: hold -0.1 to +1.6, insertion +0.0 to +1.6, output -0.1 to +0.8, period -0.0 to +0.2, setup -1.3 to +0.3
     note: tt scan_in[0] hold fall: 154.8 ps outside ff 160.0 to ss 163.7 ps, and flat timing at tt finds 153.4 ps
     handoff check of sdfec8lp: PASS, 0 differences beyond tolerance
* The whole-tile equivalence with revision 2, above.

Release 3.2
-----------

A clean clone of 1e8feae with an empty ``build/`` built both levels, then
took the records commit 092de85 (``runs/signoff.csv`` and documents alone)
for the release runs. The checks ran beside the sign-off runs, and the
earlier releases after the build:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make sdfec8lp PNR_THREADS=8``
     - 7 min 53 s
     - DEF and GDS of both levels equal to those of the recorded sign-off
       runs (SHA-256 below)
   * - ``signoff run signoff/sdfec8lp_tile.toml -j 8 --release``
     - 18 min 31 s
     - SIGNOFF PASS, 29 passed, ``record`` included
   * - ``signoff run signoff/sdfec8lp.toml -j 8 --release``
     - 41 min 59 s
     - SIGNOFF PASS, 30 passed, ``record`` included
   * - ``make sdfec8lp-checks``, ``sdfec8lp-spares sdfec8lp-spares-fail``,
       ``sdfec8lp-size sdfec8lp-size-fail``, ``sdfec8lp-equivalence-tile
       sdfec8lp-equivalence-top sdfec8lp-equivalence-fail``,
       ``sdfec8lp-equivalence-rtl-logic sdfec8lp-equivalence-rtl-top
       sdfec8lp-equivalence-rtl-fail``, ``sdfec8lp-handoff-check``,
       ``sdfec8lp-handoff-check-fail``, ``scan-func-sdfec8lp
       scan-func-sdfec8lp-fail``, ``sdfec8lp-verify``, ``sdfec8lp-duty``
     - 59 min 38 s in all, one after another (27 min 23 s
       ``sdfec8lp-checks``, 16 min 20 s ``sdfec8lp-handoff-check``)
     - every check passed, and every must-fail run failed as it should
   * - ``make sdfec8lp-equivalence-rtl``
     - 47 s
     - not equivalent, as listed: the 20 gated memory clock pins
   * - ``make eco2 PNR_THREADS=8``, ``make signoff-layouts PNR_THREADS=4``,
       ``make eco1 PNR_THREADS=4``, ``make grade PNR_THREADS=8``
     - 10 min 59 s, 5 min 51 s, 2 min 48 s and 4 min 52 s
     - releases 3.0, 3.1, 1.1, 1.2 and 2.0 with the DEF and GDS of their
       records
   * - ``make sdfec8lp-gate-enables sdfec8lp-gate-enables-fail``, on the
       same layouts after the records commit
     - 1 min 35 s
     - passed, 34 gates, worst +167.8 ps; failed as it should at 800 ps
   * - ``make sdfec8lp PNR_THREADS=8`` in a clean clone of d4039a2, whose
       clock step finds the memories' taps in one procedure
     - 6 min 23 s
     - the same DEF and GDS of both levels

A second draw of the rule deck's windows passed at both levels on the
same layouts: ``signoff run signoff/sdfec8lp.toml --only drc --seed 2 -j 6``
read 286 of the top's 1,428 windows in 26 min 10 s, and the tile's run
(``-j 4``) 36 of its 160 in 5 min 40 s, 3 of 3 items each. The draws may
overlap the release runs' default draws, so the two read at most 572 and 72
windows; the rest were not checked.

The continuous integration run (``.ci/run`` with an empty ``HOME``) on a
clean clone of f6de0d7 passed in 15 min 31 s, every step of its five groups
included. The low-power group took 9 min 2 s (``sdfec8lp-function``,
``sdfec8lp-early-tile``, ``sdfec8lp-early-top``) and its RTL's bench runs
with their must-fail runs 3 min 55 s, beside revision 2's benches.

SHA-256 of the layouts of that clone (first 16 digits)::

   2ef10ef2ea772363  sdfec8lp/pnr/sdfec8lp_tile/6_final.def
   e67d443bfa9a6333  sdfec8lp/pnr/sdfec8lp_tile/6_final.gds
   565b909aadde491b  sdfec8lp/pnr/sdfec8lp/6_final.def
   64cbc4c0fc3afd57  sdfec8lp/pnr/sdfec8lp/6_final.gds
   9585cca39d873cf8  sdfec8/pnr/sdfec8_tile/6_final.def
   8b6f97d51492a4ad  sdfec8/pnr/sdfec8_tile/6_final.gds
   2dffc509be6a0cd1  sdfec8/pnr/sdfec8/6_final.def
   006ae70454cb054d  sdfec8/pnr/sdfec8/6_final.gds
   9504e65dc06c3178  eco2/pnr/sdfec8_tile/6_final.def
   3893e558598c3c2a  eco2/pnr/sdfec8_tile/6_final.gds
   2dffc509be6a0cd1  eco2/pnr/sdfec8/6_final.def
   7de28bd9bb52b930  eco2/pnr/sdfec8/6_final.gds
   92ef26eed2355359  pnr/sdfec_tile/6_final.def
   4464faa9af6d36c4  pnr/sdfec_tile/6_final.gds
   7c903a07e235e654  pnr/sdfec/6_final.def
   3377cdc1b20e0d30  pnr/sdfec/6_final.gds
   cc2613f06c793741  eco/pnr/sdfec_tile/6_final.def
   d4618f20be5966f4  eco/pnr/sdfec_tile/6_final.gds
   7c903a07e235e654  eco/pnr/sdfec/6_final.def
   40df720cd8279093  eco/pnr/sdfec/6_final.gds
   ae851ad11132155a  g1100/pnr/sdfec_tile/6_final.def
   a0a213f32ba71bfa  g1100/pnr/sdfec_tile/6_final.gds
   a71709c178a2b1d6  g1100/pnr/sdfec/6_final.def
   4d910ab6ce301dd3  g1100/pnr/sdfec/6_final.gds

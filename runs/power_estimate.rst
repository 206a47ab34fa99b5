Power estimate and clock tree settings
======================================

Sign-off measures the partition's power only on the routed layout, from a gate-level simulation of the workload run. We wanted a figure at placement and after the clock tree, from the same activity every time, to judge flow settings before routing. ``make power-activity`` and ``make power-lane`` give it (Partition flow, section Power estimate). This record calibrates the estimate on the release 1.1 layout and then uses it on the clock tree. The runs were made at commit cedcebc with the activity file of that commit (6,907 lines), except where the first version of the file is named.

Calibration
-----------

We priced the place, cts and final databases of a clean build of release 1.1 (edb69ed) and set them against that build's sign-off figures. Its RTL, bench and constraints are those of cedcebc, and its synthesized netlist is the one that cedcebc makes. The final database was priced twice, once with wires estimated from the placement as at every stage, and once with the extraction that sign-off reads (``views.spef``).

.. list-table:: Power by group, mW (TT, workload run)
   :header-rows: 1

   * - group
     - sign-off
     - final, extracted
     - final, estimated
     - cts, estimated
     - place, estimated
   * - clock
     - 1.277
     - 1.278
     - 1.325
     - 1.325
     - 0.224
   * - sequential
     - 3.218
     - 3.210
     - 3.224
     - 3.228
     - 3.313
   * - combinational
     - 4.007
     - 39.551
     - 40.022
     - 39.452
     - 39.403
   * - macro, with 4 x 1.5 mW
     - 14.751
     - 14.783
     - 14.778
     - 14.778
     - 14.778
   * - total
     - 23.252
     - 58.823
     - 59.349
     - 58.783
     - 57.719

Clock, sequential and macro power agree with sign-off to 1% on the same parasitics. Estimated wires read the clock 3.7% high, and the placed database has no tree, so its clock figure is only the ideal clock net. Per instance, the 141 clock buffers outside the clock gates' branches read sign-off's power (``instances.tsv``) to 0.001 uW, and the 154 behind the gates are within 8%.

The first version of the activity file held only the register outputs, the macro outputs and the input ports. It read 6.53 mW sequential, 15.84 mW macro and 1.361 mW clock on the extracted final layout. Two causes were found and fixed:

- The timer propagates the flops' data inputs from the logic in front of them, at up to 56 transitions per ns (``u_bmu.metric[24]``). Without glitches a data input takes each next state once, so the file now gives it the register's own rate and duty. Sequential power fell to 3.34 mW.
- The timer passes half of a clock gate enable's transitions on to the gated clock (a read gate gave 1.47 transitions per ns where 86% of 1.6 is 1.37), although the gate's latch blocks them. The file now takes each ICG's GCLK from the dump. Macro power fell to 14.78 mW and clock power to 1.278 mW. Setting the enables alone from the dump had moved the clock by 0.02 mW.

Combinational power stays ten times too high. On the same extraction its switching power is 20.67 mW against sign-off's 2.45 mW, so the difference lies in the activity alone. The timer propagates transition density through the logic as if every input of a gate switched on its own, so each input transition that can flip an output counts as an output transition. In the partition's adders and compare-select trees that adds up. Of 20,508 logic outputs of the final layout, 9,413 propagate above 0.8 transitions per ns, the most that a net can make in a simulation without glitches, and the highest reads 55.9 per ns (a full adder's SN). The combinational figure, and the total with it, can only compare two layouts of the same netlist and is no estimate of sign-off's.

The window starts at the last release of ``rst_n`` (141.875 ns), while sign-off averages over the whole run of 4,016.875 ns. Over the whole run the extracted final layout reads 1.276 mW clock, 3.170 mW sequential and 14.739 mW macro, within 1.3% of the window after reset.

Both scripts were seen to fail on a bad input. The activity script run on a copy of the placed netlist with ``u_bmu.metric[3]`` renamed exited 1 and named the register. The estimate on the 1.1 cts database with two lines of the activity file pointing at a register that does not exist stopped with ``2 activities ... found no pin or port``.

The clock tree as released
--------------------------

``make cts-lane`` at cedcebc gives the tree of the release (setup +45.70 ps, hold +10.04 ps, the same as the 1.1 build). We read it from the database and from the tree builder's messages, which Tools, section Notes, quotes:

- 3,300 sinks: 3,292 flops and the eight clock pins of the macros. The 25 ICGs sit at levels 3 to 5, each with a branch of its own.
- 295 LVT buffers, 247 of them leaves, at a depth of 7 to 8, with 5,980 um of wire. The root and the two levels under it are BUFx12f.
- Leaves drive 13 sinks at the median and 24 at most. BUFx4 leaves drive 12.4 sinks over 8.6 um on average, BUFx6f 15.3 over 12.0 um, BUFx8 17.9 over 14.7 um. Thirteen BUFx12f leaves drive only 7.3.
- The buffers take 1.301 mW: BUFx4 (107) 0.502 mW, BUFx6f (104) 0.317 mW, BUFx12f (52) 0.346 mW and BUFx8 (32) 0.136 mW. Internal power is 0.48 mW and switching 0.82 mW. The buffers' nets carry 1,621 fF of pins, about 1,370 fF of them at the flops, and 981 fF of wire.
- Leaves aim at a slew of 45 ps at the registers and drive 24 pins at most (``set_max_fanout``). Most leaves stop well below 24, so the slew aim bounds them.
- The builder keeps 40 ps back for what cells, legalizing and routing may add to a tree with skew on purpose. That takes up the whole limit of 25 ps, and the builder names about 49 ps as a limit that leaves room.

The pins at the flops are fixed, so the buffers and the wire are what a setting can save. The root buffer takes 8.3 uW, 0.6% of the tree, so its size was not tried alone.

Settings tried
--------------

Each setting was changed in ``flow/sova_lane/setup.tcl`` or ``cts.tcl`` in the working tree, run through ``make cts-lane`` and priced with ``make power-lane STAGE=cts``. None is committed.

.. list-table:: Settings at the clock tree stage, placement seed 1 (power in mW)
   :header-rows: 1

   * - setting
     - why
     - buffers (leaves)
     - skew, slew at flops
     - clock
     - sequential
     - total
     - setup, hold WNS
     - hold buffers
   * - as released
     -
     - 295 (247)
     - 13.2 ps, 45.7 ps
     - 1.325
     - 3.228
     - 58.783
     - +45.70, +10.04 ps
     - 809
   * - ``clock_buffers`` without BUFx12f
     - 52 BUFx12f take 27% of the tree and have 2.4 fF inputs
     - 302 (233)
     - 9.8 ps, 43.2 ps
     - 1.366
     - 3.230
     - 58.729
     - +38.72, +10.07 ps
     - 697
   * - RVT buffers and root
     - the kit's RVT buffers use 4% to 11% less energy a transition
     - 283 (221)
     - 16.4 ps, 45.0 ps
     - 1.364
     - 3.235
     - 58.842
     - +41.34, +10.01 ps
     - 940
   * - ``-sink_clustering_size 24 -sink_clustering_max_diameter 20``
     - leaves at half the fanout limit
     - 290 (225)
     - 10.9 ps, 44.2 ps
     - 1.337
     - 3.236
     - 58.680
     - +40.31, +10.00 ps
     - 814
   * - ``clock_max_skew`` 50
     - the builder names about 49 ps
     - 237 (189)
     - 14.2 ps, 45.4 ps
     - 1.275
     - 3.223
     - 58.644
     - +42.38, +10.10 ps
     - 750
   * - ``clock_max_skew`` 75
     - whether the saving goes on with the limit
     - 235 (196)
     - 31.6 ps, 41.4 ps
     - 1.203
     - 3.225
     - 58.830
     - +37.66, +9.99 ps
     - 582
   * - skew 50, without BUFx12f
     - the two that each gave fewer or smaller buffers
     - 249 (206)
     - 31.7 ps, 45.7 ps
     - 1.199
     - 3.232
     - 58.481
     - +41.90, +10.02 ps
     - 701
   * - skew 50, ``-sink_clustering_max_diameter 12``
     - shorter leaf wires
     - 329 (285)
     - 18.5 ps, 44.5 ps
     - 1.253
     - 3.237
     - 58.596
     - +39.79, +9.87 ps
     - 682
   * - skew 50, ``clock_max_slew`` 60
     - the slew aim, not the fanout limit, bounds the leaves
     - 235 (192)
     - 9.7 ps, 55.5 ps
     - 1.180
     - 3.224
     - 58.511
     - +37.87, +10.01 ps
     - 667

A limit of 40 ps gave the same tree as 50 ps. Macro power was 14.778 mW in every run. The combinational figure moved between 39.27 and 39.62 mW with the repair's resizing and its thousands of threshold swaps, which the propagated activity magnifies about tenfold, so the totals differ by noise of that size. The hold buffers themselves cost 0.03 to 0.05 mW.

- Without BUFx12f the builder went one level deeper and drove most leaves from BUFx8, and the tree cost more. 23 cells below the root still ended as BUFx12f.
- RVT buffers are slower, so the builder chose larger ones and latency rose by 90 ps. Hold repair added 131 buffers more.
- Sink clustering alone, under the 25 ps limit, made the leaves larger but added BUFx12f cells that drive one sink each.
- At 50 ps the builder still builds a balanced tree, since no tree with skew on purpose kept to the limit, but with larger leaves (21 sinks at the median, 159 BUFx6f leaves) and 58 buffers fewer.
- At 75 ps it builds skew on purpose within 32 ps. Clock power falls further, but the flops' arrivals spread by 29.3 ps at SS against 11.6 ps.
- With a slew aim of 60 ps, BUFx4 leaves drive 20.6 sinks (65 of them, against 107 at 12.4) and BUFx6f leaves 18.1, and no BUFx8 is left. The tree stays balanced at 9.7 ps. The flops' clock pins take no more internal power at the slower edge (sequential 3.224 mW).

Three placements
----------------

A tree builder's result depends on the placement, so the released settings and the two best balanced ones were run again from placements with seeds 2 and 3 (``-random_seed`` in the tool set-up, changed in the working tree).

.. list-table:: Clock power (mW) and setup and hold WNS at the clock tree stage
   :header-rows: 1

   * - setting
     - seed 1
     - seed 2
     - seed 3
     - mean clock power
   * - as released
     - 1.325, +45.70, +10.04 ps
     - 1.325, +36.66, +10.02 ps
     - 1.423, +45.56, +10.01 ps
     - 1.358
   * - skew 50
     - 1.275, +42.38, +10.10 ps
     - 1.256, +43.30, +9.65 ps
     - 1.213, +45.74, +10.03 ps
     - 1.248
   * - skew 50, slew 60
     - 1.180, +37.87, +10.01 ps
     - 1.209, +49.86, +10.03 ps
     - 1.161, +53.14, +10.05 ps
     - 1.183

The skew limit of 50 ps saves 8% of the tree on average, and the slew aim of 60 ps saves 5% more. Neither moves setup by more than the placement seed does. Every run kept hold positive, and the flow's hold margin of 10 ps held in all but skew 50 at seed 2 (+9.65 ps). Skew stayed between 9.2 and 15.0 ps in all six runs with these two settings, and the macro clock pins stayed within 9 ps of the flops' mean insertion delay at SS and FF.

Recommendation
--------------

We recommend ``clock_max_skew`` 50 and ``clock_max_slew`` 60, with the buffer list, the root buffer and the clustering left as released. On the three placements they take the tree from 1.358 to 1.183 mW in the estimate, which reads the clock 3.7% above sign-off, so about 0.17 mW of the partition's 23.25 mW. The saving comes from fewer and smaller leaf buffers and less clock wire (5,494 um against 5,980 um at seed 1), while the tree stays balanced. The clock is 5.5% of the partition, and the macros' read clocks, open in 74% to 86% of the cycles, cost more than the whole tree.

Not checked
-----------

- No setting was routed or signed off. Routing adds skew (the builder foresaw 21 ps on the released tree), and the partition's timing views, the top's flat timing and the port budgets were not run with a new tree.
- The shift mode is not timed at the clock tree stage.
- The estimate's combinational group is not calibrated, and the hold buffers' share of it rests on propagated activity where they follow logic.
- The clock group was compared with sign-off only on the released tree.

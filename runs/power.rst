Power of the partition
======================

Release 1.2 re-implements ``sova_lane`` for power on the bench's workload (``test=workload``) at TT, with its abstract and function as released in 1.1. The goal is 20.9 mW for the partition, 10% below the 23.25 mW of 1.1, and 86.4 mW for the delivered top (``signoff/sova_lane.toml`` and ``signoff/sova_top_eco1.toml``, section Goals). Every figure below is sign-off's power check (``power_mw`` and ``power/instances.tsv``), grouped by ``flow/common/power_breakdown.py``, which reads that table and the routed netlist. The groups are sign-off's own: the clock network is the tree's buffers and the clock gates, and the macros carry the specification's 1.5 mW each on top of their Liberty energy.

Breakdown of release 1.1
------------------------

Read from the release run of 1.1 (commit edb69ed, ``make signoff SIGNOFF_ARGS=--release``). The groups add up to sign-off's total of 23.252 mW.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - clock network
     - 320
     - 0.493
     - 0.783
     - 0.001
     - 1.277
   * - sequential
     - 3,292
     - 2.824
     - 0.392
     - 0.002
     - 3.218
   * - combinational
     - 19,815
     - 1.546
     - 2.447
     - 0.014
     - 4.007
   * - macros
     - 4
     - 14.199
     - 0.036
     - 0.516
     - 14.751
   * - total
     -
     - 19.062
     - 3.658
     - 0.532
     - 23.252

The macros' internal power is 6.0 mW of the specification's adder and 8.2 mW of Liberty energy, 1.345 pJ on each edge of a read or write clock. Registers, logic and the clock tree together are 8.5 mW, not the 17.25 mW that the sign-off table's instance total suggests, because that total holds the macros' Liberty energy. Leakage of the cells is 0.02 mW at TT, so the threshold mix can gain nothing there.

.. list-table::
   :header-rows: 1

   * - unit
     - clock tree (mW)
     - sequential (mW)
     - combinational (mW)
     - macros (mW)
     - total (mW)
   * - ``survivor_mem``
     -
     - 0.513
     - 0.104
     - 14.751
     - 15.368
   * - ``bmu``
     -
     - 1.267
     - 1.687
     -
     - 2.954
   * - ``traceback``
     -
     - 0.910
     - 1.433
     -
     - 2.344
   * - clock tree
     - 1.253
     -
     -
     -
     - 1.253
   * - ``acs``
     -
     - 0.370
     - 0.599
     -
     - 0.969
   * - port and configuration registers
     -
     - 0.088
     - 0.036
     -
     - 0.124
   * - ``output_stage``
     -
     - 0.069
     - 0.050
     -
     - 0.120
   * - scan and tie cells
     -
     -
     - 0.097
     -
     - 0.097
   * - clock gates
     - 0.024
     -
     -
     -
     - 0.024

A cell that carries no unit name belongs to the unit of the nearest register that it feeds, and the scan and tie cells feed none.

What the breakdown shows
------------------------

- The macros' read clocks. A traceback job reads its seven rows from all four macros, 28 reads per eight cycles less one that the read collision rule skips. The read clocks take 7.0 mW and the write clocks 1.2 mW, and every other group is smaller than the read clocks alone.
- Registers are clocked where their data change. Of the 3,292 registers only the first-tap table (144) and the tap registers (24) hold in every cycle without a gate, for 0.16 mW together. The traceback and output registers already sit behind their gates.
- The clock tree is 295 LVT buffers for 1.25 mW, of which 0.62 mW is the switching of the registers' clock pins, which no tree avoids.

Breakdown of release 1.2
------------------------

Read from the 1.2 record run (make signoff with ``--record`` at commit 87c1c99, from a clean clone). The partition's total is 19.274 mW, 17.1% below release 1.1 and 1.63 mW inside the goal.

.. list-table::
   :header-rows: 1

   * - group
     - 1.1 (mW)
     - 1.2 (mW)
     - change (mW)
   * - clock network
     - 1.277
     - 1.109
     - -0.168
   * - sequential
     - 3.218
     - 3.124
     - -0.094
   * - combinational
     - 4.007
     - 3.391
     - -0.616
   * - macros
     - 14.751
     - 11.650
     - -3.101
   * - total
     - 23.252
     - 19.274
     - -3.978

.. list-table::
   :header-rows: 1

   * - kind
     - 1.1 (mW)
     - 1.2 (mW)
   * - internal, with the macros' 6.0 mW
     - 19.062
     - 15.554
   * - switching
     - 3.658
     - 3.193
   * - leakage
     - 0.532
     - 0.527

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1 (mW)
     - 1.2 (mW)
   * - ``survivor_mem``, macros included
     - 15.368
     - 12.125
   * - ``bmu``
     - 2.954
     - 2.916
   * - ``traceback``
     - 2.344
     - 1.823
   * - clock tree
     - 1.253
     - 1.083
   * - ``acs``
     - 0.969
     - 0.955
   * - port and configuration registers
     - 0.124
     - 0.126
   * - ``output_stage``
     - 0.120
     - 0.115
   * - scan and tie cells
     - 0.097
     - 0.103
   * - clock gates
     - 0.024
     - 0.026

The macros' read clocks fell from 7.0 to 3.9 mW, since a job now reads 15 macro words where it read 27: macro 0 six times, macros 2 and 3 four times and macro 1 once. The write clocks are unchanged. The traceback's logic lost 0.53 mW because the fields that a row offset does not read no longer change in the read data register. The survivor memory gained 224 slot registers and the traceback 48 in its delay line, which are gated or small, so the memory's registers still fell from 0.513 to 0.412 mW with the collision logic and the waiting record gone. What limits the partition now is the macros: 6.0 mW of the specification's adder, 3.9 mW of read clocks and 1.2 mW of write clocks, 11.1 mW of the 19.3.

Ideas and how each was judged
-----------------------------

Each RTL idea ran on a full build of the partition to a routed layout, since the partition's flow takes about three minutes, and was judged by sign-off's power check on that layout (``signoff run signoff/sova_lane.toml --only power``), because their effect lies in the macros' and registers' activity, which the layout does not change. Flow ideas were judged after the clock tree with the stage estimate (``make power-lane STAGE=cts``, run record Power estimate and clock tree settings), which uses the same activity file every time and prices clock, sequential and macro power within about 1% of sign-off, and then confirmed on the routed layout.

.. list-table::
   :header-rows: 1

   * - idea
     - judged at
     - figure
     - kept
   * - first read of a job from the entry macro alone
     - routed, sign-off power
     - 23.252 to 22.501 mW; macros 14.751 to 14.224 mW. Only macros 2 and 3 gained, because the collision rule already skipped macro 1 in that read.
     - replaced by the field layout
   * - tap registers and first-tap table clock-gated
     - routed, sign-off power
     - ``bmu`` registers 1.267 to 1.134 mW
     - no: the gate's enable put a 24-bit compare between the ``cfg_tap`` pins and their registers (review row P5), for 0.13 mW
   * - one kind of field in each macro, fields read by row offset, newest row from the record stream
     - routed, sign-off power; stage estimate after the tree
     - 22.501 to 19.260 mW with the tap gating, 19.474 mW without it; macros 14.224 to 11.650 mW. Estimate at cts: macros 14.778 mW (1.1) to 11.594 mW.
     - yes
   * - clock tree with a 50 ps skew bound and a 60 ps slew aim
     - stage estimate after the tree, then routed
     - estimate 1.311 to 1.158 mW at cts; sign-off 1.282 to 1.109 mW, partition 19.474 to 19.274 mW
     - yes
   * - other tree settings (buffer list, RVT buffers, clustering, skew 75)
     - stage estimate after the tree, on the 1.1 partition
     - no better balanced tree (run record Power estimate and clock tree settings)
     - no
   * - power recovery by the repair, with 25 ps of setup kept
     - after the tree
     - no cell changed
     - no
   * - threshold mix
     - not run
     - leakage of all cells is 0.02 mW at TT, the main thing that higher thresholds would save
     - no

The field layout alone met the goal of 20.9 mW. The clock tree setting was kept beside it because it cost no timing (setup +61.9 ps at SS, hold +9.1 ps at FF in the partition's sign-off), and no further flow idea was routed. The register output inverters (about 3,300 ``INVx1`` behind the scan flops' ``QN``, 0.67 mW with their loads) and the data buffers that repair adds were read but not changed: their switching is the load of the nets, which stays with or without them.

IR drop of the two grades (release 1.5)
---------------------------------------

In the 1.4 record run (commit 3e62da2) and release run (commit 9f8b014) the 900 MHz partition read a lower static drop than the 800 MHz partition, 0.112% against 0.143% on VSS, which is the worse rail in both, although its power was 21.939 mW against 19.364 mW. We read the power and IR checks in the release run's folders of both partitions and both delivered tops (``sova_lane``, ``sova_lane_900``, ``sova_top_eco2`` and ``sova_top_900``), with their scripts, command lines, logs and report items. The record run's folders hold the same figures in both checks.

The IR check's script for each rail carries one power per instance. These are the power check's instance table of the same run (``power/instances.tsv``), with the specification's survivor macro power added once to each of the four macros, 1.5 mW at 800 MHz and 1.6875 mW at 900 MHz. Their sum equals the power check's total to the last digit, and the solver's log reads it back:

.. code-block:: text

   sova_lane      VSS  Total power      : 1.94e-02 W
                       Worstcase IR drop: 1.00e-03 V
   sova_lane_900  VSS  Total power      : 2.19e-02 W
                       Worstcase IR drop: 7.83e-04 V

The configuration sets no workload or window, so both grades take the bench's run ``test=workload`` over its whole length at TT. That is 3213 cycles of ``sym_clk`` at 1.25 ns (4016.9 ns) and 3212 cycles at 1.112 ns (3572.3 ns). The 900 MHz bench clock is 0.1% slower than the 1.111 ns that mode ``func`` signs off, which is inside the 1% that the power check allows. Both IR runs are fed at the same 928 VDD and 944 VSS points on M5, the sources of the partition's common configuration, at 0.7 V and with the same layer resistances. Those points were taken from the 800 MHz top and partition, and they are the 900 MHz partition's own as well. The supply wiring and the rows of the two partitions' final DEFs are identical, and the 900 MHz top places the partitions at the same origins under the same M8 straps. Each top reads its partitions at the power of its own grade's partition run.

.. list-table::
   :header-rows: 1

   * - level and grade
     - power check (mW)
     - power read by the IR run (mW)
     - survivor macro power
     - drop VDD
     - drop VSS
   * - ``sova_lane``, 800 MHz
     - 19.364
     - 19.364
     - 4 x 1.5 mW on 5.650 mW from Liberty
     - 0.104% (0.727 mV)
     - 0.143% (1.003 mV)
   * - ``sova_lane_900``
     - 21.939
     - 21.939
     - 4 x 1.6875 mW on 6.289 mW from Liberty
     - 0.094% (0.655 mV)
     - 0.112% (0.783 mV)
   * - ``sova_top_eco2``, 800 MHz
     - 80.292
     - 80.292
     - partitions at 4 x 19.364 mW
     - 1.270%
     - 1.344%
   * - ``sova_top_900``
     - 91.054
     - 91.054
     - partitions at 4 x 21.939 mW
     - 1.439%
     - 1.523%

Each grade's IR run therefore takes the grade's own power, and only the partition's worst drop falls at 900 MHz. Everywhere else the drop rises with the 13.3% of extra power. The next table is read from the release run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, which hold the drop at the supply pins of every cell, and from the solver's logs.

.. list-table::
   :header-rows: 1

   * - figure (VDD, VSS)
     - 800 MHz
     - 900 MHz
     - change
   * - mean drop over all cell supply pins
     - 0.082 mV, 0.082 mV
     - 0.094 mV, 0.095 mV
     - +15%, +16%
   * - 99th percentile of the drop
     - 0.260 mV, 0.272 mV
     - 0.285 mV, 0.304 mV
     - +10%, +12%
   * - drop at the pins of ``g_macro[0]``, placed alike in both grades
     - 0.585 mV, 0.623 mV
     - 0.655 mV, 0.698 mV
     - +12%, +12%
   * - largest current in one grid segment
     - 154 uA, 138 uA
     - 173 uA, 154 uA
     - +12%, +12%
   * - worst drop
     - 0.727 mV, 1.003 mV
     - 0.655 mV, 0.783 mV
     - -10%, -22%

The worst drop is local. It lies in the short rows beside the survivor macros and is set by the clock buffer that placement and the clock tree put there. To the right of ``g_macro[3]`` the rows start at x = 56.862 um, and the VSS rail reaches its first via to an M5 strap only at x = 58.86 um. The VSS strap at x = 56.70 um runs in the macro's halo, where there is no rail, so the first 2.0 um of each of these rails hangs from one side. In the 800 MHz layout the leaf buffer ``clkbuf_leaf_77_sym_clk`` (BUFx8, 11.2 uW) sits at x = 57.1 um on such a stub at y = 43.74 um, and its current gives the 1.003 mV. In the 900 MHz layout the largest cell on these stubs is a BUFx6f leaf buffer of 5.5 uW (``clkbuf_leaf_10__03797_``, 0.738 mV). The worst VSS point is then a group of clock buffers in the channel between ``g_macro[2]`` and ``g_macro[3]``, at ``clkbuf_leaf_11_sym_clk`` and ``clkbuf_7_1__f_sym_clk`` near x = 40 um and y = 49.7 um. The VDD maximum moved the same way, from a BUFx12f leaf buffer at the start of that channel (``clkbuf_leaf_6_sym_clk``, 12.7 uW) to the pins of ``g_macro[0]``, where the drop rose by 12% with the macro's power. The top agrees, because it draws each partition at one node at the same place in both grades. Its drop rises with the power alone, by a factor of 1.133 on VSS for 1.134 in power.

The candidates were judged as follows:

- Power of another period or activity window. Not the cause, since each IR run reads the instance powers of its own run's power check, from the workload at the grade's period over the whole run.
- Macro power. Not the cause, since it enters once per macro at the grade's own value.
- Feed points and grid. Not the cause, since they are identical in both grades and match the 900 MHz top.
- Corner. Not the cause, since both runs are at TT and 0.7 V.
- Placement. The cause, as above.

No configuration change is needed. The IR run of each grade takes that grade's own power, and no key of ``[power]`` has to change. The partition's worst drop is set by where a few clock buffers land on the rail stubs beside the macros, so it can move either way from one build to the next, and a lower figure at a higher power is no fault. Both grades stay below 0.15% against the partition's share of 1.0%.

The runs behind these figures:

- The 1.4 release run, ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit 9f8b014, whose folders were read and not rerun. The record run at commit 3e62da2 gives the same power and drops.
- ``signoff run signoff/sova_lane_900.toml --only power,ir -j 4`` with an output folder of its own, in the clean clone of commit 9f8b014, on 23 December from 03:35 to 03:46 UTC. It ended SIGNOFF PARTIAL with power and ir passed, read 21.939 mW with every instance power equal to the release run's, and gave 0.0936% on VDD and 0.1119% on VSS at the same cells.

What was not checked:

- No IR run solved one grade's layout at the other grade's power, because that needs a changed configuration or layout. The split of the worst drop into a placement part and a power part is read from the layouts and the pin drops, not measured.
- The 800 MHz partition was not rerun.
- The macros' power rests on the typical-only macro model and the specification's macro power, so the power and both drops are estimates.
- Current density is not judged by sign-off and was not checked here.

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

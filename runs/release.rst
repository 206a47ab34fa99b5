Release 1.0
===========

Release 1.0 is commit ce42a35. It was built and judged from a clean clone with an empty build folder, beside the locked limits, with one command:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

The run went from 17:53:10 to 18:45:09 UTC. It rebuilt both levels from the RTL to GDS with the post-route ECO, ran the whole sign-off of each level with the release bars (nothing open, the goals held, every figure within 2% of ``signoff.csv``, which the second closing run had recorded at 6cd12d8), wrote the hand-off views and ran the project's own checks.

.. code-block:: text

   sova_lane: PASS  lock 2 of 2, PASS  goals 1 of 1, PASS  record 22 of 22
   SIGNOFF PASS sova_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sova_top: PASS  lock 2 of 2, PASS  goals 4 of 4, PASS  record 24 of 24
   SIGNOFF PASS sova_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The flow is the one of the second closing run and runs at pinned thread counts. Both levels gave that run's figures to the last digit that sign-off prints (setup, hold, cells, area, power), and the record check passed on every figure.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sova_lane``
     - ``sova_top``
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup WNS, functional, SS
     - +45.7 ps
     - +84.8 ps
   * - hold WNS, functional, FF
     - +10.3 ps
     - +13.4 ps
   * - setup WNS, shift, SS
     - +8.75 ns
     - +7.40 ns
   * - static IR drop, worst rail
     - 0.155% (VSS)
     - 1.609% (VSS)
   * - synthesized, placed cells
     - 20,651, 23,427
     - 7,465, 8,340
   * - cell area
     - 3,213.2 um2
     - 1,221.4 um2
   * - power (workload run)
     - 23.3 mW
     - 95.8 mW
   * - mutants caught, all, control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - die
     - 8,820.9 um2
     - 42,450.4 um2

Own checks
----------

.. code-block:: text

   PASS flat timing, func mode
   PASS flat timing, shift mode
   PASS view accuracy sova_lane
   PASS view accuracy sova_top
   PASS scan shift sova_lane: 4 chains
   PASS scan shift sova_top: 8 chains
   PASS xcheck: 7753 output samples after both resets, none unknown
   PASS sova_lane: 1443 SLVT of 23427 cells, 6.2% (at most 32%)
   PASS sova_top: 312 SLVT of 8340 cells, 3.7% (at most 32%)
   PASS partition utilization at the floorplan: 51.9% (4145.9 of 7983.4 um2, at most 52%)
   PASS west channel between u_lane2 and u_lane0: 3.780 um (more than 0, at most 10 um)
   PASS east channel between u_lane3 and u_lane1: 3.780 um (more than 0, at most 10 um)
   PASS VDD: 0.124% (sova_lane) + 1.518% (sova_top) = 1.642% (at most 3%)
   PASS VSS: 0.155% (sova_lane) + 1.609% (sova_top) = 1.764% (at most 3%)
   PASS crossing check
   18 passed, 0 failed

Not run
-------

- The DRC deck judged its sampled windows only (36 of 98 in the partition, 90 of 450 at the top). The M4 class that an earlier draw found is fixed for every pin of every macro, as the floorplan check's ``pin_edges`` item shows on the routed DEF.
- Antenna rules: the kit's technology LEF has none, so sign-off's check had nothing to judge.
- The survivor memory has a typical timing view only and an empty layout, so its timing, power and IR figures are estimates.
- CI was not part of this run. It ran separately at a9a626a (12 of 12 steps, 14 minutes).

Releases
========

Release 1.0
-----------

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

Own checks of 1.0
~~~~~~~~~~~~~~~~~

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

Not run in 1.0
~~~~~~~~~~~~~~

- The DRC deck judged its sampled windows only (36 of 98 in the partition, 90 of 450 at the top). The M4 class that an earlier draw found is fixed for every pin of every macro, as the floorplan check's ``pin_edges`` item shows on the routed DEF.
- Antenna rules: the kit's technology LEF has none, so sign-off's check had nothing to judge.
- The survivor memory has a typical timing view only and an empty layout, so its timing, power and IR figures are estimates.
- CI was not part of this run. It ran separately at a9a626a (12 of 12 steps, 14 minutes).

Release 1.1
-----------

Release 1.1 is commit edb69ed. It adds the clearing counter snapshot (Counter clear) as an ECO on the routed top of release 1.0, and the delivered top is the ECO's, ``sova_top_eco1``. It was built and judged from a clean clone with an empty build folder and an empty home folder, beside the locked limits, with one command:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

The run went from 22:17:48 to 23:25:56 UTC. It rebuilt the partition and the 1.0 top from the RTL to GDS, applied the patch to a copy and synthesized it, ran the ECO on the 1.0 top's post-route ECO database, ran the whole sign-off of ``sova_lane``, ``sova_top`` and ``sova_top_eco1`` with the release bars (nothing open, the goals held, every figure within 2% of ``signoff.csv``, which the 1.1 record run had written at commit 9c73272), wrote the hand-off views of the partition and the delivered top at 23:21:44 UTC, and ran the project's own checks on them.

.. code-block:: text

   sova_lane: PASS  lock 2 of 2, PASS  goals 1 of 1, PASS  record 22 of 22
   SIGNOFF PASS sova_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sova_top: PASS  lock 2 of 2, PASS  goals 4 of 4, PASS  record 24 of 24
   SIGNOFF PASS sova_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sova_top_eco1: PASS  lock 2 of 2, PASS  goals 6 of 6, PASS  record 24 of 24
   SIGNOFF PASS sova_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every level gave the record run's figures to the last digit that sign-off prints.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sova_lane``
     - ``sova_top`` (1.0)
     - ``sova_top_eco1`` (delivered)
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - setup WNS, functional, SS
     - +45.7 ps
     - +84.8 ps
     - +85.2 ps
   * - hold WNS, functional, FF
     - +10.3 ps
     - +13.4 ps
     - +10.5 ps
   * - setup WNS, shift, SS
     - +8.75 ns
     - +7.40 ns
     - +7.40 ns
   * - static IR drop, worst rail
     - 0.155% (VSS)
     - 1.609% (VSS)
     - 1.609% (VSS)
   * - synthesized, placed cells
     - 20,651, 23,427
     - 7,465, 8,340
     - 7,475, 8,405
   * - cell area
     - 3,213.2 um2
     - 1,221.4 um2
     - 1,228.1 um2
   * - power (workload run)
     - 23.3 mW
     - 95.8 mW
     - 95.8 mW
   * - ECO: cells added, nets rerouted
     -
     -
     - 65 (at most 120), 138 (at most 240)
   * - frozen: ports, pins, pin order, outline, placement
     -
     -
     - 0 changes each
   * - mutants caught, all, control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - die
     - 8,820.9 um2
     - 42,450.4 um2
     - 42,450.4 um2

Own checks of 1.1
~~~~~~~~~~~~~~~~~

On the partition and the delivered top:

.. code-block:: text

   PASS flat timing, func mode
   PASS flat timing, shift mode
   PASS view accuracy sova_lane
   PASS view accuracy sova_top
   PASS scan shift sova_lane: 4 chains
   PASS scan shift sova_top: 8 chains
   PASS xcheck: 7753 output samples after both resets, none unknown
   PASS sova_lane: 1443 SLVT of 23427 cells, 6.2% (at most 32%)
   PASS sova_top: 313 SLVT of 8405 cells, 3.7% (at most 32%)
   PASS partition utilization at the floorplan: 51.9% (4145.9 of 7983.4 um2, at most 52%)
   PASS west channel between u_lane2 and u_lane0: 3.780 um (more than 0, at most 10 um)
   PASS east channel between u_lane3 and u_lane1: 3.780 um (more than 0, at most 10 um)
   PASS VDD: 0.124% (sova_lane) + 1.518% (sova_top) = 1.642% (at most 3%)
   PASS VSS: 0.155% (sova_lane) + 1.609% (sova_top) = 1.764% (at most 3%)
   PASS crossing check
   PASS counter saturation: 12 checks
   20 passed, 0 failed

Not run in 1.1
~~~~~~~~~~~~~~

- The DRC deck judged its sampled windows only (36 of 98 in the partition, 90 of 450 at each top).
- Antenna rules: the kit's technology LEF has none, so sign-off's check had nothing to judge.
- The survivor memory has a typical timing view only and an empty layout, so its timing, power and IR figures are estimates.
- The mutant draw of the patched RTL holds no mutant in the clearing logic; two faults put into it by hand were caught by the clear run (``tb/README.rst``).
- CI was not part of this run. It ran separately at commit 097eb60 (13 of 13 steps, 696 s).

Release 1.2
-----------

Release 1.2 re-implements the partition for power (run record Power of the partition). Its partition's abstract is that of 1.1, the top's sources and scripts and the ECO are those of 1.1, and the bench, its vectors and the ECO's patch are locked.

Record run
~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone at commit 87c1c99 with an empty build folder and an empty ``HOME``, from 01:52:05 to 03:05:55 UTC. It built the partition of release 1.1 from its release commit for the ``[frozen]`` check, rebuilt the partition, the top and the ECO from the RTL to GDS, ran the whole sign-off of each, wrote the hand-off views at 02:59 UTC and ran the 24 own checks of that commit.

.. code-block:: text

   SIGNOFF PASS sova_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sova_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   24 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - ``sova_lane``
     - ``sova_top``
     - ``sova_top_eco1`` (delivered)
   * - setup WNS, functional, SS
     - +61.9 ps (+45.7 ps in 1.1)
     - +141.7 ps (+84.8 ps)
     - +117.5 ps (+85.2 ps)
   * - hold WNS, functional, FF
     - +9.1 ps (+10.3 ps)
     - +13.0 ps (+13.4 ps)
     - +12.9 ps (+10.5 ps)
   * - setup WNS, shift, SS
     - +8.77 ns
     - +7.38 ns
     - +7.36 ns
   * - static IR drop, worst rail
     - 0.120% (VSS)
     - 1.337% (VSS)
     - 1.337% (VSS)
   * - synthesized, placed cells
     - 19,967, 22,615
     - 7,509, 8,472
     - 7,511, 8,540
   * - cell area
     - 3,202.0 um2
     - 1,237.3 um2
     - 1,244.3 um2
   * - power (workload run)
     - 19.27 mW (23.25 mW)
     - 79.96 mW (95.76 mW)
     - 79.96 mW (95.77 mW)
   * - frozen against 1.1's partition: ports, pins, pin order, outline
     - 0 changes each
     -
     -
   * - ECO: cells added, nets rerouted
     -
     -
     - 68 (at most 120), 142 (at most 240)
   * - frozen against the top before the ECO: ports, pins, pin order, outline, placement
     -
     -
     - 0 changes each
   * - goals
     - two of two: die at most 8,821 um2, power at most 20.9 mW (19.27)
     -
     - seven of seven: throughput, latency and its spread, die, cells added, nets rerouted, power at most 86.4 mW (79.96)
   * - mutants caught, all, control
     - 28 of 30, 17 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20

The own checks of that run:

.. code-block:: text

   PASS flat timing, func mode
   PASS flat timing, shift mode
   PASS view accuracy sova_lane
   PASS view accuracy sova_top
   PASS scan shift sova_lane: 4 chains
   PASS scan shift sova_top: 8 chains
   PASS xcheck: 7753 output samples after both resets, none unknown
   PASS sova_lane: 684 SLVT of 22615 cells, 3.0% (at most 32%)
   PASS sova_top: 842 SLVT of 8540 cells, 9.9% (at most 32%)
   PASS partition utilization at the floorplan: 51.8% (4139.3 of 7983.4 um2, at most 52%)
   PASS VDD: 0.084% (sova_lane) + 1.262% (sova_top) = 1.346% (at most 3%)
   PASS VSS: 0.120% (sova_lane) + 1.337% (sova_top) = 1.457% (at most 3%)
   PASS crossing check
   PASS counter saturation: 12 checks
   24 passed, 0 failed

Release run
~~~~~~~~~~~

Release 1.2 is commit 18d4144. ``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of it with an empty build folder and an empty ``HOME``, from 03:23:29 to 04:34:02 UTC. It rebuilt everything as the record run did, ran the whole sign-off of the three configurations with the release bars (nothing open, the goals held, every figure within 2% of ``signoff.csv`` as the record run had written it), wrote the hand-off views at 04:28 UTC and ran the 26 own checks of that commit, with the window bench and its failing case added since the record run.

.. code-block:: text

   sova_lane: PASS  lock 3 of 3, PASS  goals 2 of 2, PASS  record 22 of 22
   SIGNOFF PASS sova_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sova_top: PASS  lock 3 of 3, PASS  goals 4 of 4, PASS  record 24 of 24
   SIGNOFF PASS sova_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sova_top_eco1: PASS  lock 3 of 3, PASS  goals 7 of 7, PASS  record 24 of 24
   SIGNOFF PASS sova_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   26 passed, 0 failed

Every figure of sign-off's reports equalled the record run's, apart from the time of the RTL simulation and the partition's mutant figure: at a release sign-off counts no extra bench, so mutant 7 (``llr_lowest[0]`` stuck at 1) survived and the partition caught 27 of 30 (90%, against 93.3% with its own bench in the record run), above the bar of 85%. The own check ``make lane-outputs`` caught the same fault in this run.

Not run in 1.2
~~~~~~~~~~~~~~

- The DRC deck judged its sampled windows only (36 of 98 in the partition, 90 of 450 at each top).
- Antenna rules: the kit's technology LEF has none, so sign-off's check had nothing to judge.
- The survivor memory has a typical timing view only and an empty layout, so its timing, power and IR figures are estimates.
- The comparison of the 1.2 and 1.1 partitions at every update window was a simulation outside the repository (Design review, section Partition power). The window bench covers ``U`` = 12, 16, 18, 19 and 24 against the reference model.
- CI was not part of these runs. It ran separately at commit 18d4144 (13 of 13 steps, 763 s).


Release 1.3
-----------

Release 1.3 places spare cells in the base layers of both levels (Partition flow, section Spare cells, release 1.3) and adds the bus error flag ``STATUS[3]`` to the delivered top in metal alone (run record Bus error flag by a metal-only ECO). Its delivered databases are ``build/sova_lane/final.*`` and ``build/sova_top_eco2/final.*``.

Record run
~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone at commit 933b137 with an empty build folder and an empty ``HOME``, from 09:16:11 to 11:14:33 UTC, beside draws of the DRC check at a lower priority (run record DRC windows of release 1.3). It built the partition of release 1.1 from its release commit for the ``[frozen]`` checks, rebuilt the partition, the top, the 1.1 ECO and the metal-only ECO from the RTL to GDS, ran the whole sign-off of each, wrote the hand-off views and ran the 28 own checks. A first record attempt, at a commit before 52f5cc8, failed sign-off's port buffer item at the top on ``sym_rst_n`` and was stopped; commit 52f5cc8 fixed its cause in the top's placement. A second attempt at 52f5cc8 had passed the sign-off of the first three configurations when its machine was replaced, and its results were lost.

.. code-block:: text

   SIGNOFF PASS sova_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sova_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sova_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   28 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - ``sova_lane``
     - ``sova_top``
     - ``sova_top_eco1``
     - ``sova_top_eco2`` (delivered)
   * - setup WNS, functional, SS
     - +52.2 ps (+61.9 ps in 1.2)
     - +64.5 ps (+141.7 ps)
     - +63.8 ps (+117.5 ps)
     - +65.8 ps
   * - hold WNS, functional, FF
     - +10.0 ps (+9.1 ps)
     - +13.8 ps (+13.0 ps)
     - +9.6 ps (+12.9 ps)
     - +9.6 ps
   * - setup WNS, shift, SS
     - +8.76 ns
     - +7.38 ns
     - +7.38 ns
     - +7.38 ns
   * - static IR drop, worst rail
     - 0.143% (VSS)
     - 1.343%
     - 1.343%
     - 1.343%
   * - synthesized cells; placed cells with spares
     - 19,967; 22,845 (470 spares)
     - 7,487; 8,620 (170 spares)
     - 7,502; 8,685
     - 7,512; 8,685
   * - cell area with spares
     - 3,233.8 um2 (spares 50.7)
     - 1,250.2 um2 (spares 18.3)
     - 1,256.9 um2
     - 1,256.9 um2
   * - power (workload run)
     - 19.364 mW (19.27 mW)
     - 80.279 mW (79.96 mW)
     - 80.285 mW
     - 80.286 mW (goal 86.4)
   * - ECO: cells added, nets rerouted
     -
     -
     - 65 (at most 120), 138 (at most 240)
     - 0 (at most 0), 23 (at most 30)
   * - goals
     - 2 of 2
     -
     - 7 of 7
     - 10 of 10
   * - mutants caught, all, control
     - 28 of 30, 17 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The own checks of that run, in short: flat timing in both modes (functional ``sym_clk`` setup +52.2 ps at SS, hold +10.0 ps at FF; ``fab_clk`` +386.9 ps, +9.5 ps), view accuracy at both levels, scan shift of the partition's 4 chains and the top's 8, the four-state reset check (7,753 output samples, none unknown), SLVT 3.2% of the partition's 22,375 cells and 1.5% of the top's 8,515 (spares apart), partition utilization at the floorplan 51.8%, IR sum 1.372% (VDD) and 1.487% (VSS), the crossing check, the counter saturation bench, the snapshot start bench, the partition bench, the window bench (26 of 26 runs) and the bus error flag bench, each with its failing case.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit 0709707, which holds the record run's ``signoff.csv``, with an empty build folder and an empty ``HOME``, from 12:06:34 to 14:04:36 UTC, beside DRC draws at a lower priority. It rebuilt everything as the record run did, ran the whole sign-off of the four configurations with the release bars, wrote the hand-off views and ran the 28 own checks.

.. code-block:: text

   SIGNOFF PASS sova_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sova_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sova_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   28 passed, 0 failed

Lock 3 of 3 and the record check (22 or 24 of 24 figures) passed at each configuration, and the goals 2 of 2, 4 of 4, 7 of 7 and 10 of 10. Setup, hold and power equalled the record run's at every configuration. At a release sign-off counts no extra bench, so the partition's mutant figure is 27 of 30 (90%) against 28 of 30 in the record run, as in 1.2.

Not run in 1.3
~~~~~~~~~~~~~~

- The DRC deck judged its sampled windows in each sign-off run. Further draws judged 84 of 98 windows of the partition in 40 draws and 223 of 450 of the top in 4 (run record DRC windows of release 1.3); the rest were never judged.
- Antenna rules: the kit's technology LEF has none.
- The survivor memory has a typical timing view only and an empty layout, so its timing, power and IR figures are estimates.
- CI was not part of these runs. It ran separately from a clean clone (README, section Closed and open).

Release 1.4
-----------

Release 1.4 adds the 900 MHz grade (run record 900 MHz grade) beside the 800 MHz grade of release 1.3, whose top is placed again with its port buffers held beside their pins. Its delivered databases are ``build/sova_lane/final.*`` and ``build/sova_top_eco2/final.*`` at 800 MHz and ``build/sova_lane_900/final.*`` and ``build/sova_top_900/final.*`` at 900 MHz.

Record run
~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone at commit 3e62da2 with an empty build folder and an empty ``HOME``, from 23:20:57 to 01:02:54 UTC, beside DRC draws at a lower priority (run record DRC windows of release 1.3). It built the partition of release 1.1 for the 800 MHz partition's ``[frozen]`` check, rebuilt the 800 MHz partition, top, counter-clear ECO and metal-only ECO from the RTL to GDS, ran the whole sign-off of each, wrote their hand-off views and ran the 28 own checks, and then did the same for the 900 MHz partition and top with the grade's 30 own checks.

.. code-block:: text

   SIGNOFF PASS sova_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sova_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sova_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   28 passed, 0 failed
   SIGNOFF PASS sova_lane_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record
   30 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - ``sova_lane``
     - ``sova_top``
     - ``sova_top_eco1``
     - ``sova_top_eco2`` (delivered)
     - ``sova_lane_900``
     - ``sova_top_900``
   * - setup WNS, functional, SS
     - +52.2 ps
     - +112.6 ps
     - +112.5 ps
     - +112.8 ps
     - +37.2 ps
     - +99.1 ps
   * - hold WNS, functional, FF
     - +10.0 ps
     - +12.2 ps
     - +8.6 ps
     - +12.9 ps
     - +10.4 ps
     - +13.8 ps
   * - setup WNS, shift, SS
     - +8.76 ns
     - +7.39 ns
     - +7.39 ns
     - +7.39 ns
     - +8.88 ns
     - +7.40 ns
   * - static IR drop, worst rail
     - 0.143% (VSS)
     - 1.344%
     - 1.344%
     - 1.344%
     - 0.112% (VSS)
     - 1.523%
   * - synthesized cells; placed cells with spares
     - 19,967; 22,845
     - 7,487; 8,847
     - 7,502; 8,910
     - 7,512; 8,910
     - 19,869; 23,270
     - 7,497; 8,870
   * - cell area with spares
     - 3,233.8 um2
     - 1,270.2 um2
     - 1,276.7 um2
     - 1,276.7 um2
     - 3,274.5 um2
     - 1,290.7 um2
   * - power (workload run)
     - 19.364 mW
     - 80.286 mW
     - 80.291 mW
     - 80.292 mW
     - 21.939 mW
     - 91.054 mW
   * - ECO: cells added, nets rerouted
     -
     -
     - 63, 137
     - 0, 23
     -
     -
   * - mutants caught, all, control
     - 29 of 30, 17 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20

The own checks of the 900 MHz grade, in short: flat timing in both modes (``sym_clk`` setup +35.9 ps at SS, hold +10.5 ps at FF; ``fab_clk`` +237.4 ps, +14.0 ps), view accuracy at both levels, scan shift of the partition's 4 chains and the top's 8 (15,859 flops), the four-state reset check, SLVT 9.0% of the partition's 22,820 cells and 3.4% of the top's 8,700 (spares apart), partition utilization at the floorplan 51.9%, IR sum 1.533% (VDD) and 1.634% (VSS), the crossing check, the counter saturation, snapshot start, bus error flag, partition and window benches, and the check that both abstracts equal the 800 MHz hand-off's, each with its failing case. The 800 MHz own checks gave the figures of the README's targets.

Three attempts came before it:

- At commit 904cf20 the first attempt was stopped at its start, because its clone stood where sign-off's lock check found no locked files and reported the lock as not applicable.
- At commit 8558f4d the second attempt passed the sign-off of ``sova_lane`` (+52.2 ps, +10.0 ps), ``sova_top`` (+112.6 ps, +12.2 ps) and ``sova_top_eco1`` (+112.5 ps, +8.6 ps), the 28 own checks of the 800 MHz grade and the sign-off of ``sova_lane_900``. ``sova_top_eco2`` failed one check, parasitics, on ``net37``, a branch of the metal-only ECO that read as open (run record Bus error flag by a metal-only ECO, section Branch landings in release 1.4). The machine was replaced during the grade top's sign-off, and its figures were lost. Commit 152b558 fixed the splice.
- At commit 152b558 the third attempt gave SIGNOFF PASS at all six configurations and passed the 28 own checks of the 800 MHz grade, but only 26 of the grade's 30. Under ``make signoff`` the grade's make had taken the delivered top and the partition's views from the environment that the 800 MHz make had set, so the grade's top was synthesized and placed on the 800 MHz partition's timing view, its hand-off tried to rebuild the counter-clear ECO on the 900 MHz top and stopped, and flat timing and the top's view check judged the 800 MHz top with the 900 MHz partition (``func SS setup sym_clk: WNS -52.3 ps``, a scan port 30.1 ps off in the view check, and the abstract check without its hand-off folder). Run alone, ``make GRADE=900`` had never inherited them. Commit 3e62da2 sets both in each make from its own grade, and the grade's top of the fourth attempt was built on its own partition's view. The 800 MHz figures of the third attempt equal those of the fourth.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit 9f8b014, which holds the record run's ``signoff.csv`` and differs from 3e62da2 only in run records, with an empty build folder and an empty ``HOME``, from 01:24:17 to 02:52:43 UTC, beside CI and DRC draws at a lower priority. It rebuilt everything as the record run did, ran the whole sign-off of the six configurations with the release bars, wrote the hand-off views of both grades and ran the own checks of both.

.. code-block:: text

   SIGNOFF PASS sova_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sova_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sova_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   28 passed, 0 failed
   SIGNOFF PASS sova_lane_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top_900: 31 passed; not applicable: antenna, rebuilt, faults
   30 passed, 0 failed

Lock, goals and the record check passed at every configuration, and setup, hold and power equalled the record run's at each.

Not run in 1.4
~~~~~~~~~~~~~~

- The DRC deck judged its sampled windows in each sign-off run. Eight further draws of each 900 MHz level judged 70 of 98 and 322 of 450 windows; the 1.4 layouts of the 800 MHz grade got no draw beyond their sign-off runs' (run record DRC windows of release 1.3).
- Antenna rules: the kit's technology LEF has none.
- The survivor memory has a typical timing view only and an empty layout, so its timing, power and IR figures are estimates at both grades.
- CI ran separately from a clean clone of 55befc5, beside the release run (Partition flow, section CI, run H).

Release 1.5
-----------

Release 1.5 adds the compact outline at 800 MHz (run record Compact outline) beside both grades on the released outline, closes the top's SLVT rise of 1.4 with strip blockages during placement (run record SLVT share of the top in release 1.4), lets the metal-only ECO land a branch on a net without a long piece on M2 to M4, and repairs the scan enable tree's slew with its case analysis lifted. Its delivered databases are those of release 1.4 and ``build/sova_lane_compact/final.*`` and ``build/sova_top_compact/final.*`` for the compact outline.

Record run
~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone at commit c7aa148 with an empty build folder, from 04:13:01 to 06:17:30 UTC on 23 December, beside CI (Partition flow, section CI, run I) and DRC draws at a lower priority. It built the partition of release 1.1 for the 800 MHz partition's ``[frozen]`` check, rebuilt the released partition, top, counter-clear ECO and metal-only ECO from the RTL to GDS, ran the whole sign-off of each, wrote their hand-off views and ran the 28 own checks, then did the same for the 900 MHz partition and top with the grade's 30 own checks, and for the compact partition and top with their 28.

.. code-block:: text

   SIGNOFF PASS sova_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sova_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sova_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   28 passed, 0 failed
   SIGNOFF PASS sova_lane_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record
   30 passed, 0 failed
   SIGNOFF PASS sova_lane_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top_compact: 30 passed; not applicable: antenna, rebuilt, faults, record
   28 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - configuration
     - setup, hold (func, SS and FF)
     - setup, shift, SS
     - IR drop, worst rail
     - cells synthesized
     - cell area
     - power
     - ECO cells added, nets rerouted
   * - ``sova_lane``
     - +52.2 ps, +10.0 ps
     - +8.76 ns
     - 0.143% (VSS)
     - 19,967
     - 3,233.8 um2
     - 19.364 mW
     -
   * - ``sova_top``
     - +76.8 ps, +13.3 ps
     - +7.39 ns
     - 1.343% (VSS)
     - 7,487
     - 1,248.5 um2
     - 80.222 mW
     -
   * - ``sova_top_eco1``
     - +79.4 ps, +13.8 ps
     - +7.38 ns
     - 1.343% (VSS)
     - 7,502
     - 1,255.1 um2
     - 80.227 mW
     - 65, 135
   * - ``sova_top_eco2`` (delivered)
     - +79.4 ps, +13.8 ps
     - +7.38 ns
     - 1.343% (VSS)
     - 7,512
     - 1,255.1 um2
     - 80.228 mW
     - 0, 23
   * - ``sova_lane_900``
     - +37.2 ps, +10.4 ps (+9.7 ps at TT)
     - +8.88 ns
     - 0.112% (VSS)
     - 19,869
     - 3,274.5 um2
     - 21.939 mW
     -
   * - ``sova_top_900``
     - +53.5 ps, +12.0 ps
     - +7.40 ns
     - 1.522% (VSS)
     - 7,497
     - 1,252.7 um2
     - 90.938 mW
     -
   * - ``sova_lane_compact``
     - +64.0 ps, +9.8 ps
     - +8.77 ns
     - 0.109% (VSS)
     - 19,967
     - 3,270.6 um2
     - 19.454 mW
     -
   * - ``sova_top_compact``
     - +83.4 ps, +13.6 ps
     - +7.36 ns
     - 1.681% (VDD)
     - 7,479
     - 1,251.5 um2
     - 80.592 mW
     -

Cell areas include the spare cells. The own checks of the compact outline, in short: flat timing in both modes (``sym_clk`` setup +64.0 ps at SS, hold +9.9 ps at FF; ``fab_clk`` +520.7 ps, +15.0 ps), view accuracy at both levels (largest register and port error 2.9 ps and 1.1 ps), scan shift of the partition's 4 chains and the top's 8, the four-state reset check, SLVT 4.4% of the partition's 22,894 cells and 2.2% of the top's 8,440 (spares apart), partition utilization at the floorplan 65.6% against the outline's 66%, channels of 2.16 um, IR sum 1.787% (VDD) and 1.713% (VSS), the crossing check, the counter saturation, snapshot start, bus error flag, partition and window benches, each with its failing case. The 800 MHz and 900 MHz own checks gave the figures of the README's targets.

The 800 MHz and 900 MHz partitions' layouts came out the same as in 1.4, line for line in their final DEF.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit 377988b, which holds the record run's ``signoff.csv`` and sign-off excerpts and differs from c7aa148 only in run records, with an empty build folder, from 06:18:16 to 08:21:06 UTC, beside CI (Partition flow, section CI, run J) and DRC draws at a lower priority. It rebuilt everything as the record run did, ran the whole sign-off of the eight configurations with the release bars, wrote the hand-off views of the three variants and ran their own checks.

.. code-block:: text

   SIGNOFF PASS sova_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sova_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sova_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   28 passed, 0 failed
   SIGNOFF PASS sova_lane_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top_900: 31 passed; not applicable: antenna, rebuilt, faults
   30 passed, 0 failed
   SIGNOFF PASS sova_lane_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top_compact: 31 passed; not applicable: antenna, rebuilt, faults
   28 passed, 0 failed

Lock, goals and the record check passed at every configuration, and setup, hold and power equalled the record run's at each.

Not run in 1.5
~~~~~~~~~~~~~~

- The DRC deck judged its sampled windows in each sign-off run. The compact levels got further draws at a lower priority (run record DRC windows of release 1.3, section Compact outline (release 1.5)); the 800 MHz and 900 MHz layouts of 1.5 got none beyond their sign-off runs' draws.
- Antenna rules: the kit's technology LEF has none.
- The survivor memory has a typical timing view only and an empty layout, so its timing, power and IR figures are estimates at every configuration.

Release 1.6
-----------

Release 1.6 keeps the ERROR response that a fab reset cuts in its first cycle (run record Error response cut by a fab reset). Its delivered databases are those of release 1.5 with ``build/sova_top_eco3/final.*`` as the 800 MHz top, and the new tops ``build/sova_top_900/final.*`` and ``build/sova_top_compact/final.*``.

Record run
~~~~~~~~~~

``make signoff SIGNOFF_ARGS="--record -j 10"`` ran from a clean clone at commit ccd676b with an empty build folder, from 23:16:44 UTC on 23 December to 01:07:04 UTC on 24 December, alone on the machine. The ``-j 10`` after ``--record`` gives each sign-off run ten cores in place of the Makefile's six. It rebuilt every level from the RTL to GDS, the second metal-only ECO included, ran the whole sign-off of the nine configurations, wrote the hand-off views of the three variants and ran their own checks.

.. code-block:: text

   SIGNOFF PASS sova_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sova_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sova_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sova_top_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
   28 passed, 0 failed
   SIGNOFF PASS sova_lane_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record
   30 passed, 0 failed
   SIGNOFF PASS sova_lane_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top_compact: 30 passed; not applicable: antenna, rebuilt, faults, record
   failed steps: view-accuracy-top
   27 passed, 1 failed

The one failure was the compact top's view check, on the top's ``sym_clk`` insertion delay:

.. code-block:: text

   FAIL sym_clk insertion max SS: view 362.9, own 337.7, error +25.2 ps at sova_top, without derates

The view counts each partition's registers through the partition's own view, and the check's own side took the spine's registers alone. The compact top's clock buffers make the partitions' latest registers later than the spine's, which no earlier top had. The check now counts the partitions' registers the same way (commit b0bf888). Run again on this run's build, it read 362.9 against 362.6 ps at the compact top, and the figures of before at the 800 and 900 MHz tops (348.0 against 347.7 ps, 364.6 against 364.3 ps), and its failing case still failed at both outlines.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup, hold (func, SS and FF)
     - setup, shift, SS
     - IR drop, worst rail
     - cells synthesized
     - cell area
     - power
     - ECO cells added, nets rerouted
   * - ``sova_lane``, ``sova_top``, ``sova_top_eco1``, ``sova_top_eco2``, ``sova_lane_900``, ``sova_lane_compact``
     - as in the 1.5 record run
     - as in 1.5
     - as in 1.5
     - as in 1.5
     - as in 1.5
     - as in 1.5
     - as in 1.5
   * - ``sova_top_eco3`` (delivered)
     - +79.4 ps, +13.8 ps
     - +7.38 ns
     - 1.343% (VSS)
     - 7,513
     - 1,255.1 um2
     - 80.228 mW
     - 0, 7
   * - ``sova_top_900``
     - +79.0 ps, +13.1 ps
     - +7.40 ns
     - 1.521% (VSS)
     - 7,552
     - 1,252.6 um2
     - 90.929 mW
     -
   * - ``sova_top_compact``
     - +71.2 ps, +14.2 ps
     - +7.34 ns
     - 1.682% (VDD)
     - 7,500
     - 1,254.1 um2
     - 80.609 mW
     -

The own checks gave, in short: flat timing with ``sym_clk`` setup +52.2, +35.9 and +64.0 ps at SS and hold +10.0, +10.5 and +9.9 ps at FF at 800 MHz, 900 MHz and on the compact outline, ``fab_clk`` setup +403.9, +179.7 and +547.3 ps; SLVT 1.4%, 2.9% and 2.8% of the tops' cells (spares apart); IR sums 1.372% and 1.486%, 1.530% and 1.633%, 1.788% and 1.714% (VDD and VSS); and every bench, among them both runs of the bus error flag bench, with its failing case. ``runs/signoff.csv`` gained the rows of ``sova_top_eco3`` and new ones for the two new tops.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_ARGS="--release -j 10"`` ran from a clean clone of commit b8af5a5, which holds the record run's ``signoff.csv`` and sign-off excerpts and the corrected view check, with an empty build folder, from 01:10:17 to 02:55:43 UTC on 24 December, alone on the machine for all but its last ten minutes, when CI ran beside it (Partition flow, section CI, run O).

.. code-block:: text

   SIGNOFF PASS sova_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sova_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sova_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sova_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults
   28 passed, 0 failed
   SIGNOFF PASS sova_lane_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top_900: 31 passed; not applicable: antenna, rebuilt, faults
   30 passed, 0 failed
   SIGNOFF PASS sova_lane_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top_compact: 31 passed; not applicable: antenna, rebuilt, faults
   28 passed, 0 failed

Lock, goals and the record check passed at every configuration, and setup, hold, IR drop, cells, cell area, power, ECO counts and wire length equalled the record run's at each.

Not run in 1.6
~~~~~~~~~~~~~~

- The DRC deck judged its sampled windows in each sign-off run, and the 1.6 tops got no further draws.
- Antenna rules: the kit's technology LEF has none.
- The survivor memory has a typical timing view only and an empty layout, so its timing, power and IR figures are estimates at every configuration.


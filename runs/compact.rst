Compact outline
===============

The compact outline builds the function of release 1.3 at 800 MHz on a partition die of 7,054.4 um2 and a top die of 33,721.1 um2, 20.0% and 20.6% below the released outline (Implementation plan, section Compact outline). This record covers the working runs of 23 December, from the first build to whole sign-off runs that passed at both levels. All builds ran in the working checkout with ``make OUTLINE=compact``, and the released levels beside them with plain ``make``, on the code of commits e73de9c to 3e7017c. The release runs of 1.5 are recorded in Releases.

Outline
-------

The outline came from the plan's derivation and was judged on its first build. No other outline was built. The partition's height is held from below by the macro row and its read bus strips (46.56 um of core, the halos lying inside the strips), so the 54.00 um core leaves 3.72 um of rows above and below the strips on the macro half, and the width follows from the die area of the limits at that height. The first build ran with every other setting as on the released outline.

Placement
---------

The placer's minimum density rose from 0.489 and 0.504 to 0.675 and 0.701 (first and timing-driven placement), against the placement density of 0.70 that the flow sets. The timing-driven placement raised its target to 0.710 and ended at an overflow of 0.0999 with every cell legal, so the compact partition is spread evenly with no room left to cluster. The placed picture (``runs/sova_lane_compact_place.png``) shows the standard-cell field east of the macro row uniformly filled, the two channels filled with the memory's registers, and the strips above and below the row empty. Placed utilization is 68.1% against 53.6% on the released outline, under the compact setting's ceiling of 70%, and the floorplan check passed on every item.

.. list-table:: partition at placement, setup at SS with estimated wires and ideal clocks (ps)
   :header-rows: 1

   * - group
     - released
     - compact
   * - ACS loop
     - +81.1
     - +83.3
   * - BMU first-tap recurrence
     - +48.6
     - +41.2
   * - memory read into the reliability update
     - +128.0
     - +47.7
   * - memory write and row buffer
     - +328.2
     - +285.7
   * - survivor macro reads
     - +935.1
     - +937.4
   * - survivor macro inputs
     - +890.0
     - +958.6
   * - output stage
     - +417.5
     - +429.8
   * - input pins
     - +328.2
     - +285.7
   * - output pins
     - +217.6
     - +241.1

The loops kept their slack. The memory read group lost 80 ps at placement, on another path than on the released outline (``u_traceback.tag_newest[2]`` into ``u_traceback.row_symbol[39]``, with 1,050 ps of cell delay against 945 ps and 32 ps of wire against 22 ps). The tree and the repair took the group back to +125.8 ps in the final database (+102.4 ps on the released outline). Why the placement left that path slower was not traced.

Global route
------------

The global route ended with no gcell edge over its capacity on either outline, after extra passes from 10,869 tracks of overflow at the first routes of the compact partition (7,075 on the released one). The router's congestion report of the compact partition, before the repair on global routes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              135486         43402           32.03%             0 /  0 /  0
   M3              188398         75456           40.05%             0 /  1 /  3
   M4              142152         72987           51.34%             1 /  0 /  1
   M5              133255         28613           21.47%             0 /  1 /  2
   Total           599291        220458           36.79%             1 /  2 /  6

The released outline reads 21.7%, 29.2%, 38.1% and 13.9% on M2 to M5 with 9 gcells at their capacity. M4, which carries the pins, the read bus round the macro row and the east-west signal wires, is the fullest layer at 51%. The six gcells at capacity (the congestion map of the router's report) lie at the mouths of the two macro channels below the row (x = 19.95 um and 47.31 um, y = 11.97 um) and at the east end of the south strip (x = 57.0 um), where the read and write buses turn out of the channels and round the row. None is over capacity. After the repair on global routes 17 gcells were at capacity: nine at the same mouths and at the east end of the south strip, and eight inside the first channel (x = 10.8 to 14.8 um, y = 25.7 to 31.9 um). The detailed route ended with no violation in 13 s. The wire length rose from 162,339 um to 171,477 um (5.6%) at the global route.

Neither outline needed a fix at placement or global route, so the first outline was kept. The picture of the routed compact partition is ``runs/sova_lane_compact_route.png``.

The top
-------

The compact top's floorplan derived a die of 273.888 um by 123.120 um from the compact partition's abstract, with the spine at its pin width of 17.28 um (48.4% utilized by its own cells at the floorplan) and channels of 2.16 um. Its global route used at most 18.0% of any layer (M3) against 13.5% on the released top, with no gcell at capacity.

At placement the first build's worst group was the partition outputs into the LLR scaling, at +16.4 ps against +93.1 ps on the released top. That build placed the top before the fix of run record SLVT share of the top in release 1.4, with the edge strips open to the spine's cells during the timing-driven placement, and its first sign-off run passed every check at +70.3 ps setup, +11.1 ps hold, 80.68 mW and 1.682% of IR drop on VDD. With the strips closed until the held port buffers are back in their regions (commit 3e7017c) the same group placed at +80.7 ps, the post-route ECO stage ended at +74.8 ps setup at SS and +14.1 ps hold at FF, and the share of SLVT cells fell to 2.2%.

.. list-table:: top at placement, setup at SS with estimated wires and ideal clocks, with the strips closed (ps)
   :header-rows: 1

   * - group
     - released
     - compact
   * - partition outputs into the LLR scaling
     - +69.4
     - +80.7
   * - sample crossings
     - +373.5
     - +416.2
   * - decision crossings
     - +308.4
     - +297.8
   * - partition inputs
     - +738.9
     - +852.5
   * - sym_clk to fab_clk
     - +359.7
     - +359.0
   * - fab_clk to sym_clk
     - +777.1
     - +244.2
   * - AHB ports
     - +536.3
     - +547.5
   * - counters and stations
     - +224.2
     - +216.8

The released column is the top before either ECO (``sova_top``) from the working build of the same code (commit 3e7017c), whose function is that of 1.0. The compact top carries both patches, and its worst ``fab_clk`` to ``sym_clk`` path starts at the held clear bit of the counter snapshot, which the 1.0 top lacks, and runs into a pair's counters within the crossing's bound with 244 ps to spare.

The top's own static drop rose from 1.344% (VSS) on the released top to 1.682% (VDD) in the first compact sign-off run. The bump array keeps its count and pitch, and the power is within 0.5% of the released top's, but the worst point moved to VDD under ``u_lane2`` at (67.5, 31.32) um. That point is the centre of the partition's outline, where the top's run takes each partition's whole current (19.45 mW), and on the released top the worst point (71.82, 107.19) um is likewise the centre of ``u_lane0``. The M9 straps run north-south, and the bump rows centred on the compact die stand 19.8 um (y = 11.56 um) and 30.2 um (y = 61.56 um) from the centres of the south partitions, where the released rows stood 12.8 um (y = 120 um) from the centres of the north partitions. With the partition's 0.109% the sum stays under 1.8% of the 3% limit.

To test that reading we ran the drop once with the three rows moved to the heights of the partitions' centres (y = 31.32, 61.56 and 91.80 um), each row's bumps and their x places unchanged, on the layout of the 1.5 release run (clean clone of commit 377988b, ``signoff run`` of a copy of the compact configuration that includes the moved rows, ``--only ir -j 1``, its own output folder). These rows stand 30.24 um apart, off the 50 um grid of the package, so the trial is not a bump plan.

.. list-table:: compact top's own static drop, sign-off rows and moved rows
   :header-rows: 1

   * - rail
     - rows at y = 11.56, 61.56, 111.56 um (release run)
     - rows at y = 31.32, 61.56, 91.80 um (trial)
   * - VDD
     - 1.681%, 11.77 mV at ``u_lane2`` (67.5, 31.32)
     - 0.633%, 4.43 mV at ``u_lane3`` (206.388, 31.32)
   * - VSS
     - 1.604%, 11.2 mV at ``u_lane0`` (66.42, 91.8)
     - 1.128%, 7.9 mV at ``u_lane2`` (66.42, 31.32)

With a row over each partition's centre the VDD drop falls to 38% of the sign-off figure, so the distance from the partition centres to the rows sets it. The worst points stay at partition centres. VSS falls less because its bump columns stand at x = 33.58 to 43.58 and 83.58 to 93.58 um, 17 to 23 um from the partition centre at x = 66.42 um, where the VDD columns at x = 58.58 and 68.58 um stand within 9 um. The configuration keeps the rows on the package's grid, since the drop meets the top's 2.0% share with them.

Scan enable slew
----------------

The first sign-off run of the compact partition failed its electrical check on one net of the scan enable's tree:

.. code-block:: text

   fail slew/func/SS: 25 pins over; worst rebuffer73/A 0.3398 ns (at most 0.32), rebuffer72/A 0.3398 ns (at most 0.32)

An INVx1 that the placement's repair had put into the tree drove twelve inverters of the next level. The flow times the functional mode, in which the constraints hold ``scan_en`` at 0, so the tree's nets are constant and no repair stage saw their slew. Sign-off holds them to the limit in both modes. Timed without the case analysis, the compact partition had 40 pins over the limit at up to 348 ps, and the released partition none. The post-route ECO stage now runs its electrical repair with ``scan_en`` free (commit 80e7473). It resized two cells of the compact partition's tree, which left no pin over the limit, and changed nothing in the released partition, whose final DEF stayed the same line for line. The next sign-off run of the compact partition passed every check.

Sign-off
--------

The record run of release 1.5 (``make signoff SIGNOFF_ARGS=--record`` at commit c7aa148, 04:13 to 06:17 UTC) signed off both outlines side by side (Releases, section Release 1.5). The released top's figures are the delivered top's (``sova_top_eco2``).

.. list-table:: released and compact outline in the 1.5 record run
   :header-rows: 1

   * - figure
     - released partition
     - compact partition
     - released top
     - compact top
   * - die area
     - 8,820.9 um2
     - 7,054.4 um2 (-20.0%)
     - 42,450.4 um2
     - 33,721.1 um2 (-20.6%)
   * - cell area with spares
     - 3,233.8 um2
     - 3,270.6 um2
     - 1,255.1 um2
     - 1,251.5 um2
   * - utilization at the floorplan
     - 51.8%
     - 65.6%
     -
     -
   * - wire length
     - 116,813 um
     - 128,989 um (+10.4%)
     - 66,942 um
     - 63,599 um
   * - setup (SS), hold (FF)
     - +52.2 ps, +10.0 ps
     - +64.0 ps, +9.8 ps
     - +79.4 ps, +13.8 ps
     - +83.4 ps, +13.6 ps
   * - power, workload at TT
     - 19.364 mW
     - 19.454 mW
     - 80.228 mW
     - 80.592 mW
   * - IR drop, VDD and VSS
     - 0.104%, 0.143%
     - 0.106%, 0.109%
     - 1.268%, 1.343%
     - 1.681%, 1.604%
   * - SLVT share, spares apart
     - 3.2%
     - 4.4%
     - 1.4%
     - 2.2%

The compact partition has 10% more wire, 0.5% more power and 286 more SLVT cells, within the 32% limit. Its setup margin is larger than the released partition's. In the final databases of the working builds the ACS loop, the first-tap recurrence and the memory read kept +77.2, +52.4 and +125.8 ps against +66.3, +43.9 and +102.4 ps on the released outline (``make path-groups PATH_STAGE=final``), so the repair ended each outline on other worst paths, and the margins do not rank the outlines. The summed IR drop stays under 1.8% of the 3% limit on both rails.

What was not done
-----------------

- No second outline was built, and no setting other than the outline was changed for it, so the figures above do not show how much further the partition could shrink.
- The congestion map is the router's report of gcells at capacity. The viewer's heat map is not populated by a global route in a batch session, so no picture of it was made.

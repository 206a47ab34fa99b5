Setup margin of the delivered top, release 1.2 against 1.3
==========================================================

The delivered top's setup slack at SS in the functional mode was +117.5 ps in release 1.2 (``sova_top_eco1``, record run at 87c1c99) and +65.8 ps in release 1.3 (``sova_top_eco2``, record run at 933b137). Release 1.3 placed spare cell groups at both levels, rebuilt both levels and applied the counter-clear ECO and the metal-only ECO on top. We rebuilt both releases, timed each delivered top with sign-off's timing alone, compared the worst paths, and ran three more builds that each change one thing.

The margin was not lost to the spare groups or to the new placement. The 1.2 figure came from the top's tree-stage setup repair, which in that build met a worst path 3.75 ps short of its aim and then resized the spine's cells together, most of them to SLVT, on paths that had already met (run record SLVT share of the top). Release 1.3 repairs only failing paths, and its tree stage starts above the aim, so that step never runs. On like terms 1.3 is 13.9 ps better than 1.2.

Builds and runs
---------------

Each release was exported from its release commit into a folder of its own and built there, for example:

.. code-block:: text

   mkdir -p /var/cache/sova/trace/r12 && cd /work/main && git archive 18d4144 | tar -x -C /var/cache/sova/trace/r12
   cd /var/cache/sova/trace/r12 && make gds-eco1 synth-eco1 views-lane
   signoff run signoff/sova_top_eco1.toml --only slack -j 4 --out /var/cache/sova/trace/r12_slack

Release 1.3 was built the same way from 0709707 with ``make gds-eco2 synth-eco2 views-lane`` and timed with ``signoff/sova_top_eco2.toml``. The slack group needs no other check. Every make ran alone, at the thread counts that the Makefiles pin. Times are UTC on 2026-12-22.

.. list-table::
   :header-rows: 1

   * - folder under /var/cache/sova/trace
     - sources
     - build
     - sign-off slack
     - setup, hold (ns)
   * - ``r12``
     - 18d4144 (release 1.2)
     - 17:30:11 to 17:32:48
     - 17:41:41 to 17:42:48, PASS
     - 0.11748, 0.01295
   * - ``r13``
     - 0709707 (release 1.3)
     - 17:37:46 to 17:40:41
     - 17:42:49 to 17:44:00, PASS
     - 0.065761, 0.009648
   * - ``r12_rule13``
     - 18d4144 with 0709707's tool set-up, and the tree stage's setup repair given ``setup_repair_options`` as in cfd7a5e
     - 18:28:16 to 18:30:07
     - 18:30:10 to 18:30:55, PASS
     - 0.051937, 0.012119
   * - ``r13_rule12``
     - 0709707 with ``setup_repair_options`` empty, as in 1.2
     - 18:31:14 to 18:33:05
     - 18:33:05 to 18:33:54, PASS
     - 0.068779, 0.009801
   * - ``r13_900``
     - copy of ``r13`` with ``sym_clk`` at 1.111 ns in the top's SDC, ``make finish-top``
     - 18:23:41 to 18:24:09
     - ``signoff/sova_top.toml``, 18:24:15 to 18:25:04, FAIL
     - 0.065016, 0.011396

Both releases gave their record figures to the last digit that sign-off prints (setup 0.11748 and 0.065761 ns, hold 0.01295 and 0.009648 ns). The partition netlist and slow view of ``r12_rule13`` and ``r13_rule12`` came out byte for byte equal to those of their release. ``r13_rule12``'s tree stage netlist differs from ``r13``'s only in the numbering of its hold buffers and their nets. Its routed top differs, and signs off 3.0 ps better.

Cell and wire delays below come from our own timing sessions on sign-off's layout and SS parasitics with the project's SDC, which report input pins. These sessions gave sign-off's slacks to 0.1 ps (117.4782 and 65.7611 ps). Their scripts and reports lie in ``/var/cache/sova/trace/work`` and are not part of the repository.

Worst setup paths
-----------------

Launch is the clock arrival at the partition's ``sym_clk`` pin, or at the launching flop. Clock-to-output is the partition's view arc at its pin load, or the flop's. Cells count the spine's cells after the startpoint, with the SLVT ones in parentheses.

.. list-table:: Release 1.2, ``sova_top_eco1``, func, SS
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
     - launch (ps)
     - clock to output (ps)
     - cells (ps)
     - cells (SLVT)
     - wires (ps)
     - capture (ps)
   * - +117.5
     - ``snapshot.request_sync.stable``
     - ``pair[1].counters.counter[0].slice[3].count[1]``
     - 394.7
     - 138.6
     - 887.2
     - 12 (1)
     - 27.4
     - 341.3
   * - +142.0
     - ``u_lane3/det_llr[23]``
     - ``pair[3].scaling.llr[18]``
     - 138.6
     - 423.0
     - 847.4
     - 30 (19)
     - 4.9
     - 341.6
   * - +145.5
     - ``snapshot.request_sync.stable``
     - ``pair[2].counters.counter[1].slice[3].count[3]``
     - 394.7
     - 138.6
     - 859.1
     - 12 (0)
     - 26.4
     - 341.1
   * - +145.9
     - ``snapshot.request_sync.stable``
     - ``pair[2].counters.counter[1].slice[3].count[1]``
     - 394.7
     - 138.6
     - 859.0
     - 12 (0)
     - 26.4
     - 341.2
   * - +146.0
     - ``u_lane3/det_llr[23]``
     - ``pair[3].scaling.llr[17]``
     - 138.6
     - 423.0
     - 832.8
     - 30 (17)
     - 5.2
     - 341.9

.. list-table:: Release 1.3, ``sova_top_eco2``, func, SS
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
     - launch (ps)
     - clock to output (ps)
     - cells (ps)
     - cells (SLVT)
     - wires (ps)
     - capture (ps)
   * - +65.8
     - ``u_lane2/det_llr[13]``
     - ``pair[2].scaling.llr[13]``
     - 126.9
     - 350.0
     - 980.9
     - 22 (0)
     - 3.0
     - 313.5
   * - +68.5
     - ``u_lane3/det_llr[11]``
     - ``pair[3].scaling.llr[8]``
     - 126.8
     - 370.4
     - 957.5
     - 26 (5)
     - 4.3
     - 314.3
   * - +71.9
     - ``u_lane0/det_llr[23]``
     - ``pair[0].scaling.llr[18]``
     - 122.1
     - 372.8
     - 948.7
     - 27 (5)
     - 3.8
     - 316.8
   * - +74.3
     - ``u_lane3/det_llr[23]``
     - ``pair[3].scaling.saturated``
     - 126.8
     - 365.7
     - 959.5
     - 23 (4)
     - 3.5
     - 314.4
   * - +74.5
     - ``u_lane3/det_llr[17]``
     - ``pair[3].scaling.llr[12]``
     - 126.8
     - 371.7
     - 940.1
     - 25 (4)
     - 3.2
     - 314.4

The worst group changed. In 1.2 the delivered figure was set by ECO 1's counter clear, from the snapshot request synchronizer into the pair counters, and the LLR scaling behind the partitions' ``det_llr`` pins followed at +142.0 ps. In 1.3 all five worst paths run from a partition's ``det_llr`` pins into its pair's ``pair[p].scaling``, and the counter clear has moved to +160.1 ps. Sign-off's report shows the difference on the first cells after the partition pin:

.. code-block:: text

   1.2  u_lane3 -> pair[3].scaling.llr[18]
       11    8.9975    0.1437    0.4230    0.5616 ^ u_lane3/det_llr[23] (sova_lane)
       10    6.3620    0.0597    0.0312    0.5928 v _12520_/Y (INVx2_ASAP7_75t_SL)
        6    3.4809    0.0374    0.0464    0.6392 v _12533_/Y (AO32x1_ASAP7_75t_SL)
        1    1.9911    0.0640    0.0336    0.8060 ^ _12576_/CON (FAx1_ASAP7_75t_SL)
                                           0.1420   slack (MET)

   1.3  u_lane2 -> pair[2].scaling.llr[13]
        4    2.3490    0.0440    0.3500    0.4768 ^ u_lane2/det_llr[13] (sova_lane)
        5    3.1276    0.0362    0.0281    0.5049 v _13486_/Y (INVx1_ASAP7_75t_L)
        7    4.6590    0.0488    0.0566    0.5614 v _13495_/Y (AO32x1_ASAP7_75t_L)
        1    1.7474    0.0808    0.0541    0.7337 ^ _13537_/CON (FAx1_ASAP7_75t_R)
                                           0.0658   slack (MET)

Cause
-----

Wires play no part. The worst LLR paths carry 3.0 to 5.2 ps of wire delay in both releases, and the spine's cells carry the rest. On the worst LLR path the spine's cells take 980.9 ps in 1.3 against 847.4 ps in 1.2 (+133.5 ps), with no SLVT cell against 19 of 30. Across the fan-in of the scaling registers the spine has 833 SLVT cells of 2,281 in 1.2 and 129 of 2,267 in 1.3, and nearly all of the top's SLVT cells lie there (842 and 130 in the delivered tops).

The SLVT cells of 1.2 come from one step. The top's tree stage repairs setup at SS with ``repair_timing -setup -setup_margin 10`` and aims 18.75 ps above that margin. In 1.2 it started at +25.0 ps on ``pair[3].scaling.llr[3]``, its own sizing and buffering steps gained nothing, and its final sizing of the whole spine resized 1,033 cells, 923 of them to another threshold voltage. The stage ended at +125.3 ps. In 1.3 it starts at +46.2 ps, above the aim, and changes no cell. With 1.2's repair rule the 1.3 build also changes no cell and signs off at +68.8 ps, and with 1.3's rule the 1.2 build changes one cell and signs off at +51.9 ps. The rule matters only to 1.2, whose 3.75 ps shortfall set off the sizing.

.. list-table:: Delivered top by build, func, SS
   :header-rows: 1

   * - figure
     - 1.2
     - 1.2, 1.3's repair rule
     - 1.3, 1.2's repair rule
     - 1.3
   * - placement stage, ``sym_clk`` WNS (flow)
     - +31.8 ps
     - +31.8 ps
     - +60.9 ps
     - +60.9 ps
   * - tree stage, before and after repair (flow)
     - +25.0, +125.3 ps
     - +25.0, +40.1 ps
     - +46.2, +46.2 ps
     - +46.2, +46.2 ps
   * - SLVT cells, all cells of the delivered top
     - 842 of 8,540
     - 259 of 8,539
     - 130 of 8,685
     - 130 of 8,685
   * - sign-off setup
     - +117.5 ps
     - +51.9 ps
     - +68.8 ps
     - +65.8 ps
   * - worst LLR scaling path
     - +142.0 ps
     - +51.9 ps
     - +68.8 ps
     - +65.8 ps
   * - worst counter-clear path
     - +117.5 ps
     - +105.5 ps
     - +164.5 ps
     - +160.1 ps

The cell counts include the 170 spare cells of 1.3. The fall from +117.5 to +65.8 ps thus splits into 65.6 ps that 1.2 had from the final sizing and 13.9 ps that the 1.3 build gained on like terms.

The worst LLR paths of 1.2 under 1.3's rule and of 1.3 compare as follows:

.. list-table:: Worst LLR scaling path, in ps
   :header-rows: 1

   * - term
     - 1.2 (``u_lane3`` to ``llr[18]``)
     - 1.2, 1.3's rule (``u_lane0`` to ``llr[13]``)
     - 1.3 (``u_lane2`` to ``llr[13]``)
   * - launch at the partition pin
     - 138.6
     - 140.2
     - 126.9
   * - partition clock to output
     - 423.0
     - 398.9
     - 350.0
   * - spine cells (count, SLVT)
     - 847.4 (30, 19)
     - 949.8 (29, 8)
     - 980.9 (22, 0)
   * - wires
     - 4.9
     - 4.0
     - 3.0
   * - capture at the scaling register
     - 341.6
     - 341.2
     - 313.5
   * - clock reconvergence pessimism
     - 14.7
     - 14.6
     - 13.3
   * - setup time
     - 20.3
     - 30.9
     - 20.3
   * - slack
     - +142.0
     - +51.9
     - +65.8

What else changed in 1.3:

- Partition views. The ``det_*`` arcs of 1.3's ``sova_lane_SS.lib`` are faster. At 20 ps of clock slew and 2.88 fF they fall by 22.7 ps on average over the 31 ``det`` pins (0.1 to 36.0 ps), and the slowest falls from 367.2 to 342.2 ps (``det_llr[23]`` from 364.9 to 332.5 ps). The partition's mean clock insertion fell from 226.5 to 218.8 ps. This helps 1.3. The 423.0 ps of 1.2's worst arc also holds 9.00 fF on the pin (fanout 11), which was there before the tree stage. Under 1.3's rule the same pin still gives 421.9 ps, and in 1.3 it drives 5.35 fF (fanout 8) in 365.7 ps.
- Synthesis. The spine was synthesized anew against the new views, to 7,487 cells against 7,509 and 297 SLVT against 347, with an estimated 14 ps to spare at 1.25 ns against 6 ps. The worst LLR path has 22 cells against 29 under like repair, and is 31.1 ps slower in cells.
- Clock. At the worst LLR paths the scaling register's clock arrives 28 ps earlier in 1.3 and the partition pin's about 12 ps earlier, so the capture leads by 16 ps less. We did not trace why the tree came out so.
- Placement and spare groups. The worst LLR path of 1.3 runs 11.4 um from ``u_lane2/det_llr[13]`` at (136.92, 32.08) to the register at (145.27, 29.04), with 18.5 um from pin to pin along the path. In 1.2 it ran 11.1 um, with 25.6 um along the path, and under 1.3's rule 9.0 um and 26.4 um. Spare group 12, one of pair 2's, lies inside the box of 1.3's worst path with all ten cells, yet that path has the least wire delay of the five worst LLR paths of either build (3.0 ps). Three of the five worst 1.3 paths have no spare cell in their box, and the second worst, with none, is only 2.8 ps better. The placement stage's estimate rose from +31.8 to +60.9 ps and the tree stage's start from +25.0 to +46.2 ps.

The counter-clear path gained 42.6 ps in 1.3, mostly by its clocks. The synchronizer flop is clocked 25.7 ps earlier and its clock to output is 26.2 ps shorter, the counter register 24.1 ps earlier, and its setup time is 11.7 ps shorter.

The 900 MHz grade
-----------------

The cause gives away nothing that the 900 MHz grade needs. Synthesis spends slack beyond the clock on area, so the 1.3 margin on the LLR scaling is not fixed headroom. We synthesized the top anew at 1.111 ns from the 1.3 sources and scripts with 1.3's repair rule (``r13_900``). The tree stage started at +53.9 ps and its repair changed no cell. Sign-off's timing gave +65.0 ps of setup at SS, on ``commit.config_scales[23]`` into ``pair[2].scaling.llr[1]``, with the first partition path at +76.4 ps. The top holds 402 SLVT cells of 8,634 (4.7%). The 1.3 netlist itself, at 1.111 ns, would be about 73 ps short by subtraction (not run).

This top was built from the base RTL, without the counter clear and the bus error flag. Synthesis of the patched copy at 1.111 ns (``make synth-eco2`` in ``r13_900``, 18:46:29 to 18:46:31) estimated 2 ps to spare, with its latest path from ``pair[3].delayed_reset_n`` into ``pair[3].counters``. At 900 MHz the pair counters, which the counter clear feeds, may set the margin rather than the scaling. The grade's figures recorded at 18df1c9 from a working build with the patched function and its own partition give ``sova_top_900`` +53.7 ps of setup at sign-off. We did not rebuild that or read its paths.

Fix
---

Nothing needs to be recovered at 800 MHz, since +117.5 ps was bought with SLVT on paths that met and is not a baseline. Putting the whole-spine sizing back would not bring it back either, because 1.3's tree stage does not fall short of the repair's aim. For the 900 MHz grade the fix is synthesis of the spine at 1.111 ns, which gave +65.0 ps above. Where more margin on the scaling is wanted, a larger ``-setup_margin`` at the tree stage would let the restricted repair work on those paths alone. That was not tried.

What was not checked
--------------------

- Only sign-off's slack group ran, on the delivered tops (``sova_top`` for ``r13_900``). Nothing else of sign-off ran on any of these builds, and the three extra builds are experiments, not releases.
- Paths were compared at SS in the functional mode only. TT, FF, hold paths and the shift mode were not compared.
- In ``r13_900`` sign-off's slack group failed on ``min_period/func/SS`` at the partitions' ``sym_clk`` pins (-86.8 ps, four of four). That is the period of the 1.25 ns partition, which was not rebuilt, so its views stand in for a 900 MHz partition that does not exist yet. No layout was built from the patched copy at 1.111 ns, so the counters' paths at 900 MHz rest on synthesis's estimate alone.
- Placement was read for the five worst LLR paths of each build only, as Manhattan distances from the partition pin to the register and from pin to pin along the path. Routed lengths were not read.
- The earlier capture clock at the scaling registers in 1.3 was not traced to the tree's build.
- Run record SLVT share of the top labels its fix column 93a9b14. Its placed count of 8,290 cells is 1.2's, without the spare cells that 93a9b14 places, so the column is 1.2 with the repair rule alone. ``r12_rule13`` gave its figures exactly (259 SLVT of 8,539, +51.9 ps). A build of 93a9b14 itself was not made.

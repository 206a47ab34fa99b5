900 MHz grade
=============

The 900 MHz grade builds the function of release 1.3 with ``sym_clk`` at 1.111 ns on the 800 MHz outlines and pins (Implementation plan, section 900 MHz grade). This record covers the working runs of the grade on 22 December, from the first build to whole sign-off runs that passed at both levels. All builds ran in the working checkout with ``make GRADE=900``, and the 800 MHz levels beside them with plain ``make``, on the code of commits 177f836 to 0f0ed8c. The release runs of 1.4 are recorded in Releases.

Worst paths by group
--------------------

``make path-groups`` reports the worst setup path of each group at SS, with scan flops, clock gates, 5% OCV and the uncertainty in, on the stage's database: with estimated wires and ideal clocks at placement, estimated wires and the built tree after the clock tree, and the flow's extraction on the final database. Slacks are in ps, and the cell and wire columns split the data path's delay. The tables give the 800 MHz levels (the top before either ECO) and the grade's first build, before any change was made for the grade.

Partition:

.. list-table::
   :header-rows: 1

   * - group
     - 800 placed
     - 800 tree
     - 800 final
     - 900 placed
     - 900 tree
     - 900 final
   * - ACS loop
     - +81.1
     - +49.2
     - +66.3
     - +26.4
     - +44.0
     - +28.9
   * - BMU first-tap recurrence
     - +48.6
     - +41.6
     - +43.9
     - +4.8
     - +42.2
     - +33.4
   * - memory read into the reliability update
     - +128.0
     - +41.9
     - +102.4
     - +25.4
     - +68.8
     - +85.1
   * - input pins
     - +328.2
     - +283.1
     - +294.0
     - +278.3
     - +228.3
     - +234.1
   * - output pins
     - +217.6
     - +185.4
     - +162.5
     - +128.9
     - +118.3
     - +122.7

The worst path of the partition at 900 MHz runs from an ACS decision register (``u_acs.decision[2]``) into the branch metrics (``u_bmu.metric[160]``), the first-tap recurrence, at +4.8 ps placed, and through the same loop after routing. Synthesis at 1.111 ns took the loops' cell delay from about 1,060 ps to about 930 ps, and the memory read path from 970 ps to 840 ps, so the 139 ps that the clock took was found in the netlist and no path needed a change of its own. The partition's repair ends at +10 ps, which is why the tree stage reads the loops at about +43 ps.

Top:

.. list-table::
   :header-rows: 1

   * - group
     - 800 placed
     - 800 tree
     - 800 final
     - 900 placed
     - 900 tree
     - 900 final
   * - partition outputs into the LLR scaling
     - +60.9
     - +46.2
     - +55.0
     - +38.2
     - +46.9
     - +121.4
   * - sample crossings
     - +323.8
     - +287.2
     - +367.1
     - +207.4
     - +162.8
     - +248.9
   * - decision crossings
     - +279.9
     - +241.9
     - +309.3
     - +118.4
     - +89.1
     - +188.7
   * - partition inputs
     - +650.6
     - +580.2
     - +599.8
     - +711.7
     - +646.4
     - +648.3
   * - ``fab_clk`` to ``sym_clk`` (bound 1,111 ps at 900 MHz)
     - +779.2
     - +648.9
     - +655.0
     - +245.5
     - +243.8
     - +253.0
   * - AHB-Lite ports
     - +519.9
     - +500.0
     - +496.1
     - +539.8
     - +521.5
     - +520.6

At 800 MHz the LLR scaling behind the ``det`` pins is the top's worst group at every stage, with 992 ps of cells from the partition's pin to ``pair[2].scaling.llr[13]``. Synthesized at 1.111 ns the same RTL takes 751 to 842 ps, so the leg that the plan expected to miss by about 80 ps met with room. The crossing legs lost their 139 ps in full and keep more than 89 ps. The bound between the clocks tightened from 1,250 to 1,111 ps and still leaves over 240 ps.

What changed for the grade
--------------------------

No path needed a fix of its own. The changes were to the grade's set-up, each found by a run:

.. list-table::
   :header-rows: 1

   * - found by
     - cause
     - change
     - judged by
   * - first whole sign-off of the grade's top: bench fails on ``clock/fab_clk`` (the runs applied 2.222 ns against 2.5 ns), power cannot price the workload, so power, IR and the power goal have no figure
     - the locked testbench runs ``fab_clk`` at twice the ``sym_clk`` period (Design review, G9)
     - the grade's configuration times ``fab_clk`` at 2.222 ns, which the constraints read as a variable of the grade's modes
     - second whole sign-off of the top: bench, power, IR and goals pass, 90.94 mW
   * - the same run: coverage and mutants fail on the snapshot start bench (``SATURATIONS0`` read 0x4b, expected 0x4c)
     - at 1 ps resolution the bench's ``sym_clk`` half period rounds to 556 ps while ``fab_clk`` toggles every 1.111 ns, so the clocks drift by 2 ps a ``fab_clk`` cycle and a late case meets another alignment than the one the bench measured first
     - the snapshot start and bus error flag benches run at 1 fs resolution; seen failing at 1.111 ns with 1 ps and passing with 1 fs in the simulator
     - the second sign-off run's coverage and mutant checks
   * - the grade's first sign-off of the partition with ``--record``: ``frozen.start is the final layout itself``
     - the 800 MHz partition, built by a sub-make of the grade's make for its frozen check, inherited the grade's period from the environment and was built at 1.111 ns, and the stage stamps did not see it, since the period was not one of their inputs
     - 800 MHz builds clear the grade's periods, and every stage stamp includes the periods; the 800 MHz partition rebuilt equal to release 1.3's
     - ``cmp`` of the partition's final DEF against a build of commit 0709707, and the partition's frozen check in the next run
   * - first whole sign-off of the partition: every check passed but ``record`` (no row for ``sova_lane_900`` in ``runs/signoff.csv``)
     - a new configuration has no recorded figures
     - the grade's runs use ``--record``
     - SIGNOFF PASS at both levels
   * - third record attempt of release 1.4 (commit 152b558): SIGNOFF PASS at both grade levels, but 26 of the grade's 30 own checks (flat timing ``func SS setup sym_clk: WNS -52.3 ps``, the top's view check, the abstract check and its failing case)
     - under ``make signoff`` the grade's make took the delivered top and the partition's views from the environment that the 800 MHz make had exported, so the grade's top was built on the 800 MHz partition's timing view and the checks read the 800 MHz top
     - each make sets both from its own grade (commit 3e62da2)
     - the fourth record attempt: 30 of 30 own checks, the grade's top built on its own partition's view

Timing ``fab_clk`` at 2.222 ns made the top's synthesis take another netlist. Its LLR scaling leg came out at +46.4 ps in the flow's own timing, against +121.4 ps with ``fab_clk`` at 2.5 ns, with 845 against 751 ps of cells. Synthesis of that leg moves by this much between runs whose inputs differ in an unrelated clock, so its margin is not a property of the RTL.

One trial was not adopted. The partition's setup repairs after the tree and after routing were limited to failing paths, as the top's tree stage is (Design review, G5). The routed partition then held 10.6% SLVT at +35.9 ps in the flow's timing, against 8.8% at +29.0 ps without the limit. The grade's SLVT comes from synthesis, whose 1.111 ns netlist holds 2,451 SLVT cells against 1,822 at 1.25 ns, and the route stage's power recovery takes it down, so the limit saves nothing here.

SLVT share and power
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 900 MHz
     - limit or goal
   * - partition setup (SS), hold
     - +52.2 ps, +10.0 ps
     - +37.2 ps, +10.4 ps
     - at least 0
   * - top setup (SS), hold
     - +112.8 ps, +12.9 ps (delivered top)
     - +99.1 ps, +13.8 ps
     - at least 0
   * - SLVT, partition and top (spares apart)
     - 3.2%, 3.8%
     - 9.0%, 3.4%
     - at most 32%
   * - power, partition and top (workload at TT)
     - 19.364 mW, 80.292 mW
     - 21.939 mW, 91.054 mW
     - 23.5 mW, 97.2 mW at 900 MHz
   * - static IR drop, partition and top (worst rail)
     - 0.143%, 1.344%
     - 0.112%, 1.523%
     - 1.0%, 2.0%
   * - throughput, latency per pair at ``U = 16``
     - 3.2 Gsym/s, 67 cycles
     - 3.6004 Gsym/s, 67 cycles, spread 0
     - 3.6 Gsym/s, 84 cycles
   * - partition utilization at the floorplan
     - 51.8%
     - 51.9%
     - 52%
   * - synthesized cells, partition and top
     - 19,967, 7,512
     - 19,869, 7,497
     -

Both columns come from the 1.4 record run (``make signoff`` with ``--record`` at commit 3e62da2 from a clean clone, 23:21 to 01:03 UTC). The working runs of commit 0f0ed8c had given the partition +37.2 ps and +9.7 ps and, with the top placed before commit 904cf20, the top +53.7 ps and +14.1 ps, 2.4% SLVT and 90.94 mW. The partition's IR run is fed as at 800 MHz and its worst drop is lower than at 800 MHz, although its power is higher. Each run takes its own grade's power, and the worst point depends on which clock buffers land beside the fourth macro (Power of the partition, section IR drop of the two grades (release 1.5)).

Larger derate on the survivor macro
-----------------------------------

The macro's view is typical only, and the constraints derate its delays by 10% at every corner. In the kit's Liberty the flops' clock-to-output at SS is 1.43 to 1.52 times that at TT (``DFFHQNx1``, inner table points), so we timed the routed partitions of both grades with the macro's late cell delays and checks taken by 1.5 instead (``make path-groups PATH_STAGE=final PATH_MACRO_DERATE=1.5``, with ``GRADE=900`` for the grade), on the working build of commit 8bbc4f8. Read data are registered beside the macros, so their paths are short and the worst paths of every other group do not pass through a macro.

.. list-table::
   :header-rows: 1

   * - group, setup at SS
     - 800 MHz, 1.10
     - 800 MHz, 1.5
     - 900 MHz, 1.10
     - 900 MHz, 1.5
   * - macro reads into the read registers
     - +920.9 ps
     - +833.7 ps
     - +771.8 ps
     - +684.6 ps
   * - macro inputs (read address)
     - +818.2 ps
     - +793.2 ps
     - +587.9 ps
     - +562.9 ps
   * - memory read into the reliability update (from the read registers)
     - +102.4 ps
     - +102.4 ps
     - +85.1 ps
     - +85.1 ps

Hold with a larger early derate on the survivor macro
-----------------------------------------------------

The same typical view sets the macro's hold. At FF the constraints take its clock-to-output (218 ps in the view) by 0.90 and leave its hold check of 50 ps on every input as it is. ``make path-groups`` now also reports the worst hold path of each group at FF (``PATH_CHECK=hold``), with the fast corner's cell views, the macro's view and the level's extraction, and a row for the whole level. ``PATH_MACRO_EARLY_DERATE`` takes the macro's early cell delays by a factor and its hold checks by the inverse of that factor. We tried two factors:

- 0.7 is the kit flops' ratio of FF to TT clock-to-output (0.69 to 0.73 for ``DFFHQNx1_ASAP7_75t_R``, 0.69 to 0.81 over the three drives and threshold voltages, inner table points).
- 0.6 keeps the constraints' 10% on top of that ratio (0.7 times 0.90 is 0.63), so that the macro has twice the derate of the cells at FF as well.

The hold check becomes 71.4 ps at 0.7 and 83.3 ps at 0.6. The kit gives no direct figure for it, because the flops' hold time for a falling D at FF is 0.53 to 1.28 times that at TT (same cells and points), so the inverse of the delay factor is a bound above the largest growth that the kit shows.

The timer derates a check by the side of the data path that it closes. In a session on the routed 800 MHz partition ``-cell_check -early 1.5`` took the macro's hold check from 50.00 to 75.00 ps and left its setup check alone, while ``-cell_check -late 1.5`` took the setup check to 75.00 ps and left hold alone, so the trial uses ``-early`` for the check.

We ran on the working build of the partitions at commit e73de9c. The compact partition was the first compact build, and its figures came out the same after the scan enable repair of its post-route ECO stage (run record Compact outline):

.. code-block:: sh

   make path-groups PATH_STAGE=final PATH_CHECK=hold
   make path-groups PATH_STAGE=final PATH_CHECK=hold PATH_MACRO_EARLY_DERATE=0.7
   make path-groups PATH_STAGE=final PATH_CHECK=hold PATH_MACRO_EARLY_DERATE=0.6

The grade's runs add ``GRADE=900`` and write to ``build/checks_900/paths``, the compact ones add ``OUTLINE=compact`` and write to ``build/checks_compact/paths``. The setup report of the 800 MHz partition came out the same, line for line, as before the change. Slacks are in ps and are estimates, because they rest on the typical-only view of the macro.

800 MHz partition:

.. list-table::
   :header-rows: 1

   * - group, hold at FF
     - 0.90 (constraints)
     - 0.7, check 71.4 ps
     - 0.6, check 83.3 ps
   * - survivor macro reads
     - +159.2
     - +115.6
     - +93.8
   * - survivor macro inputs
     - +14.0
     - -7.4
     - -19.3
   * - whole partition
     - +10.2
     - -7.4
     - -19.3

900 MHz partition:

.. list-table::
   :header-rows: 1

   * - group, hold at FF
     - 0.90 (constraints)
     - 0.7, check 71.4 ps
     - 0.6, check 83.3 ps
   * - survivor macro reads
     - +166.8
     - +123.2
     - +101.4
   * - survivor macro inputs
     - +16.0
     - -5.4
     - -17.3
   * - whole partition
     - +10.1
     - -5.4
     - -17.3

Compact partition:

.. list-table::
   :header-rows: 1

   * - group, hold at FF
     - 0.90 (constraints)
     - 0.7, check 71.4 ps
     - 0.6, check 83.3 ps
   * - survivor macro reads
     - +167.2
     - +123.6
     - +101.8
   * - survivor macro inputs
     - +21.5
     - +0.0
     - -11.9
   * - whole partition
     - +10.2
     - +0.0
     - -11.9

No hold path out of a macro comes near zero. The read registers keep at least 93.8 ps at 0.6, because the macro's clock-to-output is large against a flop's hold. The early delay factor moves only these paths, and the inputs move with the hold check alone. At the constraints' derate the worst inputs keep 14.0, 16.0 and 21.5 ps, so the check could grow to 64.0, 66.0 and 71.5 ps (1.28, 1.32 and 1.43 times) before the first input of each partition fails. At 0.7 the 800 MHz and 900 MHz partitions miss by 7.4 and 5.4 ps and the compact one meets at +0.04 ps, and at 0.6 all three miss by 11.9 to 19.3 ps. The worst inputs are short register-to-pin paths beside the macros (``u_survivor_mem.g_macro[3].write_data[10]`` into ``wdata_in[10]`` at 800 MHz, ``u_survivor_mem.read_address[0]`` into ``raddr_in[0]`` of macro 0 at 900 MHz, ``u_survivor_mem.g_macro[3].write_enable`` into ``wen_in`` on the compact outline). The flow's hold repair aims at 10 ps over the 50 ps check, and these inputs keep 4 to 12 ps more than that. In a session of the timer on the same databases and derates, 164, 72 and 0 macro input pins fell below zero at 0.7, and 298, 304 and 209 at 0.6.

These misses belong to the trial, not to sign-off, which times the macro with the constraints' derates. If a larger hold check on the macro were adopted, it would have to go into the constraints so that the flow's hold repair pads these inputs. That was not tried, and the top was not timed with the trial.

Not checked here
----------------

- The survivor macro's timing and power are estimates at both grades (typical-only view).
- The DRC of the grade's layouts was judged on the windows of each sign-off run's own draw and of eight further draws of each level, 70 of the partition's 98 windows and 322 of the top's 450 (run record DRC windows of release 1.3).

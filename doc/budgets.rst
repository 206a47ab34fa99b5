Budgets
=======

The specification sets its targets for the block as a whole. Here we share them out between the hardened partition ``sova_lane`` and the top ``sova_top``, and say where each share comes from and which check holds it. The checks named ``make ...`` are the project's own, for what the sign-off command does not measure across the two levels. Each prints one PASS or FAIL line per item, and each has a target ``CHECK-bad`` that passes only when the check fails on its broken case in ``tests/cases/``.

Timing at the partition pins
----------------------------

Every partition pin is registered inside the partition, so each path across a pin runs from a spine register to a partition register or back. Of the 1,220 ps that a ``sym_clk`` path has after the setup uncertainty, the spine keeps 750 ps and the partition 470 ps. Partition flow, section Port budgets, derives the split. The partition's sign-off holds its own side through these port delays, counted from the mean clock arrival at its registers:

.. list-table::
   :header-rows: 1

   * - ports
     - input or output delay, max
     - min
   * - ``smp_*``, ``cfg_*``, ``rst_n``, ``scan_in``
     - 750 ps
     - 20 ps
   * - ``det_*``, ``scan_out``
     - 750 ps
     - 0 ps

The 900 MHz grade keeps the rule and scales the split with the period (Implementation plan, section 900 MHz grade). Of the 1,081 ps that a path has at 1.111 ns after the uncertainty, the spine keeps 60% of the period, 667 ps, and the partition 414 ps. The minimum delays stay 20 ps and 0 ps, and the grade's partition is held to them by its own sign-off:

.. list-table::
   :header-rows: 1

   * - ports
     - 800 MHz, max
     - 900 MHz, max
     - min
   * - ``smp_*``, ``cfg_*``, ``rst_n``, ``scan_in``
     - 750 ps
     - 667 ps
     - 20 ps
   * - ``det_*``, ``scan_out``
     - 750 ps
     - 667 ps
     - 0 ps

The top's sign-off times the partitions by their Liberty view, which leaves out the paths inside them and the way the two clock trees meet at the pins. ``make flat-timing`` closes that gap. It links the top's netlist with the partition's netlist in each of the four instances, reads each level's extracted parasitics (the partition's once per instance), and reports setup at SS and hold at SS and FF for both clocks in the functional and the shift mode. Any negative slack fails it. Until a level is routed it takes the placed netlist with wires estimated from the placement and ideal clocks, and says so.

The table below gives what each side keeps of its share in the 1.3 record run (``make signoff SIGNOFF_ARGS=--record`` at commit 933b137, 09:16 to 11:15 UTC), in the functional mode, setup at SS and hold at FF. ``make pin-budgets PIN_BUDGETS_RUN=<build folder>`` derives it from that run's partition sign-off and view check (``checks/pin_budgets.py``); until release 1.3 the table was that of the second closing run of release 1.0 at commit 6cd12d8. In the 1.3 run the partition's worst input hold at FF is on ``cfg_tap1[7]`` (+13.7 ps) and its worst output setup at SS on ``scan_out[3]`` (+198.3 ps), and flat timing closed every path across the pins (section Results).

- The partition's side is the worst slack of each pin in the partition's sign-off of that run. Sign-off lists one path per endpoint, and at the sample registers that path starts at ``rst_n``, so the setup slack of ``smp`` comes from a timing session of our own on the same netlist, parasitics and written constraints. That session agrees with sign-off within 0.1 ps on every input path that sign-off lists.
- The spine's side of a pin is the flat slack of the pin in the same run's view check (``make view-accuracy``, register paths) less the partition's slack of the same pin. It is what the spine leaves of its 750 ps for setup, and for hold what its own path has beyond the minimum delay of the pin (20 ps on inputs, 0 ps on outputs).

The partition's figure holds for all four instances, since they share one netlist and one extraction. The spine's figures are given per instance, ``u_lane0`` to ``u_lane3``, each for the worst pin of the group.

.. list-table::
   :header-rows: 1

   * - pins
     - setup at SS, partition (ps)
     - setup at SS, spine (ps)
     - hold at FF, partition (ps)
     - hold at FF, spine (ps)
   * - ``smp``
     - +331.1
     - +595.6, +557.5, +561.4, +572.9
     - +16.3
     - +18.9, +24.2, +13.7, +17.2
   * - ``cfg``
     - +324.0
     - +564.9, +545.1, +589.2, +574.1
     - +13.7
     - +23.2, +31.9, +18.1, +17.9
   * - ``rst_n``
     - +288.7
     - +502.2, +499.3, +398.7, +387.8
     - +15.5
     - +67.4, +59.7, +101.2, +97.9
   * - ``scan_in``
     - +307.9
     - none, +489.8, +567.6, +586.3
     - +18.7
     - none, +35.6, +33.7, +23.9
   * - ``det``
     - +317.7
     - -255.5, -222.8, -262.4, -263.3
     - +46.1
     - +0.0, +0.2, +2.1, +0.6
   * - ``scan_out``
     - +198.3
     - +618.1, none, none, none
     - +58.3
     - +9.1, none, none, none

Notes on these figures:

- The spine misses its setup share on ``det`` by up to 263.3 ps (``u_lane3/det_llr[11]``). The path from the pins through the LLR scaling to the scaling registers takes more than the spine's 750 ps. The partition keeps 317.7 ps or more on these outputs, so every path still closes, at +60.9 ps flat or more at the worst pin of each instance. The partition's sign-off holds the partition to its 470 ps alone, so a partition that used more of its share on ``det`` would still pass there. Only flat timing and the top's sign-off would catch it.
- On ``det`` the spine's hold side is +0.0 ps at its least (``u_lane0/det_revised``). The output minimum of 0 ps leaves the hold time of the spine's capture register and the clock offset between the levels to the partition's side, whose 46.1 ps covers them.
- The scan inputs of ``u_lane0`` come from the top's scan ports and from its own chains, and the scan outputs of ``u_lane1`` to ``u_lane3`` and three of ``u_lane0`` go to the top's ports or back into a partition. Those paths have no spine register at the other end, so they have no spine share here. The view check compares them as port, loop and crossing-bound paths, and flat timing times them whole.

Timing views
------------

The top's sign-off times each partition instance by the partition's Liberty view of the corner, which ``flow/sova_lane/abstract.tcl`` writes from the routed partition in a session of its own for each corner. ``make view-accuracy`` measures how far the view moves the top's slack. It times the top at SS and at FF, one corner a session, once with the view in all four instances and once flat, with both netlists and each level's parasitics found as the flat timing check finds them. For every partition pin it compares the worst slack of the paths across the pin, setup at SS and hold at FF. It also compares the clock pin's insertion delay, which the view gives as its clock tree path, with the latest (SS) and earliest (FF) register clock arrival inside the netlist. The view's tables hold delays without derates and the top derates the arcs, so the insertion delay is compared without derates on both sides.

Paths are compared by kind, since not every kind can agree:

- Register to register. The two slacks must agree within 5 ps.
- From or to a port of the top. The top's port delays count from the mean clock arrival, and the flat run takes that reference among the registers of both levels, so an output is compared by its arrival and an input by its slack less its arrival at the port, both without CRPR. They must agree within 5 ps.
- Out of an instance and back into it, as the scan chains run. The view has no clock path below its clock pin, so the CRPR inside the partition is lost and the view reads up to 37 ps pessimistic. The view may not be optimistic by more than 5 ps.
- Crossing bounds. The scan ports carry both clocks, so the paths between a partition's scan pins and the top's scan ports also fall under the bound between the clocks, which ignores clock latency. The view's arcs hold the partition's insertion delay, which such a bound cannot take out, so the view is off by about that delay in either direction. These rows are judged by the flat slack, which must not be negative.
- Outputs that the view marks as one signal. ``det_valid``, ``det_llr[0]``, ``det_llr[6]``, ``det_llr[12]`` and ``det_llr[18]`` always carry the same value, and the view marks the five as one signal. Up to release 1.1 they shared one port net, and an arc cannot depend on the load of another pin: the view took ``det_llr[0]`` unloaded in the early arcs and near its largest load (46 fF) in the late ones, so the late arcs of the four were about 300 ps pessimistic. From release 1.2 each pin has a register and an output cell of its own, and their arcs are as exact as any other output's (table below). Their optimism is still held to the partition's hold margin of 10 ps, and their pessimism is not judged.

The bound of 5 ps is half the partition's hold margin, so that the view's own error leaves at least half of that margin for the flat effects it is kept for. It is also above the largest error of any register or port path (2.9 ps in 1.2, 1.6 ps in 1.1), which is what the table interpolation of the views costs. The views are written from the constraints without their port drivers. A view written with the drivers in, as a probe, was the same as the committed one but for its header line, so the arcs do not count the clock port's driving cell. ``make view-accuracy-bad`` reads the slow view at the fast corner. Every hold row and the early insertion delay then fail, and every setup row passes.

``make view-accuracy-top`` compares the top's own views in the same way. Each view is timed inside a shell that has the top's ports and constraints, against the top's own timing with the partition's views. All paths at the top's ports are port paths, and the crossing bounds of its scan ports are judged by the top's slack. ``make view-accuracy-top-bad`` reads the top's slow view at the fast corner, and every hold row and both early insertion delays then fail. The top's views come from ``make views-top``.

The figures below come from ``make view-accuracy`` and ``make view-accuracy-top`` in the 1.2 record run (make signoff with ``--record`` at commit 87c1c99), on views written from the extraction that sign-off uses, with the delivered top of release 1.2 as the top. Both checks passed on every item. Each row gives the pin with the largest error over the four instances, or over the top's ports of the group. An error is the view's figure less the flat or own one, so a positive error is optimism in the view.

.. list-table::
   :header-rows: 1

   * - partition pins
     - setup at SS, view / flat / error (ps)
     - hold at FF, view / flat / error (ps)
   * - ``smp``
     - 951.2 / 951.3 / -0.1
     - 49.0 / 49.0 / -0.1
   * - ``cfg``
     - 888.8 / 888.8 / +0.0
     - 57.8 / 57.9 / -0.1
   * - ``rst_n``
     - 729.7 / 729.6 / +0.0
     - 112.0 / 112.0 / -0.1
   * - ``det``
     - 138.1 / 138.9 / -0.8
     - 68.5 / 68.3 / +0.3
   * - ``det``, the five pins of one signal, 1.2
     - 274.0 / 274.5 / -0.5, at most -0.3
     - 78.9 / 79.0 / -0.1, at most +0.0
   * - ``det``, the same pins on one port net, 1.1
     - 108.9 / 415.1 / -306.2, at most -0.4
     - 77.3 / 81.8 / -4.5, at most +2.7
   * - ``scan``, registers
     - 810.2 / 810.3 / -0.1
     - 115.4 / 115.6 / -0.2
   * - ``scan``, top ports (arrival or slack less port arrival)
     - -704.8 / -702.0 / -2.9
     - 329.9 / 328.9 / +1.0
   * - ``scan``, out and back in
     - 928.2 / 952.6 / -24.4, at most -17.5
     - 62.1 / 76.0 / -13.9, at most -7.2
   * - ``scan``, crossing bound
     - 400.1 / 641.3 / -241.3, at most +196.3
     - no hold check
   * - ``sym_clk`` insertion delay, without derates
     - 238.9 / 238.6 / +0.3
     - 115.2 / 114.9 / +0.3

.. list-table::
   :header-rows: 1

   * - top ports
     - setup at SS, view / own / error (ps)
     - hold at FF, view / own / error (ps)
   * - ``rx``
     - 1,158.0 / 1,157.8 / +0.2
     - -169.0 / -168.6 / -0.3
   * - ``dec``
     - -663.0 / -662.1 / -0.9
     - 289.8 / 289.6 / +0.2
   * - bus inputs
     - 1,986.7 / 1,986.1 / +0.6
     - -62.9 / -62.3 / -0.6
   * - bus outputs
     - -393.5 / -392.8 / -0.8
     - 164.4 / 164.1 / +0.3
   * - ``scan``, ports
     - -702.2 / -701.4 / -0.8
     - -153.9 / -153.4 / -0.5
   * - ``scan``, crossing bound
     - 1,003.8 / 472.1 / +531.7
     - no hold check
   * - ``sym_clk`` insertion delay, without derates
     - 362.6 / 361.7 / +0.8
     - 179.2 / 183.7 / -4.5
   * - ``fab_clk`` insertion delay, without derates
     - 156.5 / 155.7 / +0.9
     - 79.2 / 78.3 / +0.8

.. list-table::
   :header-rows: 1

   * - view
     - largest error, register and port paths
     - insertion delay
     - other kinds
   * - ``sova_lane_SS`` (setup)
     - -2.9 ps (``scan_out[1]``)
     - +0.3 ps
     - out and back in -24.4 ps, crossing bound -241.3 to +196.3 ps
   * - ``sova_lane_FF`` (hold)
     - +1.0 ps (``scan_out[1]``)
     - +0.3 ps
     - out and back in -13.9 ps
   * - ``sova_top_SS`` (setup)
     - -0.9 ps (``dec0_llr[13]``)
     - +0.8 ps ``sym_clk``, +0.9 ps ``fab_clk``
     - crossing bound +531.7 ps, with 472.1 ps of the top's own slack
   * - ``sova_top_FF`` (hold)
     - -0.6 ps (``fab_rst_n``)
     - -4.5 ps ``sym_clk``, +0.8 ps ``fab_clk``
     - none

The rows outside the 5 ps bound are covered as follows:

- The five pins of one signal. In 1.2 they are at most 0.0 ps optimistic at FF and none is optimistic at SS. In 1.1, on one port net, they were at most 2.7 ps optimistic at FF (``u_lane0/det_llr[18]``) and 306.2 ps pessimistic at SS.
- Scan loops. The paths out of an instance and back into it are pessimistic in the view on every pin, by at least 17.5 ps at SS and 7.2 ps at FF, so none comes near the 5 ps of optimism allowed.
- Crossing bounds. The view reads up to 196.3 ps optimistic at the partition's scan pins and 531.7 ps at the top's ``scan_in[0]``. These rows are judged by the slack without the view, which is +641.3 ps flat at the partition pin with the largest error and +472.1 ps in the top's own timing.
- The top's early ``sym_clk`` insertion delay reads 4.5 ps less in its fast view than in its own timing (+0.4 ps in 1.1), inside the 5 ps bound. Its cause was not traced.
- Nine bus inputs (``htrans[0]`` and ``hwdata[24]`` to ``hwdata[31]``) have no timed path on either side, so they are not compared.
- Against release 1.0 (the second closing run, make signoff at commit 6cd12d8) the 1.1 errors were the same to 0.6 ps. In 1.1 the flat slacks of the partition's pins had moved where the ECO loaded the top's nets: ``rst_n`` by -96.9 ps at SS and ``scan`` registers by -7.4 ps at FF.

Notes on these figures:

- The flat timing check takes its paths by clock group, and the crossing bounds stand in a group of their own, so it does not judge them. At the partition pins the view check judges them by the flat slack. Elsewhere they are judged only by the top's sign-off, with the view.
- The shift mode was not compared. The views are of the functional mode, and the shift mode differs in the scan enable, the periods and the setup uncertainty.

Latency
-------

The specification allows 84 ``sym_clk`` cycles from the west ports to the east ports at the planned window ``U = 16``, the same for every pair. The levels share it as follows (the implementation plan, section Latency and throughput):

.. list-table::
   :header-rows: 1

   * - level
     - registers on the path
     - cycles
     - at the built ``U = 20``
   * - top, input side
     - input station
     - 1
     - 1
   * - partition
     - input register to output register
     - ``48 + U``
     - 68
   * - top, output side
     - LLR scaling register and output station
     - 2
     - 2
   * - total
     -
     - ``51 + U``, 67 at ``U = 16``
     - 71

The remaining 17 cycles at ``U = 16`` are kept for stations that closure may add, always to all four pairs. The testbench measures the total for every symbol of every pair (sign-off's bench check). ``make crossing-check`` counts the registers between each port and the partition pins in the routed top, one for ``rx<p>`` and two for ``dec<p>``, against the table of the Crossing plan.

In the second closing run (make signoff at commit 6cd12d8, 16:56 to 17:57 UTC), and again on the delivered top's bench with its twelve runs in the 1.1 record run (commit 9c73272), the bench of each level measured 71 cycles at ``U = 20`` for every symbol of every pair, with no spread, and 67 cycles for each pair taken back to ``U = 16``. The crossing check of the same run found one register on every ``rx<p>`` bit and two on every ``dec<p>`` bit. The partition's own 68 cycles are not measured apart, because the partition's bench runs inside the top, so the split between the levels rests on the register counts.

Static IR drop
--------------

The 3% per rail is shared as 1.0% in the partition and 2.0% at the top (the implementation plan, section Power). Each share stands as ``ir_drop_pct`` in the level's limits file, so each level's sign-off holds its own. ``make ir-sum`` reads the drop per rail from the sign-off reports of the partition and the delivered top (``build/signoff/sova_lane/report.json`` and ``build/signoff/sova_top_eco1/report.json``) and holds their sum per rail to 3%. A missing report, check or rail fails it.

The two runs divide the supply network at the partition's M5 straps, where the top's M8 straps reach them through via stacks:

- The top's run feeds its grid from the bumps and takes each partition as one instance, whose power it draws at one node at the partition's centre. It gives the drop from the bumps to the partitions.
- The partition's run holds its supplies ideal at the points where the top's M8 straps cross its M5 straps, and draws the power of its own cells. It gives the drop from those points to the cells, which includes the drop along M5 between the via stacks.

The grid is a resistive network, so the drop at a cell of a partition is its drop in the partition's run plus a mean of the drops at the feed points in the whole network, with positive weights that add up to one. That mean is at most the largest drop at a feed point. The sum of the two runs therefore bounds the real drop wherever the top's run reads at least the largest drop at the partition's feed points. Drawing the whole partition at one node sends its current through fewer straps near that node than the real spread does, which is why we take the top's figure as that bound. No run here has measured the drops at the feed points themselves.

Each instance meets the top's M8 straps at its own offset in y. Every M8 strap runs across the whole partition and crosses every M5 strap of its net, so a mirrored instance has exactly the points of the unmirrored one in its row. ``flow/sova_lane/ir_sources.py`` finds the points of all four instances, mirroring x into the partition's frame for MY, prints their count and reach (the longest stretch of M5 strap from its nearest feed point), and feeds the partition's run as the instance that ``make power-sources-lane`` names. The table gives what it printed on the layouts of the second closing run (make signoff at commit 6cd12d8, 16:56 to 17:57 UTC), which are the points that the partition's run was fed in that run.

.. list-table::
   :header-rows: 1

   * - instance
     - placement
     - VDD points, reach
     - VSS points, reach
   * - ``u_lane0``
     - R0, north
     - 928, 2.709 um
     - 944, 2.503 um
   * - ``u_lane1``
     - MY, north
     - 928, 2.709 um
     - 944, 2.503 um
   * - ``u_lane2``
     - R0, south
     - 870, 3.769 um
     - 944, 2.000 um
   * - ``u_lane3``
     - MY, south
     - 870, 3.769 um
     - 944, 2.000 um

In the south row the lowest VDD strap passes below the ends of the M5 straps, so that row has one VDD feed row less and a longer reach at both ends. We fed the partition's run as each row in turn. The drops below come from ``signoff run signoff/sova_lane.toml --only ir`` on the partition built from commit 24b99dd at 13:44 UTC, fed as ``u_lane0`` at 14:45 UTC and as ``u_lane2`` at 14:55 UTC. The partition's run in the second closing run, fed as ``u_lane0``, read the same drops at the same cells.

.. list-table::
   :header-rows: 1

   * - fed as
     - VDD
     - VSS
   * - ``u_lane0``, north row
     - 0.124% (0.87 mV at ``clkbuf_0__03557_``)
     - 0.155% (1.09 mV at ``clkbuf_leaf_1_sym_clk``)
   * - ``u_lane2``, south row
     - 0.121% (0.85 mV at ``clkbuf_0__03557_``)
     - 0.148% (1.03 mV at ``clkbuf_0__03561_``)

The south row reads the lower drop on both rails, although it has fewer points and the longer reach. The worst cells are clock buffers, and the drop at each follows its distance to the nearest feed row, which neither count nor reach measures. The worst VDD cell (``clkbuf_0__03557_``, 48.7 um up) lies 1.9 um from a north-row feed row and 1.2 um from a south-row one. The north row therefore bounds all four instances, and the partition's run is fed as ``u_lane0``. Fed as ``u_lane2`` by the count of points alone, it would understate the drop of ``u_lane0`` and ``u_lane1`` by 0.003% on VDD and 0.008% on VSS. The row neighbours' points are exactly equal, so no further run is needed for the mirrored instances.

The 1.2 record run (make signoff with ``--record`` at commit 87c1c99) gave these drops per level and per rail, beside those of the 1.1 record run (commit 9c73272). Each level's figure is its own sign-off's, the top's that of the delivered top, and the sum is that of ``make ir-sum`` in the same run. The partition's run was fed as ``u_lane0`` in both.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD, 1.2
     - VSS, 1.2
     - VDD, VSS, 1.1
   * - ``sova_lane``, fed as ``u_lane0``
     - 1.0%
     - 0.084% (0.58 mV at macro 0)
     - 0.120% (0.84 mV at ``clkbuf_leaf_19_sym_clk``)
     - 0.124%, 0.155%
   * - ``sova_top``
     - 2.0%
     - 1.262% (8.84 mV at ``u_lane0``)
     - 1.337% (9.36 mV at ``u_lane0``)
     - 1.518%, 1.609%
   * - sum
     - 3.0%
     - 1.346%
     - 1.457%
     - 1.642%, 1.764%

The top's worst point on both rails is the node at which it draws ``u_lane0``, at (71.82, 107.19) um. The partition counts there with the 19.27 mW of its own run (23.25 mW in 1.1), which is why the top's drop fell by a sixth.

Cells and threshold voltages
----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top's own cells
     - held by
   * - cells
     - 22,000 estimated, 44,000 in the limits file
     - 7,500 (first estimate 12,000, corrected after the first synthesis gave 7,476), 15,000 in the limits
       file
     - sign-off's size check, on the synthesized netlist
   * - SLVT share
     - at most 32% of cells
     - at most 32% of cells
     - ``make slvt-share``, on each level's routed netlist, or the placed one before routing
   * - cells in the 1.2 record run
     - 19,961 (20,641 in 1.1)
     - 7,502 (7,466 in 1.1)
     - buffers and ties aside, as the size check counts them
   * - SLVT share in the 1.2 record run
     - 3.0% (684 of 22,615 cells; 6.2% in 1.1)
     - 9.9% (842 of 8,540 cells; 3.7% in 1.1)
     - on the routed netlists

The last two rows come from the 1.2 record run (make signoff with ``--record`` at commit 87c1c99), with the delivered top, and its synthesized netlists hold 19,967 and 7,511 cells with the buffers and ties. The 1.1 figures are those of its record run (commit 9c73272). The top's estimate of 7,500 comes from the implementation plan, section Budgets. The top's own RTL is that of 1.1, and it was synthesized and repaired anew against the partition's new views, which moved its count and its SLVT share. That move was not traced further. The limits files hold twice the estimate because synthesis settings alone move the count by half (Design review, C4). Sign-off's size check fails above one and a half times the figure of the limits file, 66,000 and 22,500 cells. ``make slvt-share`` counts standard cells by their name's threshold suffix and leaves out taps, filler and decap cells, which carry no logic. The top's count is its own cells, without the partitions.

Floorplan
---------

The partition starts at 52% utilization and the channel between the two partitions of one side is at most 10 um. ``make top-floorplan-figures`` measures both from the DEF files: the partition's cells, taps and macros over the extent of its rows in the floorplan DEF (at most 52%), its present figure from the routed or placed DEF (reported only), and the gap between the two partitions of each side in the top's DEF, from their placement and the size in the partition's abstract.

Results
-------

The figures below come from the 1.2 record run (make signoff with ``--record`` at commit 87c1c99), which built both levels and the ECO from a clean clone, ran sign-off on each and then the own checks on the partition and the delivered top, beside those of the 1.1 record run (commit 9c73272). Flat timing and the view check read sign-off's extracted parasitics of both levels, and ``make ir-sum`` read both sign-off reports of that run.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2, partition
     - 1.2, top
     - 1.1
     - state
   * - flat setup WNS at SS, ``sym_clk``
     - +61.1 ps over both levels (functional), +7,491.0 ps (shift)
     -
     - +44.6 ps, +7,514.4 ps
     - met
   * - flat hold WNS at SS and FF, ``sym_clk`` (functional and shift)
     - +19.4 ps and +9.8 ps over both levels
     -
     - +25.4 ps and +10.3 ps
     - met
   * - flat setup and hold WNS, ``fab_clk``
     -
     - +509.8 ps, +44.5 ps (SS), +14.2 ps (FF)
     - +579.6 ps, +25.6 ps, +10.8 ps
     - met
   * - latency
     - 71 cycles at ``U = 20``, 67 at ``U = 16``
     -
     - the same
     - met, 84 allowed
   * - cells
     - 19,961
     - 7,502
     - 20,641, 7,466
     - met
   * - SLVT share
     - 3.0% (684 of 22,615 cells)
     - 9.9% (842 of 8,540 cells)
     - 6.2%, 3.7%
     - met
   * - utilization at the floorplan, now
     - 51.8%, 54.7%
     -
     - 51.9%, 54.8%
     - met
   * - channels
     -
     - 3.780 um on both sides
     - the same
     - met
   * - static IR drop, VDD and VSS
     - 0.084%, 0.120%
     - 1.262%, 1.337%
     - 0.124%, 0.155%; 1.518%, 1.609%
     - met, 1.346% and 1.457% together
   * - power, workload at TT
     - 19.27 mW
     - 79.96 mW
     - 23.25 mW, 95.77 mW
     - met, goals 20.9 and 86.4 mW
   * - timing views against flat timing
     - no register or port error over 2.9 ps
     - no port error over 0.9 ps
     - 1.6 ps, 0.9 ps
     - met, section Timing views

Notes on these figures:

- The flat worst setup path at SS runs inside the partition, from ``u_bmu.point[21]`` to ``u_bmu.metric[286]`` (+61.1 ps in all four instances), in the BMU's second stage as in 1.1. The flat worst hold at FF is the partition's scan hop from ``u_survivor_mem.row_buffer[187]`` to ``row_buffer[139]``, at +9.8 ps, against +9.1 ps in the partition's own sign-off. Both paths are the first of the check's list of worst paths in the same run.
- The ECO's paths into the counters' clear are now the top's worst setup paths at SS: +117.5 ps in the delivered top's sign-off from ``snapshot.request_sync.stable`` and +160.0 ps flat from ``snapshot.held_clear``. In 1.1 the top's worst path came out of a partition's ``det`` pin (+85.2 ps).
- The partition's floorplan holds 4,139.3 um2 of cells, taps and macros in the 7,983.4 um2 core (4,145.9 um2 in 1.1), and the spine between the partition columns is 19.224 um wide.
- In the first closing run (make signoff at commit a9a626a) the views were written from the router's extraction, and the view check of each level failed on 3 and 7 register and port rows by 5.3 to 16.7 ps. Since commit 6cd12d8 they are written from an extraction equal to sign-off's.

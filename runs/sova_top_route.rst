Top from placement to GDS
=========================

The top ``sova_top`` was taken from its placement through the clock trees, routing, fill and the GDS merge with ``make gds-top``, and then through a whole sign-off run. The partition's routed views (abstract LEF, timing views at SS, TT and FF, and ``final.gds``, all written at 09:38 UTC) stood for the four instances. The flow was rebuilt from synthesis on those views at 10:08 UTC, and the figures below come from that build unless a row says otherwise.

.. image:: sova_top_route.png

The picture (``make finish-top``, ``build/sova_top/final.png``) shows the signal metal from M2 to M7 without the supply mesh. The sample and soft-bit crossings run on M6 over the partitions.

Clock trees
-----------

Both trees are built in one session at SS and FF. The tree builder reads the insertion delay that each partition's timing view gives for its ``sym_clk`` pin (``min_clock_tree_path`` and ``max_clock_tree_path``, 190 to 248 ps at SS by input slew) and drives the pin that much earlier, so the partition's registers see the clock together with the spine's registers. The constraints are then read again with the built tree, so that the port delays count from the mean register arrival, and setup and hold are repaired at both corners.

We measure the result with our own report (``report_clock_tree`` in ``flow/common/top_clock.tcl``), because sign-off counts only the top's own registers. A partition's registers are placed at its pin arrival plus the view's insertion delay. Against them stand the spine registers that drive or capture the partition's pins through logic alone (65 for each partition). The final stage fails if the skew between the two exceeds 30 ps. A hand run with views whose insertion delay was halved gave 119.4 ps and failed the check.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - spine registers (ps)
     - partition registers, mean (ps)
     - worst boundary skew (ps)
   * - ``sym_clk``, SS
     - 320.2 to 329.9
     - 319.7
     - 9.6
   * - ``sym_clk``, FF
     - 170.8 to 175.8
     - 185.7 to 186.0
     - 15.2
   * - ``fab_clk``, SS
     - 157.6 to 162.9
     -
     -
   * - ``fab_clk``, FF
     - 87.8 to 90.0
     -
     -

The figures are from extracted wires (``final_clock_tree.rpt``). The partition's registers themselves spread from 297 to 342 ps at SS by its view, which is the partition's own tree and is not judged here. ``sym_clk`` has 953 sinks (949 flops and the four partition pins) behind 67 buffers, and ``fab_clk`` 566 flops behind 36.

Routing
-------

Signals route on M2 to M7. The partitions' abstracts block M1 to M5, so every wire over them takes M6 or M7, and the 152 crossing nets that the placement lists run 15,809 um on M6 and 21 um on M7 (``route_crossing_layers.rpt``). Global routing used 5.0% of the resources with no overflow on any layer, and detailed routing ended with 0 violations after its fifth pass. The kit's technology LEF has no antenna rules, so ``check_antennas`` found nothing and proves nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 288.144 um x 140.400 um
   * - cells of the top (no fill or taps)
     - 8,382
   * - cell area by sign-off (run 1)
     - 1,231.9 um2
   * - wire, vias
     - 66,947 um, 78,218
   * - hold buffers (tree stage, global route)
     - 28, 17

Timing at the end of the flow, on extracted wires with both corners loaded (``final_summary.rpt``):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - ``sym_clk``
     - SS
     - +72.9
     - 0
     - +42.1
   * - ``sym_clk``
     - FF
     - +468.1
     - 0
     - +12.5
   * - ``fab_clk``
     - SS
     - +477.8
     - 0
     - +36.0
   * - ``fab_clk``
     - FF
     - +825.0
     - 0
     - +12.5

The worst ``sym_clk`` path still runs from ``u_lane3/det_llr`` into the LLR scaling register of pair 3, with 354 ps from the partition's clock pin to its output. The flow times the functional mode only. In sign-off run 2 the shift mode had +7,501 ps of setup slack at SS and +11.8 ps of hold slack at FF.

GDS merge
---------

``flow/common/top_stream.py`` reads the DEF in KLayout, fills every cell from the kit's GDS and each partition instance from ``build/sova_lane/final.gds``, and fails if the partition's cells differ after the merge from the partition's own GDS. It was seen to fail on a copy of the partition's GDS with one shape added to a via cell.

Sign-off
--------

Run 1 (09:32 to 10:06 UTC) read the layout of 08:52, built on the partition's views of 08:49. It failed six checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 91 s
           fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": htrans[0], hwdata[24], hwdata[25], hwdata[26], hwdata[27] and 4 more
   FAIL  sdc          17 of 21 items passed, 339 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.25] ns against the mean clock arrival at SS)
   FAIL  lvs          1 of 3 items passed, 344 s
           fail gds/cells: 26678 cells differ between the GDS and the database: FILLER_101_2 (DECAPx10_ASAP7_75t_R) is not at its place in the GDS, ...
   FAIL  drc          2 of 53 items passed, 1900 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail sova_lane: build/signoff/sova_lane/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sova_top (not signed off): 24 passed; failed: structure, drc, lvs, sdc, levels, record

Causes and fixes:

- ``lvs`` and ``drc``: the merge script gave KLayout only the technology LEF. Without the cells' sizes every flipped instance was placed about its own origin, beside its row, and the deck then found 203,507 markers in the overlaps. The script now reads the cell and partition LEFs by absolute path and keeps their geometry out of the layout. In the new GDS all 25,140 instances of the DEF stand at their places, checked by a hand script against the LEF sizes.
- ``structure``: ``htrans[0]`` and ``hwdata[31:24]`` are unread by design. They are now listed under ``[[allow]]`` with their reasons.
- ``sdc``: the scan ports had no budget. They are now given the SDC's fifth of the ``sym_clk`` period in each mode (0.25 ns in ``func``, 2 ns in ``shift``).
- ``record``: the run was made without ``--record``. ``make signoff-top`` now passes ``SIGNOFF_ARGS``, and run 2 was made with it.
- ``levels``: the partition's own run failed. This is for the partition's flow to mend.

Run 2 (10:48 to 11:12 UTC, with ``--record``) read the layout of 10:08, the mended configuration and the partition's own run that ended at 10:26 UTC. LVS, structure, sdc and record now pass, and two checks still fail:

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 1619 s
           fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (54.49, 25.40) in sova_top, ...
           fail rule/M5.AUX.3: 34 of 'M5 may not bend' at (279.01, 87.55) in sova_top, ...
           fail rule/M6.W.2: 723 of 'Max. vertical width of M6 : 640nm' at (139.32, 68.58) in sova_top, ...
           fail rule/V7.M7.EN.1: 190 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (144.72, 84.36) in sova_top, ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail sova_lane: build/signoff/sova_lane/report.json says FAIL
   SIGNOFF FAIL sova_top (not signed off): 27 passed; failed: drc, levels

``M6.W.2`` and ``V7.M7.EN.1`` belong to the top's supply grid. Every M5 to M8 via stack puts an M6 pad as tall as the 1.6 um M8 strap above it, where the deck allows 0.64 um, and its M7 pads enclose the V7 cuts too narrowly. The markers lie on the spine's straps and on the partitions' M5 pins alike. The stacks must be rebuilt with smaller pads (or the M8 straps narrowed) and the drop measured again. That change is in the top's power grid, which this work did not touch. ``M4.S.2`` and ``M5.AUX.3`` lie wholly inside partition instances and are the partition's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - layout
     - 08:52 UTC
     - 10:08 UTC
   * - setup slack, SS
     - +111.0 ps
     - +79.2 ps
   * - hold slack, FF
     - +13.4 ps
     - +11.8 ps
   * - clock skew at the top's registers
     - 5.9 ps
     - 8.7 ps
   * - IR drop (limit 2.0%)
     - 1.85%
     - 1.85%
   * - power
     - 95.6 mW
     - 95.5 mW
   * - cells of the top, cell area
     - 8,456, 1,231.9 um2
     - 8,382, 1,226.3 um2
   * - judged DRC markers
     - 203,507
     - 953
   * - failing checks
     - structure, sdc, lvs, drc, levels, record
     - drc, levels

Supply grid via stacks
----------------------

The ``M6.W.2`` and ``V7.M7.EN.1`` markers of run 2 come from the way the grid filled each crossing of a 0.12 um M5 strap with a 1.6 um M8 strap. At the 0.078 um cut pitch that gave 20 rows of V5 and V6 and 21 of V7, so the M6 pad was 1.536 um tall, and the two outer V7 cuts of each stack stood beyond the M7 pad of the V6 array with no M7 around them.

We made two changes in the top's grid:

- Both M5 to M8 connections (the spine's straps and the partitions' M5 pins) are limited to 8 cut rows (``stack_rows``). Each stack then has 8 cuts on V5, V6 and V7, a 0.600 um M6 pad, and every V7 cut has 11 nm of M7 above and below it.
- The M8 straps are 0.64 um wide at a 4 um pitch for each rail (``m8_width``, ``m8_pitch``), in place of 1.6 um at 10 um. The M8 copper per unit height stays the same, and each M5 strap meets 2.5 stacks every 10 um, so the total V7 count returns to that of the old grid. The M9 straps and the bump points are unchanged.

The stacks were measured over the whole die of each merged GDS by a KLayout script (not committed) that reads the M6 pads under every stack and the M7 enclosure of every V7 cut. On the layout of run 2 (10:08 UTC) it found 3,227 pads over 0.64 um and 6,222 V7 cuts without enclosure, so it sees the faults that sign-off reported. The table compares rebuilds from the same synthesis and partition views.

.. list-table::
   :header-rows: 1

   * - figure
     - old grid
     - 8 rows only
     - 8 rows, narrow M8 (kept)
   * - M5 to M8 stacks
     - 3,406
     - 3,406
     - 8,398
   * - M6 pads over 0.64 um, tallest
     - 3,288, 1.536 um
     - 0, 0.600 um
     - 0, 0.600 um
   * - V7 cuts, without 11 nm of M7 on two opposite sides
     - 68,238, 6,344
     - 26,422, 0
     - 66,372, 0
   * - router violations after detailed routing
     - 0
     - 0
     - 0
   * - sign-off ``ir``, partitions without power (VDD, VSS)
     - 0.203%, 0.175%
     - 0.225%, 0.197%
     - 0.239%, 0.134%
   * - hand estimate with loaded partitions (VDD, VSS)
     - 1.34%, 2.10%
     - 1.47%, 2.23%
     - 1.52%, 1.61%

Sign-off's ``grid`` check passed on all three layouts (``--only ir,grid``), as did its ``ir`` check. Without the partition's own run under ``build/signoff``, that ``ir`` check gives the partitions no power, so it loads only the spine's 2.8 mW. For the hand estimate we ran sign-off's drop solver again with 23.2 mW on each partition (a quarter of the 92.9 mW of run 1), which the solver reports at one node at the partition's centre. How it spreads that current over the partition's pins was not checked, so the estimate serves only to compare grids. With 8 rows alone the worst estimate rose by 0.13 points, which on run 2's 1.85% would leave almost nothing of the 2.0% share, so the M8 straps were narrowed as well. Timing at the end of the flow moved by up to 5 ps (``sym_clk`` setup at SS +102.0 to +101.4 ps, hold at FF +15.3 to +13.6 ps, ``fab_clk`` hold at FF +15.0 to +10.3 ps).

Open points of this change:

- DRC was not run on the new GDS. Only our script and the router's own check were. The markers of run 2 stand until the next whole sign-off run.
- The partition's IR sources in its sign-off configuration are written from the top's M8 crossings at the old 10 um pitch. They must be written again (``make power-sources-lane``) and the partition's run repeated.
- The drop with the partitions' real power is known only from the next whole run.
- 116 crossings at the south ends of the M5 straps (y = 4.356 um), where the lowest M8 strap overlaps them by 89 nm, get a stack of one cut on each layer. The old grid had the same stacks (83 nm overlap).

Not done or not checked
-----------------------

- The supply grid's via stacks still break two DRC rules, as above. They are listed in the pending file of sign-off with the partition's markers and the ``levels`` miss.
- DRC ran on 87 of the die's 435 windows of 10 um, as sign-off draws them. The other windows were not checked.
- The bumps under ``[power]`` are our own plan of 16 um bumps on a 50 um grid for each rail. No package drawing stands behind them.
- The clock tree report takes a partition's insertion delay at the worst slew seen at its pin, and places all its registers at the view's mean, so it does not see which partition registers sit on the pins.
- Timing at the top uses the partition's Liberty views. Flat timing across both levels was not run in this work.

Every other check passed in run 1: slack (setup +111.0 ps at SS, hold +13.4 ps at FF), clocks, electrical, crossings (8 entries, none unlisted), routing (0 violations), grid, ir (1.85% against the top's 2.0%, fed at the 66 bump points of the configuration), power (95.6 mW, of which 92.9 mW is the four partitions by their own run), equiv, rtl, bench, gatesim and mutants.

Final round
-----------

The top was placed, routed and signed off once more at commit b566586, around the partition's freeze outline (SIGNOFF PASS at its own level), with the partitions' scan chains joined into the top's chains, the via stacks of eight cut rows under 0.64 um M8 straps at a 4 um pitch, and an M7 blockage over the partitions that keeps the crossings on M6. The run (``sova_top_signoff.txt``) passed 28 checks, and ``levels`` now passes on the partition's run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - final round
   * - die
     - 288.144 x 140.400 um
     - 293.328 x 144.720 um
   * - setup WNS, func, SS
     - +79.2 ps
     - +116.7 ps
   * - hold WNS, FF
     - +11.8 ps
     - +12.7 ps
   * - setup WNS, shift, SS
     - +7.50 ns
     - +7.42 ns
   * - IR drop
     - 1.85%
     - 1.61%
   * - DRC rules failing
     - M6.W.2 (723), V7.M7.EN.1 (190), M5.AUX.3 (34), M4.S.2 (6)
     - M4.S.2 (12)

The M4.S.2 markers lie inside ``u_lane0`` and ``u_lane2`` at the same place of the partition's layout, at the pin edge of its fourth macro. The partition's own run samples 36 of its 91 windows and did not draw that one, so its PASS stands on the windows it read. The fix belongs in the partition's routing near the macro pins, and is listed as open.

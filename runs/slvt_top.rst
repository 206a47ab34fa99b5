SLVT share of the top
=====================

The SLVT share of the delivered top rose from 3.7% in release 1.1 to 9.9% in release 1.2, although the top's RTL, constraints and flow scripts are the same in both releases. The share is counted as the SLVT check counts it: SLVT cells over all standard cells of the top's own netlist, without taps, fill and decaps. The specification allows 32%.

We read the stage netlists of the release 1.2 build (18d4144) and of a rebuild of the 1.1 top (``make finish-top eco1`` in a clean export of edb69ed). The rebuild gave the released 1.1 figures to the digit: 313 SLVT of 8,405 cells, and the ECO report quoted in run record ECO 1, section What the ECO did.

SLVT by stage
-------------

.. list-table:: SLVT cells of all cells, by stage netlist
   :header-rows: 1

   * - stage
     - 1.1 (edb69ed)
     - 1.2 (18d4144)
     - 1.2 with the fix (93a9b14)
   * - synthesis
     - 235 of 7,465 (3.1%)
     - 347 of 7,509 (4.6%)
     - 347 of 7,509 (4.6%)
   * - placement
     - 202 of 8,225 (2.5%)
     - 258 of 8,290 (3.1%)
     - 258 of 8,290 (3.1%)
   * - clock tree
     - 312 of 8,314 (3.8%)
     - 841 of 8,425 (10.0%)
     - 258 of 8,425 (3.1%)
   * - route
     - 312 of 8,340 (3.7%)
     - 841 of 8,467 (9.9%)
     - 258 of 8,467 (3.0%)
   * - post-route ECO
     - 312 of 8,340 (3.7%)
     - 841 of 8,472 (9.9%)
     - 258 of 8,471 (3.0%)
   * - ECO 1 (delivered top)
     - 313 of 8,405 (3.7%)
     - 842 of 8,540 (9.9%)
     - 259 of 8,539 (3.0%)

Nearly all of the rise lies in the clock tree stage, whose setup repair added 583 SLVT cells in 1.2 against 110 in 1.1. The placed netlists differ by 0.6 points, and the route stage and both ECOs added no SLVT cell.

Where the cells went
--------------------

The tree stage builds both trees, reads the constraints again with the built tree, and repairs setup at SS with a margin of 10 ps and then hold at FF. We ran a copy of the stage's script, stopped before the repair, on the release 1.2 placement (outside the repository). The worst ``sym_clk`` path then ran from a partition's LLR output into the LLR scaling, at +25.0 ps:

.. code-block:: text

   Startpoint: u_lane3 (rising edge-triggered flip-flop clocked by sym_clk)
   Endpoint: pair[3].scaling.llr[3]$_DFF_P_
    147.3  147.3   clock network delay (propagated)
    388.0  535.3 ^ u_lane3/det_llr[1] (sova_lane)
     22.1  557.4 v _12124_/Y (INVx1_ASAP7_75t_SL)
     54.2  611.6 v _12128_/Y (AO32x1_ASAP7_75t_SL)
     49.2  660.9 v _12130_/Y (AND2x2_ASAP7_75t_L)
     23.8  684.6 ^ _12161_/Y (NAND2x1_ASAP7_75t_R)
     91.6  823.7 v _12171_/SN (FAx1_ASAP7_75t_R)
   ...
           25.0   slack (MET)

The repair aims above its margin by an allowance for the wires to come, 18.75 ps here (1.5% of the period), so this endpoint was 3.75 ps short of its aim of 28.75 ps. Its sizing and buffering steps gained nothing there and were taken back. The repair then finished by sizing every cell of the spine together, which the router does before detailed routing when its steps stall. That step is not held to failing paths. It resized 1,033 cells, 923 of them to another threshold voltage, and took the worst setup slack to +125.3 ps (``build/sova_top/reports/cts_setup_slow.rpt``), with the adder chains of the worst paths now mostly SLVT:

.. code-block:: text

   Startpoint: u_lane3 (rising edge-triggered flip-flop clocked by sym_clk)
   Endpoint: pair[3].scaling.llr[18]$_DFF_P_
    426.1  573.4 ^ u_lane3/det_llr[23] (sova_lane)
     32.7  606.1 v _12520_/Y (INVx2_ASAP7_75t_SL)
     46.3  652.5 v _12533_/Y (AO32x1_ASAP7_75t_SL)
     33.9  819.2 ^ _12576_/CON (FAx1_ASAP7_75t_SL)
     22.1  841.3 v _12576_/SN (FAx1_ASAP7_75t_SL)
   ...
          125.3   slack (MET)

Of the 589 cells that went to SLVT, 407 came from LVT and 182 from RVT. By the registers that they reach, 576 lie in the LLR scaling of the four pairs, 10 reach the scaling and the configuration crossing, and 3 lie in the snapshot crossing. Only 16 of them were on a path under 30 ps of slack before the repair:

.. list-table:: Cells swapped to SLVT, by their worst setup slack at SS before the repair
   :header-rows: 1

   * - slack (ps)
     - under 30
     - 30 to 50
     - 50 to 100
     - 100 to 200
     - 200 to 400
   * - cells
     - 16
     - 54
     - 251
     - 262
     - 6

In 1.1 the same repair started from +13.3 ps on ``pair[0].scaling.llr[16]``, by its log. There the sizing and buffering steps did the work and the final sizing changed nothing more. Between the placed and the tree stage's netlist 644 cells changed their master, 406 of them between RVT and LVT and 123 to SLVT, and the stage ended at +77.0 ps.

Cause
-----

The partition's views and the spine's synthesis both differ from 1.1's. In 1.2 the worst path into the LLR scaling started 12 ps better than in 1.1, but still a few ps short of the repair's aim. On that path the repair's own steps found no gain, and its final sizing of the whole spine met a 4 ps shortfall with 100 ps of slack, most of it bought with SLVT cells on paths that had already met. The flow left that step unrestricted, and the threshold voltage was given away without need.

Fix
---

The tree stage's setup repair now takes ``setup_repair_options`` from the tool set-up, which holds it to the cells of failing paths (Tools, section Notes). Nothing else changed. On the same placement the repair changed one cell, from RVT to LVT, and the tree stage ended at +40.1 ps. The route stage's repair keeps its default. In this run it found no endpoint under its aim and changed no cell.

A second option of the tool set-up, which leaves out the last steps of setup repair, was tried on the same placement and changed nothing. The final sizing still ran, and the tree stage again ended with 841 SLVT cells (Tools, section Notes).

Sign-off figures come from ``signoff run --only slack,electrical`` on each top at 93a9b14 (both groups passed, SIGNOFF PARTIAL), and for 1.2 and 1.1 from their release runs. The column headed 93a9b14 is the 1.2 top with the fix alone, on 1.2's placement without spare cells (8,290 placed cells), and not a build of that commit, which places spare groups. A later build of 1.2 with the fix gave the same figures (run record Setup margin of the delivered top, release 1.2 against 1.3). The flow's figures come from the stages' own reports, with the router's extraction.

.. list-table:: Delivered top (``sova_top_eco1``), before and after
   :header-rows: 1

   * - figure
     - 1.1 (edb69ed)
     - 1.2 (18d4144)
     - fix (93a9b14)
   * - SLVT share
     - 3.7%
     - 9.9%
     - 3.0%
   * - cells, cell area
     - 8,405, 1,228.1 um2
     - 8,540, 1,244.3 um2
     - 8,539, 1,242.5 um2
   * - sign-off setup, SS and FF
     - +85.2 ps, not read
     - +117.5 ps, +481.1 ps
     - +51.9 ps, +473.7 ps
   * - sign-off hold, SS and FF
     - not read, +10.5 ps
     - +40.7 ps, +12.9 ps
     - +38.6 ps, +12.1 ps
   * - flow, after ECO 1: setup SS, hold FF
     - +71.5 ps, +11.6 ps
     - +75.8 ps, +14.1 ps
     - +43.8 ps, +12.4 ps

The top before its ECO (``sova_top``) moved in the same way. Its SLVT cells fell from 841 to 258 (of 8,472 and 8,471 cells), its sign-off setup slack at SS from +141.7 to +51.2 ps and its hold slack at FF from +13.0 to +11.4 ps, and its cell area from 1,237.3 to 1,235.6 um2. The worst setup path at sign-off is now ``u_lane0/det_llr[17]`` into ``pair[0].scaling.llr[13]`` at both tops. Every stage check of the placement, tree, route, post-route ECO, finish and ECO 1 stages passed, and the boundary skew of the finish stage was 24.5 ps (limit 30 ps).

What was run and what was not
-----------------------------

- ``make slvt-share`` passed with 259 SLVT of 8,539 cells (3.0%) at the top and 684 of 22,615 (3.0%) in the partition.
- ``make flat-timing`` passed in both modes on the router's extraction (sign-off's parasitics of the new layout were not written): ``sym_clk`` setup +40.8 ps at SS, hold +10.4 ps at FF.
- The partition's stages ran again, since their scripts read the changed option file. Its final netlist, DEF and views came out byte for byte equal to those of 18d4144.
- The whole sign-off was not run on the new layouts. DRC, LVS, equivalence, the benches, power and IR drop are unchecked, as are the scan shift and view accuracy checks. Power was not measured, so the leakage that the fix saves is not known.
- Setup at SS of the delivered top falls from +117.5 to +51.9 ps at sign-off, below 1.1's +85.2 ps. The 1.2 figure had been bought with the SLVT cells.
- The route stage's setup repair, and the partition's repairs, still run without the option. A later change that leaves an endpoint short of the aim there could give threshold voltage away in the same way.

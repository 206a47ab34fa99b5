SLVT share of the top in release 1.4
====================================

The SLVT share of the delivered 800 MHz top rose from 1.5% in release 1.3 to 3.8% in release 1.4. The share is counted as the SLVT check counts it, as SLVT cells over all standard cells of the top's own netlist with the spare cells apart. Between the two releases the top's placement changed and nothing else that reaches the 800 MHz top. Each sample and soft-bit port buffer is now held in the strip row beside its pin through the timing-driven placement (commit 904cf20). Synthesis, the floorplan and the partition's views came out byte for byte equal in both builds below, with 297 SLVT of 7,487 cells in the synthesized spine.

The rise comes from the placement stage. Because the held buffers leave their strip regions for the timing-driven placement, the placer took both strips as room for the spine's cells. Its timing-driven sizing pass then ran on a looser spine, found the LLR scaling paths up to 65.2 ps short, and swapped cells to SLVT on paths that meet by +93 ps once the placement is legalized. Placement blockages over the strips until the buffers are back in their regions bring the share to 1.4% with the crossings still over their own partitions.

Builds
------

Each release was built in a clean clone of its commit with ``make finish-top``, then ``make eco2``.

Times are UTC on 2026-12-23. Every make ran at the thread counts that the Makefile pins, and at most two ran at once.

.. list-table::
   :header-rows: 1

   * - clone
     - sources
     - targets
     - time
   * - 1.3
     - 0709707 (release 1.3)
     - ``finish-top``, ``eco2``
     - 03:21:36 to 03:23:11, ECO 2 ended 03:30:18
   * - 1.4, copied after its build
     - 9f8b014 (release 1.4)
     - ``finish-top``, then ``eco2`` and ``GRADE=900 finish-top`` in the copy
     - 03:21:36 to 03:23:12, ECO 2 ended 03:30:18, 900 MHz 03:38:21 to 03:39:50
   * - 1.4 with the fix
     - 9f8b014 with the fix below
     - ``finish-top``, ``eco2``, ``GRADE=900 finish-top``
     - ended 03:31:57 (placement again at 03:43:36 after a comment edit, same ``place.odb``), ECO 2 failed 03:33:37, 900 MHz 03:38:21 to 03:39:50

``make slvt-share`` gave 130 SLVT of 8,515 cells (1.5%) in the 1.3 clone and 336 of 8,740 (3.8%) in the 1.4 clone, the released figures.

SLVT by stage
-------------

.. list-table:: SLVT cells of all cells, by stage netlist, spare cells apart
   :header-rows: 1

   * - stage
     - 1.3 (0709707)
     - 1.4 (9f8b014)
     - 1.4 with the fix
   * - synthesis
     - 297 of 7,487 (4.0%)
     - 297 of 7,487 (4.0%)
     - 297 of 7,487 (4.0%)
   * - placement
     - 130 of 8,285 (1.6%)
     - 341 of 8,457 (4.0%)
     - 116 of 8,242 (1.4%)
   * - clock tree
     - 130 of 8,410 (1.5%)
     - 341 of 8,579 (4.0%)
     - 116 of 8,366 (1.4%)
   * - route
     - 130 of 8,445 (1.5%)
     - 341 of 8,623 (4.0%)
     - 116 of 8,416 (1.4%)
   * - post-route ECO
     - 130 of 8,450 (1.5%)
     - 336 of 8,677 (3.9%)
     - 116 of 8,421 (1.4%)
   * - ECO 1
     - 130 of 8,515 (1.5%)
     - 336 of 8,740 (3.8%)
     - 117 of 8,486 (1.4%)
   * - ECO 2 (delivered top)
     - 130 of 8,515 (1.5%)
     - 336 of 8,740 (3.8%)
     - not built, see below

Every SLVT cell that 1.4 adds is added in the placement stage. The later stages add none, and the post-route ECO took five away.

Inside the placement stage
--------------------------

We ran copies of the stage's script on copies of the clones, writing each cell's master, place and worst setup slack after every step. The timing-driven placement sizes and buffers for timing while it spreads the cells, first when the density overflow reaches 0.3. We caught that point by stopping the same placement at an overflow of 0.3001 with its sizing left off. Its wire length at that iteration was the build's to the digit.

.. list-table:: Placement stage, step by step (flow timing at SS, estimated wires)
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
     - 1.4 with the fix
   * - room for the spine's cells in the timing-driven placement
     - 2,417 um2
     - 3,563 um2
     - 2,417 um2
   * - spine cells over the partitions at the sizing point
     - 256
     - 416
     - 263
   * - ``sym_clk`` WNS at the sizing point
     - +14.8 ps
     - -65.2 ps (16 LLR endpoints, TNS -379.5 ps)
     - +19.0 ps
   * - ``fab_clk`` WNS at the sizing point
     - -116.8 ps
     - -102.3 ps
     - -108.6 ps
   * - sizing pass: cells to SLVT, off SLVT, new SLVT buffers
     - 57, 224, 0
     - 177, 174, 32
     - 41, 222, 0
   * - spine cells left in the strips by the placement
     - none
     - 326 (422 after legalization)
     - none
   * - electrical repair (``repair_design``)
     - 4 buffers
     - 68 cells resized, 9 of them to SLVT, and 98 buffers
     - no change
   * - last legalization, largest move
     - 2.9 um
     - 138.7 um (65,124 um in all)
     - 0.1 um
   * - ``sym_clk`` WNS at the end of the stage
     - +60.9 ps
     - +93.1 ps
     - +69.4 ps

In 1.3 the strip regions held their buffers, and the placer counted the strips as theirs. In 1.4 the held buffers are taken out of their regions, which leaves the regions empty, and the placer then counted both strips as free room for the spine. At the sizing point the same cells stand in nearly the same places in both builds, but in 1.4 the cells of the LLR adders lie up to 2 um further apart and every net of the worst path carries 0.3 to 0.5 fF more. The worst LLR path at that point, with the same masters in all three builds:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
   1.3
        9    6.8   80.6  355.1  133.3 v u_lane0/det_llr[23] (sova_lane)
        1    2.3   84.1   53.4  548.1 ^ _13129_/CON (FAx1_ASAP7_75t_L)
        1    0.7   64.5   32.5  952.8 ^ _13157_/SN (FAx1_ASAP7_75t_R)
        1    0.7   20.1   28.0 1141.4 ^ _13179_/Y (AO32x1_ASAP7_75t_L)
                                 36.4   slack (MET)
   1.4
        9    6.8   80.5  355.1  133.3 v u_lane0/det_llr[23] (sova_lane)
        1    2.7   94.7   61.3  567.4 ^ _13129_/CON (FAx1_ASAP7_75t_L)
        1    1.1   81.2   39.3 1043.9 ^ _13157_/SN (FAx1_ASAP7_75t_R)
        1    0.8   20.6   28.5 1243.0 ^ _13179_/Y (AO32x1_ASAP7_75t_L)
                                -65.2   slack (VIOLATED)
   1.4 with the fix
        9    6.7   79.6  354.6  132.8 v u_lane0/det_llr[23] (sova_lane)
        1    2.1   80.5   51.8  546.5 ^ _13129_/CON (FAx1_ASAP7_75t_L)
        1    0.7   64.1   32.3  940.1 ^ _13157_/SN (FAx1_ASAP7_75t_R)
        1    0.8   20.8   28.4 1128.9 ^ _13179_/Y (AO32x1_ASAP7_75t_L)
                                 48.9   slack (MET)

The sizing pass met that shortfall with SLVT. The placement then went on into the strips, the electrical repair sized and buffered for the long wires of the cells left there, and the last legalization, after the buffers had rejoined their regions, moved all of those cells back into the spine. There the same path has +164.1 ps with 13 SLVT cells of 28, starting with a new SLVT buffer on the partition pin:

.. code-block:: text

        2    1.6   32.9  333.9  112.1 ^ u_lane0/det_llr[23] (sova_lane)
        8    5.2   31.2   31.3  143.5 ^ rebuffer464/Y (BUFx2_ASAP7_75t_SL)
        4    2.7   35.4   38.0  181.6 ^ _13062_/Y (AO32x1_ASAP7_75t_SL)
                                164.1   slack (MET)

With the fix it has +107.8 ps with 5 SLVT cells of 27, as in 1.3 (+73.7 ps, 5 of 27).

Which cells
-----------

Of the 341 SLVT cells of the 1.4 placement, 123 are synthesis's and 218 were made by the placement stage: 177 swapped by the sizing pass (``_NNNNN_`` cells, and six port buffers of the AHB side, ``input1`` and ``input6`` to ``input10``), 34 new buffers of the pass (``rebufferNNN``, 32 of them SLVT from the start and 2 swapped later by the electrical repair), and 7 other cells swapped by the electrical repair. We timed the worst setup path through each of them in a session that reads the stage's database, views and constraints as the worst-path report does, and their slack at the sizing point in the stopped copy. The margin counted is 18.75 ps, the allowance that repair aims above its margin on a placement (1.5% of the period). The placer's own aim for this pass was not read.

.. list-table:: The 218 SLVT cells made by the 1.4 placement, by the paths through them
   :header-rows: 1

   * - paths
     - swapped by the sizing pass: failing, under 18.75 ps, at least 18.75 ps at the sizing point
     - new buffers of the sizing pass
     - other cells swapped by the electrical repair
     - worst slack at the end of placement
   * - into the LLR scaling ``pair[p].scaling``, nearly all from the partitions' ``det_llr`` pins
     - 70, 25, 40
     - 6
     - 2
     - +93.1 ps
   * - AHB ports into ``registers.hrdata`` (``fab_clk``)
     - 13, 0, 16
     - 9
     - 0
     - +563.1 ps
   * - ``fab_rst_n`` and ``sym_rst_n`` into ``commit`` and ``snapshot``
     - 0, 0, 7
     - 6
     - 0
     - +311.2 ps
   * - output stations to the ``dec*`` ports
     - 0, 0, 5
     - 11
     - 1
     - +157.0 ps
   * - ``rx*`` ports and input stations
     - 0, 0, 0
     - 2
     - 4
     - +276.8 ps
   * - into an output station
     - 0, 0, 1
     - 0
     - 0
     - +854.4 ps

By the sizing pass's own view, 83 of its 177 swaps went to failing paths, 25 to paths under the allowance and 69 to paths that met with more. Every failing ``sym_clk`` path at that point was an LLR scaling path, and it failed only because of the open strips, since the same netlist had +14.8 ps (1.3) and +19.0 ps (fix) there. The AHB read paths failed at the sizing point in all three builds. On them 1.3 and the fix each swapped one cell to SLVT, and 1.4 swapped 29 and added 9 SLVT buffers. After legalization every path through these cells met by at least +93 ps at SS.

The swaps do carry the margin of the 1.4 netlist. Taking back the 143 swaps on the LLR paths in the tree stage's database leaves ``sym_clk`` at +11.9 ps (SS, estimated wires), and taking back all 218 leaves ``fab_clk`` at +273.7 ps. With the strips closed the pass sizes those paths as in 1.3 and the tree stage starts at +55.0 ps, so the netlist did not have to be built that way.

Cause
-----

Holding the port buffers through the timing-driven placement took them out of their strip regions, and empty regions do not keep the other cells out. The placer then had 3,563 um2 of room for the spine's cells instead of 2,417 um2. Its sizing pass at an overflow of 0.3 saw the LLR scaling paths up to 65.2 ps short on a spread spine, and swapped 177 cells to SLVT and added 32 SLVT buffers. Then 422 cells were left in the strips after legalization, the electrical repair sized for their long wires (9 more SLVT), and the last legalization moved them up to 138.7 um back into the spine. Those paths met by +93 ps or more after legalization. The SLVT went to paths that met once legalized, and the shortfall that it answered does not arise with the strips closed.

The same step explains the rest of the change between the releases. The post-route ECO changed 103 cells in 1.4 against 6 in 1.3. Of its 46 resized cells, 44 are inverters ahead of the soft-bit port buffers that had stood in the east strip before the last legalization. The flow's setup margin after the post-route ECO rose from +55.0 to +99.5 ps, which the 1.4 records credit to the held buffers. Most of that rise was bought with these SLVT cells, since the fix keeps the held buffers and gives +57.0 ps.

Fix
---

The top's placement script creates a placement blockage over each strip just before the timing-driven placement and removes both once the held buffers are back in their regions, before the electrical repair. The held buffers stay where they were put. Nothing else changed. The fix is in the repository from release 1.5, with the metal-only ECO's landing below.

With the fix the placer counts 2,417 um2 again, no spine cell enters a strip, the electrical repair and the last legalization change nothing, and the share falls to 1.4%:

.. list-table:: 800 MHz top, flow figures (``sym_clk``; SS setup and FF hold after the ECOs)
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
     - 1.4 with the fix
   * - SLVT share, ECO 1 top
     - 130 of 8,515 (1.5%)
     - 336 of 8,740 (3.8%)
     - 117 of 8,486 (1.4%)
   * - cells placed, cell area after the post-route ECO (spare cells in)
     - 8,285, 1,250.2 um2
     - 8,457, 1,270.2 um2
     - 8,242, 1,248.5 um2
   * - setup, placement
     - +60.9 ps
     - +93.1 ps
     - +69.4 ps
   * - setup, hold, clock tree
     - +46.2 ps, +15.2 ps
     - +91.6 ps, +15.2 ps
     - +55.0 ps, +15.3 ps
   * - setup, hold, route on global routes
     - +58.1 ps, +10.4 ps
     - +99.9 ps, +15.1 ps
     - +62.1 ps, +14.2 ps
   * - setup, hold, post-route ECO
     - +55.0 ps, +13.7 ps
     - +99.5 ps, +10.4 ps
     - +57.0 ps, +10.2 ps
   * - cells changed by the post-route ECO
     - 6
     - 103
     - 6
   * - setup, hold, ECO 1
     - +55.1 ps, +10.4 ps
     - +99.2 ps, +10.2 ps
     - +59.7 ps, +10.4 ps
   * - crossing bits with their long leg over their partition on M6 (ECO 1 top)
     - 105 of 152
     - 152 of 152
     - 151 of 152, one ``dec0`` bit in the east channel on M4
   * - ``make eco2``
     - passes
     - passes
     - stops

Every check of the placement, tree, route, post-route ECO, finish and ECO 1 stages passed (51 of 51), with a boundary skew of 21.0 ps at the finish stage (limit 30 ps). The crossing check passed on the fix's ECO 1 top, so the held buffers still keep each bit's logic in its own row.

``make eco2`` of release 1.4 stopped on the fix's layout, in the metal-only ECO's branch onto ``net230`` (``_07988_`` to the ``hreadyout`` port buffer and ``_08234_``). A branch lands only on a wire of at least ten tracks on M2 to M4. In the fix's layout that net runs 14.4 um on M5, and its longest piece on M2 to M4 is 0.27 um on M2. In the 1.4 layout the same branch landed on a 0.369 um piece of M3, just over ten M3 tracks (0.360 um). The share above is therefore that of the ECO 1 top, to which the metal-only ECO adds no cell. From release 1.5 a branch onto a net without such a piece lands on the net's longest piece on M2 to M4, however short. On the fix's layout ``net230`` then takes its branch on a piece of 0.288 um, the router reports the four landings and no other violation, and the ECO's own checks pass with setup +59.7 ps at SS and hold +10.4 ps at FF, 23 nets rerouted and no cell changed (working build at the fix's commit). The delivered top then has 117 SLVT of 8,486 cells (1.4%).

The 900 MHz grade
-----------------

The grade places with the same script. ``make GRADE=900 finish-top`` in the 1.4 clone and in the clone with the fix:

.. list-table:: 900 MHz top, flow figures
   :header-rows: 1

   * - figure
     - 1.4
     - 1.4 with the fix
   * - SLVT, placement
     - 160 of 8,438 (1.9%)
     - 205 of 8,268 (2.5%)
   * - SLVT, final
     - 294 of 8,700 (3.4%)
     - 205 of 8,535 (2.4%)
   * - setup, hold, post-route ECO
     - +92.9 ps, +14.2 ps
     - +49.4 ps, +12.2 ps
   * - crossing bits over their partition on M6
     - 152 of 152
     - 148 of 152, four in the channels and edge strips
   * - stage checks
     - all passed
     - all passed

At 900 MHz the 1.4 share comes mostly from the route stage. Its setup repair started at +64.4 ps and sized 791 spine cells together, 402 of them to another threshold voltage, which is the step that run record SLVT share of the top restricted at the tree stage only. With the fix the route stage's repair started at +50.9 ps and swapped no cell to another threshold voltage. We did not trace why the repair sized the whole spine in one build and not in the other, nor why the fix's placement gives the grade 45 more SLVT cells.

What was run and what was not
-----------------------------

- Sign-off was not run on any of these builds. The release runs of 1.5 sign the fix off. By the flow's figures the 1.4 sign-off setup of +112.8 ps at SS was bought in part with these SLVT cells, and the fix's sign-off figures are not known. DRC, LVS, equivalence, the benches, power and IR drop are unchecked on the fix, and the leakage that it saves was not measured.
- Of the project's own checks only ``make slvt-share`` and the crossing check ran in these clones. The crossing check was run from its script on the ECO 1 tops and on the 900 MHz final tops, because the clone of the fix had no ECO 2 top.
- ``make eco2`` of release 1.4 fails on the fix's layout, as described under Fix.
- Slacks come from the flow's own timing with estimated wires or the router's extraction, at SS for setup and FF for hold. Other corners and the shift mode were not compared.
- The placer's own aim for its sizing pass was not read, and the slack at the sizing point was read in a stopped copy of the placement, not inside the pass. Why the open strips leave the LLR cells further apart at that point was seen in the cells' places but not traced inside the placer.
- The probe scripts that read the placement step by step are scratch work and are not part of the repository.

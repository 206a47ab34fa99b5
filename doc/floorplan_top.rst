Top-level floorplan
===================

The top ``sova_top`` holds four copies of the hardened partition ``sova_lane`` and its own logic, the spine. The partitions stand in two rows on either side of a north-south spine, and a narrow strip of rows runs along the west and east die edges for the port buffers. The floorplan script reads the partition's size from its abstract and the spine's area from the synthesized netlist, so every figure below follows the partition when its outline changes.

Data flow
---------

The arrangement follows the path of one pair:

- A sample enters a west port, passes the port buffer in the west strip and crosses the west partition of its row on M6 to the spine's input station.
- The station drives the partition's ``smp`` pins, which face the spine. The decisions leave on the ``det`` pins of the same edge.
- The spine scales and saturates the LLRs, and its output station drives the crossing over the east partition of the row on M6 to the port buffer in the east strip.

Every partition pin therefore sits on the edge that faces the spine, and the sample and soft-bit ports of pair ``p`` sit on the die edges beside the row of pair ``p``. The configuration and the AHB-Lite register block stay in the spine, which also holds both crossings between the clocks.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - instance
     - pair
     - place
     - orientation
   * - ``u_lane0``
     - 0
     - north-west
     - R0
   * - ``u_lane1``
     - 1
     - north-east
     - MY
   * - ``u_lane2``
     - 2
     - south-west
     - R0
   * - ``u_lane3``
     - 3
     - south-east
     - MY

The master is drawn for its west placement with all signal pins on its east edge, so the east copies are mirrored about the vertical axis. The partitions are fixed before any cell of the top is placed.

Corners snap to 0.432 um in x, a whole number of sites and of the M1, M3 and M5 pitches, and to 2.16 um in y, a whole number of rows and of M4 pitches. The partition's pins are M4 bars on its vertical edge, so this keeps them on the top's M4 tracks in both orientations.

Sizes
-----

Across x, from west to east, the die holds a margin of 1.08 um to the core, the west strip (4.32 um), a halo of 0.864 um, the west partitions, a halo, the spine, a halo, the east partitions, a halo, the east strip and the margin. Across y it holds the margin, 1.08 um of core below the south row, the south partitions, the channel, the north partitions, 1.08 um of core above the north row and the margin. The halo keeps rows and cells off each partition edge. Snapping the partition corners adds up to one grid step to a gap, and the die's height snaps to 2.16 um as well, which leaves more margin above the core than below it.

The partition's abstract is 130.68 um by 67.50 um, its outline since RTL freeze. In the second closing run (make signoff at commit 6cd12d8, 16:56 to 17:57 UTC) the floorplan placed the outline as follows (um).

.. list-table::
   :header-rows: 1

   * - part
     - x
     - y
   * - die
     - 0 to 293.328
     - 0 to 144.720
   * - west strip
     - 1.080 to 5.400
     - 1.080 to 142.020
   * - ``u_lane2``, ``u_lane0``
     - 6.480 to 137.160
     - 2.160 to 69.660, 73.440 to 140.940
   * - spine rows
     - 138.024 to 155.520
     - 1.080 to 142.020
   * - ``u_lane3``, ``u_lane1``
     - 156.384 to 287.064
     - 2.160 to 69.660, 73.440 to 140.940
   * - east strip
     - 287.928 to 292.248
     - 1.080 to 142.020

Spine
~~~~~

The spine holds every cell of the top except the port buffers of the strips. Its rows span the full core height. We size it at 50% utilization from the synthesized area ``A`` of the top's own cells. Scan flops, taps, buffers and repair add about a fifth to that area by the end of placement, which leaves room for the clock tree:

   S = A / (0.5 x core height)

The north end of the spine must also take 90 pins (AHB-Lite, both clocks and both resets) at a pitch of at least 0.192 um, four M5 tracks, so ``S`` is at least 17.28 um.

In the second closing run the synthesized top has 7,465 cells of its own, 1,515 of them flops, in 1,009.5 um2. On a core height of 140.94 um the area gives 14.3 um, so the pin count sets the width. Snapping the east column to its 0.432 um grid widens the spine's rows to 17.496 um, and the gap between the partition columns is 19.224 um. The synthesized cells then fill 40.9% of the spine's rows, and 49.2% once placed.

Channels
~~~~~~~~

Every partition pin faces the spine and the crossings are planned over the partitions, so the plan gives no signal to the channel between the two partitions of one side. It is kept at the least value that separates the two outlines by the halo on each side, 2.16 um before snapping. In the second closing run both channels come out at 3.78 um, well inside the limit of 10 um. There are no rows in the channels. The router still took 18 of the 152 crossing bits along the channel instead of over a partition in that run, and the crossing plan now allows such legs on M4 to M7 (Crossing plan, sections Regions and Results).

Strips
~~~~~~

Each strip is 4.32 um (80 sites) wide and holds the buffers of its edge's ports, 48 on the west edge and 104 on the east edge. Placed, they fill 7.2% of the west strip and 6.2% of the east strip in the second closing run, so the width is set by the M5 straps (two pairs) and the tap cells at the row ends rather than by the buffers.

Rows exist only in the strips and the spine, which keeps every cell of the top out of the partitions and the channels. The buffers of the sample and soft-bit ports are fenced into their strip by an exclusive region, so no other cell uses the strips.

Every row is shorter than the tap distance of 25 um, so the end caps, which are tap cells, are its taps.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span
   * - west
     - ``rx0_*``, ``rx1_*``
     - M4
     - the north row
   * - west
     - ``rx2_*``, ``rx3_*``
     - M4
     - the south row
   * - east
     - ``dec0_*``, ``dec1_*``
     - M4
     - the north row
   * - east
     - ``dec2_*``, ``dec3_*``
     - M4
     - the south row
   * - north
     - ``hwdata``, ``haddr``, ``htrans``, ``hsize``, ``hwrite``, ``hsel``, ``hready``, ``fab_rst_n``, ``fab_clk``, ``sym_clk``, ``sym_rst_n``, ``hreadyout``, ``hresp``, ``hrdata``
     - M5
     - the spine
   * - south
     - ``scan_in``, ``scan_en``, ``scan_out``
     - M5
     - the spine

Pins are spread evenly over their span in the order of the table, bits in index order. Spreading the sample and soft-bit pins over the whole row height keeps the crossing wires apart on M6. Both clocks enter near the middle of the spine's north end.

Crossings
---------

Each sample bus runs about 130 um from its port to the spine's input station, and each soft-bit bus about 130 um from the spine's output station to its port. Neither has a repeater, since the partitions leave no rows under them. On the soft-bit side a flop of the smallest drive slews past the 320 ps limit on this length (the design review's note on crossings), so the placement's repair puts a buffer after each output station in the spine, which drives the whole wire. The repair must see the full length, so cells that the placer leaves in a strip are legalized into the spine before it runs. In the placed netlist of the second closing run (make signoff at commit 6cd12d8, 16:56 to 17:57 UTC) every crossing net that the placement lists is driven by a buffer, a BUFx3 to BUFx10 on the soft-bit bits (BUFx10 on 90 of 104) and a BUFx6f to BUFx12 on the sample bits (BUFx10 on 46 of 48).

The top routes signals on M2 to M7. The crossings are meant for M6 over the partitions and M7 along the spine. At placement the rows alone guide them. The placement stage lists the 152 nets that join a strip to the spine (48 west, 104 east) for the routing stage, which is to hold them to M6 and M7. OpenROAD itself sets routing layers only for all nets at once. Since commit b566586 the routing stage blocks M7 over the partitions, so the crossings stay on M6 there.

Power
-----

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the rows of the spine and strips
     - 0.018
     - row
   * - M5
     - straps in the spine and strips (partitions: their own straps, which are their supply pins)
     - 0.12
     - 2.16
   * - M6, M7
     - none, kept for the crossings
     -
     -
   * - M8
     - mesh over the whole die, horizontal
     - 0.64
     - 4 per rail
   * - M9
     - mesh over the whole die, vertical, the top's supply pins
     - 1.6
     - 10 per rail

Via stacks join the M5 straps of the top and the partitions' M5 pins to M8 wherever they cross. With an M8 pitch of 4 um per rail, a partition's M5 strap is fed every 4 um along its length, closer than the pitch of about 10 um that the implementation plan, section Power, assumed when it shared the IR-drop limit. The partition's own IR run is fed at the crossings themselves. VDD and VSS straps alternate every 2 um on M8 and every 5 um on M9. The stacks from M5 to M8 use a cut pitch of 0.078 um and at most eight cut rows, which keeps their M6 pads at 0.60 um against the 0.64 um that M6 allows. The stacks from M8 to M9 use a cut pitch of 0.114 um, because the default via arrays break the V6 spacing rule and fail the stream-out at V8. M8 and M9 get the resistance of the extraction rules, since the platform gives them none. The grid passed the connectivity check of the placement stage.

The M8 straps were 1.6 um wide at a 10 um pitch until commit ed333d5. On that grid, run 2 of the run record Top from placement to GDS (on the code of commit 95175ec) read a static drop of 1.85% against the top's 2.0%, and its DRC deck found M6 pads of the M5 to M8 stacks taller than M6 allows. The narrower straps at the shorter pitch keep the copper and the cut count of the old grid. In the second closing run (make signoff at commit 6cd12d8, 16:56 to 17:57 UTC) the top read 1.518% on VDD and 1.609% on VSS, and its DRC deck found no violation in the 90 of 450 windows that it drew.

Scan
----

The top's own flops are swapped for scan flops after the floorplan and stitched after a first placement by wire length. The top has eight chains, and none mixes the clocks. Each of the partitions' sixteen chains (four per partition, stitched by the partition's flow) is one segment of a top chain, entered at the instance's ``scan_in[j]`` pin and left at its ``scan_out[j]`` pin. All of them run on ``sym_clk``.

- The ``fab_clk`` flops of the spine form chain 0 alone. They are ordered in a serpentine of horizontal bands from north to south, and a synchronizer's first stage that would end the chain changes places with the flop before it.
- Chains 1 to 7 are the ``sym_clk`` chains. They take the partition chains in groups of neighbours, partitions from north to south and west to east, each partition's chains in index order. The first two groups hold three partition chains and the other five hold two.
- The spine's ``sym_clk`` flops, in the same serpentine, go to whichever chain is shortest, so the five chains with two partition chains take them all, in chain order from north to south.
- Within a ``sym_clk`` chain the spine's flops come first and the partition chains follow, so the chain ends at a partition's ``scan_out`` and never on a synchronizer of the spine.

The stitching reads the partition's chain lengths from the scan chain check in the partition's placement log. The tie that held the partitions' scan inputs is removed once nothing reads it.

The longest chain is set by the partitions. Sixteen partition chains on seven top chains put three on at least two of them, so the longest holds at least 3 x 823 = 2,469 flops, although the mean is (16 x 823 + 949) / 7 = 2,017. The shift takes 2,469 cycles.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - spine flops
     - partition chains
     - flops
   * - 0
     - ``fab_clk``
     - 566
     - none
     - 566
   * - 1
     - ``sym_clk``
     - 0
     - ``u_lane0`` 0, 1, 2
     - 2,469
   * - 2
     - ``sym_clk``
     - 0
     - ``u_lane0`` 3, ``u_lane1`` 0, 1
     - 2,469
   * - 3
     - ``sym_clk``
     - 190
     - ``u_lane1`` 2, 3
     - 1,836
   * - 4
     - ``sym_clk``
     - 190
     - ``u_lane2`` 0, 1
     - 1,836
   * - 5
     - ``sym_clk``
     - 190
     - ``u_lane2`` 2, 3
     - 1,836
   * - 6
     - ``sym_clk``
     - 190
     - ``u_lane3`` 0, 1
     - 1,836
   * - 7
     - ``sym_clk``
     - 189
     - ``u_lane3`` 2, 3
     - 1,835

The lengths are those of the placement in the second closing run (make signoff at commit 6cd12d8, 16:56 to 17:57 UTC), and in the same run ``make scan-shift`` shifted every chain through the partitions' own routed netlist (14,683 flops, all eight chains pass). The placement stage follows each chain through the partition instances and stops on a fork, an open, a chain that ends elsewhere than its ``scan_out``, a scan flop or partition chain left out, a chain of two clocks, and a ``fab_clk`` chain that ends on a synchronizer's first stage.

When the chains were first joined, at commit 8990b3d, the placement's worst setup slack was +95.1 ps on ``sym_clk`` and +491.7 ps on ``fab_clk``, against +98.3 ps and +541.3 ps from the same flow and inputs with the spine's chains alone. Both worst paths are functional (a partition into the LLR scaling register, and ``haddr`` into the read data register).

Hold on the hops between partition chains, and on the hops from the spine into a partition, is timed after routing by the top's sign-off (with the partitions' views) and by flat timing, in both modes. In the second closing run no hold path of the top's sign-off was below +13.4 ps at FF (the worst runs from ``scan_in[6]`` to the scan input of a snapshot flop), and flat timing read at least +10.3 ps at FF in both modes, its worst on a hop inside the partition.

Placement
---------

The placement stage runs these steps:

- buffers on every port, and the sample and soft-bit buffers fenced into their strips
- a placement by wire length, then the scan chains and buffers on the scan inputs and the scan enable
- a timing-driven global placement, legalization, and a repair of slew, capacitance and fanout (the scan enable's tree included)
- legalization, then timing at the slow corner with the partitions timed by their Liberty views

The flow stops on an unconstrained endpoint, a warning while the constraints are read, a misplaced partition, a top cell outside the strips and the spine, an open supply pin, a broken chain, a chain that mixes clocks or ends on a synchronizer's first stage, and an illegal placement.

Results
-------

The figures come from the placement of the second closing run (make signoff at commit 6cd12d8, 16:56 to 17:57 UTC), on the partition's abstract and slow view of the same run (reports ``place_summary.rpt``, ``place_areas.rpt``, ``place_cells.rpt`` and the crossing reports in ``build/sova_top/reports``). Timing is at the slow corner (0.63 V, 100 C) with 5% derates, the specified uncertainties and ideal clocks, with the partitions timed by their Liberty view, so paths inside a partition are not included.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 293.328 um x 144.720 um
   * - spine rows, gap between the partition columns
     - 17.496 um, 19.224 um
   * - channels
     - 3.780 um
   * - spine utilization, synthesized and placed
     - 40.9%, 49.2%
   * - strip utilization, placed
     - 7.2% west, 6.2% east
   * - placed cells of the top (no taps), SLVT share
     - 8,225, 2.5%
   * - scan chains (clock, flops)
     - 1 of ``fab_clk`` (566), 7 of ``sym_clk`` (2,469, 2,469, 1,836, 1,836, 1,836, 1,836, 1,835)
   * - ``sym_clk`` worst setup slack, total negative slack
     - +24.8 ps, 0
   * - ``fab_clk`` worst setup slack, total negative slack
     - +532.4 ps, 0
   * - worst sample crossing (port to input station)
     - +294.0 ps
   * - worst soft-bit crossing (output station to port)
     - +287.8 ps
   * - slew, capacitance and fanout violations
     - none

The worst ``sym_clk`` path runs from ``u_lane0`` through the LLR scaling into the scaling register of pair 0 (``pair[0].scaling.llr[16]``), timed with the partition's view. These slacks hold before the clock tree and before routing, so they are estimates. The routed top's figures are in Budgets, section Results.

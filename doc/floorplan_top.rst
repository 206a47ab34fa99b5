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

We derive the die from the partition (width ``W``, height ``H``) and the spine width ``S``, all in um:

.. list-table::
   :header-rows: 1

   * - across x, west to east
     - um
     - across y, south to north
     - um
   * - die edge to core
     - 1.08
     - die edge to core
     - 1.08
   * - west strip
     - 4.32
     - core edge to partition
     - 1.08
   * - halo, partition, halo
     - W + 1.728
     - south partition
     - H
   * - spine
     - S
     - channel, at least
     - 2.16
   * - halo, partition, halo
     - W + 1.728
     - north partition
     - H
   * - east strip
     - 4.32
     - partition to core edge, core to die edge
     - 2.16

The halo of 0.864 um keeps rows and cells off each partition edge. Snapping the partition corners adds up to one grid step to each gap.

Spine
~~~~~

The spine holds every cell of the top except the port buffers of the strips. Its rows span the full core height. We size it at 50% utilization from the synthesized area ``A`` of the top's own cells, because scan flops, taps, port buffers and repair then bring it to about 55% by the end of placement, and the clock tree still has to fit:

   S = A / (0.5 x core height)

The north end of the spine must also take 90 pins (AHB-Lite, both clocks and both resets) at a pitch of at least 0.192 um, four M5 tracks, so ``S`` is at least 17.28 um.

Channels
~~~~~~~~

Every partition pin faces the spine and the crossings run over the partitions, so no signal uses the channel between the two partitions of one side. It is kept at the least value that separates the two outlines by the halo on each side, 2.16 um before snapping, which is well inside the limit of 10 um. There are no rows in the channels.

Strips
~~~~~~

Each strip is 4.32 um (80 sites) wide and holds the buffers of its edge's ports: 48 on the west edge and 104 on the east edge, 26 per row at most. They fill under 10% of the strip, so the width is set by the M5 straps (two pairs) and the tap cells at the row ends rather than by the buffers.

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

Pins are spread evenly over their span in the order of the table, bits in index order. Spreading the sample and soft-bit pins over the whole row height keeps the crossing wires apart on M6. Both clocks enter at the middle of the spine's north end.

Crossings
---------

Each sample bus runs about 130 um from its port to the spine's input station, and each soft-bit bus about 130 um from the spine's output station to its port. Neither has a repeater, since the partitions leave no rows under them. The west strip's port buffer drives the sample crossing. On the soft-bit side the repair sizes or buffers the station's driver in the spine for the full length of the wire. The design review found that a single flop of the smallest drive slews past the 320 ps limit on this length, and the placed reports show the same on the station's inverters until the repair has run.

The top routes signals on M2 to M7. The crossings are meant for M6 over the partitions and M7 along the spine. At placement the rows alone guide them. A layer range for the crossing nets themselves is left to the routing stage, because OpenROAD sets routing layers only for all nets at once.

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
     - 1.6
     - 10 per rail
   * - M9
     - mesh over the whole die, vertical, the top's supply pins
     - 1.6
     - 10 per rail

Via stacks join the M5 straps of the top and the partitions' M5 pins to M8 wherever they cross. With an M8 pitch of 10 um per rail, a partition's M5 strap is fed every 10 um along its length, which is the feed spacing that the partition's own IR-drop run assumes. The stacks from M5 to M8 use a cut pitch of 0.078 um and those from M8 to M9 one of 0.114 um, because the default via arrays break the V6 and V8 spacing rules. M8 and M9 get the resistance of the extraction rules (8.4e-3 and 8.9e-3), since the platform gives them none.

Scan
----

The top's own flops are swapped for scan flops after the floorplan and stitched by location after a first placement by wire length. There are eight chains, and none mixes the clocks. Each clock gets chains in proportion to its flops, one at least. Within a clock the flops are ordered in a serpentine of horizontal bands from north to south and cut into chains that differ by one flop at most. A chain that would end on a synchronizer's first stage ends one flop earlier.

The partitions' own chains are tied off at the top in this pass. When they are joined, we plan one chain for the ``fab_clk`` flops of the spine and seven ``sym_clk`` chains, each entering two or three of the sixteen partition chains from the spine and returning to it, so that each passes the spine's ``sym_clk`` flops nearest the partitions that it serves. Their lengths are balanced once the partitions' flop count is known.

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

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - partition (provisional abstract)
     - 120.042 um x 59.940 um
   * - die
     - 272.160 um x 127.440 um
   * - spine width
     - 17.334 um
   * - channels
     - 2.700 um
   * - spine utilization, synthesized cells
     - 46.2%
   * - spine utilization, placed
     - 55.5%
   * - ``sym_clk`` worst setup slack
     -
   * - ``fab_clk`` worst setup slack
     -
